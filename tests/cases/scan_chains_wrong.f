// ==========================================================================
// scan_chains_wrong.f
// Chain lengths and inversions that no stitched netlist has
// ==========================================================================
// Deliberate test input: every chain is described as 2,000 flip-flops long,
// over twice the length that 8 balanced chains give, and half of them with
// the wrong inversion. The shift simulation must lose the pattern.
+chain_length_0=2000 +chain_invert_0=0
+chain_length_1=2000 +chain_invert_1=1
+chain_length_2=2000 +chain_invert_2=0
+chain_length_3=2000 +chain_invert_3=1
+chain_length_4=2000 +chain_invert_4=0
+chain_length_5=2000 +chain_invert_5=1
+chain_length_6=2000 +chain_invert_6=0
+chain_length_7=2000 +chain_invert_7=1
