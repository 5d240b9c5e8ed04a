// ----------------------------------------------------------------------
// clock_gate.sv
// Latch-based clock gate with scan enable
// ----------------------------------------------------------------------

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gclk
);

    // Scan enable opens the gate so that shift never loses an edge
    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gclk)
    );

endmodule
