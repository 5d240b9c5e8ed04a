// ----------------------------------------------------------------------
// tile_divider.sv
// Radix-4 reciprocal divider for the column setup
// ----------------------------------------------------------------------

module tile_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic [23:0] divisor,
    input  logic [25:0] divisor_triple,
    output logic [23:0] quotient
);

    localparam int          LAST_STEP       = 11;
    localparam logic [23:0] FIRST_REMAINDER = 24'h7F_FFFF;

    // ------------------------------------------------------------------
    // Step control
    // ------------------------------------------------------------------

    logic       busy;
    logic [3:0] step;
    logic       last_step;

    assign last_step = busy & (step == 4'(LAST_STEP));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= '0;
        end else if (start) begin
            busy <= 1'b1;
            step <= '0;
        end else if (busy) begin
            busy <= ~last_step;
            step <= step + 4'd1;
        end
    end

    // ------------------------------------------------------------------
    // Radix-4 restoring step
    // ------------------------------------------------------------------

    // The dividend is 2^47-1, so every step shifts in ones. Starting from
    // its top 23 bits, twelve digits give floor((2^47-1)/divisor). The
    // remainder is compared with one, two and three divisors in parallel.
    // The divisor and its triple are held by the caller until the last step.
    logic [23:0] remainder;
    logic [21:0] partial;
    logic [25:0] trial;
    logic [26:0] single_difference;
    logic [26:0] double_difference;
    logic [26:0] triple_difference;
    logic [1:0]  digit;
    logic [23:0] next_remainder;

    assign trial             = {remainder, 2'b11};
    assign single_difference = {1'b0, trial} - {3'b000, divisor};
    assign double_difference = {1'b0, trial} - {2'b00, divisor, 1'b0};
    assign triple_difference = {1'b0, trial} - {1'b0, divisor_triple};

    always_comb begin
        if (!triple_difference[26]) begin
            digit          = 2'd3;
            next_remainder = triple_difference[23:0];
        end else if (!double_difference[26]) begin
            digit          = 2'd2;
            next_remainder = double_difference[23:0];
        end else if (!single_difference[26]) begin
            digit          = 2'd1;
            next_remainder = single_difference[23:0];
        end else begin
            digit          = 2'd0;
            next_remainder = trial[23:0];
        end
    end

    // ------------------------------------------------------------------
    // Working and result registers
    // ------------------------------------------------------------------

    logic work_clk;
    logic result_clk;

    clock_gate u_work_gate (
        .clk     (clk),
        .enable  (start | busy),
        .scan_en (scan_en),
        .gclk    (work_clk)
    );

    always_ff @(posedge work_clk) begin
        if (start) begin
            remainder <= FIRST_REMAINDER;
        end else begin
            remainder <= next_remainder;
            partial   <= {partial[19:0], digit};
        end
    end

    clock_gate u_result_gate (
        .clk     (clk),
        .enable  (last_step),
        .scan_en (scan_en),
        .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
        quotient <= {partial, digit};
    end

endmodule
