// ----------------------------------------------------------------------
// sram_2p_256x32.sv
// Two-port 256x32 SRAM with BIST pins
// ----------------------------------------------------------------------

module sram_2p_256x32 (
    input  logic        clk,

    // port A
    input  logic        a_men,
    input  logic        a_wen,
    input  logic        a_ren,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_din,
    input  logic [31:0] a_bm,
    output logic [31:0] a_dout,

    // port B
    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_din,
    input  logic [31:0] b_bm,
    output logic [31:0] b_dout,

    // BIST
    input  logic        bist_en,
    input  logic        a_bist_men,
    input  logic        a_bist_wen,
    input  logic        a_bist_ren,
    input  logic [7:0]  a_bist_addr,
    input  logic [31:0] a_bist_din,
    input  logic [31:0] a_bist_bm,
    input  logic        b_bist_men,
    input  logic        b_bist_wen,
    input  logic        b_bist_ren,
    input  logic [7:0]  b_bist_addr,
    input  logic [31:0] b_bist_din,
    input  logic [31:0] b_bist_bm
);

    // The datasheet requires both delay inputs tied high
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (a_bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (a_bist_addr),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   (a_bist_bm),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (b_bm),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (b_bist_wen),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (b_bist_addr),
        .B_BIST_DIN  (b_bist_din),
        .B_BIST_BM   (b_bist_bm)
    );

endmodule
