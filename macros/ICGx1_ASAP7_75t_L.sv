// ==========================================================================
// ICGx1_ASAP7_75t_L.sv
// Behavioural model of the integrated clock gate cell
// ==========================================================================

module ICGx1_ASAP7_75t_L (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

    logic enable_latch;

    // Transparent while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
