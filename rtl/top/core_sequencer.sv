// ----------------------------------------------------------------------
// core_sequencer.sv
// Block control, view issue and status chain tracking
// ----------------------------------------------------------------------

module core_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear_n,
    input  logic        scan_en,

    // register file
    input  logic        start_toggle,
    input  logic [15:0] origin_x,
    input  logic [15:0] origin_y,
    input  logic [15:0] origin_z,
    input  logic [15:0] view_count,
    input  logic [4:0]  weight_shift,

    // feeder
    input  logic        view_end,
    input  logic        view_accepted,
    input  logic        fill_half,
    output logic        receiving,
    output logic        views_left_many,
    output logic [1:0]  half_busy,
    output logic [2:0]  word_index,
    input  logic [63:0] word_data,

    // tile row
    output logic        vb_valid,
    output logic [2:0]  vb_index,
    output logic [63:0] vb_data,
    output logic        cc_valid,
    output logic [1:0]  cc_tag,
    output logic        cc_half,
    output logic        cc_first,
    output logic [1:0]  st_tag,
    input  logic        st_east_ok,
    input  logic [1:0]  st_east_tag,
    input  logic        st_east_err,

    // accumulate and drain
    input  logic        accumulate_busy,
    output logic        drain_request,
    output logic        zero_block,
    input  logic        drain_last_read,

    // status
    output logic        block_active,
    output logic        busy,
    output logic        draining,
    output logic        depth_error,
    output logic [15:0] views_received,
    output logic [15:0] views_accepted,
    output logic [15:0] views_discarded
);

    typedef enum logic [1:0] {
        STATE_IDLE     = 2'd0,
        STATE_ACTIVE   = 2'd1,
        STATE_DRAINING = 2'd2
    } block_state_t;

    block_state_t state_q;

    // ------------------------------------------------------------------
    // START
    // ------------------------------------------------------------------

    // The toggle comes from axil_clk, whose level is seen by two clk
    // edges. The copy samples on every edge with no reset, so a core reset
    // alone never leaves a stale difference behind.
    logic start_seen_q;
    logic start;

    always_ff @(posedge clk) begin
        start_seen_q <= start_toggle;
    end

    assign start = start_toggle != start_seen_q && state_q == STATE_IDLE;

    // ------------------------------------------------------------------
    // Block parameters
    // ------------------------------------------------------------------

    logic        parameter_clk;
    logic [15:0] origin_x_q;
    logic [15:0] origin_y_q;
    logic [15:0] origin_z_q;
    logic [4:0]  weight_shift_q;

    clock_gate u_cg_parameters (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (parameter_clk)
    );

    always_ff @(posedge parameter_clk) begin
        origin_x_q     <= origin_x;
        origin_y_q     <= origin_y;
        origin_z_q     <= origin_z;
        weight_shift_q <= weight_shift;
    end

    // ------------------------------------------------------------------
    // View counts
    // ------------------------------------------------------------------

    logic [15:0] views_left_q;
    logic [15:0] received_q;
    logic [15:0] accepted_q;
    logic [15:0] discarded_q;
    logic        any_accepted_q;
    logic        first_pending_q;

    // The next counts are kept as nets of their own. Merged with the
    // enable, synthesis turns each count into an add with view_end as
    // carry-in, which puts the 16-bit carry chain after fp_tvalid.
    (* keep *) logic [15:0] views_left_next;
    (* keep *) logic [15:0] received_next;
    (* keep *) logic [15:0] accepted_next;
    (* keep *) logic [15:0] discarded_next;

    assign views_left_next = views_left_q - 16'd1;
    assign received_next   = received_q + 16'd1;
    assign accepted_next   = accepted_q + 16'd1;
    assign discarded_next  = discarded_q + 16'd1;

    // The counts and the block state are read on axil_clk, so they are
    // cleared through D
    always_ff @(posedge clk) begin
        if (!clear_n) begin
            views_left_q    <= '0;
            received_q      <= '0;
            accepted_q      <= '0;
            discarded_q     <= '0;
            any_accepted_q  <= 1'b0;
            first_pending_q <= 1'b0;
        end else if (start) begin
            views_left_q    <= view_count;
            received_q      <= '0;
            accepted_q      <= '0;
            discarded_q     <= '0;
            any_accepted_q  <= 1'b0;
            first_pending_q <= 1'b1;
        end else if (view_end) begin
            views_left_q <= views_left_next;
            received_q   <= received_next;
            if (view_accepted) begin
                accepted_q      <= accepted_next;
                any_accepted_q  <= 1'b1;
                first_pending_q <= 1'b0;
            end else begin
                discarded_q <= discarded_next;
            end
        end
    end

    assign receiving       = state_q == STATE_ACTIVE && views_left_q != '0;
    assign views_left_many = |views_left_q[15:1];

    // ------------------------------------------------------------------
    // View broadcast and GO
    // ------------------------------------------------------------------

    // Words go out one per cycle from the edge after tlast, so each
    // matrix word is read before the next view's beat can replace it.
    logic       send_start_q;
    logic       sending_q;
    logic [3:0] send_step_q;
    logic       go_half_q;
    logic       go_first_q;
    logic [1:0] next_tag_q;
    logic       load_word;
    logic       go;

    assign word_index = sending_q ? send_step_q[2:0] : 3'd0;
    assign load_word  = send_start_q || (sending_q && send_step_q <= 4'd7);
    assign go         = sending_q && send_step_q == 4'd8;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_start_q <= 1'b0;
            sending_q    <= 1'b0;
            send_step_q  <= '0;
            go_half_q    <= 1'b0;
            go_first_q   <= 1'b0;
            next_tag_q   <= '0;
            vb_valid     <= 1'b0;
            vb_index     <= '0;
            cc_valid     <= 1'b0;
            cc_tag       <= '0;
            cc_half      <= 1'b0;
            cc_first     <= 1'b0;
        end else begin
            send_start_q <= view_accepted;
            if (view_accepted) begin
                go_half_q  <= fill_half;
                go_first_q <= first_pending_q;
            end

            if (send_start_q) begin
                sending_q   <= 1'b1;
                send_step_q <= 4'd1;
            end else if (go) begin
                sending_q   <= 1'b0;
                send_step_q <= '0;
            end else if (sending_q) begin
                send_step_q <= send_step_q + 4'd1;
            end

            vb_valid <= load_word;
            vb_index <= send_start_q ? 3'd0 : send_step_q[2:0];

            cc_valid <= go;
            if (go) begin
                cc_tag     <= next_tag_q;
                cc_half    <= go_half_q;
                cc_first   <= go_first_q;
                next_tag_q <= next_tag_q + 2'd1;
            end
        end
    end

    logic vb_data_clk;

    clock_gate u_cg_vb_data (
        .clk     (clk),
        .enable  (load_word),
        .scan_en (scan_en),
        .gclk    (vb_data_clk)
    );

    always_ff @(posedge vb_data_clk) begin
        if (sending_q && send_step_q == 4'd7) begin
            vb_data <= {11'd0, weight_shift_q, origin_z_q, origin_y_q, origin_x_q};
        end else begin
            vb_data <= word_data;
        end
    end

    // ------------------------------------------------------------------
    // Status chain
    // ------------------------------------------------------------------

    // The east end result for a tag stays visible for the nine cycles the
    // chain needs to show the next tag, so a retire also needs the tag to
    // match the oldest one still outstanding.
    logic       st_ok_q;
    logic [1:0] st_tag_q;
    logic       st_err_q;
    logic [1:0] oldest_tag_q;
    logic [1:0] outstanding_q;
    logic [1:0] half_busy_q;
    logic       retire_half_q;
    logic       retire;

    assign retire = st_ok_q && st_tag_q == oldest_tag_q && outstanding_q != '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_ok_q       <= 1'b0;
            st_tag_q      <= '0;
            st_err_q      <= 1'b0;
            oldest_tag_q  <= '0;
            outstanding_q <= '0;
            half_busy_q   <= '0;
            retire_half_q <= 1'b0;
        end else begin
            st_ok_q  <= st_east_ok;
            st_tag_q <= st_east_tag;
            st_err_q <= st_east_err;

            if (retire) begin
                oldest_tag_q  <= oldest_tag_q + 2'd1;
                retire_half_q <= !retire_half_q;
            end

            outstanding_q <= outstanding_q + 2'(go) - 2'(retire);

            for (int half = 0; half < 2; half++) begin
                if (view_accepted && fill_half == 1'(half)) begin
                    half_busy_q[half] <= 1'b1;
                end else if (retire && retire_half_q == 1'(half)) begin
                    half_busy_q[half] <= 1'b0;
                end
            end
        end
    end

    // View overlap check
    // The words of a view go out only while at most the view before it is
    // outstanding, because the tiles keep one set of next-view parameters.
    // The top's rst_n port also disables it, because at power-up rst_n here
    // can read as released before the port reset has reached it.
`ifndef SYNTHESIS
    view_words_after_retire : assert property (
        @(posedge clk) disable iff (!hesdin_bp.rst_n || !rst_n)
        !load_word || outstanding_q < 2'd2
    );
`endif

    assign st_tag      = oldest_tag_q;
    assign half_busy   = half_busy_q;
    assign depth_error = retire && st_err_q;

    // ------------------------------------------------------------------
    // Block state
    // ------------------------------------------------------------------

    logic views_done;

    assign views_done = views_left_q == '0
                     && outstanding_q == '0
                     && !send_start_q
                     && !sending_q
                     && !accumulate_busy;

    always_ff @(posedge clk) begin
        if (!clear_n) begin
            state_q <= STATE_IDLE;
        end else begin
            case (state_q)
                STATE_IDLE: begin
                    if (start) begin
                        state_q <= STATE_ACTIVE;
                    end
                end
                STATE_ACTIVE: begin
                    if (views_done) begin
                        state_q <= STATE_DRAINING;
                    end
                end
                STATE_DRAINING: begin
                    if (drain_last_read) begin
                        state_q <= STATE_IDLE;
                    end
                end
                default: begin
                    state_q <= STATE_IDLE;
                end
            endcase
        end
    end

    assign block_active    = state_q == STATE_ACTIVE;
    assign busy            = state_q != STATE_IDLE;
    assign draining        = state_q == STATE_DRAINING;
    assign drain_request   = state_q == STATE_DRAINING;
    assign zero_block      = !any_accepted_q;
    assign views_received  = received_q;
    assign views_accepted  = accepted_q;
    assign views_discarded = discarded_q;

endmodule
