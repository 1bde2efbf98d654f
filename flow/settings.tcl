# ==========================================================================
# settings.tcl
# Frozen floorplan figures and settings by stage
# ==========================================================================
# Lengths in um. The outline comes from outline.tcl on the scan-inserted
# netlist and is frozen here as numbers.

# ==========================================================================
# Run
# ==========================================================================
set thread_count      8
set platform_dir      $::env(FLOW_HOME)/platforms/asap7
set site_name         asap7sc7p5t
set tap_master        TAPCELL_ASAP7_75t_L

# ==========================================================================
# Floorplan
# ==========================================================================
set utilization_plan  56.0
set aspect_limit      1.5
set core_width        153.144
set core_height       102.330
set core_margin       1.08
set macro_halo        2.0
set outline_shape     wide
set macro_script      macros.tcl
set macro_masters     {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
set tap_banks_face    in

# Macro columns, from the west edge of the core: tap bank pair p stands on
# the north edge either side of channel p, pins facing it, and the inner
# banks of the two pairs stand back to back. The accumulator banks stand on
# the south edge under the same channels, the inner two back to back. The
# overlap buffer takes the south-west corner, pins facing east.
set tap_bank_west     43.200
set channel_width     14.364
set orient_pins_east  MY
set orient_pins_west  R0

# Pin edges, matched by port name
set pins_west         {in_* ref_*}
set pins_east         {out_*}
set pins_south        {clk rst_n scan_*}
set pin_layer_hor     M4
set pin_layer_ver     M5

# Released pin places, which every later layout keeps; empty lets the pin
# placer choose within the edges above
set frozen_pins       flow/frozen_pins.tcl

# ==========================================================================
# Taps and supply
# ==========================================================================
set tap_distance      25.0
set rail_width        0.018

# The mesh carries sign-off's 45 mW at TT, 64 mA a rail, from bumps 50 um
# apart to within 3% of the supply. M8 offsets are strap centres from the
# core's bottom edge, each on a rail of its net.
set strap_m9_width    1.600
set strap_m9_pitch    5.400
set strap_m9_offset   1.350
set strap_m8_width    0.360
set strap_m8_pitch    3.780
set strap_m8_vdd      {0.810 1.350 1.890}
set strap_m8_vss      {2.700 3.240 3.780}
set cut_pitch_upper   0.114

# M5 straps over the macros only, one pair every 4.32 um. The width is the
# kit's wide power via rule for M4 to M5, whose cut bar spans the strap.
set strap_m5_width    0.216
set strap_m5_pitch    4.320
set strap_m5_offset   0.540

# ==========================================================================
# Spare cells
# ==========================================================================
# One group: the gates and scan flip-flops of a small control fix, all LVT,
# in the order that they are packed. AO22 with one of the inverters stands
# in for the 2:1 mux that the library lacks. A TIELO holds every input and
# a TIEHI is left free for the change that needs a constant one.
set spare_cells       {INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NAND2x1 NAND3x1 NOR2x1 NOR2x1 NOR3x1
                       AOI21x1 AOI22x1 OAI21x1 OAI22x1 AO22x1 XOR2x1 XNOR2x1 SDFHx1 SDFHx1}
set spare_share       1.5
set spare_rows        3
set spare_reach       20.0

# ==========================================================================
# Routing
# ==========================================================================
set signal_layers     M2-M7
set clock_layers      M4-M7
set supply_layers     {M8 M9}
set route_adjustment  0.20
set route_hold_margin 8
# Hold repair on the routed wires keeps nothing in hand
set eco_hold_margin   0
set extraction_rules  $platform_dir/rcx_patterns.rules
set filler_cells      {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ==========================================================================
# Scan
# ==========================================================================
set scan_chains       8
set scan_swap         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Scan order after the tree, by clock leaf (flow/scan_order.tcl): the
# leaves by their mean index on the stitched chain or by place, and the
# flip-flops of a leaf in the stitched chain's order or by place. Release
# 2.0 was laid out with index and chain, and its base must stay so.
set scan_order_leaves      index
set scan_order_within_leaf chain

# ==========================================================================
# Placement
# ==========================================================================
set place_density     0.65

# Register file region, die coordinates: the band between the halos of the
# accumulator and tap banks, from the middle of channel 0 to the middle of
# channel 1, centred on the seam of the inner banks. Its 1085 um2 hold the
# register file's 571 um2 of cells at about 53%, room for the read buses.
set hrf_region_west   68.182
set hrf_region_south  36.704
set hrf_region_east   115.986
set hrf_region_north  59.392
set setup_margin      0

# Repair keeps a third of the data-path transition limit of 150 ps in hand
set slew_margin       33

# A macro input loads 5 fF, and its pin's access wire is about twice what
# placement and global routing estimate, so the INVx1 cells that synthesis
# puts between a flip-flop's QN and a macro reached 108 ps on sign-off's
# extraction where the estimate read 83. They are swapped for INVx2.
set macro_driver_swap {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L INVx1_ASAP7_75t_SL INVx2_ASAP7_75t_SL}

set dont_use_cells    {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}

# ==========================================================================
# Clock tree
# ==========================================================================
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_slew_limit  60
# Without a bound the tree builder allows 10% of the period. At 909 ps it
# then left the register file's gated window branches 15 to 20 ps after the
# mean, 31.7 ps of tree skew against 19.8 with the bound.
set clock_max_skew      30
# With the tree's default slew at register pins, the leaves into the
# register file's fence drove 23 to 42 sinks over long wires, and its
# windows and read registers came 16 to 21 ps after the mean.
set clock_max_sink_slew 45
set clock_wire_layer  M5
set macro_clock_lead  40
set macro_relay_reach 60.0
set macro_branch_root BUFx16f_ASAP7_75t_L
set macro_branch_edge BUFx16f_ASAP7_75t_L
set macro_gate_cell   ICGx8DC_ASAP7_75t_L
# The delay cells join the buffers as the macros' delay stages: a buffer
# stage moved the lead by 20 to 25 ps, and with the spare cells in the tree
# the north and south-east halves were left 7 to 11 ps over the planned lead.
set macro_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set hold_margin       8
# The register file's window gates each drove 256 registers over the whole
# fence, and window 0's net to its eight leaf buffers read 72.5 ps at SS
# against the 75 ps limit (release 1.3). Each is split into a west and an
# east copy before the tree (gate_split.tcl).
set split_gate_windows {0 1 2}
set hold_cells        {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
