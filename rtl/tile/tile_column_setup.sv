// ----------------------------------------------------------------------
// tile_column_setup.sv
// Depth, reciprocal, detector position and weight per column
// ----------------------------------------------------------------------

module tile_column_setup (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [1:0]  tile_id,

    input  logic        view_valid,
    output logic        view_ready,
    input  logic [31:0] view_p00,
    input  logic [31:0] view_p01,
    input  logic [31:0] view_p03,
    input  logic [31:0] view_p10,
    input  logic [31:0] view_p11,
    input  logic [31:0] view_p12,
    input  logic [31:0] view_p13,
    input  logic [31:0] view_p20,
    input  logic [31:0] view_p21,
    input  logic [31:0] view_p23,
    input  logic [15:0] view_c0,
    input  logic [15:0] view_r0,
    input  logic [15:0] view_ox,
    input  logic [15:0] view_oy,
    input  logic [15:0] view_oz,
    input  logic [4:0]  view_k,
    input  logic [1:0]  view_tag,
    input  logic        view_half,
    input  logic        view_first,

    output logic        col_valid,
    input  logic        col_ready,
    output logic [1:0]  col_xl,
    output logic [1:0]  col_yl,
    output logic        col_ok,
    output logic [24:0] col_u,
    output logic [24:0] col_v0,
    output logic [23:0] col_dv,
    output logic [23:0] col_wt,
    output logic        col_last,
    output logic [1:0]  col_tag,
    output logic        col_half,
    output logic        col_first
);

    // ------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------

    // Cycles of a column, counted from its leading-one detect. Multiplier
    // results return three cycles after issue and the divider takes twelve.
    localparam int STAGE_SHIFT_W   = 1;
    localparam int STAGE_SHIFT_A   = 2;
    localparam int STAGE_SHIFT_B   = 3;
    localparam int STAGE_ISSUE_C0  = 6;
    localparam int STAGE_ISSUE_R0  = 7;
    localparam int STAGE_BACK      = 12;
    localparam int STAGE_ISSUE_AN  = 14;
    localparam int STAGE_ISSUE_BN  = 15;
    localparam int STAGE_ISSUE_P12 = 16;
    localparam int STAGE_ISSUE_RR  = 17;
    localparam int STAGE_PUSH      = 20;
    localparam int COLUMN_SPACING  = 12;
    localparam int OUTPUT_ENTRIES  = 2;

    // Multiplier result codes
    localparam logic [3:0] CODE_W_FIRST = 4'd1;
    localparam logic [3:0] CODE_W_NEXT  = 4'd2;
    localparam logic [3:0] CODE_A_FIRST = 4'd3;
    localparam logic [3:0] CODE_A_NEXT  = 4'd4;
    localparam logic [3:0] CODE_B_FIRST = 4'd5;
    localparam logic [3:0] CODE_B_NEXT  = 4'd6;
    localparam logic [3:0] CODE_B_LAST  = 4'd7;
    localparam logic [3:0] CODE_C0M     = 4'd8;
    localparam logic [3:0] CODE_R0M     = 4'd9;
    localparam logic [3:0] CODE_ANR     = 4'd10;
    localparam logic [3:0] CODE_BNR     = 4'd11;
    localparam logic [3:0] CODE_P12R    = 4'd12;
    localparam logic [3:0] CODE_RR      = 4'd13;

    localparam int BASE_PRODUCTS = 7;

    typedef struct packed {
        logic        ok;
        logic [24:0] u;
        logic [24:0] v0;
        logic [23:0] dv;
        logic [23:0] wt;
        logic [1:0]  xl;
        logic [1:0]  yl;
        logic        last;
        logic [1:0]  tag;
        logic        half;
        logic        first;
    } column_record_t;

    logic [STAGE_PUSH:0] stage_valid;
    logic                column_start;
    logic                last_start;

    logic                product_valid;
    logic [3:0]          product_code;
    logic [56:0]         product;

    // ------------------------------------------------------------------
    // View acceptance
    // ------------------------------------------------------------------

    logic view_accept;
    logic view_full;
    logic view_full_next;
    logic accept_slot;

    assign view_accept    = view_valid & view_ready;
    assign view_full_next = view_accept | (view_full & ~last_start);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            view_full   <= 1'b0;
            view_ready  <= 1'b0;
            accept_slot <= 1'b0;
        end else begin
            view_full  <= view_full_next;
            view_ready <= ~view_full_next;
            if (view_accept) begin
                accept_slot <= ~accept_slot;
            end
        end
    end

    // ------------------------------------------------------------------
    // View parameter bank
    // ------------------------------------------------------------------

    // Quantity 0 is Wq, 1 is Aq, 2 is Bq
    logic [31:0] step_x [3];
    logic [31:0] step_y [3];
    logic [31:0] offset [3];
    logic [16:0] base_x;
    logic [16:0] base_y;
    logic [15:0] base_z;
    logic        view_slot;
    logic        view_clk;

    clock_gate u_view_gate (
        .clk     (clk),
        .enable  (view_accept),
        .scan_en (scan_en),
        .gclk    (view_clk)
    );

    always_ff @(posedge view_clk) begin
        step_x[0] <= view_p20;
        step_x[1] <= view_p00;
        step_x[2] <= view_p10;
        step_y[0] <= view_p21;
        step_y[1] <= view_p01;
        step_y[2] <= view_p11;
        offset[0] <= view_p23;
        offset[1] <= view_p03;
        offset[2] <= view_p13;
        base_x    <= {view_ox[15], view_ox} + {14'd0, tile_id[0], 2'b00};
        base_y    <= {view_oy[15], view_oy} + {14'd0, tile_id[1], 2'b00};
        base_z    <= view_oz;
        view_slot <= accept_slot;
    end

    // ------------------------------------------------------------------
    // Per-slot column constants
    // ------------------------------------------------------------------

    // Two slots, alternating per view, so that the last columns of one
    // view still read their own constants after the next view is taken.
    logic [15:0] slot_c0    [2];
    logic [15:0] slot_r0    [2];
    logic [31:0] slot_p12   [2];
    logic [4:0]  slot_k     [2];
    logic [1:0]  slot_tag   [2];
    logic        slot_half  [2];
    logic        slot_first [2];

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic [15:0] c0;
        logic [15:0] r0;
        logic [31:0] p12;
        logic [4:0]  k;
        logic [1:0]  tag;
        logic        half;
        logic        first;
        logic        slot_clk;

        clock_gate u_slot_gate (
            .clk     (clk),
            .enable  (view_accept & (accept_slot == 1'(slot))),
            .scan_en (scan_en),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            c0    <= view_c0;
            r0    <= view_r0;
            p12   <= view_p12;
            k     <= view_k;
            tag   <= view_tag;
            half  <= view_half;
            first <= view_first;
        end

        assign slot_c0[slot]    = c0;
        assign slot_r0[slot]    = r0;
        assign slot_p12[slot]   = p12;
        assign slot_k[slot]     = k;
        assign slot_tag[slot]   = tag;
        assign slot_half[slot]  = half;
        assign slot_first[slot] = first;
    end

    // ------------------------------------------------------------------
    // Base products
    // ------------------------------------------------------------------

    logic [2:0]  base_count;
    logic        base_issue;
    logic        column_slot_busy;
    logic [31:0] base_a;
    logic [24:0] base_b;

    // The next view is taken when the last column of the current one
    // starts. Its first base product reaches the accumulators no earlier
    // than four cycles later, after that column has read them, so the
    // accumulators need no second bank.
    assign column_slot_busy = stage_valid[STAGE_ISSUE_C0] | stage_valid[STAGE_ISSUE_R0]
                            | stage_valid[STAGE_ISSUE_AN] | stage_valid[STAGE_ISSUE_BN]
                            | stage_valid[STAGE_ISSUE_P12] | stage_valid[STAGE_ISSUE_RR];
    assign base_issue       = view_full & (base_count != 3'(BASE_PRODUCTS)) & ~column_slot_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_count <= 3'(BASE_PRODUCTS);
        end else if (view_accept) begin
            base_count <= '0;
        end else if (base_issue) begin
            base_count <= base_count + 3'd1;
        end
    end

    // Base column X0, Y0, Z0 against the x, y and z coefficients
    always_comb begin
        case (base_count)
            3'd0:    base_a = step_x[0];
            3'd1:    base_a = step_y[0];
            3'd2:    base_a = step_x[1];
            3'd3:    base_a = step_y[1];
            3'd4:    base_a = step_x[2];
            3'd5:    base_a = step_y[2];
            default: base_a = slot_p12[view_slot];
        endcase
        case (base_count)
            3'd0, 3'd2, 3'd4: base_b = {{8{base_x[16]}}, base_x};
            3'd1, 3'd3, 3'd5: base_b = {{8{base_y[16]}}, base_y};
            default:          base_b = {{9{base_z[15]}}, base_z};
        endcase
    end

    // ------------------------------------------------------------------
    // Shared multiplier
    // ------------------------------------------------------------------

    logic        issue_valid;
    logic [3:0]  issue_code;
    logic [31:0] issue_a;
    logic [24:0] issue_b;

    logic [23:0] divisor;
    logic [25:0] divisor_triple;
    logic [49:0] a_term;
    logic [49:0] b_term;
    logic [31:0] numerator_saturated;
    logic [23:0] reciprocal;
    logic        front_slot;
    logic        back_slot;

    always_comb begin
        issue_valid = 1'b1;
        issue_code  = '0;
        issue_a     = '0;
        issue_b     = '0;
        if (stage_valid[STAGE_ISSUE_C0]) begin
            issue_code = CODE_C0M;
            issue_a    = {{16{slot_c0[front_slot][15]}}, slot_c0[front_slot]};
            issue_b    = {1'b0, divisor};
        end else if (stage_valid[STAGE_ISSUE_R0]) begin
            issue_code = CODE_R0M;
            issue_a    = {{16{slot_r0[front_slot][15]}}, slot_r0[front_slot]};
            issue_b    = {1'b0, divisor};
        end else if (stage_valid[STAGE_ISSUE_AN]) begin
            issue_code = CODE_ANR;
            issue_a    = numerator_saturated;
            issue_b    = {1'b0, reciprocal};
        end else if (stage_valid[STAGE_ISSUE_BN]) begin
            issue_code = CODE_BNR;
            issue_a    = numerator_saturated;
            issue_b    = {1'b0, reciprocal};
        end else if (stage_valid[STAGE_ISSUE_P12]) begin
            issue_code = CODE_P12R;
            issue_a    = slot_p12[back_slot];
            issue_b    = {1'b0, reciprocal};
        end else if (stage_valid[STAGE_ISSUE_RR]) begin
            issue_code = CODE_RR;
            issue_a    = {8'd0, reciprocal};
            issue_b    = {1'b0, reciprocal};
        end else if (base_issue) begin
            issue_code = 4'(base_count) + CODE_W_FIRST;
            issue_a    = base_a;
            issue_b    = base_b;
        end else begin
            issue_valid = 1'b0;
        end
    end

    tile_multiplier u_multiplier (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .issue_valid   (issue_valid),
        .issue_code    (issue_code),
        .issue_a       (issue_a),
        .issue_b       (issue_b),
        .product_valid (product_valid),
        .product_code  (product_code),
        .product       (product)
    );

    logic result_c0m;
    logic result_r0m;
    logic result_anr;
    logic result_bnr;
    logic result_p12r;
    logic result_first [3];
    logic result_next  [3];

    assign result_c0m      = product_valid & (product_code == CODE_C0M);
    assign result_r0m      = product_valid & (product_code == CODE_R0M);
    assign result_anr      = product_valid & (product_code == CODE_ANR);
    assign result_bnr      = product_valid & (product_code == CODE_BNR);
    assign result_p12r     = product_valid & (product_code == CODE_P12R);
    assign result_first[0] = product_valid & (product_code == CODE_W_FIRST);
    assign result_next[0]  = product_valid & (product_code == CODE_W_NEXT);
    assign result_first[1] = product_valid & (product_code == CODE_A_FIRST);
    assign result_next[1]  = product_valid & (product_code == CODE_A_NEXT);
    assign result_first[2] = product_valid & (product_code == CODE_B_FIRST);
    assign result_next[2]  = product_valid & ((product_code == CODE_B_NEXT) | (product_code == CODE_B_LAST));

    // ------------------------------------------------------------------
    // Column accumulators
    // ------------------------------------------------------------------

    // Row registers hold the value at xl = 0 of the current row. Wq, Aq and
    // Bq stay below 2^48 in magnitude for any 32-bit matrix and 17-bit
    // coordinates, so 49 bits hold them exactly.
    logic [48:0] accumulator_row    [3];
    logic [48:0] accumulator_column [3];
    logic        accumulator_valid;
    logic [3:0]  column_index;
    logic [3:0]  front_index;
    logic        step_enable;
    logic        row_end;

    assign step_enable = stage_valid[STAGE_SHIFT_B] & (front_index != 4'd15);
    assign row_end     = (front_index[1:0] == 2'd3);

    for (genvar quantity = 0; quantity < 3; quantity++) begin : g_accumulator
        logic        base_add;
        logic        row_step;
        logic [48:0] left;
        logic [48:0] right;
        logic [48:0] sum;
        logic [48:0] row;
        logic [48:0] column;
        logic        row_clk;
        logic        column_clk;

        assign base_add = result_first[quantity] | result_next[quantity];
        assign row_step = step_enable & row_end;

        always_comb begin
            if (result_first[quantity]) begin
                left  = {{17{offset[quantity][31]}}, offset[quantity]};
                right = product[48:0];
            end else if (result_next[quantity]) begin
                left  = accumulator_column[quantity];
                right = product[48:0];
            end else if (row_step) begin
                left  = accumulator_row[quantity];
                right = {{17{step_y[quantity][31]}}, step_y[quantity]};
            end else begin
                left  = accumulator_column[quantity];
                right = {{17{step_x[quantity][31]}}, step_x[quantity]};
            end
        end

        assign sum = left + right;

        clock_gate u_row_gate (
            .clk     (clk),
            .enable  (base_add | row_step),
            .scan_en (scan_en),
            .gclk    (row_clk)
        );

        clock_gate u_column_gate (
            .clk     (clk),
            .enable  (base_add | step_enable),
            .scan_en (scan_en),
            .gclk    (column_clk)
        );

        always_ff @(posedge row_clk) begin
            row <= sum;
        end

        always_ff @(posedge column_clk) begin
            column <= sum;
        end

        assign accumulator_row[quantity]    = row;
        assign accumulator_column[quantity] = column;
    end

    // ------------------------------------------------------------------
    // Column start
    // ------------------------------------------------------------------

    logic [1:0] credits_used;
    logic       column_pop;

    // The spacing check keeps one column per divider run and keeps the
    // multiplier slots of neighboring columns apart.
    assign column_start = accumulator_valid
                        & ~|stage_valid[COLUMN_SPACING-2:0]
                        & (credits_used != 2'(OUTPUT_ENTRIES));
    assign last_start   = column_start & (column_index == 4'd15);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid       <= '0;
            accumulator_valid <= 1'b0;
            column_index      <= '0;
            credits_used      <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGE_PUSH-1:0], column_start};
            if (last_start) begin
                accumulator_valid <= 1'b0;
            end else if (product_valid & (product_code == CODE_B_LAST)) begin
                accumulator_valid <= 1'b1;
            end
            if (stage_valid[0]) begin
                column_index <= column_index + 4'd1;
            end
            if (column_start & ~column_pop) begin
                credits_used <= credits_used + 2'd1;
            end else if (column_pop & ~column_start) begin
                credits_used <= credits_used - 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Leading-one detect
    // ------------------------------------------------------------------

    logic [4:0] lead_shift;
    logic       lead_ok;
    logic [4:0] front_shift;
    logic       front_ok;
    logic       front_clk;

    assign lead_ok = ~accumulator_column[0][48] & |accumulator_column[0][47:23];

    always_comb begin
        lead_shift = '0;
        for (int bit_index = 24; bit_index <= 47; bit_index++) begin
            if (accumulator_column[0][bit_index]) begin
                lead_shift = 5'(bit_index - 23);
            end
        end
    end

    clock_gate u_front_gate (
        .clk     (clk),
        .enable  (stage_valid[0]),
        .scan_en (scan_en),
        .gclk    (front_clk)
    );

    always_ff @(posedge front_clk) begin
        front_shift <= lead_shift;
        front_ok    <= lead_ok;
        front_index <= column_index;
        front_slot  <= view_slot;
    end

    // ------------------------------------------------------------------
    // Normalization
    // ------------------------------------------------------------------

    // One shifter serves Wq, Aq and Bq in turn, so the accumulators step
    // only after Bq has been read.
    logic [48:0] shift_source;
    logic [48:0] shift_result;
    logic        divisor_clk;

    always_comb begin
        if (stage_valid[STAGE_SHIFT_W]) begin
            shift_source = accumulator_column[0];
        end else if (stage_valid[STAGE_SHIFT_A]) begin
            shift_source = accumulator_column[1];
        end else begin
            shift_source = accumulator_column[2];
        end
    end

    assign shift_result = $signed(shift_source) >>> front_shift;

    clock_gate u_divisor_gate (
        .clk     (clk),
        .enable  (stage_valid[STAGE_SHIFT_W]),
        .scan_en (scan_en),
        .gclk    (divisor_clk)
    );

    // The divider's triple of m is formed here, where the path has slack
    always_ff @(posedge divisor_clk) begin
        divisor        <= shift_result[23:0];
        divisor_triple <= {2'b00, shift_result[23:0]} + {1'b0, shift_result[23:0], 1'b0};
    end

    // ------------------------------------------------------------------
    // Window offset
    // ------------------------------------------------------------------

    // a_term holds Aq >>> s until c0*m returns, then Aq >>> s - c0*m, and
    // b_term does the same for Bq. The 32-bit saturation is applied when the
    // term is issued to the multiplier, which keeps it off the subtract path.
    logic [49:0] offset_source;
    logic [49:0] offset_difference;
    logic [49:0] shift_extended;
    logic        a_term_clk;
    logic        b_term_clk;

    assign shift_extended    = {shift_result[48], shift_result};
    assign offset_source     = result_r0m ? b_term : a_term;
    assign offset_difference = offset_source - product[49:0];

    clock_gate u_a_term_gate (
        .clk     (clk),
        .enable  (stage_valid[STAGE_SHIFT_A] | result_c0m),
        .scan_en (scan_en),
        .gclk    (a_term_clk)
    );

    clock_gate u_b_term_gate (
        .clk     (clk),
        .enable  (stage_valid[STAGE_SHIFT_B] | result_r0m),
        .scan_en (scan_en),
        .gclk    (b_term_clk)
    );

    always_ff @(posedge a_term_clk) begin
        a_term <= result_c0m ? offset_difference : shift_extended;
    end

    always_ff @(posedge b_term_clk) begin
        b_term <= result_r0m ? offset_difference : shift_extended;
    end

    // An and Bn
    logic [49:0] numerator;
    logic        numerator_high;
    logic        numerator_low;

    assign numerator      = stage_valid[STAGE_ISSUE_AN] ? a_term : b_term;
    assign numerator_high = ~numerator[49] & |numerator[48:31];
    assign numerator_low  = numerator[49] & ~&numerator[48:31];

    always_comb begin
        if (numerator_high) begin
            numerator_saturated = 32'h7FFF_FFFF;
        end else if (numerator_low) begin
            numerator_saturated = 32'h8000_0000;
        end else begin
            numerator_saturated = numerator[31:0];
        end
    end

    // ------------------------------------------------------------------
    // Reciprocal
    // ------------------------------------------------------------------

    tile_divider u_divider (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .start          (stage_valid[STAGE_SHIFT_W]),
        .divisor        (divisor),
        .divisor_triple (divisor_triple),
        .quotient       (reciprocal)
    );

    // ------------------------------------------------------------------
    // Back-end column fields
    // ------------------------------------------------------------------

    // With d = s - k, the weight shift 2e - 2k is 46 + 2d: d <= -12
    // saturates, d >= 1 gives zero, and otherwise R*R >> 24 is shifted
    // right by 2*(11 + d).
    logic signed [6:0] weight_exponent;
    logic              back_ok;
    logic [3:0]        back_index;
    logic [4:0]        back_shift;
    logic              back_weight_full;
    logic              back_weight_zero;
    logic [3:0]        back_weight_pairs;
    logic              back_clk;

    assign weight_exponent = signed'({2'b00, front_shift}) - signed'({2'b00, slot_k[front_slot]});

    clock_gate u_back_gate (
        .clk     (clk),
        .enable  (stage_valid[STAGE_BACK]),
        .scan_en (scan_en),
        .gclk    (back_clk)
    );

    always_ff @(posedge back_clk) begin
        back_ok           <= front_ok;
        back_index        <= front_index;
        back_slot         <= front_slot;
        back_shift        <= front_shift;
        back_weight_full  <= (weight_exponent <= -7'sd12);
        back_weight_zero  <= (weight_exponent >= 7'sd1);
        back_weight_pairs <= 4'(weight_exponent + 7'sd11);
    end

    // ------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------

    logic [24:0] row_step_full;
    logic [24:0] row_step_shifted;
    logic [23:0] row_step_saturated;
    logic [23:0] weight_shifted;
    logic [23:0] weight;
    logic [24:0] u_value;
    logic [24:0] v0_value;
    logic [23:0] dv_value;
    logic        u_clk;
    logic        v0_clk;
    logic        dv_clk;

    assign row_step_full    = product[55:31];
    assign row_step_shifted = $signed(row_step_full) >>> back_shift;

    always_comb begin
        if (row_step_shifted[24] != row_step_shifted[23]) begin
            row_step_saturated = {row_step_shifted[24], {23{~row_step_shifted[24]}}};
        end else begin
            row_step_saturated = row_step_shifted[23:0];
        end
    end

    assign weight_shifted = product[47:24] >> {back_weight_pairs, 1'b0};

    always_comb begin
        if (back_weight_full) begin
            weight = 24'hFF_FFFF;
        end else if (back_weight_zero) begin
            weight = '0;
        end else begin
            weight = weight_shifted;
        end
    end

    clock_gate u_u_gate (
        .clk     (clk),
        .enable  (result_anr),
        .scan_en (scan_en),
        .gclk    (u_clk)
    );

    clock_gate u_v0_gate (
        .clk     (clk),
        .enable  (result_bnr),
        .scan_en (scan_en),
        .gclk    (v0_clk)
    );

    clock_gate u_dv_gate (
        .clk     (clk),
        .enable  (result_p12r),
        .scan_en (scan_en),
        .gclk    (dv_clk)
    );

    always_ff @(posedge u_clk) begin
        u_value <= product[55:31];
    end

    always_ff @(posedge v0_clk) begin
        v0_value <= product[55:31];
    end

    always_ff @(posedge dv_clk) begin
        dv_value <= row_step_saturated;
    end

    // ------------------------------------------------------------------
    // Output queue
    // ------------------------------------------------------------------

    // Column starts hold a credit until the record leaves, so the queue
    // never overflows and the pipeline needs no stall.
    column_record_t push_record;
    column_record_t head_record;
    column_record_t tail_record;
    logic           push;
    logic [1:0]     queue_count;
    logic           head_load;
    logic           tail_load;
    logic           head_clk;
    logic           tail_clk;

    assign push       = stage_valid[STAGE_PUSH];
    assign column_pop = col_valid & col_ready;
    assign head_load  = (push & ((queue_count == 2'd0) | ((queue_count == 2'd1) & column_pop)))
                      | (column_pop & (queue_count == 2'd2));
    assign tail_load  = push & (queue_count == 2'd1) & ~column_pop;

    // Invalid columns leave a zero record
    always_comb begin
        push_record       = '0;
        push_record.ok    = back_ok;
        push_record.xl    = back_index[1:0];
        push_record.yl    = back_index[3:2];
        push_record.last  = (back_index == 4'd15);
        push_record.tag   = slot_tag[back_slot];
        push_record.half  = slot_half[back_slot];
        push_record.first = slot_first[back_slot];
        if (back_ok) begin
            push_record.u  = u_value;
            push_record.v0 = v0_value;
            push_record.dv = dv_value;
            push_record.wt = weight;
        end
    end

    clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_load),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    clock_gate u_tail_gate (
        .clk     (clk),
        .enable  (tail_load),
        .scan_en (scan_en),
        .gclk    (tail_clk)
    );

    always_ff @(posedge head_clk) begin
        head_record <= (queue_count == 2'd2) ? tail_record : push_record;
    end

    always_ff @(posedge tail_clk) begin
        tail_record <= push_record;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
        end else if (push & ~column_pop) begin
            queue_count <= queue_count + 2'd1;
        end else if (column_pop & ~push) begin
            queue_count <= queue_count - 2'd1;
        end
    end

    // ------------------------------------------------------------------
    // Column outputs
    // ------------------------------------------------------------------

    assign col_valid = (queue_count != 2'd0);
    assign col_xl    = head_record.xl;
    assign col_yl    = head_record.yl;
    assign col_ok    = head_record.ok;
    assign col_u     = head_record.u;
    assign col_v0    = head_record.v0;
    assign col_dv    = head_record.dv;
    assign col_wt    = head_record.wt;
    assign col_last  = head_record.last;
    assign col_tag   = head_record.tag;
    assign col_half  = head_record.half;
    assign col_first = head_record.first;

endmodule
