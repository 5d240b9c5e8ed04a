// ----------------------------------------------------------------------
// bist_hold_checker.sv
// Streams held off while BIST is enabled
// ----------------------------------------------------------------------

module bist_hold_checker (
    input  logic clk,
    input  logic sample_clk,
    input  logic armed,
    input  logic bist_en,
    input  logic fp_tready,
    input  logic dr_tvalid,
    output int   errors,
    output int   first_cycle_misses
);

    // Copies of the port's register inside the design
    logic bist_q  = 1'b0;
    logic bist_qq = 1'b0;

    initial begin
        errors             = 0;
        first_cycle_misses = 0;
    end

    task automatic report(input string message);
        errors = errors + 1;
        if (errors <= 10)
            $display("BENCH ERROR %0.1f ns: BIST: %0s", $realtime / 1ns, message);
    endtask

    always @(posedge clk) begin
        bist_qq = bist_q;
        bist_q  = bist_en;
    end

    // The streams may take one cycle to follow the registered bist_en; that
    // cycle is counted and reported, not failed.
    always @(posedge sample_clk) begin
        if (armed && bist_q) begin
            if (bist_qq) begin
                if (fp_tready !== 1'b0 || dr_tvalid !== 1'b0)
                    report($sformatf("fp_tready %b dr_tvalid %b while bist_en is set", fp_tready, dr_tvalid));
            end else if (fp_tready !== 1'b0 || dr_tvalid !== 1'b0) begin
                first_cycle_misses = first_cycle_misses + 1;
            end
        end
    end

endmodule
