// ----------------------------------------------------------------------
// read_request_fifo.sv
// Five-entry tile read request queue with registered head
// ----------------------------------------------------------------------

module read_request_fifo (
    input  logic       clk,
    input  logic       rst_n,

    // tile request register
    input  logic       push_valid,
    input  logic [1:0] push_bank,
    input  logic [7:0] push_addr,

    // head, popped by the bank grant
    input  logic       pop,
    output logic       head_valid,
    output logic [1:0] head_bank,
    output logic [7:0] head_addr,
    output logic       second_valid
);

    localparam int DEPTH = 5;

    logic [DEPTH-1:0] valid_q;
    logic [1:0]       bank_q    [DEPTH];
    logic [7:0]       addr_q    [DEPTH];

    logic [DEPTH-1:0] valid_shifted;
    logic [1:0]       bank_shifted [DEPTH];
    logic [7:0]       addr_shifted [DEPTH];
    logic [DEPTH-1:0] load;

    // Shift on pop
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (pop && i < DEPTH - 1) begin
                valid_shifted[i] = valid_q[i + 1];
                bank_shifted[i]  = bank_q[i + 1];
                addr_shifted[i]  = addr_q[i + 1];
            end else if (pop) begin
                valid_shifted[i] = 1'b0;
                bank_shifted[i]  = bank_q[i];
                addr_shifted[i]  = addr_q[i];
            end else begin
                valid_shifted[i] = valid_q[i];
                bank_shifted[i]  = bank_q[i];
                addr_shifted[i]  = addr_q[i];
            end
        end
    end

    // Push into the first free entry
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (i == 0) begin
                load[i] = push_valid && !valid_shifted[0];
            end else begin
                load[i] = push_valid && !valid_shifted[i] && valid_shifted[i - 1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= valid_shifted | load;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (load[i]) begin
                bank_q[i] <= push_bank;
                addr_q[i] <= push_addr;
            end else begin
                bank_q[i] <= bank_shifted[i];
                addr_q[i] <= addr_shifted[i];
            end
        end
    end

    assign head_valid   = valid_q[0];
    assign head_bank    = bank_q[0];
    assign head_addr    = addr_q[0];
    assign second_valid = valid_q[1];

    // Overflow check
    // The tile holds at most five reads in flight per port, so a push
    // never finds all five entries occupied after the pop. The top's rst_n
    // port also disables it, because at power-up rst_n here can read as
    // released before the port reset has reached it.
`ifndef SYNTHESIS
    read_request_fifo_no_overflow : assert property (
        @(posedge clk) disable iff (!hesdin_bp.rst_n || !rst_n)
        !push_valid || !valid_shifted[DEPTH - 1]
    );
`endif

endmodule
