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
    // cycle of warning of each change of the registered bist_en; the second
    // drives the macros' BIST_EN pins.
    logic sample_q;
    logic active_q;
    logic guard;

    always_ff @(posedge clk) begin
        sample_q <= bist_en;
        active_q <= sample_q;
    end

    assign bist_hold   = sample_q;
    assign bist_active = active_q;

    // ------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------

    // The bus is registered at the ports, so that it reaches the 24 BIST
    // ports across the strip from registers, with a whole cycle. The guard
    // looks one cycle ahead: a capture in the cycle in which bist_en or the
    // registered bist_en changes holds BIST_MEN at 0 in the cycle before
    // and the cycle after each change of the macros' BIST_EN. bist_clk
    // runs from the cycle after bist_en is sampled as 1 to the cycle
    // after BIST_EN falls, so both captures take place.
    assign guard = bist_en != sample_q || sample_q != active_q;

    logic [11:0] men_a_q;
    logic [11:0] men_b_q;
    logic [3:0]  sel_q;
    logic        port_q;
    logic        wen_q;
    logic        ren_q;
    logic [7:0]  addr_q;
    logic [31:0] din_q;
    logic [31:0] bm_q;

    always_ff @(posedge bist_clk) begin
        for (int sram = 0; sram < 12; sram++) begin
            men_a_q[sram] <= bist_men && !guard && bist_sel == 4'(sram) && !bist_port;
            men_b_q[sram] <= bist_men && !guard && bist_sel == 4'(sram) && bist_port;
        end
        sel_q  <= bist_sel;
        port_q <= bist_port;
        wen_q  <= bist_wen;
        ren_q  <= bist_ren;
        addr_q <= bist_addr;
        din_q  <= bist_din;
        bm_q   <= bist_bm;
    end

    // BIST_MEN follows BIST_EN, which also masks the enables from power-up
    // until bist_clk first runs
    for (genvar sram = 0; sram < 12; sram++) begin : g_select
        assign a_bist_men[sram] = men_a_q[sram] && active_q;
        assign b_bist_men[sram] = men_b_q[sram] && active_q;
    end

    assign sram_bist_wen  = wen_q;
    assign sram_bist_ren  = ren_q;
    assign sram_bist_addr = addr_q;
    assign sram_bist_din  = din_q;
    assign sram_bist_bm   = bm_q;

    // ------------------------------------------------------------------
    // Read-back
    // ------------------------------------------------------------------

    // The select and the read flag are registered with the read. Each SRAM
    // then registers its selected port's DOUT on its own, so the only logic
    // behind the macro access time is a 2:1 port mux with an early select.
    // Each column of three banks is then gathered into a register of its
    // own, and the four columns into the output register, so that the
    // selects and data cross the strip from register to register.
    logic [11:0] select_a_q;
    logic [11:0] select_b_q;
    logic [11:0] read_q;
    logic [11:0] bank_clk;
    logic [31:0] bank_q [12];
    logic [11:0] select_bank_q;
    logic [31:0] column_q [4];
    logic [31:0] read_back;
    logic [31:0] bist_dout_q;

    always_ff @(posedge bist_clk) begin
        for (int sram = 0; sram < 12; sram++) begin
            select_a_q[sram] <= sel_q == 4'(sram) && !port_q;
            select_b_q[sram] <= sel_q == 4'(sram) && port_q;
            read_q[sram]     <= ren_q && (a_bist_men[sram] || b_bist_men[sram]);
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

    always_ff @(posedge bist_clk) begin
        select_bank_q <= select_a_q | select_b_q;
    end

    // Column registers: column c holds banks c, c + 4 and c + 8 (Hesdin-BP
    // Specification, floorplan), the footprint banks of its two rows and
    // the accumulator bank of the third
    for (genvar column = 0; column < 4; column++) begin : g_column
        always_ff @(posedge bist_clk) begin
            column_q[column] <= (bank_q[column]     & {32{select_bank_q[column]}})
                              | (bank_q[column + 4] & {32{select_bank_q[column + 4]}})
                              | (bank_q[column + 8] & {32{select_bank_q[column + 8]}});
        end
    end

    // Output register: only the selected bank's column is not zero
    always_comb begin
        read_back = '0;
        for (int column = 0; column < 4; column++) begin
            read_back = read_back | column_q[column];
        end
    end

    always_ff @(posedge bist_clk) begin
        bist_dout_q <= read_back;
    end

    assign bist_dout = bist_dout_q;

endmodule
