// ----------------------------------------------------------------------
// hesdin_bp_binds.sv
// Clock-gate pin checkers of the RTL-only bench
// ----------------------------------------------------------------------

// Every clock-gate cell, found by name in the RTL and in the flattened
// netlist that the mutant runs simulate
bind sg13g2_slgcp_1 gate_pin_checker u_gate_pin_checker (
    .clk         (CLK),
    .gate        (GATE),
    .scan_enable (SCE)
);

// Reset window from the bench's ports
bind hesdin_bp_tb core_reset_window u_core_reset_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .axil_rst_n (axil_rst_n)
);
