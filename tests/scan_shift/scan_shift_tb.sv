// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shift-mode bench for the scan chains of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
    localparam int CHAINS = 8;
`else
    localparam int CHAINS = 4;
`endif

    localparam real PERIOD_NS      = 40.0;
    localparam int  RESET_CYCLES   = 8;
    localparam int  MAX_CYCLES     = 1 << 16;
    localparam real DRIVE_DELAY_NS = 10.0;
    localparam real SAMPLE_LEAD_NS = 2.0;

    // ------------------------------------------------------------------
    // Shift clock
    // ------------------------------------------------------------------

    logic clk = 1'b0;

    initial begin
        forever begin
            #(PERIOD_NS / 2.0);
            clk = 1'b1;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------

    logic              rst_n     = 1'b0;
    logic              scan_en   = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in   = '0;
    logic [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
    // Both clocks shift at 40 ns with aligned edges
    hesdin_bp dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .fp_tvalid    (1'b0),
        .fp_tready    (),
        .fp_tdata     (64'd0),
        .fp_tlast     (1'b0),
        .axil_clk     (clk),
        .axil_rst_n   (rst_n),
        .axil_awvalid (1'b0),
        .axil_awready (),
        .axil_awaddr  (8'd0),
        .axil_wvalid  (1'b0),
        .axil_wready  (),
        .axil_wdata   (32'd0),
        .axil_wstrb   (4'd0),
        .axil_bvalid  (),
        .axil_bready  (1'b0),
        .axil_bresp   (),
        .axil_arvalid (1'b0),
        .axil_arready (),
        .axil_araddr  (8'd0),
        .axil_rvalid  (),
        .axil_rready  (1'b0),
        .axil_rdata   (),
        .axil_rresp   (),
        .dr_tvalid    (),
        .dr_tready    (1'b0),
        .dr_tdata     (),
        .dr_tlast     (),
        .irq          (),
        .bist_en      (1'b0),
        .bist_sel     (4'hf),
        .bist_port    (1'b0),
        .bist_men     (1'b0),
        .bist_wen     (1'b0),
        .bist_ren     (1'b0),
        .bist_addr    (8'd0),
        .bist_din     (32'd0),
        .bist_bm      (32'd0),
        .bist_dout    (),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .scan_en      (scan_en),
        .test_mode    (test_mode)
    );
`else
    bp_tile dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .tile_id      (2'd0),
        .vb_in_valid  (1'b0),
        .vb_in_index  (3'd0),
        .vb_in_data   (64'd0),
        .vb_out_valid (),
        .vb_out_index (),
        .vb_out_data  (),
        .cc_in_valid  (1'b0),
        .cc_in_tag    (2'd0),
        .cc_in_half   (1'b0),
        .cc_in_first  (1'b0),
        .cc_out_valid (),
        .cc_out_tag   (),
        .cc_out_half  (),
        .cc_out_first (),
        .st_in_ok     (1'b0),
        .st_in_tag    (2'd0),
        .st_in_err    (1'b0),
        .st_out_ok    (),
        .st_out_tag   (),
        .st_out_err   (),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .rq0_valid    (),
        .rq0_bank     (),
        .rq0_addr     (),
        .rq1_valid    (),
        .rq1_bank     (),
        .rq1_addr     (),
        .rd0_valid    (1'b0),
        .rd0_data     (32'd0),
        .rd1_valid    (1'b0),
        .rd1_data     (32'd0),
        .ac_valid     (),
        .ac_addr      (),
        .ac_data      (),
        .ac_first     ()
    );
`endif

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------

    logic [CHAINS-1:0] pattern [MAX_CYCLES];

    initial begin : shift
        string pattern_file;
        string sample_file;
        int    cycles;
        int    samples;

        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)
            || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
            $display("SCAN ERROR +pattern, +samples or +cycles missing or too large");
            $finish;
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);
        samples = $fopen(sample_file, "w");
        if (samples == 0) begin
            $display("SCAN ERROR cannot write %0s", sample_file);
            $finish;
        end

        // Reset in test mode reaches every clear straight from the port
        repeat (RESET_CYCLES) @(posedge clk);
        #(DRIVE_DELAY_NS);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        // Bit k is taken at the edge that follows sample k
        for (int k = 0; k < cycles; k++) begin
            #(DRIVE_DELAY_NS);
            scan_in = pattern[k];
            #(PERIOD_NS - DRIVE_DELAY_NS - SAMPLE_LEAD_NS);
            $fdisplay(samples, "%b", scan_out);
            @(posedge clk);
        end
        $fclose(samples);
        $display("SCAN END %0d cycles", cycles);
        $finish;
    end

endmodule
