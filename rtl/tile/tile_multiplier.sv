// ----------------------------------------------------------------------
// tile_multiplier.sv
// Pipelined 32x25 signed Booth multiplier for the column setup
// ----------------------------------------------------------------------

module tile_multiplier (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        issue_valid,
    input  logic [3:0]  issue_code,
    input  logic [31:0] issue_a,
    input  logic [24:0] issue_b,

    output logic        product_valid,
    output logic [3:0]  product_code,
    output logic [56:0] product
);

    localparam int DIGITS     = 13;
    localparam int ROWS       = DIGITS + 1;
    localparam int WIDTH      = 57;
    localparam int GROUP_ROWS = 7;

    // ------------------------------------------------------------------
    // Arithmetic helpers
    // ------------------------------------------------------------------

    // Each partial product enters with its sign bit inverted, which adds
    // 2^(32+2i). This constant takes those terms back out modulo 2^57.
    function automatic logic [WIDTH-1:0] sign_correction();
        logic [WIDTH-1:0] total;
        total = '0;
        for (int digit = 0; digit < DIGITS; digit++) begin
            total = total - (WIDTH'(1) << (32 + 2 * digit));
        end
        return total;
    endfunction

    localparam logic [WIDTH-1:0] SIGN_CORRECTION = sign_correction();

    function automatic logic [2*WIDTH-1:0] compress(
        input logic [WIDTH-1:0] first,
        input logic [WIDTH-1:0] second,
        input logic [WIDTH-1:0] third
    );
        logic [WIDTH-1:0] sum;
        logic [WIDTH-1:0] carry;
        sum   = first ^ second ^ third;
        carry = ((first & second) | (first & third) | (second & third)) << 1;
        return {carry, sum};
    endfunction

    // Seven rows to two in four carry-save levels
    function automatic logic [2*WIDTH-1:0] reduce_group(
        input logic [GROUP_ROWS*WIDTH-1:0] rows
    );
        logic [2*WIDTH-1:0] level1_first;
        logic [2*WIDTH-1:0] level1_second;
        logic [2*WIDTH-1:0] level2;
        logic [2*WIDTH-1:0] level3;
        logic [2*WIDTH-1:0] level4;

        level1_first  = compress(rows[0*WIDTH +: WIDTH], rows[1*WIDTH +: WIDTH], rows[2*WIDTH +: WIDTH]);
        level1_second = compress(rows[3*WIDTH +: WIDTH], rows[4*WIDTH +: WIDTH], rows[5*WIDTH +: WIDTH]);
        level2        = compress(level1_first[0 +: WIDTH], level1_first[WIDTH +: WIDTH], level1_second[0 +: WIDTH]);
        level3        = compress(level2[0 +: WIDTH], level2[WIDTH +: WIDTH], level1_second[WIDTH +: WIDTH]);
        level4        = compress(level3[0 +: WIDTH], level3[WIDTH +: WIDTH], rows[6*WIDTH +: WIDTH]);
        return level4;
    endfunction

    // ------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------

    logic        operand_valid;
    logic [3:0]  operand_code;
    logic [31:0] operand_a;
    logic [24:0] operand_b;
    logic        operand_clk;

    clock_gate u_operand_gate (
        .clk     (clk),
        .enable  (issue_valid),
        .scan_en (scan_en),
        .gclk    (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_code <= issue_code;
        operand_a    <= issue_a;
        operand_b    <= issue_b;
    end

    // ------------------------------------------------------------------
    // Booth radix-4 partial products
    // ------------------------------------------------------------------

    logic [26:0]           b_window;
    logic [32:0]           a_extended;
    logic [ROWS*WIDTH-1:0] rows;
    logic [WIDTH-1:0]      negate_row;

    assign b_window   = {operand_b[24], operand_b, 1'b0};
    assign a_extended = {operand_a[31], operand_a};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_booth
        logic [2:0]  select;
        logic        negate;
        logic        single;
        logic        double;
        logic [32:0] shifted;
        logic [32:0] partial;

        assign select  = b_window[2*digit +: 3];
        assign negate  = select[2];
        assign single  = select[1] ^ select[0];
        assign double  = (select == 3'b100) | (select == 3'b011);
        assign shifted = {a_extended[31:0], 1'b0};
        assign partial = ((a_extended & {33{single}}) | (shifted & {33{double}})) ^ {33{negate}};

        assign rows[digit*WIDTH +: WIDTH] = WIDTH'({~partial[32], partial[31:0]}) << (2 * digit);
        assign negate_row[2*digit]        = negate;
        if (digit < DIGITS - 1) begin : g_gap
            assign negate_row[2*digit+1] = 1'b0;
        end
    end

    // Negation carries sit below bit 25 and the correction above bit 31
    assign negate_row[WIDTH-1:2*DIGITS-1] = '0;
    assign rows[DIGITS*WIDTH +: WIDTH]    = SIGN_CORRECTION | negate_row;

    // ------------------------------------------------------------------
    // Carry-save reduction
    // ------------------------------------------------------------------

    // Both groups of seven rows reduce in parallel, then four rows to two
    logic [2*WIDTH-1:0] group_low;
    logic [2*WIDTH-1:0] group_high;
    logic [2*WIDTH-1:0] merge_first;
    logic [2*WIDTH-1:0] merge_second;
    logic               reduced_valid;
    logic [3:0]         reduced_code;
    logic [WIDTH-1:0]   reduced_sum;
    logic [WIDTH-1:0]   reduced_carry;
    logic               reduced_clk;

    assign group_low    = reduce_group(rows[0 +: GROUP_ROWS*WIDTH]);
    assign group_high   = reduce_group(rows[GROUP_ROWS*WIDTH +: GROUP_ROWS*WIDTH]);
    assign merge_first  = compress(group_low[0 +: WIDTH], group_low[WIDTH +: WIDTH], group_high[0 +: WIDTH]);
    assign merge_second = compress(merge_first[0 +: WIDTH], merge_first[WIDTH +: WIDTH], group_high[WIDTH +: WIDTH]);

    clock_gate u_reduced_gate (
        .clk     (clk),
        .enable  (operand_valid),
        .scan_en (scan_en),
        .gclk    (reduced_clk)
    );

    always_ff @(posedge reduced_clk) begin
        reduced_code  <= operand_code;
        reduced_sum   <= merge_second[0 +: WIDTH];
        reduced_carry <= merge_second[WIDTH +: WIDTH];
    end

    // ------------------------------------------------------------------
    // Carry-propagate add
    // ------------------------------------------------------------------

    logic product_clk;

    clock_gate u_product_gate (
        .clk     (clk),
        .enable  (reduced_valid),
        .scan_en (scan_en),
        .gclk    (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_code <= reduced_code;
        product      <= reduced_sum + reduced_carry;
    end

    // ------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            reduced_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            operand_valid <= issue_valid;
            reduced_valid <= operand_valid;
            product_valid <= reduced_valid;
        end
    end

endmodule
