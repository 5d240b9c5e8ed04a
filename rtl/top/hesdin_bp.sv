// ----------------------------------------------------------------------
// hesdin_bp.sv
// Backprojector top level with four tiles and twelve SRAMs
// ----------------------------------------------------------------------

module hesdin_bp (
    input  logic        clk,
    input  logic        rst_n,

    // footprint stream
    input  logic        fp_tvalid,
    output logic        fp_tready,
    input  logic [63:0] fp_tdata,
    input  logic        fp_tlast,

    // AXI4-Lite
    input  logic        axil_clk,
    input  logic        axil_rst_n,
    input  logic        axil_awvalid,
    output logic        axil_awready,
    input  logic [7:0]  axil_awaddr,
    input  logic        axil_wvalid,
    output logic        axil_wready,
    input  logic [31:0] axil_wdata,
    input  logic [3:0]  axil_wstrb,
    output logic        axil_bvalid,
    input  logic        axil_bready,
    output logic [1:0]  axil_bresp,
    input  logic        axil_arvalid,
    output logic        axil_arready,
    input  logic [7:0]  axil_araddr,
    output logic        axil_rvalid,
    input  logic        axil_rready,
    output logic [31:0] axil_rdata,
    output logic [1:0]  axil_rresp,

    // drain stream
    output logic        dr_tvalid,
    input  logic        dr_tready,
    output logic [63:0] dr_tdata,
    output logic        dr_tlast,

    output logic        irq,

    // memory BIST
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

    // scan
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,
    input  logic        scan_en,
    input  logic        test_mode
);

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    logic core_sync_n;
    logic axil_rst_sync_n;
    logic core_rst_d;
    logic core_rst_q;
    logic core_test_n;
    logic core_rst_n;
    logic core_clear_n;

    reset_sync u_core_rst_sync (
        .clk         (clk),
        .rst_n_in    (rst_n),
        .test_mode   (test_mode),
        .rst_n_out   (core_sync_n)
    );

    // The register file takes this output as its synchronous clear, so it
    // enters reset one axil_clk edge after the output falls. A clear from
    // the first stage would be earlier but leaves that stage feeding more
    // than the second one.
    reset_sync u_axil_rst_sync (
        .clk         (axil_clk),
        .rst_n_in    (axil_rst_n),
        .test_mode   (test_mode),
        .rst_n_out   (axil_rst_sync_n)
    );

    // Either reset holds the core. In test mode the ports drive the clear
    // directly, because a scan flop on the clear net would toggle it in
    // shift. The test-mode term is taken from the ports themselves, not
    // through the synchronizers' bypass, to keep the capture path from
    // rst_n to the clear pins of the tiles short.
    assign core_rst_d  = core_sync_n && axil_rst_sync_n;
    assign core_test_n = rst_n && axil_rst_n;

    always_ff @(posedge clk) begin
        core_rst_q <= core_rst_d;
    end

    assign core_rst_n = test_mode ? core_test_n : core_rst_q;

    // Registers that drive a port or are read on axil_clk take the reset
    // through D, because a clear-to-output arc from the reset tree would
    // reach the port or the other domain at no clock edge. The clear leads
    // core_rst_q by one edge and releases with it, so those registers enter
    // and leave reset at the same edges as the rest of the core.
    assign core_clear_n = test_mode ? core_test_n : core_rst_d && core_rst_q;

    // ------------------------------------------------------------------
    // Root clock gates
    // ------------------------------------------------------------------

    logic       tile_enable;
    logic       xbar_enable;
    logic       accumulate_enable;
    logic       drain_enable;
    logic       sram_enable;
    logic       feeder_enable;
    logic       bist_active;
    logic       bist_hold;

    logic [3:0] tile_clk;
    logic       feeder_clk;
    logic       xbar_clk;
    logic       accumulate_clk;
    logic       drain_clk;
    logic       sram_clk;
    logic       bist_clk;

    clock_gate u_cg_tile0 (
        .clk     (clk),
        .enable  (tile_enable),
        .scan_en (scan_en),
        .gclk    (tile_clk[0])
    );

    clock_gate u_cg_tile1 (
        .clk     (clk),
        .enable  (tile_enable),
        .scan_en (scan_en),
        .gclk    (tile_clk[1])
    );

    clock_gate u_cg_tile2 (
        .clk     (clk),
        .enable  (tile_enable),
        .scan_en (scan_en),
        .gclk    (tile_clk[2])
    );

    clock_gate u_cg_tile3 (
        .clk     (clk),
        .enable  (tile_enable),
        .scan_en (scan_en),
        .gclk    (tile_clk[3])
    );

    clock_gate u_cg_feeder (
        .clk     (clk),
        .enable  (feeder_enable),
        .scan_en (scan_en),
        .gclk    (feeder_clk)
    );

    clock_gate u_cg_xbar (
        .clk     (clk),
        .enable  (xbar_enable),
        .scan_en (scan_en),
        .gclk    (xbar_clk)
    );

    clock_gate u_cg_accum (
        .clk     (clk),
        .enable  (accumulate_enable),
        .scan_en (scan_en),
        .gclk    (accumulate_clk)
    );

    clock_gate u_cg_drain (
        .clk     (clk),
        .enable  (drain_enable),
        .scan_en (scan_en),
        .gclk    (drain_clk)
    );

    clock_gate u_cg_sram (
        .clk     (clk),
        .enable  (sram_enable),
        .scan_en (scan_en),
        .gclk    (sram_clk)
    );

    // The BIST gate opens on the registered bist_en alone, from the cycle
    // after its first stage rises to the cycle after its second falls, so
    // that the BIST input stage captures its guard around each change
    clock_gate u_cg_bist (
        .clk     (clk),
        .enable  (bist_hold || bist_active),
        .scan_en (scan_en),
        .gclk    (bist_clk)
    );

    // ------------------------------------------------------------------
    // Register file and interrupt
    // ------------------------------------------------------------------

    logic        busy;
    logic        draining;
    logic        status_draining;
    logic        block_active;
    logic        receiving;
    logic [15:0] views_received;
    logic [15:0] views_accepted;
    logic [15:0] views_discarded;
    logic [4:0]  irq_status;
    logic [4:0]  irq_enable;
    logic [15:0] origin_x;
    logic [15:0] origin_y;
    logic [15:0] origin_z;
    logic [15:0] view_count;
    logic [4:0]  weight_shift;
    logic        start_toggle;
    logic        clear_toggle;
    logic [4:0]  clear_mask;

    axil_registers u_axil_registers (
        .axil_clk        (axil_clk),
        .clear_n         (axil_rst_sync_n),
        .scan_en         (scan_en),
        .axil_awvalid    (axil_awvalid),
        .axil_awready    (axil_awready),
        .axil_awaddr     (axil_awaddr),
        .axil_wvalid     (axil_wvalid),
        .axil_wready     (axil_wready),
        .axil_wdata      (axil_wdata),
        .axil_wstrb      (axil_wstrb),
        .axil_bvalid     (axil_bvalid),
        .axil_bready     (axil_bready),
        .axil_bresp      (axil_bresp),
        .axil_arvalid    (axil_arvalid),
        .axil_arready    (axil_arready),
        .axil_araddr     (axil_araddr),
        .axil_rvalid     (axil_rvalid),
        .axil_rready     (axil_rready),
        .axil_rdata      (axil_rdata),
        .axil_rresp      (axil_rresp),
        .core_reset      (!core_rst_q),
        .bist_mode       (bist_hold),
        .busy            (busy),
        .draining        (status_draining),
        .feeder_active   (receiving),
        .views_received  (views_received),
        .views_accepted  (views_accepted),
        .views_discarded (views_discarded),
        .irq_status      (irq_status),
        .origin_x        (origin_x),
        .origin_y        (origin_y),
        .origin_z        (origin_z),
        .view_count      (view_count),
        .weight_shift    (weight_shift),
        .irq_enable      (irq_enable),
        .start_toggle    (start_toggle),
        .clear_toggle    (clear_toggle),
        .clear_mask      (clear_mask)
    );

    logic drain_done;
    logic frame_error;
    logic geometry_error;
    logic depth_error;
    logic view_end;
    logic view_accepted;
    logic view_geometry;

    assign frame_error    = view_end && !view_accepted;
    assign geometry_error = view_geometry;

    interrupt_status u_interrupt_status (
        .clk          (clk),
        .clear_n      (core_clear_n),
        .done_set     (drain_done),
        .frame_set    (frame_error),
        .geometry_set (geometry_error),
        .depth_set    (depth_error),
        .clear_toggle (clear_toggle),
        .clear_mask   (clear_mask),
        .irq_enable   (irq_enable),
        .irq_status   (irq_status),
        .irq          (irq)
    );

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------

    logic        views_left_many;
    logic [1:0]  half_busy;
    logic        fill_half;
    logic [2:0]  word_index;
    logic [63:0] word_data;
    logic        accumulate_busy;
    logic        drain_request;
    logic        zero_block;
    logic        drain_last_read;
    logic        drain_busy;

    // Feedthrough chains, index t is tile t's west side
    logic        vb_valid_chain [5];
    logic [2:0]  vb_index_chain [5];
    logic [63:0] vb_data_chain  [5];
    logic        cc_valid_chain [5];
    logic [1:0]  cc_tag_chain   [5];
    logic        cc_half_chain  [5];
    logic        cc_first_chain [5];
    logic        st_ok_chain    [5];
    logic [1:0]  st_tag_chain   [5];
    logic        st_err_chain   [5];
    logic [3:0]  scan_chain     [5];

    core_sequencer u_core_sequencer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .clear_n         (core_clear_n),
        .scan_en         (scan_en),
        .start_toggle    (start_toggle),
        .origin_x        (origin_x),
        .origin_y        (origin_y),
        .origin_z        (origin_z),
        .view_count      (view_count),
        .weight_shift    (weight_shift),
        .view_end        (view_end),
        .view_accepted   (view_accepted),
        .fill_half       (fill_half),
        .receiving       (receiving),
        .views_left_many (views_left_many),
        .half_busy       (half_busy),
        .word_index      (word_index),
        .word_data       (word_data),
        .vb_valid        (vb_valid_chain[0]),
        .vb_index        (vb_index_chain[0]),
        .vb_data         (vb_data_chain[0]),
        .cc_valid        (cc_valid_chain[0]),
        .cc_tag          (cc_tag_chain[0]),
        .cc_half         (cc_half_chain[0]),
        .cc_first        (cc_first_chain[0]),
        .st_tag          (st_tag_chain[0]),
        .st_east_ok      (st_ok_chain[4]),
        .st_east_tag     (st_tag_chain[4]),
        .st_east_err     (st_err_chain[4]),
        .accumulate_busy (accumulate_busy),
        .drain_request   (drain_request),
        .zero_block      (zero_block),
        .drain_last_read (drain_last_read),
        .block_active    (block_active),
        .busy            (busy),
        .draining        (draining),
        .depth_error     (depth_error),
        .views_received  (views_received),
        .views_accepted  (views_accepted),
        .views_discarded (views_discarded)
    );

    assign st_ok_chain[0]  = 1'b1;
    assign st_err_chain[0] = 1'b0;
    assign scan_chain[0]   = scan_in[3:0];
    assign scan_out        = {4'd0, scan_chain[4]};

    clock_control u_clock_control (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .block_active      (block_active),
        .draining          (draining),
        .drain_busy        (drain_busy),
        .bist_hold         (bist_hold),
        .tile_enable       (tile_enable),
        .xbar_enable       (xbar_enable),
        .accumulate_enable (accumulate_enable),
        .drain_enable      (drain_enable),
        .sram_enable       (sram_enable)
    );

    // ------------------------------------------------------------------
    // Footprint feeder
    // ------------------------------------------------------------------

    logic        fbank_write      [8];
    logic [7:0]  fbank_write_addr [8];
    logic [31:0] fbank_din        [8];
    logic [31:0] fbank_bm         [8];

    footprint_feeder u_footprint_feeder (
        .clk             (clk),
        .feeder_clk      (feeder_clk),
        .rst_n           (core_rst_n),
        .clear_n         (core_clear_n),
        .scan_en         (scan_en),
        .bist_hold       (bist_hold),
        .fp_tvalid       (fp_tvalid),
        .fp_tready       (fp_tready),
        .fp_tdata        (fp_tdata),
        .fp_tlast        (fp_tlast),
        .receiving       (receiving),
        .views_left_many (views_left_many),
        .half_busy       (half_busy),
        .view_end        (view_end),
        .view_accepted   (view_accepted),
        .view_geometry   (view_geometry),
        .fill_half       (fill_half),
        .word_index      (word_index),
        .word_data       (word_data),
        .feeder_enable   (feeder_enable),
        .bank_write      (fbank_write),
        .bank_addr       (fbank_write_addr),
        .bank_din        (fbank_din),
        .bank_bm         (fbank_bm)
    );

    // ------------------------------------------------------------------
    // Tiles
    // ------------------------------------------------------------------

    logic        rq_valid [8];
    logic [1:0]  rq_bank  [8];
    logic [7:0]  rq_addr  [8];
    logic        rd_valid [8];
    logic [31:0] rd_data  [8];
    logic        ac_valid [4];
    logic [7:0]  ac_addr  [4];
    logic [23:0] ac_data  [4];
    logic        ac_first [4];

    bp_tile u_tile0 (
        .clk          (tile_clk[0]),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .tile_id      (2'd0),
        .vb_in_valid  (vb_valid_chain[0]),
        .vb_in_index  (vb_index_chain[0]),
        .vb_in_data   (vb_data_chain[0]),
        .vb_out_valid (vb_valid_chain[1]),
        .vb_out_index (vb_index_chain[1]),
        .vb_out_data  (vb_data_chain[1]),
        .cc_in_valid  (cc_valid_chain[0]),
        .cc_in_tag    (cc_tag_chain[0]),
        .cc_in_half   (cc_half_chain[0]),
        .cc_in_first  (cc_first_chain[0]),
        .cc_out_valid (cc_valid_chain[1]),
        .cc_out_tag   (cc_tag_chain[1]),
        .cc_out_half  (cc_half_chain[1]),
        .cc_out_first (cc_first_chain[1]),
        .st_in_ok     (st_ok_chain[0]),
        .st_in_tag    (st_tag_chain[0]),
        .st_in_err    (st_err_chain[0]),
        .st_out_ok    (st_ok_chain[1]),
        .st_out_tag   (st_tag_chain[1]),
        .st_out_err   (st_err_chain[1]),
        .scan_in      (scan_chain[0]),
        .scan_out     (scan_chain[1]),
        .rq0_valid    (rq_valid[0]),
        .rq0_bank     (rq_bank[0]),
        .rq0_addr     (rq_addr[0]),
        .rq1_valid    (rq_valid[1]),
        .rq1_bank     (rq_bank[1]),
        .rq1_addr     (rq_addr[1]),
        .rd0_valid    (rd_valid[0]),
        .rd0_data     (rd_data[0]),
        .rd1_valid    (rd_valid[1]),
        .rd1_data     (rd_data[1]),
        .ac_valid     (ac_valid[0]),
        .ac_addr      (ac_addr[0]),
        .ac_data      (ac_data[0]),
        .ac_first     (ac_first[0])
    );

    bp_tile u_tile1 (
        .clk          (tile_clk[1]),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .tile_id      (2'd1),
        .vb_in_valid  (vb_valid_chain[1]),
        .vb_in_index  (vb_index_chain[1]),
        .vb_in_data   (vb_data_chain[1]),
        .vb_out_valid (vb_valid_chain[2]),
        .vb_out_index (vb_index_chain[2]),
        .vb_out_data  (vb_data_chain[2]),
        .cc_in_valid  (cc_valid_chain[1]),
        .cc_in_tag    (cc_tag_chain[1]),
        .cc_in_half   (cc_half_chain[1]),
        .cc_in_first  (cc_first_chain[1]),
        .cc_out_valid (cc_valid_chain[2]),
        .cc_out_tag   (cc_tag_chain[2]),
        .cc_out_half  (cc_half_chain[2]),
        .cc_out_first (cc_first_chain[2]),
        .st_in_ok     (st_ok_chain[1]),
        .st_in_tag    (st_tag_chain[1]),
        .st_in_err    (st_err_chain[1]),
        .st_out_ok    (st_ok_chain[2]),
        .st_out_tag   (st_tag_chain[2]),
        .st_out_err   (st_err_chain[2]),
        .scan_in      (scan_chain[1]),
        .scan_out     (scan_chain[2]),
        .rq0_valid    (rq_valid[2]),
        .rq0_bank     (rq_bank[2]),
        .rq0_addr     (rq_addr[2]),
        .rq1_valid    (rq_valid[3]),
        .rq1_bank     (rq_bank[3]),
        .rq1_addr     (rq_addr[3]),
        .rd0_valid    (rd_valid[2]),
        .rd0_data     (rd_data[2]),
        .rd1_valid    (rd_valid[3]),
        .rd1_data     (rd_data[3]),
        .ac_valid     (ac_valid[1]),
        .ac_addr      (ac_addr[1]),
        .ac_data      (ac_data[1]),
        .ac_first     (ac_first[1])
    );

    bp_tile u_tile2 (
        .clk          (tile_clk[2]),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .tile_id      (2'd2),
        .vb_in_valid  (vb_valid_chain[2]),
        .vb_in_index  (vb_index_chain[2]),
        .vb_in_data   (vb_data_chain[2]),
        .vb_out_valid (vb_valid_chain[3]),
        .vb_out_index (vb_index_chain[3]),
        .vb_out_data  (vb_data_chain[3]),
        .cc_in_valid  (cc_valid_chain[2]),
        .cc_in_tag    (cc_tag_chain[2]),
        .cc_in_half   (cc_half_chain[2]),
        .cc_in_first  (cc_first_chain[2]),
        .cc_out_valid (cc_valid_chain[3]),
        .cc_out_tag   (cc_tag_chain[3]),
        .cc_out_half  (cc_half_chain[3]),
        .cc_out_first (cc_first_chain[3]),
        .st_in_ok     (st_ok_chain[2]),
        .st_in_tag    (st_tag_chain[2]),
        .st_in_err    (st_err_chain[2]),
        .st_out_ok    (st_ok_chain[3]),
        .st_out_tag   (st_tag_chain[3]),
        .st_out_err   (st_err_chain[3]),
        .scan_in      (scan_chain[2]),
        .scan_out     (scan_chain[3]),
        .rq0_valid    (rq_valid[4]),
        .rq0_bank     (rq_bank[4]),
        .rq0_addr     (rq_addr[4]),
        .rq1_valid    (rq_valid[5]),
        .rq1_bank     (rq_bank[5]),
        .rq1_addr     (rq_addr[5]),
        .rd0_valid    (rd_valid[4]),
        .rd0_data     (rd_data[4]),
        .rd1_valid    (rd_valid[5]),
        .rd1_data     (rd_data[5]),
        .ac_valid     (ac_valid[2]),
        .ac_addr      (ac_addr[2]),
        .ac_data      (ac_data[2]),
        .ac_first     (ac_first[2])
    );

    bp_tile u_tile3 (
        .clk          (tile_clk[3]),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .tile_id      (2'd3),
        .vb_in_valid  (vb_valid_chain[3]),
        .vb_in_index  (vb_index_chain[3]),
        .vb_in_data   (vb_data_chain[3]),
        .vb_out_valid (vb_valid_chain[4]),
        .vb_out_index (vb_index_chain[4]),
        .vb_out_data  (vb_data_chain[4]),
        .cc_in_valid  (cc_valid_chain[3]),
        .cc_in_tag    (cc_tag_chain[3]),
        .cc_in_half   (cc_half_chain[3]),
        .cc_in_first  (cc_first_chain[3]),
        .cc_out_valid (cc_valid_chain[4]),
        .cc_out_tag   (cc_tag_chain[4]),
        .cc_out_half  (cc_half_chain[4]),
        .cc_out_first (cc_first_chain[4]),
        .st_in_ok     (st_ok_chain[3]),
        .st_in_tag    (st_tag_chain[3]),
        .st_in_err    (st_err_chain[3]),
        .st_out_ok    (st_ok_chain[4]),
        .st_out_tag   (st_tag_chain[4]),
        .st_out_err   (st_err_chain[4]),
        .scan_in      (scan_chain[3]),
        .scan_out     (scan_chain[4]),
        .rq0_valid    (rq_valid[6]),
        .rq0_bank     (rq_bank[6]),
        .rq0_addr     (rq_addr[6]),
        .rq1_valid    (rq_valid[7]),
        .rq1_bank     (rq_bank[7]),
        .rq1_addr     (rq_addr[7]),
        .rd0_valid    (rd_valid[6]),
        .rd0_data     (rd_data[6]),
        .rd1_valid    (rd_valid[7]),
        .rd1_data     (rd_data[7]),
        .ac_valid     (ac_valid[3]),
        .ac_addr      (ac_addr[3]),
        .ac_data      (ac_data[3]),
        .ac_first     (ac_first[3])
    );

    // Quiet tiles behind closed gates
    // A request or contribution left on the pins of a stopped tile would be
    // taken again in every cycle while the crossbar or accumulator runs.
    // Every assertion of the core logic is disabled by rst_n as well as by
    // core_rst_n. From a random or all-ones start core_rst_n can read as
    // released until rst_n has passed the synchronizers.
    for (genvar tile = 0; tile < 4; tile++) begin : g_tile_check
        tile_quiet_when_gated : assert property (
            @(posedge clk) disable iff (!rst_n || !core_rst_n)
            tile_enable || !(rq_valid[2 * tile] || rq_valid[2 * tile + 1] || ac_valid[tile])
        );
    end

    // ------------------------------------------------------------------
    // Read crossbar
    // ------------------------------------------------------------------

    logic        fbank_read      [8];
    logic [7:0]  fbank_read_addr [8];
    logic [31:0] a_dout          [12];
    logic [31:0] b_dout          [12];
    logic [31:0] fbank_dout      [8];

    for (genvar bank = 0; bank < 8; bank++) begin : g_fbank_dout
        assign fbank_dout[bank] = b_dout[bank];
    end

    read_crossbar u_read_crossbar (
        .clk         (xbar_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .bist_active (bist_active),
        .rq_valid    (rq_valid),
        .rq_bank     (rq_bank),
        .rq_addr     (rq_addr),
        .rd_valid    (rd_valid),
        .rd_data     (rd_data),
        .bank_read   (fbank_read),
        .bank_addr   (fbank_read_addr),
        .bank_dout   (fbank_dout)
    );

    // ------------------------------------------------------------------
    // Accumulate pipelines
    // ------------------------------------------------------------------

    logic        abank_a_men  [4];
    logic        abank_a_wen  [4];
    logic        abank_a_ren  [4];
    logic [7:0]  abank_a_addr [4];
    logic [31:0] abank_a_din  [4];
    logic [31:0] abank_a_bm   [4];
    logic        abank_b_men  [4];
    logic        abank_b_ren  [4];
    logic [7:0]  abank_b_addr [4];
    logic [3:0]  drain_read;
    logic [6:0]  drain_addr;
    logic [31:0] drain_low    [4];
    logic [31:0] drain_high   [4];
    logic [3:0]  pipeline_busy;

    for (genvar tile = 0; tile < 4; tile++) begin : g_accumulate
        accumulate_pipeline u_accumulate_pipeline (
            .clk          (accumulate_clk),
            .rst_n        (core_rst_n),
            .scan_en      (scan_en),
            .bist_active  (bist_active),
            .ac_valid     (ac_valid[tile]),
            .ac_addr      (ac_addr[tile]),
            .ac_data      (ac_data[tile]),
            .ac_first     (ac_first[tile]),
            .drain_read   (drain_read[tile]),
            .drain_addr   (drain_addr),
            .drain_low_q  (drain_low[tile]),
            .drain_high_q (drain_high[tile]),
            .a_men        (abank_a_men[tile]),
            .a_wen        (abank_a_wen[tile]),
            .a_ren        (abank_a_ren[tile]),
            .a_addr       (abank_a_addr[tile]),
            .a_din        (abank_a_din[tile]),
            .a_bm         (abank_a_bm[tile]),
            .a_dout       (a_dout[8 + tile]),
            .b_men        (abank_b_men[tile]),
            .b_ren        (abank_b_ren[tile]),
            .b_addr       (abank_b_addr[tile]),
            .b_dout       (b_dout[8 + tile]),
            .busy         (pipeline_busy[tile])
        );
    end

    assign accumulate_busy = |pipeline_busy;

    // ------------------------------------------------------------------
    // Drain
    // ------------------------------------------------------------------

    drain_engine u_drain_engine (
        .clk            (drain_clk),
        .clear_n        (core_clear_n),
        .bist_hold      (bist_hold),
        .drain_request  (drain_request),
        .zero_block     (zero_block),
        .last_read      (drain_last_read),
        .last_beat_done (drain_done),
        .busy           (drain_busy),
        .drain_read     (drain_read),
        .drain_addr     (drain_addr),
        .drain_low      (drain_low),
        .drain_high     (drain_high),
        .dr_tvalid      (dr_tvalid),
        .dr_tready      (dr_tready),
        .dr_tdata       (dr_tdata),
        .dr_tlast       (dr_tlast)
    );

    // The sequencer leaves its drain state at the last bank read, while up
    // to four beats still wait in the drain's pipeline and output queue
    assign status_draining = draining || drain_busy;

    // ------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------

    logic        a_bist_men [12];
    logic        b_bist_men [12];
    logic        sram_bist_wen;
    logic        sram_bist_ren;
    logic [7:0]  sram_bist_addr;
    logic [31:0] sram_bist_din;
    logic [31:0] sram_bist_bm;

    bist_access u_bist_access (
        .clk            (clk),
        .bist_clk       (bist_clk),
        .scan_en        (scan_en),
        .bist_en        (bist_en),
        .bist_sel       (bist_sel),
        .bist_port      (bist_port),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_din       (bist_din),
        .bist_bm        (bist_bm),
        .bist_dout      (bist_dout),
        .bist_hold      (bist_hold),
        .bist_active    (bist_active),
        .a_bist_men     (a_bist_men),
        .b_bist_men     (b_bist_men),
        .sram_bist_wen  (sram_bist_wen),
        .sram_bist_ren  (sram_bist_ren),
        .sram_bist_addr (sram_bist_addr),
        .sram_bist_din  (sram_bist_din),
        .sram_bist_bm   (sram_bist_bm),
        .a_dout         (a_dout),
        .b_dout         (b_dout)
    );

    // ------------------------------------------------------------------
    // SRAMs
    // ------------------------------------------------------------------

    sram_2p_256x32 u_fbank0 (
        .clk         (sram_clk),
        .a_men       (fbank_write[0]),
        .a_wen       (fbank_write[0]),
        .a_ren       (1'b0),
        .a_addr      (fbank_write_addr[0]),
        .a_din       (fbank_din[0]),
        .a_bm        (fbank_bm[0]),
        .a_dout      (a_dout[0]),
        .b_men       (fbank_read[0]),
        .b_wen       (1'b0),
        .b_ren       (fbank_read[0]),
        .b_addr      (fbank_read_addr[0]),
        .b_din       ('0),
        .b_bm        ('0),
        .b_dout      (b_dout[0]),
        .bist_en     (bist_active),
        .a_bist_men  (a_bist_men[0]),
        .a_bist_wen  (sram_bist_wen),
        .a_bist_ren  (sram_bist_ren),
        .a_bist_addr (sram_bist_addr),
        .a_bist_din  (sram_bist_din),
        .a_bist_bm   (sram_bist_bm),
        .b_bist_men  (b_bist_men[0]),
        .b_bist_wen  (sram_bist_wen),
        .b_bist_ren  (sram_bist_ren),
        .b_bist_addr (sram_bist_addr),
        .b_bist_din  (sram_bist_din),
        .b_bist_bm   (sram_bist_bm)
    );

    sram_2p_256x32 u_fbank1 (
        .clk         (sram_clk),
        .a_men       (fbank_write[1]),
        .a_wen       (fbank_write[1]),
        .a_ren       (1'b0),
        .a_addr      (fbank_write_addr[1]),
        .a_din       (fbank_din[1]),
        .a_bm        (fbank_bm[1]),
        .a_dout      (a_dout[1]),
        .b_men       (fbank_read[1]),
        .b_wen       (1'b0),
        .b_ren       (fbank_read[1]),
        .b_addr      (fbank_read_addr[1]),
        .b_din       ('0),
        .b_bm        ('0),
        .b_dout      (b_dout[1]),
        .bist_en     (bist_active),
        .a_bist_men  (a_bist_men[1]),
        .a_bist_wen  (sram_bist_wen),
        .a_bist_ren  (sram_bist_ren),
        .a_bist_addr (sram_bist_addr),
        .a_bist_din  (sram_bist_din),
        .a_bist_bm   (sram_bist_bm),
        .b_bist_men  (b_bist_men[1]),
        .b_bist_wen  (sram_bist_wen),
        .b_bist_ren  (sram_bist_ren),
        .b_bist_addr (sram_bist_addr),
        .b_bist_din  (sram_bist_din),
        .b_bist_bm   (sram_bist_bm)
    );

    sram_2p_256x32 u_fbank2 (
        .clk         (sram_clk),
        .a_men       (fbank_write[2]),
        .a_wen       (fbank_write[2]),
        .a_ren       (1'b0),
        .a_addr      (fbank_write_addr[2]),
        .a_din       (fbank_din[2]),
        .a_bm        (fbank_bm[2]),
        .a_dout      (a_dout[2]),
        .b_men       (fbank_read[2]),
        .b_wen       (1'b0),
        .b_ren       (fbank_read[2]),
        .b_addr      (fbank_read_addr[2]),
        .b_din       ('0),
        .b_bm        ('0),
        .b_dout      (b_dout[2]),
        .bist_en     (bist_active),
        .a_bist_men  (a_bist_men[2]),
        .a_bist_wen  (sram_bist_wen),
        .a_bist_ren  (sram_bist_ren),
        .a_bist_addr (sram_bist_addr),
        .a_bist_din  (sram_bist_din),
        .a_bist_bm   (sram_bist_bm),
        .b_bist_men  (b_bist_men[2]),
        .b_bist_wen  (sram_bist_wen),
        .b_bist_ren  (sram_bist_ren),
        .b_bist_addr (sram_bist_addr),
        .b_bist_din  (sram_bist_din),
        .b_bist_bm   (sram_bist_bm)
    );

    sram_2p_256x32 u_fbank3 (
        .clk         (sram_clk),
        .a_men       (fbank_write[3]),
        .a_wen       (fbank_write[3]),
        .a_ren       (1'b0),
        .a_addr      (fbank_write_addr[3]),
        .a_din       (fbank_din[3]),
        .a_bm        (fbank_bm[3]),
        .a_dout      (a_dout[3]),
        .b_men       (fbank_read[3]),
        .b_wen       (1'b0),
        .b_ren       (fbank_read[3]),
        .b_addr      (fbank_read_addr[3]),
        .b_din       ('0),
        .b_bm        ('0),
        .b_dout      (b_dout[3]),
        .bist_en     (bist_active),
        .a_bist_men  (a_bist_men[3]),
        .a_bist_wen  (sram_bist_wen),
        .a_bist_ren  (sram_bist_ren),
        .a_bist_addr (sram_bist_addr),
        .a_bist_din  (sram_bist_din),
        .a_bist_bm   (sram_bist_bm),
        .b_bist_men  (b_bist_men[3]),
        .b_bist_wen  (sram_bist_wen),
        .b_bist_ren  (sram_bist_ren),
        .b_bist_addr (sram_bist_addr),
        .b_bist_din  (sram_bist_din),
        .b_bist_bm   (sram_bist_bm)
    );

    sram_2p_256x32 u_fbank4 (
        .clk         (sram_clk),
        .a_men       (fbank_write[4]),
        .a_wen       (fbank_write[4]),
        .a_ren       (1'b0),
        .a_addr      (fbank_write_addr[4]),
        .a_din       (fbank_din[4]),
        .a_bm        (fbank_bm[4]),
        .a_dout      (a_dout[4]),
        .b_men       (fbank_read[4]),
        .b_wen       (1'b0),
        .b_ren       (fbank_read[4]),
        .b_addr      (fbank_read_addr[4]),
        .b_din       ('0),
        .b_bm        ('0),
        .b_dout      (b_dout[4]),
        .bist_en     (bist_active),
        .a_bist_men  (a_bist_men[4]),
        .a_bist_wen  (sram_bist_wen),
        .a_bist_ren  (sram_bist_ren),
        .a_bist_addr (sram_bist_addr),
        .a_bist_din  (sram_bist_din),
        .a_bist_bm   (sram_bist_bm),
        .b_bist_men  (b_bist_men[4]),
        .b_bist_wen  (sram_bist_wen),
        .b_bist_ren  (sram_bist_ren),
        .b_bist_addr (sram_bist_addr),
        .b_bist_din  (sram_bist_din),
        .b_bist_bm   (sram_bist_bm)
    );

    sram_2p_256x32 u_fbank5 (
        .clk         (sram_clk),
        .a_men       (fbank_write[5]),
        .a_wen       (fbank_write[5]),
        .a_ren       (1'b0),
        .a_addr      (fbank_write_addr[5]),
        .a_din       (fbank_din[5]),
        .a_bm        (fbank_bm[5]),
        .a_dout      (a_dout[5]),
        .b_men       (fbank_read[5]),
        .b_wen       (1'b0),
        .b_ren       (fbank_read[5]),
        .b_addr      (fbank_read_addr[5]),
        .b_din       ('0),
        .b_bm        ('0),
        .b_dout      (b_dout[5]),
        .bist_en     (bist_active),
        .a_bist_men  (a_bist_men[5]),
        .a_bist_wen  (sram_bist_wen),
        .a_bist_ren  (sram_bist_ren),
        .a_bist_addr (sram_bist_addr),
        .a_bist_din  (sram_bist_din),
        .a_bist_bm   (sram_bist_bm),
        .b_bist_men  (b_bist_men[5]),
        .b_bist_wen  (sram_bist_wen),
        .b_bist_ren  (sram_bist_ren),
        .b_bist_addr (sram_bist_addr),
        .b_bist_din  (sram_bist_din),
        .b_bist_bm   (sram_bist_bm)
    );

    sram_2p_256x32 u_fbank6 (
        .clk         (sram_clk),
        .a_men       (fbank_write[6]),
        .a_wen       (fbank_write[6]),
        .a_ren       (1'b0),
        .a_addr      (fbank_write_addr[6]),
        .a_din       (fbank_din[6]),
        .a_bm        (fbank_bm[6]),
        .a_dout      (a_dout[6]),
        .b_men       (fbank_read[6]),
        .b_wen       (1'b0),
        .b_ren       (fbank_read[6]),
        .b_addr      (fbank_read_addr[6]),
        .b_din       ('0),
        .b_bm        ('0),
        .b_dout      (b_dout[6]),
        .bist_en     (bist_active),
        .a_bist_men  (a_bist_men[6]),
        .a_bist_wen  (sram_bist_wen),
        .a_bist_ren  (sram_bist_ren),
        .a_bist_addr (sram_bist_addr),
        .a_bist_din  (sram_bist_din),
        .a_bist_bm   (sram_bist_bm),
        .b_bist_men  (b_bist_men[6]),
        .b_bist_wen  (sram_bist_wen),
        .b_bist_ren  (sram_bist_ren),
        .b_bist_addr (sram_bist_addr),
        .b_bist_din  (sram_bist_din),
        .b_bist_bm   (sram_bist_bm)
    );

    sram_2p_256x32 u_fbank7 (
        .clk         (sram_clk),
        .a_men       (fbank_write[7]),
        .a_wen       (fbank_write[7]),
        .a_ren       (1'b0),
        .a_addr      (fbank_write_addr[7]),
        .a_din       (fbank_din[7]),
        .a_bm        (fbank_bm[7]),
        .a_dout      (a_dout[7]),
        .b_men       (fbank_read[7]),
        .b_wen       (1'b0),
        .b_ren       (fbank_read[7]),
        .b_addr      (fbank_read_addr[7]),
        .b_din       ('0),
        .b_bm        ('0),
        .b_dout      (b_dout[7]),
        .bist_en     (bist_active),
        .a_bist_men  (a_bist_men[7]),
        .a_bist_wen  (sram_bist_wen),
        .a_bist_ren  (sram_bist_ren),
        .a_bist_addr (sram_bist_addr),
        .a_bist_din  (sram_bist_din),
        .a_bist_bm   (sram_bist_bm),
        .b_bist_men  (b_bist_men[7]),
        .b_bist_wen  (sram_bist_wen),
        .b_bist_ren  (sram_bist_ren),
        .b_bist_addr (sram_bist_addr),
        .b_bist_din  (sram_bist_din),
        .b_bist_bm   (sram_bist_bm)
    );

    sram_2p_256x32 u_abank0 (
        .clk         (sram_clk),
        .a_men       (abank_a_men[0]),
        .a_wen       (abank_a_wen[0]),
        .a_ren       (abank_a_ren[0]),
        .a_addr      (abank_a_addr[0]),
        .a_din       (abank_a_din[0]),
        .a_bm        (abank_a_bm[0]),
        .a_dout      (a_dout[8]),
        .b_men       (abank_b_men[0]),
        .b_wen       (1'b0),
        .b_ren       (abank_b_ren[0]),
        .b_addr      (abank_b_addr[0]),
        .b_din       ('0),
        .b_bm        ('0),
        .b_dout      (b_dout[8]),
        .bist_en     (bist_active),
        .a_bist_men  (a_bist_men[8]),
        .a_bist_wen  (sram_bist_wen),
        .a_bist_ren  (sram_bist_ren),
        .a_bist_addr (sram_bist_addr),
        .a_bist_din  (sram_bist_din),
        .a_bist_bm   (sram_bist_bm),
        .b_bist_men  (b_bist_men[8]),
        .b_bist_wen  (sram_bist_wen),
        .b_bist_ren  (sram_bist_ren),
        .b_bist_addr (sram_bist_addr),
        .b_bist_din  (sram_bist_din),
        .b_bist_bm   (sram_bist_bm)
    );

    sram_2p_256x32 u_abank1 (
        .clk         (sram_clk),
        .a_men       (abank_a_men[1]),
        .a_wen       (abank_a_wen[1]),
        .a_ren       (abank_a_ren[1]),
        .a_addr      (abank_a_addr[1]),
        .a_din       (abank_a_din[1]),
        .a_bm        (abank_a_bm[1]),
        .a_dout      (a_dout[9]),
        .b_men       (abank_b_men[1]),
        .b_wen       (1'b0),
        .b_ren       (abank_b_ren[1]),
        .b_addr      (abank_b_addr[1]),
        .b_din       ('0),
        .b_bm        ('0),
        .b_dout      (b_dout[9]),
        .bist_en     (bist_active),
        .a_bist_men  (a_bist_men[9]),
        .a_bist_wen  (sram_bist_wen),
        .a_bist_ren  (sram_bist_ren),
        .a_bist_addr (sram_bist_addr),
        .a_bist_din  (sram_bist_din),
        .a_bist_bm   (sram_bist_bm),
        .b_bist_men  (b_bist_men[9]),
        .b_bist_wen  (sram_bist_wen),
        .b_bist_ren  (sram_bist_ren),
        .b_bist_addr (sram_bist_addr),
        .b_bist_din  (sram_bist_din),
        .b_bist_bm   (sram_bist_bm)
    );

    sram_2p_256x32 u_abank2 (
        .clk         (sram_clk),
        .a_men       (abank_a_men[2]),
        .a_wen       (abank_a_wen[2]),
        .a_ren       (abank_a_ren[2]),
        .a_addr      (abank_a_addr[2]),
        .a_din       (abank_a_din[2]),
        .a_bm        (abank_a_bm[2]),
        .a_dout      (a_dout[10]),
        .b_men       (abank_b_men[2]),
        .b_wen       (1'b0),
        .b_ren       (abank_b_ren[2]),
        .b_addr      (abank_b_addr[2]),
        .b_din       ('0),
        .b_bm        ('0),
        .b_dout      (b_dout[10]),
        .bist_en     (bist_active),
        .a_bist_men  (a_bist_men[10]),
        .a_bist_wen  (sram_bist_wen),
        .a_bist_ren  (sram_bist_ren),
        .a_bist_addr (sram_bist_addr),
        .a_bist_din  (sram_bist_din),
        .a_bist_bm   (sram_bist_bm),
        .b_bist_men  (b_bist_men[10]),
        .b_bist_wen  (sram_bist_wen),
        .b_bist_ren  (sram_bist_ren),
        .b_bist_addr (sram_bist_addr),
        .b_bist_din  (sram_bist_din),
        .b_bist_bm   (sram_bist_bm)
    );

    sram_2p_256x32 u_abank3 (
        .clk         (sram_clk),
        .a_men       (abank_a_men[3]),
        .a_wen       (abank_a_wen[3]),
        .a_ren       (abank_a_ren[3]),
        .a_addr      (abank_a_addr[3]),
        .a_din       (abank_a_din[3]),
        .a_bm        (abank_a_bm[3]),
        .a_dout      (a_dout[11]),
        .b_men       (abank_b_men[3]),
        .b_wen       (1'b0),
        .b_ren       (abank_b_ren[3]),
        .b_addr      (abank_b_addr[3]),
        .b_din       ('0),
        .b_bm        ('0),
        .b_dout      (b_dout[11]),
        .bist_en     (bist_active),
        .a_bist_men  (a_bist_men[11]),
        .a_bist_wen  (sram_bist_wen),
        .a_bist_ren  (sram_bist_ren),
        .a_bist_addr (sram_bist_addr),
        .a_bist_din  (sram_bist_din),
        .a_bist_bm   (sram_bist_bm),
        .b_bist_men  (b_bist_men[11]),
        .b_bist_wen  (sram_bist_wen),
        .b_bist_ren  (sram_bist_ren),
        .b_bist_addr (sram_bist_addr),
        .b_bist_din  (sram_bist_din),
        .b_bist_bm   (sram_bist_bm)
    );
endmodule
