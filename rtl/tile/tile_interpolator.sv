// ----------------------------------------------------------------------
// tile_interpolator.sv
// Bilinear interpolation rounded to 16 bits
// ----------------------------------------------------------------------

module tile_interpolator (
    input  logic               clk,
    input  logic               rst_n,

    // neighbourhood words
    input  logic               word_valid,
    input  logic [31:0]        word_even,
    input  logic [31:0]        word_odd,
    input  logic [7:0]         word_fraction_u,
    input  logic [7:0]         word_fraction_v,
    input  logic               word_top_odd,
    input  logic               word_left_edge,
    input  logic [7:0]         word_address,
    input  logic               word_first,
    input  logic               word_column_end,
    input  logic               word_view_end,
    input  logic [1:0]         word_tag,

    // interpolated value
    output logic               value_valid,
    output logic signed [15:0] value,
    output logic [7:0]         value_address,
    output logic               value_first,
    output logic               value_column_end,
    output logic               value_view_end,
    output logic [1:0]         value_tag
);

    localparam int STAGES   = 9;
    localparam int SIDEBAND = 13;

    // h0 = 256*a + (b-a)*fu, h1 = 256*c + (d-c)*fu
    // N + 2^15 = 256*(h0 + 128) + (h1-h0)*fv, I = (N + 2^15) >> 16
    // Column products take one nibble of fu and row products two bits of fv,
    // because a product with a whole byte leaves too little of the cycle at
    // the slow corner.

    logic [31:0]        word_top;
    logic [31:0]        word_bottom;
    logic signed [15:0] sample_a;
    logic signed [15:0] sample_b;
    logic signed [15:0] sample_c;
    logic signed [15:0] sample_d;

    logic [STAGES-1:0]  valid;
    logic [SIDEBAND-1:0] sideband [STAGES];

    logic signed [15:0] select_a;
    logic signed [15:0] select_c;
    logic signed [16:0] select_top_step;
    logic signed [16:0] select_bottom_step;
    logic [7:0]         select_fraction_u;
    logic [7:0]         select_fraction_v;

    logic signed [15:0] column_a;
    logic signed [15:0] column_c;
    logic signed [20:0] column_top_high;
    logic signed [20:0] column_top_low;
    logic signed [20:0] column_bottom_high;
    logic signed [20:0] column_bottom_low;
    logic [7:0]         column_fraction_v;

    logic signed [15:0] step_a;
    logic signed [15:0] step_c;
    logic signed [24:0] step_top;
    logic signed [24:0] step_bottom;
    logic [7:0]         step_fraction_v;

    logic signed [24:0] row_h0;
    logic signed [24:0] row_h1;
    logic [7:0]         row_fraction_v;

    logic signed [25:0] blend_step;
    logic signed [24:0] blend_base;
    logic [7:0]         blend_fraction_v;

    logic signed [27:0] final_part [4];
    logic signed [24:0] final_base;

    logic signed [31:0] pair_low;
    logic signed [31:0] pair_high;
    logic signed [24:0] pair_base;

    logic signed [33:0] sum_product;
    logic signed [24:0] sum_base;
    logic signed [25:0] rounded;

    // ----------------------------------------------------------------------
    // Sample selection
    // ----------------------------------------------------------------------

    // At iu = -1 the word of column 0 is read, and its low sample is the
    // right-hand one. Column 31's word already carries a zero high half.
    assign word_top    = word_top_odd ? word_odd : word_even;
    assign word_bottom = word_top_odd ? word_even : word_odd;
    assign sample_a    = word_left_edge ? 16'sd0 : word_top[15:0];
    assign sample_b    = word_left_edge ? word_top[15:0] : word_top[31:16];
    assign sample_c    = word_left_edge ? 16'sd0 : word_bottom[15:0];
    assign sample_d    = word_left_edge ? word_bottom[15:0] : word_bottom[31:16];

    always_ff @(posedge clk) begin
        select_a           <= sample_a;
        select_c           <= sample_c;
        select_top_step    <= 17'(sample_b) - 17'(sample_a);
        select_bottom_step <= 17'(sample_d) - 17'(sample_c);
        select_fraction_u  <= word_fraction_u;
        select_fraction_v  <= word_fraction_v;
    end

    // ----------------------------------------------------------------------
    // Column products
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        column_a           <= select_a;
        column_c           <= select_c;
        column_top_high    <= select_top_step * $signed({1'b0, select_fraction_u[7:4]});
        column_top_low     <= select_top_step * $signed({1'b0, select_fraction_u[3:0]});
        column_bottom_high <= select_bottom_step * $signed({1'b0, select_fraction_u[7:4]});
        column_bottom_low  <= select_bottom_step * $signed({1'b0, select_fraction_u[3:0]});
        column_fraction_v  <= select_fraction_v;
    end

    // ----------------------------------------------------------------------
    // Column steps
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        step_a          <= column_a;
        step_c          <= column_c;
        step_top        <= (25'(column_top_high) <<< 4) + 25'(column_top_low);
        step_bottom     <= (25'(column_bottom_high) <<< 4) + 25'(column_bottom_low);
        step_fraction_v <= column_fraction_v;
    end

    // ----------------------------------------------------------------------
    // Row values
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        row_h0         <= $signed({step_a, 8'd0}) + step_top;
        row_h1         <= $signed({step_c, 8'd0}) + step_bottom;
        row_fraction_v <= step_fraction_v;
    end

    // ----------------------------------------------------------------------
    // Row step and rounding offset
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        blend_step       <= 26'(row_h1) - 26'(row_h0);
        blend_base       <= row_h0 + 25'sd128;
        blend_fraction_v <= row_fraction_v;
    end

    // ----------------------------------------------------------------------
    // Row products
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int part = 0; part < 4; part++) begin
            final_part[part] <= (blend_fraction_v[2 * part] ? 28'(blend_step) : 28'sd0)
                              + (blend_fraction_v[2 * part + 1] ? 28'(blend_step) <<< 1 : 28'sd0);
        end
        final_base <= blend_base;
    end

    // ----------------------------------------------------------------------
    // Product sums
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        pair_low  <= 32'(final_part[0]) + (32'(final_part[1]) <<< 2);
        pair_high <= 32'(final_part[2]) + (32'(final_part[3]) <<< 2);
        pair_base <= final_base;
    end

    always_ff @(posedge clk) begin
        sum_product <= 34'(pair_low) + (34'(pair_high) <<< 4);
        sum_base    <= pair_base;
    end

    // ----------------------------------------------------------------------
    // Rounded value
    // ----------------------------------------------------------------------

    // The low byte of the product cannot carry into bit 16, so only the
    // upper part is added.
    assign rounded = 26'(sum_base) + 26'(sum_product >>> 8);

    always_ff @(posedge clk) begin
        value <= rounded[23:8];
    end

    // ----------------------------------------------------------------------
    // Valid and sideband
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[STAGES-2:0], word_valid};
        end
    end

    always_ff @(posedge clk) begin
        sideband[0] <= {word_address, word_first, word_column_end, word_view_end, word_tag};
        for (int stage = 1; stage < STAGES; stage++) begin
            sideband[stage] <= sideband[stage-1];
        end
    end

    assign value_valid = valid[STAGES-1];
    assign {value_address, value_first, value_column_end, value_view_end, value_tag} = sideband[STAGES-1];

endmodule
