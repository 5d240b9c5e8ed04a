// ----------------------------------------------------------------------
// reset_sync.sv
// Two-stage reset synchronizer with test bypass
// ----------------------------------------------------------------------

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1_q;
    logic stage2_q;

    // Both edges of the reset are taken on clk, so the reset changes only
    // on a clock edge
    always_ff @(posedge clk) begin
        stage1_q <= rst_n_in;
        stage2_q <= stage1_q;
    end

    assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
