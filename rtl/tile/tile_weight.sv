// ----------------------------------------------------------------------
// tile_weight.sv
// Column weights and the weighted contribution register
// ----------------------------------------------------------------------

module tile_weight (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    // column weights in column order
    input  logic               column_accept,
    input  logic [23:0]        column_weight,
    output logic               weight_space,

    // interpolated value
    input  logic               value_valid,
    input  logic signed [15:0] value,
    input  logic [7:0]         value_address,
    input  logic               value_first,
    input  logic               value_column_end,
    input  logic               value_view_end,
    input  logic [1:0]         value_tag,

    // contribution
    output logic               ac_valid,
    output logic [7:0]         ac_addr,
    output logic [23:0]        ac_data,
    output logic               ac_first,
    output logic               ac_view_end,
    output logic [1:0]         ac_tag
);

    // I*wt + 2^15 = 2^16*p2 + 2^8*(p1 + 128 + (p0 >> 8)) + p0[7:0],
    // with p0, p1, p2 the products of I and the three weight bytes. Each byte
    // product is the sum of two nibble products, because a 16x9 product
    // leaves too little of the cycle at the slow corner.

    logic [3:0]         weight_clock;
    logic [23:0]        weight_entry [4];
    logic [1:0]         write_pointer;
    logic [1:0]         read_pointer;
    logic [2:0]         count;
    logic [23:0]        weight;

    logic               operand_valid;
    logic signed [15:0] operand_value;
    logic [23:0]        operand_weight;
    logic [12:0]        operand_sideband;

    logic               nibble_valid;
    logic signed [19:0] nibble_product [6];
    logic [12:0]        nibble_sideband;

    logic               product_valid;
    logic signed [23:0] product_low;
    logic signed [23:0] product_middle;
    logic signed [23:0] product_high;
    logic [12:0]        product_sideband;

    logic               sum_valid;
    logic signed [24:0] sum_low;
    logic signed [23:0] sum_high;
    logic [12:0]        sum_sideband;

    logic signed [23:0] contribution;

    // ----------------------------------------------------------------------
    // Weight queue
    // ----------------------------------------------------------------------

    // At most 24 voxels lie between the stepper and this stage, so they span
    // three columns, and the stepper holds a fourth.
    for (genvar slot = 0; slot < 4; slot++) begin : g_entry
        clock_gate u_gate (
            .clk     (clk),
            .enable  (column_accept && write_pointer == 2'(slot)),
            .scan_en (scan_en),
            .gclk    (weight_clock[slot])
        );

        logic [23:0] stored;

        always_ff @(posedge weight_clock[slot]) begin
            stored <= column_weight;
        end

        assign weight_entry[slot] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
        end else begin
            if (column_accept) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (value_valid && value_column_end) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count + {2'd0, column_accept} - {2'd0, value_valid && value_column_end};
        end
    end

    assign weight_space = (count != 3'd4);
    assign weight       = weight_entry[read_pointer];

    // ----------------------------------------------------------------------
    // Operands
    // ----------------------------------------------------------------------

    // The weight is registered before the multipliers, so the queue's read
    // multiplexer stays out of the product path.
    always_ff @(posedge clk) begin
        operand_value    <= value;
        operand_weight   <= weight;
        operand_sideband <= {value_address, value_first, value_column_end, value_view_end, value_tag};
    end

    // ----------------------------------------------------------------------
    // Nibble products
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        for (int nibble = 0; nibble < 6; nibble++) begin
            nibble_product[nibble] <= operand_value * $signed({1'b0, operand_weight[4 * nibble +: 4]});
        end
        nibble_sideband <= operand_sideband;
    end

    // ----------------------------------------------------------------------
    // Byte products
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        product_low      <= 24'(nibble_product[0]) + (24'(nibble_product[1]) <<< 4);
        product_middle   <= 24'(nibble_product[2]) + (24'(nibble_product[3]) <<< 4);
        product_high     <= 24'(nibble_product[4]) + (24'(nibble_product[5]) <<< 4);
        product_sideband <= nibble_sideband;
    end

    // ----------------------------------------------------------------------
    // Partial sum
    // ----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        sum_low      <= 25'(product_middle) + 25'(product_low >>> 8) + 25'sd128;
        sum_high     <= product_high;
        sum_sideband <= product_sideband;
    end

    // ----------------------------------------------------------------------
    // Contribution register
    // ----------------------------------------------------------------------

    assign contribution = sum_high + 24'(sum_low >>> 8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            nibble_valid  <= 1'b0;
            product_valid <= 1'b0;
            sum_valid     <= 1'b0;
            ac_valid      <= 1'b0;
            ac_addr       <= 8'd0;
            ac_data       <= 24'd0;
            ac_first      <= 1'b0;
            ac_view_end   <= 1'b0;
            ac_tag        <= 2'd0;
        end else begin
            operand_valid <= value_valid;
            nibble_valid  <= operand_valid;
            product_valid <= nibble_valid;
            sum_valid     <= product_valid;
            ac_valid      <= sum_valid;
            ac_data       <= contribution;
            {ac_addr, ac_first, ac_view_end, ac_tag} <= {sum_sideband[12:5], sum_sideband[4], sum_sideband[2], sum_sideband[1:0]};
        end
    end

endmodule
