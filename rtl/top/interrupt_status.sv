// ----------------------------------------------------------------------
// interrupt_status.sv
// IRQ_STATUS flags and the registered interrupt
// ----------------------------------------------------------------------

module interrupt_status (
    input  logic       clk,
    input  logic       clear_n,

    // events
    input  logic       done_set,
    input  logic       frame_set,
    input  logic       geometry_set,
    input  logic       depth_set,

    // register file
    input  logic       clear_toggle,
    input  logic [4:0] clear_mask,
    input  logic [4:0] irq_enable,
    output logic [4:0] irq_status,

    output logic       irq
);

    localparam logic [4:0] RESET_VALUE = 5'b1_0000;

    // Copy without reset, as for START
    logic clear_seen_q;
    logic clear;

    always_ff @(posedge clk) begin
        clear_seen_q <= clear_toggle;
    end

    assign clear = clear_toggle != clear_seen_q;

    // A set wins over a clear in the same cycle
    logic [4:0] set;
    logic [4:0] status_q;
    logic       irq_q;

    assign set = {1'b0, depth_set, geometry_set, frame_set, done_set};

    // Cleared through D: irq is a port and IRQ_STATUS is read on axil_clk
    always_ff @(posedge clk) begin
        if (!clear_n) begin
            status_q <= RESET_VALUE;
            irq_q    <= 1'b0;
        end else begin
            status_q <= (status_q & ~(clear_mask & {5{clear}})) | set;
            irq_q    <= |(status_q & irq_enable);
        end
    end

    assign irq_status = status_q;
    assign irq        = irq_q;

endmodule
