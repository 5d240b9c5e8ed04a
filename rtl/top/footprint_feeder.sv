// ----------------------------------------------------------------------
// footprint_feeder.sv
// Footprint stream framing and bank writes
// ----------------------------------------------------------------------

module footprint_feeder (
    input  logic        clk,
    input  logic        feeder_clk,
    input  logic        rst_n,
    input  logic        clear_n,
    input  logic        scan_en,
    input  logic        bist_hold,

    // footprint stream
    input  logic        fp_tvalid,
    output logic        fp_tready,
    input  logic [63:0] fp_tdata,
    input  logic        fp_tlast,

    // sequencer
    input  logic        receiving,
    input  logic        views_left_many,
    input  logic [1:0]  half_busy,
    output logic        view_end,
    output logic        view_accepted,
    output logic        view_geometry,
    output logic        fill_half,
    input  logic [2:0]  word_index,
    output logic [63:0] word_data,

    // root clock gate
    output logic        feeder_enable,

    // footprint banks, port A
    output logic        bank_write [8],
    output logic [7:0]  bank_addr  [8],
    output logic [31:0] bank_din   [8],
    output logic [31:0] bank_bm    [8]
);

    localparam logic [8:0] LAST_BEAT = 9'd262;
    localparam logic [8:0] LATE_BEAT = 9'd263;

    logic       enable_q;
    logic       tready_q;
    logic [8:0] beat_q;
    logic       fill_half_q;
    logic       handshake;
    logic [7:0] write_pending;

    assign handshake     = fp_tvalid && tready_q;
    assign view_end      = handshake && fp_tlast;
    assign view_accepted = view_end && beat_q == LAST_BEAT;

    // ------------------------------------------------------------------
    // Ready and wake-up (ungated)
    // ------------------------------------------------------------------

    // Both flops see every edge. fp_tready only rises a cycle after the
    // feeder gate has opened, so the first beat after idle finds the
    // feeder clock running.
    logic mid_view_after;
    logic half_free_after;
    logic can_receive_after;
    logic enable_next;

    assign mid_view_after  = handshake ? !fp_tlast : beat_q != '0;
    assign half_free_after = view_accepted ? !half_busy[!fill_half_q]
                                           : !half_busy[fill_half_q];

    // At the edge that takes tlast the sequencer's counts and half flags
    // still show the view in progress, so they are looked ahead here.
    assign can_receive_after = receiving
                            && (!view_end || views_left_many)
                            && (mid_view_after || half_free_after)
                            && !bist_hold;

    assign enable_next = (fp_tvalid && can_receive_after)
                      || handshake
                      || |write_pending;

    // The gate is open during reset so that the framing flops are cleared
    // by a running clock. Both flops are cleared through D, because
    // fp_tready is a port.
    always_ff @(posedge clk) begin
        if (!clear_n) begin
            enable_q <= 1'b1;
            tready_q <= 1'b0;
        end else begin
            enable_q <= enable_next;
            tready_q <= enable_next && enable_q && can_receive_after;
        end
    end

    assign fp_tready     = tready_q;
    assign feeder_enable = enable_q;

    // ------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------

    always_ff @(posedge feeder_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_q      <= '0;
            fill_half_q <= 1'b0;
        end else if (handshake) begin
            if (fp_tlast) begin
                beat_q <= '0;
            end else if (beat_q != LATE_BEAT) begin
                beat_q <= beat_q + 9'd1;
            end
            if (view_accepted) begin
                fill_half_q <= !fill_half_q;
            end
        end
    end

    assign fill_half = fill_half_q;

    // ------------------------------------------------------------------
    // Matrix and window origin words
    // ------------------------------------------------------------------

    // Each word is loaded only at its own beat. The sequencer reads word i
    // at the same edge that can load beat i of the next view, and takes
    // the old value.
    logic        word_clk [7];
    logic [63:0] word_q   [6];
    logic [31:0] origin_q;

    for (genvar word = 0; word < 7; word++) begin : g_word_gate
        clock_gate u_cg_word (
            .clk     (feeder_clk),
            .enable  (handshake && beat_q == 9'(word)),
            .scan_en (scan_en),
            .gclk    (word_clk[word])
        );
    end

    for (genvar word = 0; word < 6; word++) begin : g_word
        logic [63:0] data_q;

        always_ff @(posedge word_clk[word]) begin
            data_q <= fp_tdata;
        end

        assign word_q[word] = data_q;
    end

    always_ff @(posedge word_clk[6]) begin
        origin_q <= fp_tdata[31:0];
    end

    always_comb begin
        case (word_index)
            3'd0:    word_data = word_q[0];
            3'd1:    word_data = word_q[1];
            3'd2:    word_data = word_q[2];
            3'd3:    word_data = word_q[3];
            3'd4:    word_data = word_q[4];
            3'd5:    word_data = word_q[5];
            3'd6:    word_data = {32'd0, origin_q};
            default: word_data = '0;
        endcase
    end

    // P02 is beat 1 low, P22 is beat 5 low
    assign view_geometry = view_accepted && (word_q[1][31:0] != '0 || word_q[5][31:0] != '0);

    // ------------------------------------------------------------------
    // Bank writes
    // ------------------------------------------------------------------

    // Sample beat j holds column j/8, rows 4*(j%8) to 4*(j%8)+3. Row 4q+i
    // goes to bank 2i+c[0] as the low half of word (r, c) and to bank
    // 2i+1-c[0] as the high half of word (r, c-1).
    logic       sample_beat;
    logic [7:0] sample_index;
    logic [4:0] column;
    logic [2:0] row_group;
    logic [4:0] left_column;

    assign sample_beat  = handshake && beat_q >= 9'd7 && beat_q <= LAST_BEAT;
    assign sample_index = 8'(beat_q - 9'd7);
    assign column       = sample_index[7:3];
    assign row_group    = sample_index[2:0];
    assign left_column  = column - 5'd1;

    logic [15:0] sample_q     [4];
    logic [7:0]  write_addr_q [8];
    logic        mask_low_q   [8];
    logic        mask_high_q  [8];
    logic        clear_high_q [8];

    always_ff @(posedge feeder_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= '0;
        end else begin
            for (int bank = 0; bank < 8; bank++) begin
                if (bank[0] == column[0]) begin
                    write_pending[bank] <= sample_beat && !bist_hold;
                end else begin
                    write_pending[bank] <= sample_beat && !bist_hold && column != '0;
                end
            end
        end
    end

    always_ff @(posedge feeder_clk) begin
        if (sample_beat) begin
            for (int row = 0; row < 4; row++) begin
                sample_q[row] <= fp_tdata[16 * row +: 16];
            end
            for (int bank = 0; bank < 8; bank++) begin
                if (bank[0] == column[0]) begin
                    write_addr_q[bank] <= {fill_half_q, row_group, column[4:1]};
                    mask_low_q[bank]   <= 1'b1;
                    mask_high_q[bank]  <= column == 5'd31;
                    clear_high_q[bank] <= column == 5'd31;
                end else begin
                    write_addr_q[bank] <= {fill_half_q, row_group, left_column[4:1]};
                    mask_low_q[bank]   <= 1'b0;
                    mask_high_q[bank]  <= 1'b1;
                    clear_high_q[bank] <= 1'b0;
                end
            end
        end
    end

    // Column 31 writes its words whole with a zero high half
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        assign bank_write[bank] = write_pending[bank];
        assign bank_addr[bank]  = write_addr_q[bank];
        assign bank_din[bank]   = {sample_q[bank / 2] & {16{!clear_high_q[bank]}}, sample_q[bank / 2]};
        assign bank_bm[bank]    = {{16{mask_high_q[bank]}}, {16{mask_low_q[bank]}}};
    end

endmodule
