// ----------------------------------------------------------------------
// bank_arbiter.sv
// Round-robin 4:1 arbiter and read address mux of one bank
// ----------------------------------------------------------------------

module bank_arbiter (
    input  logic            clk,
    input  logic            rst_n,

    // request FIFO heads of the four tiles
    input  logic [3:0]      request,
    input  logic [3:0][7:0] request_addr,
    output logic [3:0]      grant,

    // SRAM port B
    output logic            read_enable,
    output logic [7:0]      read_addr,
    output logic            read_issued_q
);

    logic [1:0] pointer_q;
    logic [1:0] position [4];
    logic [1:0] granted_index;

    // Rotating priority
    // The pointer is a register and each grant needs only the other three
    // requests, which keeps the path from the FIFO heads to the SRAM address
    // pins and back to the FIFO pop within the cycle.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            position[i] = 2'(i) - pointer_q;
        end
        for (int i = 0; i < 4; i++) begin
            grant[i] = request[i];
            for (int j = 0; j < 4; j++) begin
                if (j != i && position[j] < position[i] && request[j]) begin
                    grant[i] = 1'b0;
                end
            end
        end
    end

    // Address mux
    always_comb begin
        read_addr     = '0;
        granted_index = '0;
        for (int i = 0; i < 4; i++) begin
            read_addr     = read_addr | (request_addr[i] & {8{grant[i]}});
            granted_index = granted_index | (2'(i) & {2{grant[i]}});
        end
    end

    assign read_enable = |request;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer_q     <= '0;
            read_issued_q <= 1'b0;
        end else begin
            read_issued_q <= read_enable;
            if (read_enable) begin
                pointer_q <= granted_index + 2'd1;
            end
        end
    end

endmodule
