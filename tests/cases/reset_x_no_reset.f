// ==========================================================================
// reset_x_no_reset.f
// A run that never asserts the reset
// ==========================================================================
// Deliberate test input: rst_n is held high from the start, so the control
// outputs keep their unknown start values and the check must fail.
+reset_edges=0
