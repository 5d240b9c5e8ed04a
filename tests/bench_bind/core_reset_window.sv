// ----------------------------------------------------------------------
// core_reset_window.sv
// Core reset window from the bench's reset ports
// ----------------------------------------------------------------------

module core_reset_window (
    input  logic clk,
    input  logic rst_n,
    input  logic axil_rst_n
);

    int core_edges_low = 0;
    int axil_edges_low = 0;

    // The core is in reset from the third clk edge after rst_n falls and
    // at the latest from the fifth after axil_rst_n falls. The window ends
    // at the release of the port, before the core leaves reset, so that it
    // never holds a cycle in which the core may already run.
    always @(posedge clk) begin
        core_edges_low = rst_n      ? 0 : core_edges_low + 1;
        axil_edges_low = axil_rst_n ? 0 : axil_edges_low + 1;
        cell_pin_pkg::port_reset    = (rst_n !== 1'b1) || (axil_rst_n !== 1'b1);
        cell_pin_pkg::core_in_reset = (core_edges_low >= 3) || (axil_edges_low >= 5);
    end

    // Fail when the binds found no cells, which would pass every check unseen
    final begin
        if (cell_pin_pkg::tag_gates != cell_pin_pkg::data_gates || cell_pin_pkg::tag_gates == 0)
            $error("clock-gate checkers bound to %0d tag and %0d data gates of the read ports",
                   cell_pin_pkg::tag_gates, cell_pin_pkg::data_gates);
        if (cell_pin_pkg::view_word_gates != cell_pin_pkg::TILES * cell_pin_pkg::VIEW_WORDS)
            $error("clock-gate checkers bound to %0d view word gates, expected %0d",
                   cell_pin_pkg::view_word_gates, cell_pin_pkg::TILES * cell_pin_pkg::VIEW_WORDS);
    end

endmodule
