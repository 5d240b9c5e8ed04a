// ----------------------------------------------------------------------
// accumulate_pipeline.sv
// Saturating read-add-write of one accumulator bank
// ----------------------------------------------------------------------

module accumulate_pipeline (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        bist_active,

    // tile contributions
    input  logic        ac_valid,
    input  logic [7:0]  ac_addr,
    input  logic [23:0] ac_data,
    input  logic        ac_first,

    // drain reads, z even on port A and z odd on port B
    input  logic        drain_read,
    input  logic [6:0]  drain_addr,
    output logic [31:0] drain_low_q,
    output logic [31:0] drain_high_q,

    // accumulator bank
    output logic        a_men,
    output logic        a_wen,
    output logic        a_ren,
    output logic [7:0]  a_addr,
    output logic [31:0] a_din,
    output logic [31:0] a_bm,
    input  logic [31:0] a_dout,
    output logic        b_men,
    output logic        b_ren,
    output logic [7:0]  b_addr,
    input  logic [31:0] b_dout,

    output logic        busy
);

    // Stage 1 is the cycle after the port B read, stage 3 holds the sum
    // on the port A pins, stages 4 and 5 keep written sums for forwarding.
    // Stage 5's write lands on the same edge as the read of stage 2's entry,
    // which the macro does not order, so it is forwarded as well.
    logic        valid1_q;
    logic [7:0]  addr1_q;
    logic [23:0] data1_q;
    logic        first1_q;

    logic        valid2_q;
    logic [7:0]  addr2_q;
    logic [23:0] data2_q;
    logic        first2_q;
    logic        forward3_q;
    logic        forward4_q;
    logic        forward5_q;

    logic        valid3_q;
    logic [7:0]  addr3_q;
    logic [31:0] sum3_q;

    logic        valid4_q;
    logic [7:0]  addr4_q;
    logic [31:0] sum4_q;

    logic [31:0] sum5_q;

    logic        b_read_q;
    logic        a_read_q;

    // ------------------------------------------------------------------
    // Port B read
    // ------------------------------------------------------------------

    assign b_men  = (ac_valid || drain_read) && !bist_active;
    assign b_ren  = b_men;
    assign b_addr = drain_read ? {drain_addr, 1'b1} : ac_addr;

    // ------------------------------------------------------------------
    // DOUT registers
    // ------------------------------------------------------------------

    logic b_dout_clk;
    logic a_dout_clk;
    logic [31:0] b_dout_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_read_q <= 1'b0;
            a_read_q <= 1'b0;
        end else begin
            b_read_q <= b_men;
            a_read_q <= drain_read && !bist_active;
        end
    end

    clock_gate u_cg_b_dout (
        .clk     (clk),
        .enable  (b_read_q),
        .scan_en (scan_en),
        .gclk    (b_dout_clk)
    );

    clock_gate u_cg_a_dout (
        .clk     (clk),
        .enable  (a_read_q),
        .scan_en (scan_en),
        .gclk    (a_dout_clk)
    );

    always_ff @(posedge b_dout_clk) begin
        b_dout_q <= b_dout;
    end

    always_ff @(posedge a_dout_clk) begin
        drain_low_q <= a_dout;
    end

    assign drain_high_q = b_dout_q;

    // ------------------------------------------------------------------
    // Forwarding match
    // ------------------------------------------------------------------

    // Compared one cycle early against the entries that will sit in stages
    // 3, 4 and 5 during the add, so the add cycle sees one-hot selects.
    logic match3;
    logic match4;
    logic match5;

    assign match3 = valid2_q && addr2_q == addr1_q;
    assign match4 = valid3_q && addr3_q == addr1_q;
    assign match5 = valid4_q && addr4_q == addr1_q;

    // ------------------------------------------------------------------
    // Add and saturate
    // ------------------------------------------------------------------

    logic [31:0] operand;
    logic [31:0] addend;
    logic [16:0] low_sum;
    logic [16:0] high_sum;
    logic [16:0] high_sum_carry;
    logic [32:0] wide_sum;
    logic [31:0] result;

    // Carry select on the upper half keeps the add after the forwarding
    // mux within the cycle even where synthesis maps ripple adders.
    always_comb begin
        operand = (sum3_q   & {32{forward3_q}})
                | (sum4_q   & {32{forward4_q}})
                | (sum5_q   & {32{forward5_q}})
                | (b_dout_q & {32{!forward3_q && !forward4_q && !forward5_q}});
        addend  = {{8{data2_q[23]}}, data2_q};

        low_sum        = {1'b0, operand[15:0]} + {1'b0, addend[15:0]};
        high_sum       = {operand[31], operand[31:16]} + {addend[31], addend[31:16]};
        high_sum_carry = {operand[31], operand[31:16]} + {addend[31], addend[31:16]} + 17'd1;

        if (low_sum[16]) begin
            wide_sum = {high_sum_carry, low_sum[15:0]};
        end else begin
            wide_sum = {high_sum, low_sum[15:0]};
        end

        if (first2_q) begin
            result = {{8{data2_q[23]}}, data2_q};
        end else if (wide_sum[32:31] == 2'b01) begin
            result = 32'h7fff_ffff;
        end else if (wide_sum[32:31] == 2'b10) begin
            result = 32'h8000_0000;
        end else begin
            result = wide_sum[31:0];
        end
    end

    // ------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1_q   <= 1'b0;
            valid2_q   <= 1'b0;
            valid3_q   <= 1'b0;
            valid4_q   <= 1'b0;
            forward3_q <= 1'b0;
            forward4_q <= 1'b0;
            forward5_q <= 1'b0;
        end else begin
            valid1_q   <= ac_valid && !bist_active;
            valid2_q   <= valid1_q;
            valid3_q   <= valid2_q;
            valid4_q   <= valid3_q;
            forward3_q <= match3;
            forward4_q <= match4 && !match3;
            forward5_q <= match5 && !match3 && !match4;
        end
    end

    always_ff @(posedge clk) begin
        addr1_q  <= ac_addr;
        data1_q  <= ac_data;
        first1_q <= ac_first;

        addr2_q  <= addr1_q;
        data2_q  <= data1_q;
        first2_q <= first1_q;

        addr3_q  <= addr2_q;
        sum3_q   <= result;

        addr4_q  <= addr3_q;
        sum4_q   <= sum3_q;

        sum5_q   <= sum4_q;
    end

    // ------------------------------------------------------------------
    // Port A write or drain read
    // ------------------------------------------------------------------

    assign a_men  = (valid3_q || drain_read) && !bist_active;
    assign a_wen  = valid3_q;
    assign a_ren  = drain_read;
    assign a_addr = drain_read ? {drain_addr, 1'b0} : addr3_q;
    assign a_din  = sum3_q;
    assign a_bm   = '1;

    assign busy = ac_valid || valid1_q || valid2_q || valid3_q;

endmodule
