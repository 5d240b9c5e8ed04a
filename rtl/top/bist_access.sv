// ----------------------------------------------------------------------
// bist_access.sv
// Memory BIST bus to the twelve SRAM ports
// ----------------------------------------------------------------------

module bist_access (
    input  logic        clk,
    input  logic        bist_clk,
    input  logic        scan_en,

    // BIST bus
    input  logic        bist_en,
    input  logic [3:0]  bist_sel,
    input  logic        bist_port,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_din,
    input  logic [31:0] bist_bm,
    output logic [31:0] bist_dout,

    // mode
    output logic        bist_hold,
    output logic        bist_active,

    // SRAM BIST pins, index 0..7 footprint, 8..11 accumulator
    output logic        a_bist_men  [12],
    output logic        b_bist_men  [12],
    output logic        sram_bist_wen,
    output logic        sram_bist_ren,
    output logic [7:0]  sram_bist_addr,
    output logic [31:0] sram_bist_din,
    output logic [31:0] sram_bist_bm,
    input  logic [31:0] a_dout      [12],
    input  logic [31:0] b_dout      [12]
);

    // ------------------------------------------------------------------
    // Mode registers
    // ------------------------------------------------------------------

    // No reset, so BIST runs whatever rst_n does. The first stage gives one
    // cycle of warning of each change of the registered bist_en, the third
    // marks the cycle after it.
    logic sample_q;
    logic active_q;
    logic late_q;
    logic guard;

    always_ff @(posedge clk) begin
        sample_q <= bist_en;
        active_q <= sample_q;
        late_q   <= active_q;
    end

    assign guard       = sample_q != active_q || active_q != late_q;
    assign bist_hold   = sample_q;
    assign bist_active = active_q;

    // ------------------------------------------------------------------
    // Port select
    // ------------------------------------------------------------------

    for (genvar sram = 0; sram < 12; sram++) begin : g_select
        assign a_bist_men[sram] = bist_men && !guard && bist_sel == 4'(sram) && !bist_port;
        assign b_bist_men[sram] = bist_men && !guard && bist_sel == 4'(sram) && bist_port;
    end

    assign sram_bist_wen  = bist_wen;
    assign sram_bist_ren  = bist_ren;
    assign sram_bist_addr = bist_addr;
    assign sram_bist_din  = bist_din;
    assign sram_bist_bm   = bist_bm;

    // ------------------------------------------------------------------
    // Read-back
    // ------------------------------------------------------------------

    // The select and the read flag are registered with the read. Each SRAM
    // then registers its selected port's DOUT on its own, so the only logic
    // behind the macro access time is a 2:1 port mux with an early select,
    // and the select across the strip runs from register to register.
    logic [11:0] select_a_q;
    logic [11:0] select_b_q;
    logic [11:0] read_q;
    logic [11:0] bank_clk;
    logic [31:0] bank_q [12];
    logic [11:0] select_bank_q;
    logic [31:0] read_back;
    logic [31:0] bist_dout_q;

    always_ff @(posedge bist_clk) begin
        for (int sram = 0; sram < 12; sram++) begin
            select_a_q[sram] <= bist_sel == 4'(sram) && !bist_port;
            select_b_q[sram] <= bist_sel == 4'(sram) && bist_port;
            read_q[sram]     <= bist_ren && (a_bist_men[sram] || b_bist_men[sram]);
        end
    end

    // Bank registers
    for (genvar sram = 0; sram < 12; sram++) begin : g_bank
        clock_gate u_cg_bank (
            .clk     (bist_clk),
            .enable  (read_q[sram]),
            .scan_en (scan_en),
            .gclk    (bank_clk[sram])
        );

        logic [31:0] data_q;

        always_ff @(posedge bank_clk[sram]) begin
            data_q <= select_b_q[sram] ? b_dout[sram] : a_dout[sram];
        end

        assign bank_q[sram] = data_q;
    end

    // Select and output register
    always_ff @(posedge bist_clk) begin
        select_bank_q <= select_a_q | select_b_q;
    end

    always_comb begin
        read_back = '0;
        for (int sram = 0; sram < 12; sram++) begin
            read_back = read_back | (bank_q[sram] & {32{select_bank_q[sram]}});
        end
    end

    always_ff @(posedge bist_clk) begin
        bist_dout_q <= read_back;
    end

    assign bist_dout = bist_dout_q;

endmodule
