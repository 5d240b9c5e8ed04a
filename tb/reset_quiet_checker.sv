// ----------------------------------------------------------------------
// reset_quiet_checker.sv
// No port takes or offers a transfer while in reset
// ----------------------------------------------------------------------

module reset_quiet_checker (
    input  logic clk,
    input  logic axil_clk,
    input  logic sample_clk,
    input  logic armed,
    input  logic rst_n,
    input  logic axil_rst_n,
    input  int   start_writes,

    input  logic fp_tready,
    input  logic dr_tvalid,
    input  logic irq,
    input  logic axil_awready,
    input  logic axil_wready,
    input  logic axil_arready,
    input  logic axil_bvalid,
    input  logic axil_rvalid,

    output int   errors
);

    // Edges counted from the port level, before the synchronizers
    int core_edges_low      = 0;
    int axil_clk_edges_low  = 0;
    int axil_edges_low      = 0;
    int axil_edges_high     = 1000;
    int axil_last_low       = 0;

    logic core_in_reset  = 1'b0;
    logic core_was_reset = 1'b0;
    logic core_idle      = 1'b0;
    int   idle_starts    = 0;

    initial errors = 0;

    task automatic report(input string message);
        errors = errors + 1;
        if (errors <= 10)
            $display("BENCH ERROR %0.1f ns: reset: %0s", $realtime / 1ns, message);
    endtask

    always @(posedge clk) begin
        core_edges_low     = rst_n      ? 0 : core_edges_low + 1;
        axil_clk_edges_low = axil_rst_n ? 0 : axil_clk_edges_low + 1;
    end

    always @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            axil_edges_low  = axil_edges_low + 1;
            axil_edges_high = 0;
        end else begin
            if (axil_edges_low != 0)
                axil_last_low = axil_edges_low;
            axil_edges_low  = 0;
            axil_edges_high = (axil_edges_high < 1000) ? axil_edges_high + 1 : axil_edges_high;
        end
    end

    // ----------------------------------------------------------------------
    // Checks at each sample point
    // ----------------------------------------------------------------------

    // The core is in reset from the third clk edge after rst_n falls (two
    // synchronizer stages and the core reset register), and from the fifth
    // after axil_rst_n falls. After a reset no block is active, so the core
    // ports stay quiet until a START write counted from the reset's start.
    always @(posedge sample_clk) begin
        core_in_reset = (core_edges_low >= 3) || (axil_clk_edges_low >= 5);

        if (core_in_reset && !core_was_reset) begin
            core_idle   = 1'b1;
            idle_starts = start_writes;
        end else if (!core_in_reset && start_writes != idle_starts) begin
            core_idle = 1'b0;
        end
        core_was_reset = core_in_reset;

        if (armed && (core_in_reset || core_idle)) begin
            if (fp_tready !== 1'b0)
                report($sformatf("fp_tready %b %0s", fp_tready,
                                 core_in_reset ? "while the core is in reset" : "after a reset before any START"));
            if (dr_tvalid !== 1'b0)
                report($sformatf("dr_tvalid %b %0s", dr_tvalid,
                                 core_in_reset ? "while the core is in reset" : "after a reset before any START"));
        end
        if (armed && core_in_reset && irq !== 1'b0)
            report($sformatf("irq %b while the core is in reset", irq));

        // AXI4-Lite side in reset from the third axil_clk edge after the
        // fall to the second edge after the rise
        if (armed && axil_clk === 1'b1) begin
            if (axil_edges_low >= 3 || (axil_edges_low == 0 && axil_edges_high < 2 && axil_last_low >= 2)) begin
                if ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b0)
                    report($sformatf("AXI4-Lite in reset (%0d edges low, %0d high after %0d low): awready %b wready %b arready %b bvalid %b rvalid %b", axil_edges_low, axil_edges_high, axil_last_low,
                                     axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid));
            end
        end
    end

endmodule
