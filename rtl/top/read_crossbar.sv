// ----------------------------------------------------------------------
// read_crossbar.sv
// Tile read queues, bank arbitration and data return
// ----------------------------------------------------------------------

module read_crossbar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        bist_active,

    // tile ports, index 2*tile + port
    input  logic        rq_valid  [8],
    input  logic [1:0]  rq_bank   [8],
    input  logic [7:0]  rq_addr   [8],
    output logic        rd_valid  [8],
    output logic [31:0] rd_data   [8],

    // footprint banks, port B
    output logic        bank_read [8],
    output logic [7:0]  bank_addr [8],
    input  logic [31:0] bank_dout [8]
);

    // ------------------------------------------------------------------
    // Request FIFOs (E1)
    // ------------------------------------------------------------------

    logic       head_valid   [8];
    logic [1:0] head_bank    [8];
    logic [7:0] head_addr    [8];
    logic       second_valid [8];
    logic       pop          [8];

    for (genvar tile_port = 0; tile_port < 8; tile_port++) begin : g_queue
        read_request_fifo u_fifo (
            .clk          (clk),
            .rst_n        (rst_n),
            .push_valid   (rq_valid[tile_port]),
            .push_bank    (rq_bank[tile_port]),
            .push_addr    (rq_addr[tile_port]),
            .pop          (pop[tile_port]),
            .head_valid   (head_valid[tile_port]),
            .head_bank    (head_bank[tile_port]),
            .head_addr    (head_addr[tile_port]),
            .second_valid (second_valid[tile_port])
        );
    end

    // ------------------------------------------------------------------
    // Bank arbiters (E2 is the macro's address latch)
    // ------------------------------------------------------------------

    // Bank k serves port k[1] and local bank {k[2], k[0]}
    logic [3:0]  bank_request   [8];
    logic [3:0][7:0] bank_candidate [8];
    logic [3:0]  bank_grant     [8];
    logic        read_issued_q  [8];

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        localparam int PORT  = (bank >> 1) & 1;
        localparam int LOCAL = ((bank >> 1) & 2) | (bank & 1);

        for (genvar tile = 0; tile < 4; tile++) begin : g_request
            assign bank_request[bank][tile]   = head_valid[2 * tile + PORT]
                                              && head_bank[2 * tile + PORT] == 2'(LOCAL)
                                              && !bist_active;
            assign bank_candidate[bank][tile] = head_addr[2 * tile + PORT];
        end

        bank_arbiter u_arbiter (
            .clk           (clk),
            .rst_n         (rst_n),
            .request       (bank_request[bank]),
            .request_addr  (bank_candidate[bank]),
            .grant         (bank_grant[bank]),
            .read_enable   (bank_read[bank]),
            .read_addr     (bank_addr[bank]),
            .read_issued_q (read_issued_q[bank])
        );
    end

    // Grant pops the winning head in the same cycle
    for (genvar tile = 0; tile < 4; tile++) begin : g_pop
        assign pop[2 * tile]     = bank_grant[0][tile] | bank_grant[1][tile]
                                 | bank_grant[4][tile] | bank_grant[5][tile];
        assign pop[2 * tile + 1] = bank_grant[2][tile] | bank_grant[3][tile]
                                 | bank_grant[6][tile] | bank_grant[7][tile];
    end

    // ------------------------------------------------------------------
    // DOUT registers (E3)
    // ------------------------------------------------------------------

    // Straight from the macro pins with no logic in front, because the
    // macro's clock-to-DOUT leaves little more than setup in the cycle.
    logic        dout_clk [8];
    logic [31:0] dout_q   [8];

    for (genvar bank = 0; bank < 8; bank++) begin : g_dout
        clock_gate u_cg_dout (
            .clk     (clk),
            .enable  (read_issued_q[bank]),
            .scan_en (scan_en),
            .gclk    (dout_clk[bank])
        );

        logic [31:0] data_q;

        always_ff @(posedge dout_clk[bank]) begin
            data_q <= bank_dout[bank];
        end

        assign dout_q[bank] = data_q;
    end

    // ------------------------------------------------------------------
    // Return select and mux (E4 is the tile's register)
    // ------------------------------------------------------------------

    logic       return_valid_e2 [8];
    logic [1:0] return_bank_e2  [8];
    logic       return_valid_e3 [8];
    logic [1:0] return_bank_e3  [8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 8; i++) begin
                return_valid_e2[i] <= 1'b0;
                return_bank_e2[i]  <= '0;
                return_valid_e3[i] <= 1'b0;
                return_bank_e3[i]  <= '0;
            end
        end else begin
            for (int i = 0; i < 8; i++) begin
                return_valid_e2[i] <= pop[i];
                return_bank_e2[i]  <= head_bank[i];
                return_valid_e3[i] <= return_valid_e2[i];
                return_bank_e3[i]  <= return_bank_e2[i];
            end
        end
    end

    // Register, mux and pin only: this net crosses up to 3 mm of the strip
    for (genvar tile_port = 0; tile_port < 8; tile_port++) begin : g_return
        localparam int PORT = tile_port & 1;

        assign rd_valid[tile_port] = return_valid_e3[tile_port];

        always_comb begin
            case (return_bank_e3[tile_port])
                2'd0:    rd_data[tile_port] = dout_q[2 * PORT];
                2'd1:    rd_data[tile_port] = dout_q[2 * PORT + 1];
                2'd2:    rd_data[tile_port] = dout_q[2 * PORT + 4];
                default: rd_data[tile_port] = dout_q[2 * PORT + 5];
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Read return bound
    // ------------------------------------------------------------------

    // A request that lands at an empty FIFO head and is the only request
    // of its bank in the next cycle must reach the tile's rd pins three
    // cycles after its E0 register, so it is registered at E4. The three
    // flops below only feed the assertion. The top's rst_n port also
    // disables it, because at power-up rst_n here can read as released
    // before the port reset has reached it.
    for (genvar tile_port = 0; tile_port < 8; tile_port++) begin : g_bound
        localparam int PORT = tile_port & 1;
        localparam int TILE = tile_port >> 1;

        logic       lands_at_head;
        logic       alone_at_bank;
        logic [2:0] bank_of_head;
        logic       landed_e1_q;
        logic       uncontended_e2_q;
        logic       uncontended_e3_q;

        assign lands_at_head = !head_valid[tile_port]
                            || (pop[tile_port] && !second_valid[tile_port]);
        assign bank_of_head  = {head_bank[tile_port][1], 1'(PORT), head_bank[tile_port][0]};
        assign alone_at_bank = head_valid[tile_port]
                            && !bist_active
                            && bank_request[bank_of_head] == 4'(1 << TILE);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                landed_e1_q      <= 1'b0;
                uncontended_e2_q <= 1'b0;
                uncontended_e3_q <= 1'b0;
            end else begin
                landed_e1_q      <= rq_valid[tile_port] && lands_at_head;
                uncontended_e2_q <= landed_e1_q && alone_at_bank;
                uncontended_e3_q <= uncontended_e2_q;
            end
        end

`ifndef SYNTHESIS
        read_return_within_four_cycles : assert property (
            @(posedge clk) disable iff (!hesdin_bp.rst_n || !rst_n)
            !uncontended_e3_q || rd_valid[tile_port]
        );
`endif
    end

endmodule
