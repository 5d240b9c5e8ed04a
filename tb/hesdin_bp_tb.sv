// ----------------------------------------------------------------------
// hesdin_bp_tb.sv
// Self-checking top-level testbench of the backprojector
// ----------------------------------------------------------------------

module hesdin_bp_tb;

    // ----------------------------------------------------------------------
    // Register map
    // ----------------------------------------------------------------------

    localparam logic [7:0]  REG_CTRL          = 8'h00;
    localparam logic [7:0]  REG_STATUS        = 8'h04;
    localparam logic [7:0]  REG_ORIGIN_XY     = 8'h08;
    localparam logic [7:0]  REG_ORIGIN_Z      = 8'h0C;
    localparam logic [7:0]  REG_VIEWS         = 8'h10;
    localparam logic [7:0]  REG_WSHIFT        = 8'h14;
    localparam logic [7:0]  REG_IRQ_STATUS    = 8'h18;
    localparam logic [7:0]  REG_IRQ_ENABLE    = 8'h1C;
    localparam logic [7:0]  REG_VIEW_COUNTS   = 8'h20;
    localparam logic [7:0]  REG_ID            = 8'h24;

    localparam logic [31:0] ID_VALUE          = 32'h4842_5031;

    localparam logic [1:0]  RESP_OKAY         = 2'b00;
    localparam logic [1:0]  RESP_SLVERR       = 2'b10;

    localparam logic [31:0] IRQ_DONE          = 32'h01;
    localparam logic [31:0] IRQ_FRAME         = 32'h02;
    localparam logic [31:0] IRQ_GEOM          = 32'h04;
    localparam logic [31:0] IRQ_DEPTH         = 32'h08;
    localparam logic [31:0] IRQ_RESET         = 32'h10;
    localparam logic [31:0] IRQ_ALL           = 32'h1F;

    localparam logic [31:0] STATUS_BUSY       = 32'h1;
    localparam logic [31:0] STATUS_DRAINING   = 32'h2;
    localparam logic [31:0] STATUS_CORE_RESET = 32'h4;

    // ----------------------------------------------------------------------
    // Sizes and limits
    // ----------------------------------------------------------------------

    localparam int VIEW_BEATS       = 263;
    localparam int DRAIN_BEATS      = 512;
    localparam int FP_CAPACITY      = 1 << 18;
    localparam int DR_CAPACITY      = 32 * DRAIN_BEATS;
    localparam int CFG_WORDS        = 8;
    localparam int MIN_RESET_CLK    = 8;
    localparam int BROADCAST_RESETS = 16;
    localparam int DRAIN_RESETS     = 8;
    localparam int DRAIN_RESET_LEAD = 7;
    localparam int EDGE_RESETS      = 8;
    localparam int DRAIN_GAP_LIMIT  = 4000;
    localparam int AXIL_TIMEOUT     = 400;
    localparam int IRQ_LATENCY      = 16;
    localparam int STATUS_READS     = 10;
    localparam real RATE_TARGET     = 2.5;

    localparam int RESET_CORE      = 0;
    localparam int RESET_AXIL      = 1;
    localparam int RESET_BOTH      = 2;

    // ----------------------------------------------------------------------
    // Test cases
    // ----------------------------------------------------------------------

    localparam string CASE_WORKLOAD      = "workload";
    localparam string CASE_SMALL         = "boundary";
    localparam string CASE_SECOND        = "depth";
    localparam string CASE_DISCARD_FIRST = "discard_first";
    localparam string CASE_ALL_DISCARDED = "all_discarded";
    localparam string CASE_EDGES         = "edges";
    localparam string CASE_DEPTH         = "depth";
    localparam string CASE_SATURATE      = "saturate";
    localparam string CASE_BOUNDARY      = "boundary";
    localparam string CASE_BOUNDARY_FLAT = "boundary_flat";
    localparam string CASE_CONTENTION    = "contention";
    localparam string CASE_FAR_ORIGIN    = "far_origin";
    localparam string CASE_ONE_BEAT      = "one_beat";

    typedef struct {
        string       name;
        int          fp_base;
        int          fp_beats;
        int          dr_base;
        logic [31:0] origin_xy;
        logic [31:0] origin_z;
        logic [31:0] views;
        logic [31:0] wshift;
        logic [31:0] irq_bits;
        logic [31:0] accepted;
        logic [31:0] discarded;
    } case_t;

    // ----------------------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------------------

    // axil_clk toggles on every clk rise, so its rising edges line up with
    // every second clk rise. check_clk rises three quarters into each clk
    // cycle, after every design and bench change of that cycle.
    real  period_ns = 7.5;
    logic clk       = 1'b0;
    logic axil_clk  = 1'b0;
    logic check_clk = 1'b0;

    initial begin : clock_generator
        real half_ns;

        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.5;
        half_ns = period_ns / 2.0;

        #(half_ns * 1ns);
        forever begin
            clk      = 1'b1;
            axil_clk = ~axil_clk;
            #(half_ns * 1ns);
            clk = 1'b0;
            #(half_ns * 0.5ns);
            check_clk = 1'b1;
            #(half_ns * 0.5ns);
            check_clk = 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Design under test
    // ----------------------------------------------------------------------

    logic        rst_n        = 1'b0;
    logic        axil_rst_n   = 1'b0;

    logic        fp_tvalid    = 1'b0;
    logic        fp_tready;
    logic [63:0] fp_tdata     = '0;
    logic        fp_tlast     = 1'b0;

    logic        axil_awvalid = 1'b0;
    logic        axil_awready;
    logic [7:0]  axil_awaddr  = '0;
    logic        axil_wvalid  = 1'b0;
    logic        axil_wready;
    logic [31:0] axil_wdata   = '0;
    logic [3:0]  axil_wstrb   = '0;
    logic        axil_bvalid;
    logic        axil_bready  = 1'b0;
    logic [1:0]  axil_bresp;
    logic        axil_arvalid = 1'b0;
    logic        axil_arready;
    logic [7:0]  axil_araddr  = '0;
    logic        axil_rvalid;
    logic        axil_rready  = 1'b0;
    logic [31:0] axil_rdata;
    logic [1:0]  axil_rresp;

    logic        dr_tvalid;
    logic        dr_tready    = 1'b0;
    logic [63:0] dr_tdata;
    logic        dr_tlast;
    logic        irq;

    logic        bist_en      = 1'b0;
    logic [3:0]  bist_sel     = '0;
    logic        bist_port    = 1'b0;
    logic        bist_men     = 1'b0;
    logic        bist_wen     = 1'b0;
    logic        bist_ren     = 1'b0;
    logic [7:0]  bist_addr    = '0;
    logic [31:0] bist_din     = '0;
    logic [31:0] bist_bm      = '0;
    logic [31:0] bist_dout;

    logic [7:0]  scan_in      = '0;
    logic [7:0]  scan_out;
    logic        scan_en      = 1'b0;
    logic        test_mode    = 1'b0;

    hesdin_bp dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .fp_tvalid    (fp_tvalid),
        .fp_tready    (fp_tready),
        .fp_tdata     (fp_tdata),
        .fp_tlast     (fp_tlast),
        .axil_clk     (axil_clk),
        .axil_rst_n   (axil_rst_n),
        .axil_awvalid (axil_awvalid),
        .axil_awready (axil_awready),
        .axil_awaddr  (axil_awaddr),
        .axil_wvalid  (axil_wvalid),
        .axil_wready  (axil_wready),
        .axil_wdata   (axil_wdata),
        .axil_wstrb   (axil_wstrb),
        .axil_bvalid  (axil_bvalid),
        .axil_bready  (axil_bready),
        .axil_bresp   (axil_bresp),
        .axil_arvalid (axil_arvalid),
        .axil_arready (axil_arready),
        .axil_araddr  (axil_araddr),
        .axil_rvalid  (axil_rvalid),
        .axil_rready  (axil_rready),
        .axil_rdata   (axil_rdata),
        .axil_rresp   (axil_rresp),
        .dr_tvalid    (dr_tvalid),
        .dr_tready    (dr_tready),
        .dr_tdata     (dr_tdata),
        .dr_tlast     (dr_tlast),
        .irq          (irq),
        .bist_en      (bist_en),
        .bist_sel     (bist_sel),
        .bist_port    (bist_port),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_din     (bist_din),
        .bist_bm      (bist_bm),
        .bist_dout    (bist_dout),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .scan_en      (scan_en),
        .test_mode    (test_mode)
    );

    // ----------------------------------------------------------------------
    // Run state
    // ----------------------------------------------------------------------

    string           test_name       = "";
    int              seed            = 1;
    int              errors          = 0;
    longint unsigned cycle           = 0;
    longint unsigned watchdog_cycles = 400000;
    logic            armed           = 1'b0;
    int              start_writes    = 0;
    int              core_settle     = 0;
    int              axil_settle     = 0;

    always @(posedge clk) begin
        cycle       <= cycle + 1;
        core_settle <= (rst_n && axil_rst_n) ? ((core_settle < 1000) ? core_settle + 1 : core_settle) : 0;
    end

    always @(posedge axil_clk)
        axil_settle <= axil_rst_n ? ((axil_settle < 1000) ? axil_settle + 1 : axil_settle) : 0;

    // Register port handshakes, the rise of bvalid and the first clk edge
    // that samples bist_en at 1, each numbered by the cycle count after it
    longint unsigned aw_edge        = 0;
    longint unsigned w_edge         = 0;
    longint unsigned ar_edge        = 0;
    longint unsigned r_edge         = 0;
    longint unsigned bvalid_edge    = 0;
    longint unsigned bist_rise_edge = 0;
    logic            bvalid_before  = 1'b0;
    logic            bist_before    = 1'b0;

    always @(posedge check_clk) begin
        if (axil_clk === 1'b0) begin
            if (axil_awvalid && axil_awready === 1'b1)
                aw_edge = cycle + 1;
            if (axil_wvalid && axil_wready === 1'b1)
                w_edge = cycle + 1;
            if (axil_arvalid && axil_arready === 1'b1)
                ar_edge = cycle + 1;
            if (axil_rvalid === 1'b1 && axil_rready)
                r_edge = cycle + 1;
        end
        if (axil_bvalid === 1'b1 && bvalid_before !== 1'b1)
            bvalid_edge = cycle;
        if (bist_en && !bist_before)
            bist_rise_edge = cycle + 1;
        bvalid_before = axil_bvalid;
        bist_before   = bist_en;
    end

    // Protocol checks pause from a reset's fall until the design is out of it
    logic stream_check_enable;
    logic axil_check_enable;

    assign stream_check_enable = armed && rst_n && axil_rst_n && (core_settle >= 8);
    assign axil_check_enable   = armed && axil_rst_n && (axil_settle >= 3);

    // ----------------------------------------------------------------------
    // Checkers
    // ----------------------------------------------------------------------

    int fp_stream_errors;
    int dr_stream_errors;
    int drain_frame_errors;
    int drain_frames;
    int axil_errors;
    int reset_errors;
    int bist_errors;
    int bist_first_cycle_misses;

    axi_stream_checker u_fp_checker (
        .sample_clk (check_clk),
        .enable     (stream_check_enable),
        .label      ("fp"),
        .tvalid     (fp_tvalid),
        .tready     (fp_tready),
        .tdata      (fp_tdata),
        .tlast      (fp_tlast),
        .errors     (fp_stream_errors)
    );

    axi_stream_checker u_dr_checker (
        .sample_clk (check_clk),
        .enable     (stream_check_enable),
        .label      ("dr"),
        .tvalid     (dr_tvalid),
        .tready     (dr_tready),
        .tdata      (dr_tdata),
        .tlast      (dr_tlast),
        .errors     (dr_stream_errors)
    );

    drain_frame_checker u_drain_frame_checker (
        .sample_clk (check_clk),
        .enable     (stream_check_enable),
        .tvalid     (dr_tvalid),
        .tready     (dr_tready),
        .tlast      (dr_tlast),
        .frames     (drain_frames),
        .errors     (drain_frame_errors)
    );

    axil_protocol_checker u_axil_checker (
        .sample_clk (check_clk),
        .axil_clk   (axil_clk),
        .enable     (axil_check_enable),
        .awvalid    (axil_awvalid),
        .awready    (axil_awready),
        .awaddr     (axil_awaddr),
        .wvalid     (axil_wvalid),
        .wready     (axil_wready),
        .wdata      (axil_wdata),
        .wstrb      (axil_wstrb),
        .bvalid     (axil_bvalid),
        .bready     (axil_bready),
        .bresp      (axil_bresp),
        .arvalid    (axil_arvalid),
        .arready    (axil_arready),
        .araddr     (axil_araddr),
        .rvalid     (axil_rvalid),
        .rready     (axil_rready),
        .rdata      (axil_rdata),
        .rresp      (axil_rresp),
        .errors     (axil_errors)
    );

    reset_quiet_checker u_reset_checker (
        .clk          (clk),
        .axil_clk     (axil_clk),
        .sample_clk   (check_clk),
        .armed        (armed),
        .rst_n        (rst_n),
        .axil_rst_n   (axil_rst_n),
        .start_writes (start_writes),
        .fp_tready    (fp_tready),
        .dr_tvalid    (dr_tvalid),
        .irq          (irq),
        .axil_awready (axil_awready),
        .axil_wready  (axil_wready),
        .axil_arready (axil_arready),
        .axil_bvalid  (axil_bvalid),
        .axil_rvalid  (axil_rvalid),
        .errors       (reset_errors)
    );

    bist_hold_checker u_bist_checker (
        .clk                (clk),
        .sample_clk         (check_clk),
        .armed              (armed),
        .bist_en            (bist_en),
        .fp_tready          (fp_tready),
        .dr_tvalid          (dr_tvalid),
        .errors             (bist_errors),
        .first_cycle_misses (bist_first_cycle_misses)
    );

    // irq known once the first reset has acted
    int irq_unknown = 0;

    always @(posedge check_clk) begin
        if (armed && $isunknown(irq)) begin
            irq_unknown = irq_unknown + 1;
            if (irq_unknown <= 3)
                $display("BENCH ERROR %0.1f ns: irq is %b after reset", $realtime / 1ns, irq);
        end
    end

    // ----------------------------------------------------------------------
    // Reporting
    // ----------------------------------------------------------------------

    function automatic void fail(input string message);
        errors = errors + 1;
        if (errors <= 60)
            $display("BENCH ERROR cycle %0d (%0.1f ns): %0s", cycle, $realtime / 1ns, message);
        else if (errors == 61)
            $display("BENCH ERROR further errors are counted but not printed");
    endfunction

    function automatic void note(input string message);
        $display("cycle %0d (%0.1f ns): %0s", cycle, $realtime / 1ns, message);
    endfunction

    function automatic int total_errors();
        return errors + fp_stream_errors + dr_stream_errors + drain_frame_errors + axil_errors
             + reset_errors + bist_errors + irq_unknown;
    endfunction

    function automatic string response_name(input logic [1:0] response);
        case (response)
            RESP_OKAY:   return "OKAY";
            RESP_SLVERR: return "SLVERR";
            default:     return $sformatf("%b", response);
        endcase
    endfunction

    task automatic end_run();
        int total;

        total = total_errors();
        if (bist_first_cycle_misses != 0)
            note($sformatf("fp_tready or dr_tvalid stayed high in %0d first cycles of a registered bist_en",
                           bist_first_cycle_misses));
        $display("errors: bench %0d, fp stream %0d, dr stream %0d, drain frame %0d, AXI4-Lite %0d, reset %0d, BIST %0d, irq %0d",
                 errors, fp_stream_errors, dr_stream_errors, drain_frame_errors, axil_errors,
                 reset_errors, bist_errors, irq_unknown);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", total);
        $finish;
    endtask

    // A hang ends the run from its own process, so that the caller's task
    // stays small where it is expanded; with a report, the register state is
    // read first.
    bit abort_requested   = 1'b0;
    bit abort_with_report = 1'b0;

    task automatic abort_run(input string message);
        fail(message);
        abort_requested = 1'b1;
        forever
            @(negedge clk);
    endtask

    task automatic abort_stalled(input string message);
        fail(message);
        abort_with_report = 1'b1;
        abort_requested   = 1'b1;
        forever
            @(negedge clk);
    endtask

    // ----------------------------------------------------------------------
    // Case store
    // ----------------------------------------------------------------------

    logic [67:0] fp_memory [FP_CAPACITY];
    logic [63:0] dr_memory [DR_CAPACITY];
    logic [31:0] cfg_words [CFG_WORDS];
    int          fp_used = 0;
    int          dr_used = 0;
    case_t       case_cache [string];

    function automatic bit file_exists(input string path);
        int descriptor;

        descriptor = $fopen(path, "r");
        if (descriptor == 0)
            return 1'b0;
        $fclose(descriptor);
        return 1'b1;
    endfunction

    task automatic get_case(input string name, output case_t c);
        string path;
        int    tlast_count;

        if (case_cache.exists(name)) begin
            c = case_cache[name];
            return;
        end

        path = {"tests/cases/", name};
        if (!file_exists({path, ".cfg.hex"}) || !file_exists({path, ".fp.hex"}) || !file_exists({path, ".dr.hex"}))
            abort_run($sformatf("case %0s: %0s.cfg.hex, .fp.hex or .dr.hex is missing", name, path));

        // Configuration words
        foreach (cfg_words[i])
            cfg_words[i] = '0;
        $readmemh({path, ".cfg.hex"}, cfg_words);

        c.name      = name;
        c.origin_xy = cfg_words[0];
        c.origin_z  = cfg_words[1];
        c.views     = cfg_words[2];
        c.wshift    = cfg_words[3];
        c.irq_bits  = cfg_words[4];
        c.accepted  = cfg_words[5];
        c.discarded = cfg_words[6];
        c.fp_beats  = int'(cfg_words[7]);

        if (c.fp_beats <= 0 || fp_used + c.fp_beats > FP_CAPACITY || dr_used + DRAIN_BEATS > DR_CAPACITY)
            abort_run($sformatf("case %0s: %0d footprint beats do not fit the bench's store", name, c.fp_beats));

        // Footprint beats and expected drain
        c.fp_base = fp_used;
        c.dr_base = dr_used;
        $readmemh({path, ".fp.hex"}, fp_memory, c.fp_base, c.fp_base + c.fp_beats - 1);
        $readmemh({path, ".dr.hex"}, dr_memory, c.dr_base, c.dr_base + DRAIN_BEATS - 1);
        fp_used = fp_used + c.fp_beats;
        dr_used = dr_used + DRAIN_BEATS;

        tlast_count = 0;
        for (int i = 0; i < c.fp_beats; i++)
            tlast_count = tlast_count + int'(fp_memory[c.fp_base + i][64]);
        if (fp_memory[c.fp_base + c.fp_beats - 1][64] !== 1'b1 || tlast_count != int'(c.views))
            abort_run($sformatf("case %0s: %0d views but %0d tlast beats in the footprint file",
                                name, c.views, tlast_count));

        note($sformatf("case %0s: %0d views (%0d accepted, %0d discarded), %0d footprint beats, IRQ bits 0x%02h",
                       name, c.views, c.accepted, c.discarded, c.fp_beats, c.irq_bits));
        case_cache[name] = c;
    endtask

    // One view of a single beat with tlast, discarded, so the block drains
    // zeros
    task automatic get_one_beat_case(output case_t c);
        if (case_cache.exists(CASE_ONE_BEAT)) begin
            c = case_cache[CASE_ONE_BEAT];
            return;
        end
        if (fp_used + 1 > FP_CAPACITY || dr_used + DRAIN_BEATS > DR_CAPACITY)
            abort_run("case one_beat does not fit the bench's store");

        c.name      = CASE_ONE_BEAT;
        c.origin_xy = '0;
        c.origin_z  = '0;
        c.views     = 32'd1;
        c.wshift    = '0;
        c.irq_bits  = IRQ_FRAME | IRQ_DONE;
        c.accepted  = 32'd0;
        c.discarded = 32'd1;
        c.fp_beats  = 1;
        c.fp_base   = fp_used;
        c.dr_base   = dr_used;

        fp_memory[c.fp_base] = {3'b0, 1'b1, 64'h0123_4567_89AB_CDEF};
        for (int i = 0; i < DRAIN_BEATS; i++)
            dr_memory[c.dr_base + i] = '0;
        fp_used = fp_used + 1;
        dr_used = dr_used + DRAIN_BEATS;
        case_cache[CASE_ONE_BEAT] = c;
    endtask

    // Expected IRQ_STATUS after a block that started from a cleared status
    function automatic logic [31:0] expected_irq(input case_t c);
        return (c.irq_bits & (IRQ_FRAME | IRQ_GEOM | IRQ_DEPTH)) | IRQ_DONE;
    endfunction

    function automatic longint unsigned block_limit(input case_t c);
        return longint'(c.views) * 4000 + 20000;
    endfunction

    // ----------------------------------------------------------------------
    // AXI4-Lite master
    // ----------------------------------------------------------------------

    // Every transfer is driven and sampled at the clk falling edge inside
    // the high phase of axil_clk, half a clk cycle after the axil_clk edge.
    int axil_aw_delay = 0;
    int axil_w_delay  = 0;
    int axil_b_delay  = 0;
    int axil_r_delay  = 0;

    task automatic axil_tick();
        do @(negedge clk); while (axil_clk !== 1'b1);
    endtask

    task automatic axil_align();
        if (axil_clk !== 1'b1)
            axil_tick();
    endtask

    // Request slots of the write and read master processes
    bit          master_write_busy      = 1'b0;
    logic [7:0]  master_write_address   = '0;
    logic [31:0] master_write_data      = '0;
    logic [3:0]  master_write_strobe    = '0;
    logic [1:0]  master_write_response  = '0;
    bit          master_write_completed = 1'b0;
    bit          master_read_busy       = 1'b0;
    logic [7:0]  master_read_address    = '0;
    logic [31:0] master_read_data       = '0;
    logic [1:0]  master_read_response   = '0;
    bit          master_read_completed  = 1'b0;

    // The master processes make these checks, so that each call expands to
    // a few assignments
    localparam int CHECK_NONE     = 0;
    localparam int CHECK_RESPONSE = 1;
    localparam int CHECK_DATA     = 2;

    int          master_write_check            = CHECK_NONE;
    logic [1:0]  master_write_expected         = '0;
    string       master_write_what             = "";
    int          master_read_check             = CHECK_NONE;
    logic [31:0] master_read_expected          = '0;
    logic [31:0] master_read_mask              = '0;
    logic [1:0]  master_read_expected_response = '0;
    string       master_read_what              = "";

    // Called at an axil_clk sample point; returns at one
    task automatic axil_write(input  logic [7:0]  address,
                              input  logic [31:0] data,
                              input  logic [3:0]  strobe,
                              output logic [1:0]  response,
                              output bit          completed);
        master_write_check   = CHECK_NONE;
        master_write_address = address;
        master_write_data    = data;
        master_write_strobe  = strobe;
        master_write_busy    = 1'b1;
        wait (!master_write_busy);
        response  = master_write_response;
        completed = master_write_completed;
    endtask

    task automatic axil_read(input  logic [7:0]  address,
                             output logic [31:0] data,
                             output logic [1:0]  response,
                             output bit          completed);
        master_read_check   = CHECK_NONE;
        master_read_address = address;
        master_read_busy    = 1'b1;
        wait (!master_read_busy);
        data      = master_read_data;
        response  = master_read_response;
        completed = master_read_completed;
    endtask

    // The master shares axil_rst_n, so a reset of that domain ends its transfer
    initial begin : write_master
        bit aw_done;
        bit w_done;
        bit aw_fire;
        bit w_fire;
        bit b_fire;
        int tick;

        forever begin
            wait (master_write_busy);
            aw_done                = 1'b0;
            w_done                 = 1'b0;
            tick                   = 0;
            master_write_completed = 1'b0;
            master_write_response  = 2'b11;
            axil_awaddr            = master_write_address;
            axil_wdata             = master_write_data;
            axil_wstrb             = master_write_strobe;

            // Address and data
            while (axil_rst_n && !(aw_done && w_done)) begin
                if (!aw_done)
                    axil_awvalid = (tick >= axil_aw_delay);
                if (!w_done)
                    axil_wvalid = (tick >= axil_w_delay);
                aw_fire = axil_awvalid && (axil_awready === 1'b1);
                w_fire  = axil_wvalid && (axil_wready === 1'b1);
                axil_tick();
                if (aw_fire) begin
                    aw_done      = 1'b1;
                    axil_awvalid = 1'b0;
                end
                if (w_fire) begin
                    w_done      = 1'b1;
                    axil_wvalid = 1'b0;
                end
                tick = tick + 1;
                if (tick > AXIL_TIMEOUT)
                    abort_run($sformatf("write to 0x%02h: no awready/wready in %0d axil_clk cycles (address %0s, data %0s)",
                                        master_write_address, AXIL_TIMEOUT,
                                        aw_done ? "taken" : "waiting", w_done ? "taken" : "waiting"));
            end

            // Response
            tick = 0;
            while (axil_rst_n && aw_done && w_done && !master_write_completed) begin
                axil_bready = (tick >= axil_b_delay);
                b_fire      = axil_bready && (axil_bvalid === 1'b1);
                if (b_fire)
                    master_write_response = axil_bresp;
                axil_tick();
                tick                   = tick + 1;
                master_write_completed = b_fire;
                if (tick > AXIL_TIMEOUT)
                    abort_run($sformatf("write to 0x%02h: no bvalid in %0d axil_clk cycles",
                                        master_write_address, AXIL_TIMEOUT));
            end

            axil_awvalid = 1'b0;
            axil_wvalid  = 1'b0;
            axil_bready  = 1'b0;
            if (master_write_check != CHECK_NONE)
                check_write();
            master_write_busy = 1'b0;
        end
    end

    initial begin : read_master
        bit ar_done;
        bit ar_fire;
        bit r_fire;
        int tick;

        forever begin
            wait (master_read_busy);
            ar_done               = 1'b0;
            tick                  = 0;
            master_read_completed = 1'b0;
            master_read_response  = 2'b11;
            master_read_data      = '0;
            axil_araddr           = master_read_address;

            // Address
            while (axil_rst_n && !ar_done) begin
                axil_arvalid = 1'b1;
                ar_fire      = (axil_arready === 1'b1);
                axil_tick();
                tick    = tick + 1;
                ar_done = ar_fire;
                if (tick > AXIL_TIMEOUT)
                    abort_run($sformatf("read of 0x%02h: no arready in %0d axil_clk cycles",
                                        master_read_address, AXIL_TIMEOUT));
            end
            axil_arvalid = 1'b0;

            // Data
            tick = 0;
            while (axil_rst_n && ar_done && !master_read_completed) begin
                axil_rready = (tick >= axil_r_delay);
                r_fire      = axil_rready && (axil_rvalid === 1'b1);
                if (r_fire) begin
                    master_read_data     = axil_rdata;
                    master_read_response = axil_rresp;
                end
                axil_tick();
                tick                  = tick + 1;
                master_read_completed = r_fire;
                if (tick > AXIL_TIMEOUT)
                    abort_run($sformatf("read of 0x%02h: no rvalid in %0d axil_clk cycles",
                                        master_read_address, AXIL_TIMEOUT));
            end

            axil_rready = 1'b0;
            if (master_read_check != CHECK_NONE)
                check_read();
            master_read_busy = 1'b0;
        end
    end

    // ----------------------------------------------------------------------
    // Register access with checks
    // ----------------------------------------------------------------------

    // Values software last wrote to the RW registers
    logic [31:0] shadow [64];

    initial begin
        foreach (shadow[i])
            shadow[i] = '0;
    end

    function automatic logic [31:0] rw_mask(input logic [7:0] address);
        case (address & 8'hFC)
            REG_ORIGIN_XY:  return 32'hFFFF_FFFF;
            REG_ORIGIN_Z:   return 32'h0000_FFFF;
            REG_VIEWS:      return 32'h0000_FFFF;
            REG_WSHIFT:     return 32'h0000_001F;
            REG_IRQ_ENABLE: return 32'h0000_001F;
            default:        return 32'h0000_0000;
        endcase
    endfunction

    function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
        return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    function automatic void clear_shadow();
        foreach (shadow[i])
            shadow[i] = '0;
    endfunction

    task automatic write_expect(input logic [7:0]  address,
                                input logic [31:0] data,
                                input logic [3:0]  strobe,
                                input logic [1:0]  expected,
                                input string       what);
        axil_align();
        master_write_check    = CHECK_RESPONSE;
        master_write_expected = expected;
        master_write_what     = what;
        master_write_address  = address;
        master_write_data     = data;
        master_write_strobe   = strobe;
        master_write_busy     = 1'b1;
        wait (!master_write_busy);
    endtask

    task automatic read_value(input  logic [7:0]  address,
                              output logic [31:0] data,
                              input  string       what);
        axil_align();
        master_read_check             = CHECK_RESPONSE;
        master_read_expected_response = RESP_OKAY;
        master_read_what              = what;
        master_read_address           = address;
        master_read_busy              = 1'b1;
        wait (!master_read_busy);
        data = master_read_data;
    endtask

    task automatic read_expect(input logic [7:0]  address,
                               input logic [31:0] expected,
                               input logic [31:0] mask,
                               input logic [1:0]  expected_response,
                               input string       what);
        axil_align();
        master_read_check             = CHECK_DATA;
        master_read_expected          = expected;
        master_read_mask              = mask;
        master_read_expected_response = expected_response;
        master_read_what              = what;
        master_read_address           = address;
        master_read_busy              = 1'b1;
        wait (!master_read_busy);
    endtask

    function automatic void check_write();
        logic [31:0] keep;

        if (!master_write_completed) begin
            fail($sformatf("%0s: write of 0x%08h to 0x%02h ended by axil_rst_n",
                           master_write_what, master_write_data, master_write_address));
            return;
        end
        if (master_write_response !== master_write_expected)
            fail($sformatf("%0s: write of 0x%08h to 0x%02h (wstrb %b) answered %0s, expected %0s",
                           master_write_what, master_write_data, master_write_address, master_write_strobe,
                           response_name(master_write_response), response_name(master_write_expected)));
        if (master_write_response === RESP_OKAY && rw_mask(master_write_address) != 0) begin
            keep = ~strobe_mask(master_write_strobe);
            shadow[master_write_address[7:2]] = ((shadow[master_write_address[7:2]] & keep)
                                              | (master_write_data & ~keep)) & rw_mask(master_write_address);
        end
    endfunction

    function automatic void check_read();
        if (!master_read_completed) begin
            fail($sformatf("%0s: read of 0x%02h ended by axil_rst_n", master_read_what, master_read_address));
            return;
        end
        if (master_read_response !== master_read_expected_response)
            fail($sformatf("%0s: read of 0x%02h answered %0s, expected %0s", master_read_what, master_read_address,
                           response_name(master_read_response), response_name(master_read_expected_response)));
        if (master_read_check == CHECK_DATA && (master_read_data & master_read_mask) !== (master_read_expected & master_read_mask))
            fail($sformatf("%0s: read of 0x%02h gave 0x%08h, expected 0x%08h (compared bits 0x%08h)",
                           master_read_what, master_read_address, master_read_data,
                           master_read_expected, master_read_mask));
    endfunction

    task automatic check_rw_registers(input string what);
        read_expect(REG_ORIGIN_XY,  shadow[REG_ORIGIN_XY[7:2]],  32'hFFFF_FFFF, RESP_OKAY, {what, ", ORIGIN_XY"});
        read_expect(REG_ORIGIN_Z,   shadow[REG_ORIGIN_Z[7:2]],   32'h0000_FFFF, RESP_OKAY, {what, ", ORIGIN_Z"});
        read_expect(REG_VIEWS,      shadow[REG_VIEWS[7:2]],      32'h0000_FFFF, RESP_OKAY, {what, ", VIEWS"});
        read_expect(REG_WSHIFT,     shadow[REG_WSHIFT[7:2]],     32'h0000_001F, RESP_OKAY, {what, ", WSHIFT"});
        read_expect(REG_IRQ_ENABLE, shadow[REG_IRQ_ENABLE[7:2]], 32'h0000_001F, RESP_OKAY, {what, ", IRQ_ENABLE"});
    endtask

    // ----------------------------------------------------------------------
    // Footprint stream driver
    // ----------------------------------------------------------------------

    int          fp_gap_percent = 0;
    int          fp_holds [int];
    bit          fp_abort       = 1'b0;
    bit          fp_running     = 1'b0;
    int          fp_accepted    = 0;
    longint      fp_first_cycle = 0;
    real         fp_first_ns    = 0.0;

    // Called at a clk falling edge; between beats tdata and tlast carry noise
    task automatic fp_send(input int base, input int beats);
        int idle;

        for (int i = 0; i < beats && !fp_abort; i++) begin
            idle = 0;
            if (fp_gap_percent > 0 && $urandom_range(99) < fp_gap_percent)
                idle = $urandom_range(6, 1);
            if (fp_holds.exists(i))
                idle = fp_holds[i];

            while (idle > 0 && !fp_abort) begin
                fp_tvalid = 1'b0;
                fp_tdata  = {$urandom, $urandom};
                fp_tlast  = 1'($urandom_range(1));
                @(negedge clk);
                idle = idle - 1;
            end
            if (fp_abort)
                break;

            {fp_tlast, fp_tdata} = fp_memory[base + i][64:0];
            fp_tvalid            = 1'b1;
            while (fp_tready !== 1'b1 && !fp_abort)
                @(negedge clk);
            if (fp_abort)
                break;

            if (fp_accepted == 0) begin
                fp_first_cycle = longint'(cycle) + 1;
                fp_first_ns    = $realtime / 1ns + period_ns / 2.0;
            end
            fp_accepted = fp_accepted + 1;
            @(negedge clk);
        end
        fp_tvalid = 1'b0;
    endtask

    task automatic fp_start(input case_t c);
        while (fp_running)
            @(negedge clk);
        fp_abort    = 1'b0;
        fp_accepted = 0;
        fp_running  = 1'b1;
        fork
            begin
                fp_send(c.fp_base, c.fp_beats);
                fp_running = 1'b0;
            end
        join_none
    endtask

    task automatic fp_start_pair(input case_t first, input case_t second);
        while (fp_running)
            @(negedge clk);
        fp_abort    = 1'b0;
        fp_accepted = 0;
        fp_running  = 1'b1;
        fork
            begin
                fp_send(first.fp_base, first.fp_beats);
                fp_send(second.fp_base, second.fp_beats);
                fp_running = 1'b0;
            end
        join_none
    endtask

    // Views of one case in another order, each given by its index
    task automatic fp_start_views(input case_t c, input int order[]);
        while (fp_running)
            @(negedge clk);
        fp_abort    = 1'b0;
        fp_accepted = 0;
        fp_running  = 1'b1;
        fork
            begin
                foreach (order[i])
                    fp_send(c.fp_base + order[i] * VIEW_BEATS, VIEW_BEATS);
                fp_running = 1'b0;
            end
        join_none
    endtask

    // ----------------------------------------------------------------------
    // Drain stream monitor
    // ----------------------------------------------------------------------

    int          dr_ready_percent  = 100;
    bit          dr_hold           = 1'b0;
    int          dr_hold_after     = -1;
    bit          drain_armed       = 1'b0;
    bit          drain_check_data  = 1'b0;
    int          drain_base        = 0;
    int          drain_beats       = 0;
    int          drain_mismatches  = 0;
    int          drain_unexpected  = 0;
    string       drain_case_name   = "";
    longint      drain_first_cycle = 0;
    longint      drain_last_cycle  = 0;
    real         drain_first_ns    = 0.0;
    real         drain_last_ns     = 0.0;

    function automatic string voxel_name(input int n);
        return $sformatf("voxel x%0d y%0d z%0d", (n >> 4) & 7, n >> 7, n & 15);
    endfunction

    function automatic void drain_take();
        logic [63:0] expected;

        if (!drain_armed) begin
            drain_unexpected = drain_unexpected + 1;
            if (drain_unexpected <= 3)
                fail($sformatf("drain beat (tlast %b) while no block is draining", dr_tlast));
            return;
        end

        if (drain_beats >= DRAIN_BEATS) begin
            fail($sformatf("case %0s: drain beat %0d, more than %0d", drain_case_name, drain_beats, DRAIN_BEATS));
            drain_beats = drain_beats + 1;
            return;
        end

        if (drain_beats == 0) begin
            drain_first_cycle = longint'(cycle) + 1;
            drain_first_ns    = $realtime / 1ns + period_ns / 2.0;
        end
        drain_last_cycle = longint'(cycle) + 1;
        drain_last_ns    = $realtime / 1ns + period_ns / 2.0;

        // Data against the model
        if (drain_check_data) begin
            expected = dr_memory[drain_base + drain_beats];
            if (dr_tdata !== expected) begin
                drain_mismatches = drain_mismatches + 1;
                if (drain_mismatches <= 6) begin
                    for (int half = 0; half < 2; half++) begin
                        if (dr_tdata[32 * half +: 32] !== expected[32 * half +: 32])
                            fail($sformatf("case %0s: drain beat %0d, %0s: got %0d (0x%08h), expected %0d (0x%08h)",
                                           drain_case_name, drain_beats, voxel_name(2 * drain_beats + half),
                                           $signed(dr_tdata[32 * half +: 32]), dr_tdata[32 * half +: 32],
                                           $signed(expected[32 * half +: 32]), expected[32 * half +: 32]));
                    end
                end else begin
                    errors = errors + 1;
                end
            end
        end
        drain_beats = drain_beats + 1;
    endfunction

    initial begin : drain_monitor
        forever begin
            @(negedge clk);
            if (dr_hold || (dr_hold_after >= 0 && drain_beats >= dr_hold_after))
                dr_tready = 1'b0;
            else if (dr_ready_percent >= 100)
                dr_tready = 1'b1;
            else
                dr_tready = ($urandom_range(99) < dr_ready_percent);
            if (armed && dr_tvalid === 1'b1 && dr_tready)
                drain_take();
        end
    end

    function automatic void arm_drain(input case_t c, input bit check_data);
        drain_armed       = 1'b1;
        drain_check_data  = check_data;
        drain_base        = c.dr_base;
        drain_beats       = 0;
        drain_mismatches  = 0;
        drain_case_name   = c.name;
        drain_first_cycle = 0;
        drain_last_cycle  = 0;
    endfunction

    // ----------------------------------------------------------------------
    // Waits
    // ----------------------------------------------------------------------

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_fp_beats(input int count, input longint unsigned limit, input string what);
        longint unsigned start = cycle;

        while (fp_accepted < count) begin
            @(negedge clk);
            if (cycle - start > limit) begin
                abort_stalled($sformatf("%0s: footprint stream stalled waiting for %0d beats", what, count));
            end
        end
    endtask

    task automatic wait_drain_beats(input int count, input longint unsigned limit, input string what);
        longint unsigned start = cycle;

        while (drain_beats < count) begin
            @(negedge clk);
            if (cycle - start > limit) begin
                abort_stalled($sformatf("%0s: drain stream stalled waiting for %0d beats", what, count));
            end
        end
    endtask

    task automatic wait_drain_valid(input longint unsigned limit, input string what);
        longint unsigned start = cycle;

        while (dr_tvalid !== 1'b1) begin
            @(negedge clk);
            if (cycle - start > limit) begin
                abort_stalled({what, ": no dr_tvalid"});
            end
        end
    endtask

    task automatic wait_irq_low(input int limit, input string what);
        int waited = 0;

        while (irq !== 1'b0) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited > limit) begin
                fail($sformatf("%0s: irq still %b %0d clk cycles after the write", what, irq, limit));
                return;
            end
        end
    endtask

    task automatic expect_irq_level(input logic level, input int limit, input string what);
        int waited = 0;

        while (irq !== level) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited > limit) begin
                fail($sformatf("%0s: irq %b, expected %b within %0d clk cycles", what, irq, level, limit));
                return;
            end
        end
    endtask

    // ----------------------------------------------------------------------
    // Block sequences
    // ----------------------------------------------------------------------

    task automatic program_case(input case_t c);
        write_expect(REG_ORIGIN_XY, c.origin_xy, 4'hF, RESP_OKAY, {c.name, ": ORIGIN_XY"});
        write_expect(REG_ORIGIN_Z,  c.origin_z,  4'hF, RESP_OKAY, {c.name, ": ORIGIN_Z"});
        write_expect(REG_VIEWS,     c.views,     4'hF, RESP_OKAY, {c.name, ": VIEWS"});
        write_expect(REG_WSHIFT,    c.wshift,    4'hF, RESP_OKAY, {c.name, ": WSHIFT"});
    endtask

    task automatic prepare_block(input case_t c);
        program_case(c);
        write_expect(REG_IRQ_STATUS, IRQ_ALL, 4'hF, RESP_OKAY, {c.name, ": clear IRQ_STATUS"});
        write_expect(REG_IRQ_ENABLE, IRQ_DONE, 4'hF, RESP_OKAY, {c.name, ": IRQ_ENABLE"});
        arm_drain(c, 1'b1);
    endtask

    task automatic start_block(input string what);
        start_writes = start_writes + 1;
        write_expect(REG_CTRL, 32'h1, 4'hF, RESP_OKAY, {what, ": START"});
    endtask

    // DONE is the only enabled interrupt during a block
    task automatic wait_block_done(input case_t c, input string what);
        longint unsigned start         = cycle;
        longint unsigned limit         = block_limit(c);
        bit              early_flagged = 1'b0;

        while (!(drain_beats >= DRAIN_BEATS && irq === 1'b1)) begin
            @(negedge clk);
            if (irq === 1'b1 && drain_beats < DRAIN_BEATS && !early_flagged) begin
                fail($sformatf("%0s: irq (DONE) high after only %0d drain beats", what, drain_beats));
                early_flagged = 1'b1;
            end
            if (cycle - start > limit) begin
                abort_stalled($sformatf("%0s: block of case %0s not done in %0d clk cycles", what, c.name, limit));
            end
        end

        if (longint'(cycle) - drain_last_cycle > longint'(IRQ_LATENCY))
            fail($sformatf("%0s: irq (DONE) rose %0d clk cycles after the last drain beat",
                           what, longint'(cycle) - drain_last_cycle));
    endtask

    task automatic check_block_end(input case_t c, input int footprint_beats, input string what);
        if (fp_accepted != footprint_beats)
            fail($sformatf("%0s: %0d footprint beats accepted, expected %0d", what, fp_accepted, footprint_beats));
        if (drain_beats != DRAIN_BEATS)
            fail($sformatf("%0s: %0d drain beats, expected %0d", what, drain_beats, DRAIN_BEATS));
        if (drain_mismatches != 0)
            fail($sformatf("%0s: case %0s, %0d of %0d drain beats differ from the model",
                           what, c.name, drain_mismatches, DRAIN_BEATS));

        read_expect(REG_IRQ_STATUS, expected_irq(c), IRQ_ALL, RESP_OKAY, {what, ": IRQ_STATUS after the block"});
        read_expect(REG_VIEW_COUNTS, {c.discarded[15:0], c.accepted[15:0]}, 32'hFFFF_FFFF, RESP_OKAY,
                    {what, ": VIEW_COUNTS {discarded, accepted}"});
        read_expect(REG_STATUS, {c.views[15:0], 16'h0}, 32'hFFFF_0007, RESP_OKAY,
                    {what, ": STATUS views received, BUSY, DRAINING, CORE_RESET"});

        write_expect(REG_IRQ_STATUS, IRQ_ALL, 4'hF, RESP_OKAY, {what, ": clear IRQ_STATUS"});
        wait_irq_low(IRQ_LATENCY, {what, ": irq after clearing DONE"});
        read_expect(REG_IRQ_STATUS, 32'h0, IRQ_ALL, RESP_OKAY, {what, ": IRQ_STATUS after clearing"});
        drain_armed = 1'b0;

        note($sformatf("%0s: case %0s done, %0d drain beats %0s", what, c.name, drain_beats,
                       !drain_check_data ? "not compared" : (drain_mismatches == 0) ? "exact" : "with differences"));
    endtask

    task automatic run_case(input case_t c, input string what);
        prepare_block(c);
        start_block(what);
        fp_start(c);
        wait_block_done(c, what);
        check_block_end(c, c.fp_beats, what);
    endtask

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    bit    reset_pulse_done  = 1'b0;
    bit    offer_after_reset = 1'b0;
    case_t offer_case;

    function automatic string reset_name(input int kind);
        case (kind)
            RESET_CORE: return "rst_n";
            RESET_AXIL: return "axil_rst_n";
            default:    return "rst_n and axil_rst_n";
        endcase
    endfunction

    // Called at a clk falling edge. The footprint source stops with the
    // reset, because its next transfer belongs to a new block; with
    // offer_after_reset it offers that block's first beat in the first
    // cycle after the release.
    task automatic reset_pulse(input int kind, input int length_clk, input bit release_at_axil_sample);
        reset_pulse_done = 1'b0;
        fp_abort         = 1'b1;
        drain_check_data = 1'b0;
        if (kind != RESET_AXIL)
            rst_n = 1'b0;
        if (kind != RESET_CORE) begin
            axil_rst_n = 1'b0;
            clear_shadow();
        end

        repeat (length_clk) @(negedge clk);
        if (release_at_axil_sample)
            axil_align();
        rst_n      = 1'b1;
        axil_rst_n = 1'b1;
        if (offer_after_reset) begin
            if (fp_running)
                fail("footprint driver still running at the end of a reset");
            fp_start(offer_case);
            offer_after_reset = 1'b0;
        end
        reset_pulse_done = 1'b1;
    endtask

    // State after any reset, then RESET cleared
    task automatic check_after_reset(input int kind, input string what);
        logic [31:0] status;
        int          reads = 0;

        // Core logic leaves reset at most five clk edges after the release
        do begin
            read_value(REG_STATUS, status, what);
            reads = reads + 1;
        end while (status[2] === 1'b1 && reads < 6);
        if (status[2] !== 1'b0)
            fail($sformatf("%0s: STATUS.CORE_RESET still set after %0d reads", what, reads));
        if (status[1:0] !== 2'b00)
            fail($sformatf("%0s: STATUS BUSY %b DRAINING %b after the reset", what, status[0], status[1]));

        read_expect(REG_IRQ_STATUS, IRQ_RESET, IRQ_ALL, RESP_OKAY, {what, ": IRQ_STATUS after the reset"});
        check_rw_registers({what, ": RW registers after ", reset_name(kind)});

        drain_armed = 1'b0;
        write_expect(REG_IRQ_STATUS, IRQ_RESET, 4'hF, RESP_OKAY, {what, ": clear RESET"});
        read_expect(REG_IRQ_STATUS, 32'h0, IRQ_ALL, RESP_OKAY, {what, ": IRQ_STATUS after clearing RESET"});
    endtask

    // START write with an action a given number of clk falling edges after
    // the point where its handshake is decided. For a reset, offsets 0 and 1
    // fall in the two clk cycles of the handshake's axil_clk cycle, 2 and 3
    // in the two of the next one, while the START crosses into clk. A rise
    // of bist_en at offset k is first sampled k - 1 clk edges after the
    // handshake's axil_clk edge.
    localparam int ACTION_STREAM = 0;
    localparam int ACTION_RESET  = 1;
    localparam int ACTION_BIST   = 2;

    task automatic start_with_action(input  int         action,
                                     input  int         offset,
                                     input  int         kind,
                                     input  case_t      c,
                                     input  string      what,
                                     output bit         answered,
                                     output logic [1:0] response);
        bit aw_done = 1'b0;
        bit w_done  = 1'b0;
        bit aw_fire;
        bit w_fire;
        bit b_fire;
        int tick    = 0;

        answered = 1'b0;
        response = 2'b11;

        axil_align();
        axil_awaddr = REG_CTRL;
        axil_wdata  = 32'h1;
        axil_wstrb  = 4'hF;
        while (!(aw_done && w_done)) begin
            axil_awvalid = !aw_done;
            axil_wvalid  = !w_done;
            aw_fire      = axil_awvalid && (axil_awready === 1'b1);
            w_fire       = axil_wvalid && (axil_wready === 1'b1);
            if ((aw_done || aw_fire) && (w_done || w_fire)) begin
                fork
                    begin
                        repeat (offset) @(negedge clk);
                        if (action == ACTION_STREAM)
                            fp_start(c);
                        else if (action == ACTION_BIST)
                            bist_en = 1'b1;
                        else
                            reset_pulse(kind, MIN_RESET_CLK, 1'b0);
                    end
                join_none
            end
            axil_tick();
            if (aw_fire) begin
                aw_done      = 1'b1;
                axil_awvalid = 1'b0;
            end
            if (w_fire) begin
                w_done      = 1'b1;
                axil_wvalid = 1'b0;
            end
            tick = tick + 1;
            if (tick > AXIL_TIMEOUT)
                abort_run({what, ": START not taken"});
        end

        // Response, unless the master's own reset ends the transfer
        tick = 0;
        while (axil_rst_n && !answered) begin
            axil_bready = 1'b1;
            b_fire      = (axil_bvalid === 1'b1);
            if (b_fire)
                response = axil_bresp;
            axil_tick();
            answered = b_fire;
            tick     = tick + 1;
            if (tick > AXIL_TIMEOUT)
                abort_run({what, ": no response to START"});
        end
        axil_bready = 1'b0;
    endtask

    task automatic reset_during_start(input int kind, input int offset, input case_t c, input string what);
        bit         answered;
        logic [1:0] response;

        prepare_block(c);
        drain_check_data  = 1'b0;
        reset_pulse_done  = 1'b0;
        offer_after_reset = 1'b1;
        offer_case        = c;
        start_with_action(ACTION_RESET, offset, kind, c, what, answered, response);
        while (!reset_pulse_done)
            @(negedge clk);
        note($sformatf("%0s: %0s fell %0d clk edges after the START handshake decision, START answered %0s",
                       what, reset_name(kind), offset, answered ? response_name(response) : "(ended by the reset)"));
    endtask

    // Called at a clk falling edge, half a clk cycle from the nearest edge
    // of either clock, so the port change never meets a first stage's setup
    // and hold window. The core takes the change at the third clk edge for rst_n, and
    // for axil_rst_n at the clk edge after the second axil_clk edge. The
    // ports {fp_tready, dr_tvalid, irq} hold their values up to that edge.
    // On a release, irq is first loaded at the edge after it.
    task automatic reset_port_edges(input  int              kind,
                                    input  logic            level,
                                    input  logic [2:0]      ports_before,
                                    input  logic [2:0]      ports_after,
                                    input  string           what,
                                    output longint unsigned effect_edge);
        logic [2:0] seen;
        logic [2:0] expected;
        int         effect;
        int         change;
        string      port_event;

        if (kind == RESET_CORE)
            effect = 3;
        else
            effect = (axil_clk === 1'b1) ? 5 : 4;
        change      = level ? effect + 1 : effect;
        effect_edge = cycle + longint'(effect);
        port_event  = $sformatf("%0s %0s", reset_name(kind), level ? "rising" : "falling");

        seen = {fp_tready, dr_tvalid, irq};
        if (seen !== ports_before)
            fail($sformatf("%0s: fp_tready %b dr_tvalid %b irq %b before %0s, expected %b %b %b",
                           what, seen[2], seen[1], seen[0], port_event,
                           ports_before[2], ports_before[1], ports_before[0]));

        if (kind == RESET_CORE)
            rst_n = level;
        else
            axil_rst_n = level;

        for (int count = 1; count <= change + 1; count++) begin
            @(posedge clk);
            @(posedge check_clk);
            seen     = {fp_tready, dr_tvalid, irq};
            expected = (count < change) ? ports_before : ports_after;
            if (seen !== expected)
                fail($sformatf("%0s: fp_tready %b dr_tvalid %b irq %b after clk edge %0d of %0s, expected %b %b %b (change at edge %0d)",
                               what, seen[2], seen[1], seen[0], count, port_event,
                               expected[2], expected[1], expected[0], change));
        end
    endtask

    // The register file's ready outputs across a change of axil_rst_n,
    // with the register port idle. Called at the same clk falling edge as
    // reset_port_edges, which returns earlier. The clear is the
    // synchronizer's output, so the ready outputs fall and rise at the
    // third axil_clk edge.
    localparam int AXIL_RESET_EDGE = 3;

    task automatic axil_ready_edges(input logic level, input string what);
        logic [2:0] seen;
        logic [2:0] expected;
        logic [2:0] ready_before;
        string      port_event;

        ready_before = level ? 3'b000 : 3'b111;
        port_event   = $sformatf("axil_rst_n %0s", level ? "rising" : "falling");
        seen = {axil_awready, axil_wready, axil_arready};
        if (seen !== ready_before)
            fail($sformatf("%0s: awready %b wready %b arready %b before %0s, expected %b",
                           what, seen[2], seen[1], seen[0], port_event, ready_before));
        for (int count = 1; count <= AXIL_RESET_EDGE + 1; count++) begin
            @(posedge axil_clk);
            @(posedge check_clk);
            seen     = {axil_awready, axil_wready, axil_arready};
            expected = (count < AXIL_RESET_EDGE) ? ready_before : ~ready_before;
            if (seen !== expected)
                fail($sformatf("%0s: awready %b wready %b arready %b after axil_clk edge %0d of %0s, expected %b (change at edge %0d)",
                               what, seen[2], seen[1], seen[0], count, port_event, expected, AXIL_RESET_EDGE));
        end

        // Register transfers that follow start at the usual point
        axil_tick();
    endtask

    // One reset port alone, asserted with axil_clk at axil_level and
    // released in the other phase, while the footprint stream flows or a
    // drain is held by dr_tready. RESET is pending and enabled, so irq is 1
    // up to the reset.
    //
    // During rst_n the register port keeps answering, and STATUS is read
    // back to back across both changes: a read answered by the edge at
    // which the core takes a change shows the state before it, and a read
    // addressed after that edge shows the state after it.
    task automatic reset_edge_trial(input int    kind,
                                    input bit    draining,
                                    input logic  axil_level,
                                    input case_t c,
                                    input string what);
        longint unsigned assert_edge  = 0;
        longint unsigned release_edge = 0;
        longint unsigned read_ar   [STATUS_READS];
        longint unsigned read_r    [STATUS_READS];
        logic [31:0]     read_data [STATUS_READS];
        int              early_reads = 0;
        int              held_reads  = 0;
        int              late_reads  = 0;

        program_case(c);
        write_expect(REG_IRQ_ENABLE, IRQ_RESET, 4'hF, RESP_OKAY, {what, ": IRQ_ENABLE"});
        expect_irq_level(1'b1, IRQ_LATENCY, {what, ": irq with RESET pending"});
        arm_drain(c, 1'b0);
        dr_hold = draining;
        start_block(what);
        fp_start(c);
        if (draining)
            wait_drain_valid(block_limit(c), what);
        else
            wait_fp_beats(40, block_limit(c), what);

        fork
            begin
                if (kind == RESET_CORE) begin
                    for (int r = 0; r < STATUS_READS; r++) begin
                        read_value(REG_STATUS, read_data[r], what);
                        read_ar[r] = ar_edge;
                        read_r[r]  = r_edge;
                    end
                end
            end
            begin
                // Reads answered before the fall
                if (kind == RESET_CORE)
                    wait_cycles(8);
                while (axil_clk !== axil_level)
                    @(negedge clk);
                fork
                    reset_port_edges(kind, 1'b0, draining ? 3'b011 : 3'b101, 3'b000, what, assert_edge);
                    if (kind == RESET_AXIL)
                        axil_ready_edges(1'b0, what);
                join
                if (kind != RESET_CORE)
                    clear_shadow();
                fp_abort         = 1'b1;
                drain_check_data = 1'b0;

                wait_cycles(2 * MIN_RESET_CLK);
                while (axil_clk !== !axil_level)
                    @(negedge clk);
                fork
                    reset_port_edges(kind, 1'b1, 3'b000, {2'b00, kind == RESET_CORE}, what, release_edge);
                    if (kind == RESET_AXIL)
                        axil_ready_edges(1'b1, what);
                join
                dr_hold = 1'b0;
            end
        join

        if (kind == RESET_CORE) begin
            for (int r = 0; r < STATUS_READS; r++) begin
                if (read_r[r] <= assert_edge) begin
                    early_reads = early_reads + 1;
                    if (read_data[r][2] !== 1'b0)
                        fail($sformatf("%0s: STATUS 0x%08h answered at clk edge %0d, rst_n taken at %0d, expected CORE_RESET 0",
                                       what, read_data[r], read_r[r], assert_edge));
                end else if (read_ar[r] > assert_edge && read_r[r] <= release_edge) begin
                    held_reads = held_reads + 1;
                    if (read_data[r] !== STATUS_CORE_RESET)
                        fail($sformatf("%0s: STATUS 0x%08h at clk edges %0d to %0d in core reset (%0d to %0d), expected 0x%08h",
                                       what, read_data[r], read_ar[r], read_r[r], assert_edge, release_edge,
                                       STATUS_CORE_RESET));
                end else if (read_ar[r] > release_edge) begin
                    late_reads = late_reads + 1;
                    if (read_data[r][2:0] !== 3'b000)
                        fail($sformatf("%0s: STATUS 0x%08h addressed at clk edge %0d, release taken at %0d, expected BUSY, DRAINING and CORE_RESET 0",
                                       what, read_data[r], read_ar[r], release_edge));
                end
            end
            if (early_reads == 0 || held_reads == 0 || late_reads == 0)
                fail($sformatf("%0s: %0d STATUS reads before the reset, %0d inside it and %0d after it, expected some of each",
                               what, early_reads, held_reads, late_reads));
        end

        drain_armed = 1'b0;
        read_expect(REG_IRQ_STATUS, IRQ_RESET, IRQ_ALL, RESP_OKAY, {what, ": IRQ_STATUS after the reset"});
        note($sformatf("%0s: core took the fall at clk edge %0d and the rise at %0d, %0d footprint beats in%0s",
                       what, assert_edge, release_edge, fp_accepted,
                       (kind == RESET_CORE) ? $sformatf(", STATUS reads %0d before, %0d inside, %0d after",
                                                        early_reads, held_reads, late_reads) : ""));
    endtask

    // ----------------------------------------------------------------------
    // BIST access
    // ----------------------------------------------------------------------

    function automatic logic [31:0] bist_pattern(input int sram, input int round, input logic [7:0] address);
        return {4'(sram), 4'(round), address, ~address, address ^ {4'(sram), 4'(round)}};
    endfunction

    // MEN stays low around each change of bist_en
    task automatic bist_enable(input logic value);
        bist_men = 1'b0;
        bist_wen = 1'b0;
        bist_ren = 1'b0;
        wait_cycles(3);
        bist_en = value;
        wait_cycles(4);
    endtask

    task automatic bist_write(input int sram, input logic port, input logic [7:0] address,
                              input logic [31:0] data, input logic [31:0] mask);
        bist_sel  = 4'(sram);
        bist_port = port;
        bist_addr = address;
        bist_din  = data;
        bist_bm   = mask;
        bist_men  = 1'b1;
        bist_wen  = 1'b1;
        bist_ren  = 1'b0;
        @(negedge clk);
        bist_men = 1'b0;
        bist_wen = 1'b0;
        bist_din = $urandom;
    endtask

    // Read data is on bist_dout five cycles after the cycle of the request
    // and stays there while no other read or select follows
    task automatic bist_read_expect(input int sram, input logic port, input logic [7:0] address,
                                    input logic [31:0] expected, input string what);
        logic [31:0] got;

        bist_sel  = 4'(sram);
        bist_port = port;
        bist_addr = address;
        bist_men  = 1'b1;
        bist_wen  = 1'b0;
        bist_ren  = 1'b1;
        @(negedge clk);
        bist_men = 1'b0;
        bist_ren = 1'b0;
        wait_cycles(4);
        got = bist_dout;
        @(negedge clk);
        if (got !== expected)
            fail($sformatf("%0s: SRAM %0d port %0s address 0x%02h read 0x%08h, expected 0x%08h (one cycle later 0x%08h)",
                           what, sram, port ? "B" : "A", address, got, expected, bist_dout));
        else if (bist_dout !== expected)
            fail($sformatf("%0s: SRAM %0d port %0s address 0x%02h read 0x%08h, then 0x%08h one cycle later",
                           what, sram, port ? "B" : "A", address, got, bist_dout));
    endtask

    // SRAMs first to last, each written through one port and read back
    // through the other at an address of its own
    task automatic bist_cross_check(input int first, input int last, input int round, input string what);
        logic [7:0] address;
        logic       port;

        for (int sram = first; sram <= last; sram++) begin
            address = 8'(17 * round + 29 * sram);
            port    = 1'((sram + round) % 2);
            bist_write(sram, port, address, bist_pattern(sram, round, address), 32'hFFFF_FFFF);
            bist_read_expect(sram, !port, address, bist_pattern(sram, round, address), what);
        end
    endtask

    // Read-back holds while the same SRAM is written or its port changes
    task automatic bist_hold_expect(input int sram, input logic [31:0] expected, input string what);
        for (int i = 0; i < 6; i++) begin
            if (bist_dout !== expected)
                fail($sformatf("%0s: SRAM %0d read-back changed to 0x%08h without a read, expected 0x%08h",
                               what, sram, bist_dout, expected));
            @(negedge clk);
        end
    endtask

    // ----------------------------------------------------------------------
    // Test: workload
    // ----------------------------------------------------------------------

    task automatic test_workload();
        case_t  c;
        longint window;
        real    rate;
        longint drain_cycles;
        real    load_start_ns;
        real    load_end_ns;
        real    idle_start_ns;
        real    idle_end_ns;
        int     idle_activity = 0;

        get_case(CASE_WORKLOAD, c);
        watchdog_cycles = block_limit(c) + 40000;

        dr_ready_percent = 100;
        fp_gap_percent   = 0;
        run_case(c, "workload");

        window        = drain_last_cycle - fp_first_cycle + 1;
        drain_cycles  = drain_last_cycle - drain_first_cycle + 1;
        load_start_ns = fp_first_ns;
        load_end_ns   = drain_last_ns;
        if (drain_cycles > longint'(DRAIN_BEATS))
            fail($sformatf("workload: drain took %0d cycles for %0d beats with dr_tready high, one beat per cycle expected",
                           drain_cycles, DRAIN_BEATS));

        rate = real'(c.accepted) * 1024.0 / real'(window);
        $display("FIGURE update_rate %0.3f", rate);
        if (rate < RATE_TARGET)
            fail($sformatf("workload: %0.3f voxel updates per cycle, below the target of %0.1f", rate, RATE_TARGET));
        $display("FIGURE cycles %0d", window);
        $display("FIGURE drain_cycles %0d", drain_cycles);
        $display("FIGURE load_start_ns %0.1f", load_start_ns);
        $display("FIGURE load_end_ns %0.1f", load_end_ns);

        // Idle tail with no traffic
        wait_cycles(200);
        idle_start_ns = $realtime / 1ns;
        repeat (4000) begin
            @(negedge clk);
            if (fp_tready !== 1'b0 || dr_tvalid !== 1'b0 || irq !== 1'b0)
                idle_activity = idle_activity + 1;
        end
        idle_end_ns = $realtime / 1ns;
        if (idle_activity != 0)
            fail($sformatf("idle tail: fp_tready, dr_tvalid or irq high in %0d cycles", idle_activity));

        $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
        $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
    endtask

    // ----------------------------------------------------------------------
    // Test: backpressure
    // ----------------------------------------------------------------------

    task automatic test_backpressure();
        case_t c;

        get_case(CASE_SMALL, c);
        watchdog_cycles = 3 * block_limit(c);

        // Random gaps on both streams
        fp_gap_percent   = 30;
        dr_ready_percent = 40;
        run_case(c, "backpressure random");

        // Sparse footprint, drain held off at its start, then sparse
        fp_gap_percent   = 70;
        dr_ready_percent = 15;
        dr_hold          = 1'b1;
        prepare_block(c);
        start_block("backpressure held drain");
        fp_start(c);
        wait_drain_valid(block_limit(c), "backpressure held drain");
        wait_cycles(300);
        dr_hold = 1'b0;
        wait_block_done(c, "backpressure held drain");
        check_block_end(c, c.fp_beats, "backpressure held drain");

        fp_gap_percent   = 0;
        dr_ready_percent = 100;
    endtask

    // ----------------------------------------------------------------------
    // Test: framing
    // ----------------------------------------------------------------------

    task automatic test_framing();
        case_t discard_first;
        case_t all_discarded;

        get_case(CASE_DISCARD_FIRST, discard_first);
        get_case(CASE_ALL_DISCARDED, all_discarded);
        watchdog_cycles = block_limit(discard_first) + block_limit(all_discarded);

        run_case(discard_first, "framing discard_first");

        fp_gap_percent = 25;
        run_case(all_discarded, "framing all_discarded");
        fp_gap_percent = 0;
    endtask

    // ----------------------------------------------------------------------
    // Test: edges
    // ----------------------------------------------------------------------

    task automatic test_edges();
        case_t edges;
        case_t depth;
        case_t far;
        case_t reordered;
        string what;

        get_case(CASE_EDGES, edges);
        get_case(CASE_DEPTH, depth);
        get_case(CASE_FAR_ORIGIN, far);
        watchdog_cycles = block_limit(edges) + 5 * block_limit(depth) + block_limit(far);

        run_case(edges, "edges window and GEOM");
        run_case(depth, "edges DEPTH");

        // The depth case's second view, then its first once or twice. With
        // the block moved one voxel east, tile 0's first columns are the
        // only ones nearer than W = 128, and the next view's GO reaches the
        // tiles before the view with the error is reported. The four blocks
        // give that view each of the four tags. The model gives no drain
        // for these blocks, so the beats are counted and IRQ_STATUS and the
        // counts are checked.
        for (int block = 0; block < 4; block++) begin
            int order[];

            if (block == 1)
                order = '{1, 0, 0};
            else
                order = '{1, 0};
            what  = $sformatf("edges DEPTH before another view, block %0d", block);
            reordered           = depth;
            reordered.name      = "depth, second view first";
            reordered.origin_xy = {depth.origin_xy[31:16], depth.origin_xy[15:0] + 16'd1};
            reordered.views     = order.size();
            reordered.accepted  = order.size();
            reordered.discarded = 0;
            reordered.fp_beats  = order.size() * VIEW_BEATS;
            prepare_block(reordered);
            drain_check_data = 1'b0;
            start_block(what);
            fp_start_views(depth, order);
            wait_block_done(reordered, what);
            check_block_end(reordered, reordered.fp_beats, what);
        end

        run_case(far, "edges far block origin");
    endtask

    // ----------------------------------------------------------------------
    // Test: saturate
    // ----------------------------------------------------------------------

    task automatic test_saturate();
        case_t c;

        get_case(CASE_SATURATE, c);
        watchdog_cycles = block_limit(c);
        run_case(c, "saturate");
    endtask

    // ----------------------------------------------------------------------
    // Test: boundary
    // ----------------------------------------------------------------------

    task automatic test_boundary();
        case_t c;
        case_t flat;
        case_t contention;

        get_case(CASE_BOUNDARY, c);
        get_case(CASE_BOUNDARY_FLAT, flat);
        get_case(CASE_CONTENTION, contention);
        watchdog_cycles = block_limit(c) + block_limit(flat) + block_limit(contention);
        run_case(c, "boundary");

        // Every voxel of each tile's first column reads the reuse buffer's
        // words of the view before, which hold other samples
        run_case(flat, "boundary flat row step");

        // Tile 3 behind the others while the next views wait for its
        // footprint half, then all four tiles on the same banks
        run_case(contention, "boundary bank contention");
    endtask

    // ----------------------------------------------------------------------
    // Test: two_blocks
    // ----------------------------------------------------------------------

    task automatic test_two_blocks();
        case_t       first;
        case_t       second;
        logic [31:0] irq_status;

        get_case(CASE_SMALL, first);
        get_case(CASE_SECOND, second);
        watchdog_cycles = block_limit(first) + block_limit(second);

        // First block, then the second block's registers while it runs
        prepare_block(first);
        start_block("two_blocks first");
        fp_start_pair(first, second);
        program_case(second);

        wait_block_done(first, "two_blocks first");
        if (fp_accepted != first.fp_beats)
            fail($sformatf("two_blocks first: %0d footprint beats accepted by DONE, expected %0d",
                           fp_accepted, first.fp_beats));
        if (drain_mismatches != 0)
            fail($sformatf("two_blocks first: %0d drain beats differ from the model", drain_mismatches));

        // Second START at the first sample point after DONE
        arm_drain(second, 1'b1);
        start_block("two_blocks second");

        read_value(REG_IRQ_STATUS, irq_status, "two_blocks first IRQ_STATUS");
        if ((irq_status & expected_irq(first)) != expected_irq(first))
            fail($sformatf("two_blocks first: IRQ_STATUS 0x%02h lacks 0x%02h", irq_status[4:0], expected_irq(first)));
        if ((irq_status & ~(expected_irq(first) | expected_irq(second))) != 0)
            fail($sformatf("two_blocks first: IRQ_STATUS 0x%02h has bits outside 0x%02h", irq_status[4:0],
                           expected_irq(first) | expected_irq(second)));
        write_expect(REG_IRQ_STATUS, IRQ_DONE, 4'hF, RESP_OKAY, "two_blocks clear first DONE");
        wait_irq_low(IRQ_LATENCY, "two_blocks irq after clearing the first DONE");

        wait_block_done(second, "two_blocks second");
        check_block_end(second, first.fp_beats + second.fp_beats, "two_blocks second");
    endtask

    // ----------------------------------------------------------------------
    // Test: registers
    // ----------------------------------------------------------------------

    task automatic test_registers();
        case_t       c;
        logic [7:0]  rw_list  [5];
        logic [31:0] saved    [5];
        logic [7:0]  unmapped [6];
        logic [7:0]  address;
        logic [31:0] pattern;
        logic [31:0] data;
        logic [31:0] old_value;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        bit          write_done;
        bit          read_done;

        get_case(CASE_SMALL, c);
        watchdog_cycles = 3 * block_limit(c) + 40000;
        rw_list         = '{REG_ORIGIN_XY, REG_ORIGIN_Z, REG_VIEWS, REG_WSHIFT, REG_IRQ_ENABLE};
        unmapped        = '{8'h28, 8'h2C, 8'h30, 8'h7C, 8'h80, 8'hFC};

        // Reset values
        read_expect(REG_CTRL,        32'h0,      32'hFFFF_FFFF, RESP_OKAY, "reset CTRL");
        read_expect(REG_STATUS,      32'h0,      32'hFFFF_FFFF, RESP_OKAY, "reset STATUS");
        read_expect(REG_ORIGIN_XY,   32'h0,      32'hFFFF_FFFF, RESP_OKAY, "reset ORIGIN_XY");
        read_expect(REG_ORIGIN_Z,    32'h0,      32'hFFFF_FFFF, RESP_OKAY, "reset ORIGIN_Z");
        read_expect(REG_VIEWS,       32'h0,      32'hFFFF_FFFF, RESP_OKAY, "reset VIEWS");
        read_expect(REG_WSHIFT,      32'h0,      32'hFFFF_FFFF, RESP_OKAY, "reset WSHIFT");
        read_expect(REG_IRQ_STATUS,  IRQ_RESET,  32'hFFFF_FFFF, RESP_OKAY, "reset IRQ_STATUS");
        read_expect(REG_IRQ_ENABLE,  32'h0,      32'hFFFF_FFFF, RESP_OKAY, "reset IRQ_ENABLE");
        read_expect(REG_VIEW_COUNTS, 32'h0,      32'hFFFF_FFFF, RESP_OKAY, "reset VIEW_COUNTS");
        read_expect(REG_ID,          ID_VALUE,   32'hFFFF_FFFF, RESP_OKAY, "ID");
        if (irq !== 1'b0)
            fail($sformatf("irq %b after reset with IRQ_ENABLE 0", irq));

        // Address bits 1:0 are ignored
        read_expect(8'h25, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY, "ID at 0x25");
        read_expect(8'h27, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY, "ID at 0x27");

        // Unmapped reads
        foreach (unmapped[i])
            read_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, RESP_SLVERR, $sformatf("unmapped read 0x%02h", unmapped[i]));

        // Read-only and unmapped writes have no effect
        write_expect(REG_STATUS,      32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "write to STATUS");
        write_expect(REG_VIEW_COUNTS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "write to VIEW_COUNTS");
        write_expect(REG_ID,          32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "write to ID");
        write_expect(8'h28,           32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "unmapped write 0x28");
        write_expect(8'h48,           32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "unmapped write 0x48");
        write_expect(8'hFC,           32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "unmapped write 0xFC");
        read_expect(REG_STATUS,      32'h0,     32'hFFFF_FFFF, RESP_OKAY, "STATUS after writes");
        read_expect(REG_VIEW_COUNTS, 32'h0,     32'hFFFF_FFFF, RESP_OKAY, "VIEW_COUNTS after writes");
        read_expect(REG_ID,          ID_VALUE,  32'hFFFF_FFFF, RESP_OKAY, "ID after writes");
        read_expect(REG_IRQ_STATUS,  IRQ_RESET, 32'hFFFF_FFFF, RESP_OKAY, "IRQ_STATUS after writes");
        check_rw_registers("after refused writes");

        // CTRL writes without START, and CTRL reads
        write_expect(REG_CTRL, 32'h0,         4'hF, RESP_OKAY, "CTRL write 0");
        write_expect(REG_CTRL, 32'hFFFF_FFFE, 4'hF, RESP_OKAY, "CTRL write without bit 0");
        read_expect(REG_CTRL,   32'h0, 32'hFFFF_FFFF, RESP_OKAY, "CTRL read");
        read_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "STATUS after CTRL writes");

        // RW registers with byte strobes
        foreach (rw_list[i]) begin
            address = rw_list[i];
            write_expect(address, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "RW all ones");
            check_rw_registers("RW all ones");
            write_expect(address, 32'h0, 4'hF, RESP_OKAY, "RW zero");
            for (int b = 0; b < 4; b++) begin
                pattern = 32'hA53C_96E1 ^ (32'h1111_1111 * b) ^ {address, address, address, address};
                write_expect(address, pattern, 4'(1 << b), RESP_OKAY, $sformatf("RW wstrb %b", 4'(1 << b)));
                check_rw_registers($sformatf("RW 0x%02h wstrb %b", address, 4'(1 << b)));
            end
            write_expect(address, 32'h5A5A_5A5A, 4'h0, RESP_OKAY, "RW wstrb 0000");
            write_expect(address | 8'h3, ~shadow[address[7:2]], 4'hF, RESP_OKAY, "RW with address bits 1:0 set");
            check_rw_registers($sformatf("RW 0x%02h wstrb 0000 and unaligned", address));
        end
        write_expect(REG_IRQ_ENABLE, 32'h0, 4'hF, RESP_OKAY, "IRQ_ENABLE off");

        // AW and W in either order, with slow response handshakes
        for (int skew = -3; skew <= 3; skew++) begin
            axil_aw_delay = (skew > 0) ? skew : 0;
            axil_w_delay  = (skew < 0) ? -skew : 0;
            axil_b_delay  = $urandom_range(3);
            axil_r_delay  = $urandom_range(3);
            pattern       = $urandom;
            write_expect(REG_ORIGIN_XY, pattern, 4'hF, RESP_OKAY, $sformatf("AW/W skew %0d", skew));
            read_expect(REG_ORIGIN_XY, pattern, 32'hFFFF_FFFF, RESP_OKAY, $sformatf("AW/W skew %0d", skew));
            write_expect(8'h2C, pattern, 4'hF, RESP_SLVERR, $sformatf("unmapped AW/W skew %0d", skew));
        end
        axil_aw_delay = 0;
        axil_w_delay  = 0;
        axil_b_delay  = 0;
        axil_r_delay  = 0;

        // W ahead of AW after a write to each RW register in turn
        // Bit 4 stays clear so that IRQ_ENABLE never enables the pending RESET interrupt.
        foreach (rw_list[i])
            saved[i] = shadow[rw_list[i][7:2]];
        foreach (rw_list[i]) begin
            address = rw_list[(i + 1) % $size(rw_list)];
            pattern = $urandom & ~IRQ_RESET;
            write_expect(rw_list[i], pattern, 4'hF, RESP_OKAY, "write before W ahead of AW");
            axil_aw_delay = 2;
            write_expect(address, ~pattern & ~IRQ_RESET, 4'hF, RESP_OKAY, "W ahead of AW");
            axil_aw_delay = 0;
            check_rw_registers($sformatf("W to 0x%02h ahead of AW after a write to 0x%02h", address, rw_list[i]));
        end
        foreach (rw_list[i])
            write_expect(rw_list[i], saved[i], 4'hF, RESP_OKAY, "restore after W ahead of AW");
        check_rw_registers("restored after W ahead of AW");

        // Read and write handshaked together, then on one address
        axil_align();
        fork
            axil_write(REG_ORIGIN_Z, 32'h0000_1234, 4'hF, write_response, write_done);
            axil_read(REG_ID, data, read_response, read_done);
        join
        if (!write_done || write_response !== RESP_OKAY || !read_done || read_response !== RESP_OKAY || data !== ID_VALUE)
            fail($sformatf("write and read together: write %0s, read %0s of 0x%08h",
                           response_name(write_response), response_name(read_response), data));
        shadow[REG_ORIGIN_Z[7:2]] = 32'h0000_1234;
        old_value = shadow[REG_ORIGIN_XY[7:2]];
        fork
            axil_write(REG_ORIGIN_XY, ~old_value, 4'hF, write_response, write_done);
            axil_read(REG_ORIGIN_XY, data, read_response, read_done);
        join
        if (!write_done || write_response !== RESP_OKAY || !read_done || read_response !== RESP_OKAY
                || (data !== old_value && data !== ~old_value))
            fail($sformatf("write and read of ORIGIN_XY together: write %0s, read %0s of 0x%08h (old 0x%08h, new 0x%08h)",
                           response_name(write_response), response_name(read_response), data, old_value, ~old_value));
        shadow[REG_ORIGIN_XY[7:2]] = ~old_value;
        check_rw_registers("after writes with reads");

        // IRQ_STATUS write-one-to-clear and the irq pin
        write_expect(REG_IRQ_STATUS, IRQ_ALL & ~IRQ_RESET, 4'hF, RESP_OKAY, "W1C of clear bits");
        read_expect(REG_IRQ_STATUS, IRQ_RESET, 32'hFFFF_FFFF, RESP_OKAY, "W1C leaves RESET");
        wait_cycles(8);
        if (irq !== 1'b0)
            fail("irq high with IRQ_ENABLE 0");
        write_expect(REG_IRQ_ENABLE, IRQ_ALL & ~IRQ_RESET, 4'hF, RESP_OKAY, "IRQ_ENABLE without RESET");
        wait_cycles(8);
        if (irq !== 1'b0)
            fail("irq high with RESET pending but not enabled");
        write_expect(REG_IRQ_ENABLE, IRQ_RESET, 4'hF, RESP_OKAY, "IRQ_ENABLE RESET");
        expect_irq_level(1'b1, IRQ_LATENCY, "irq with RESET enabled");
        write_expect(REG_IRQ_ENABLE, 32'h0, 4'hF, RESP_OKAY, "IRQ_ENABLE off");
        expect_irq_level(1'b0, IRQ_LATENCY, "irq with RESET disabled");
        write_expect(REG_IRQ_ENABLE, IRQ_RESET, 4'hF, RESP_OKAY, "IRQ_ENABLE RESET");
        expect_irq_level(1'b1, IRQ_LATENCY, "irq with RESET enabled again");
        write_expect(REG_IRQ_STATUS, IRQ_RESET, 4'hF, RESP_OKAY, "W1C RESET");
        expect_irq_level(1'b0, IRQ_LATENCY, "irq after RESET cleared");
        read_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "IRQ_STATUS after W1C");
        write_expect(REG_IRQ_ENABLE, 32'h0, 4'hF, RESP_OKAY, "IRQ_ENABLE off");

        // START with VIEWS 0 is refused; the footprint beat on offer stays
        write_expect(REG_VIEWS, 32'h0, 4'hF, RESP_OKAY, "VIEWS 0");
        fp_start(c);
        write_expect(REG_CTRL, 32'h1, 4'hF, RESP_SLVERR, "START with VIEWS 0");
        read_expect(REG_STATUS, 32'h0, 32'h0000_0007, RESP_OKAY, "STATUS after START with VIEWS 0");
        wait_cycles(40);
        if (fp_accepted != 0)
            fail($sformatf("%0d footprint beats accepted after START with VIEWS 0", fp_accepted));

        // Block with a refused START and new parameters written during it
        program_case(c);
        write_expect(REG_IRQ_STATUS, IRQ_ALL, 4'hF, RESP_OKAY, "clear IRQ_STATUS");
        write_expect(REG_IRQ_ENABLE, IRQ_DONE, 4'hF, RESP_OKAY, "IRQ_ENABLE DONE");
        arm_drain(c, 1'b1);
        dr_hold = 1'b1;
        start_block("registers block");
        read_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_CORE_RESET, RESP_OKAY, "STATUS BUSY after START");
        write_expect(REG_CTRL, 32'h1, 4'hF, RESP_SLVERR, "START while BUSY");
        wait_fp_beats(VIEW_BEATS / 2, block_limit(c), "registers block");
        write_expect(REG_ORIGIN_XY, ~c.origin_xy, 4'hF, RESP_OKAY, "ORIGIN_XY during the block");
        write_expect(REG_ORIGIN_Z,  ~c.origin_z,  4'hF, RESP_OKAY, "ORIGIN_Z during the block");
        write_expect(REG_VIEWS,     c.views + 3,  4'hF, RESP_OKAY, "VIEWS during the block");
        write_expect(REG_WSHIFT,    c.wshift ^ 32'h15, 4'hF, RESP_OKAY, "WSHIFT during the block");
        write_expect(REG_CTRL, 32'h1, 4'hF, RESP_SLVERR, "START while BUSY, streaming");

        // Drain held off: the block is BUSY and DRAINING
        wait_drain_valid(block_limit(c), "registers block");
        wait_cycles(20);
        read_expect(REG_STATUS, {c.views[15:0], 16'h0} | STATUS_BUSY | STATUS_DRAINING, 32'hFFFF_0007, RESP_OKAY,
                    "STATUS while the drain is held");
        write_expect(REG_CTRL, 32'h1, 4'hF, RESP_SLVERR, "START while draining");
        read_expect(REG_VIEW_COUNTS, {c.discarded[15:0], c.accepted[15:0]}, 32'hFFFF_FFFF, RESP_OKAY,
                    "VIEW_COUNTS while the drain is held");
        dr_hold = 1'b0;
        wait_block_done(c, "registers block");
        check_block_end(c, c.fp_beats, "registers block");
        check_rw_registers("parameters written during the block");

        // Nothing starts after a refused START
        wait_cycles(100);
        read_expect(REG_STATUS, 32'h0, 32'h0000_0007, RESP_OKAY, "STATUS after the block");
        if (fp_tready !== 1'b0 || dr_tvalid !== 1'b0)
            fail($sformatf("fp_tready %b dr_tvalid %b after the block", fp_tready, dr_tvalid));
    endtask

    // ----------------------------------------------------------------------
    // Test: resets
    // ----------------------------------------------------------------------

    task automatic test_resets();
        case_t       short_case;
        case_t       long_case;
        logic [31:0] data;
        logic [1:0]  write_response;
        logic [1:0]  read_response;
        bit          write_done;
        bit          read_done;
        int          kind;
        int          delay;
        string       what;
        int          drain_gap;

        get_case(CASE_SMALL, short_case);
        get_case(CASE_WORKLOAD, long_case);
        watchdog_cycles = (22 + BROADCAST_RESETS + 4 * DRAIN_RESETS + EDGE_RESETS + 7) * block_limit(short_case)
                        + 2 * block_limit(long_case);

        // rst_n alone during view 3, with the register port used during the
        // reset; START and the next block's first beat in the first cycle
        // after it
        what = "resets rst_n mid-block";
        prepare_block(long_case);
        start_block(what);
        fp_start(long_case);
        write_expect(REG_IRQ_ENABLE, IRQ_DONE | IRQ_RESET, 4'hF, RESP_OKAY, {what, ": IRQ_ENABLE"});
        wait_fp_beats(3 * VIEW_BEATS + 40, block_limit(long_case), what);
        program_case(short_case);
        offer_after_reset = 1'b1;
        offer_case        = short_case;
        reset_pulse_done  = 1'b0;
        fork
            reset_pulse(RESET_CORE, 20 * MIN_RESET_CLK, 1'b1);
        join_none
        wait_cycles(6);
        if (irq !== 1'b0)
            fail($sformatf("%0s: irq %b in core reset", what, irq));
        read_expect(REG_STATUS,      STATUS_CORE_RESET, 32'hFFFF_FFFF, RESP_OKAY, {what, ": STATUS in core reset"});
        read_expect(REG_IRQ_STATUS,  IRQ_RESET,         32'hFFFF_FFFF, RESP_OKAY, {what, ": IRQ_STATUS in core reset"});
        read_expect(REG_VIEW_COUNTS, 32'h0,             32'hFFFF_FFFF, RESP_OKAY, {what, ": VIEW_COUNTS in core reset"});
        write_expect(REG_IRQ_STATUS, IRQ_ALL, 4'hF, RESP_OKAY, {what, ": IRQ_STATUS write in core reset"});
        read_expect(REG_IRQ_STATUS,  IRQ_RESET,         32'hFFFF_FFFF, RESP_OKAY, {what, ": IRQ_STATUS after a write in core reset"});
        write_expect(REG_CTRL, 32'h1, 4'hF, RESP_SLVERR, {what, ": START in core reset"});
        check_rw_registers({what, ": RW registers in core reset"});
        if (irq !== 1'b0)
            fail($sformatf("%0s: irq %b in core reset", what, irq));
        if (reset_pulse_done)
            fail({what, ": register accesses outlasted the reset"});
        wait (reset_pulse_done);

        arm_drain(short_case, 1'b1);
        start_writes = start_writes + 1;
        axil_write(REG_CTRL, 32'h1, 4'hF, write_response, write_done);
        note($sformatf("%0s: START in the first cycle after the reset answered %0s", what, response_name(write_response)));
        expect_irq_level(1'b1, IRQ_LATENCY, {what, ": irq with IRQ_ENABLE.RESET after the reset"});
        read_expect(REG_IRQ_STATUS, IRQ_RESET, IRQ_RESET, RESP_OKAY, {what, ": RESET"});
        write_expect(REG_IRQ_STATUS, IRQ_RESET, 4'hF, RESP_OKAY, {what, ": clear RESET"});
        write_expect(REG_IRQ_ENABLE, IRQ_DONE, 4'hF, RESP_OKAY, {what, ": IRQ_ENABLE"});
        wait_irq_low(IRQ_LATENCY, {what, ": irq after clearing RESET"});
        check_rw_registers({what, ": RW registers kept"});
        if (write_response === RESP_OKAY) begin
            read_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY, RESP_OKAY, {what, ": BUSY after START"});
        end else begin
            read_expect(REG_STATUS, 32'h0, STATUS_BUSY, RESP_OKAY, {what, ": BUSY after a refused START"});
            if (fp_accepted != 0)
                fail($sformatf("%0s: %0d footprint beats accepted after a refused START", what, fp_accepted));
            start_block(what);
        end
        wait_block_done(short_case, what);
        check_block_end(short_case, short_case.fp_beats, what);

        // axil_rst_n alone during view 2; a write and a read in the first
        // cycle after it
        what = "resets axil_rst_n mid-block";
        prepare_block(long_case);
        start_block(what);
        fp_start(long_case);
        wait_fp_beats(2 * VIEW_BEATS + 100, block_limit(long_case), what);
        offer_after_reset = 1'b1;
        offer_case        = short_case;
        reset_pulse(RESET_AXIL, 2 * MIN_RESET_CLK, 1'b1);
        fork
            axil_write(REG_ORIGIN_XY, short_case.origin_xy, 4'hF, write_response, write_done);
            axil_read(REG_ID, data, read_response, read_done);
        join
        if (!write_done || write_response !== RESP_OKAY || !read_done || read_response !== RESP_OKAY || data !== ID_VALUE)
            fail($sformatf("%0s: first-cycle write %0s, read %0s of 0x%08h", what,
                           response_name(write_response), response_name(read_response), data));
        shadow[REG_ORIGIN_XY[7:2]] = short_case.origin_xy;
        check_after_reset(RESET_AXIL, what);
        prepare_block(short_case);
        start_block(what);
        wait_block_done(short_case, what);
        check_block_end(short_case, short_case.fp_beats, what);

        // Each reset port alone, changed in either axil_clk phase, with the
        // core-side ports followed edge by edge. The first reset leaves RESET
        // pending for the first trial, and each trial's reset for the next.
        what = "resets edges";
        reset_pulse(RESET_CORE, MIN_RESET_CLK, 1'b0);
        for (int trial = 0; trial < EDGE_RESETS; trial++) begin
            kind = (trial < EDGE_RESETS / 2) ? RESET_CORE : RESET_AXIL;
            what = $sformatf("resets edges %0s, %0s, axil_clk %0d at the fall", reset_name(kind),
                             (trial / 2) % 2 ? "drain held" : "footprint flowing", trial % 2);
            reset_edge_trial(kind, 1'((trial / 2) % 2), 1'(trial % 2), short_case, what);
        end
        what = "resets edges, next block";
        check_after_reset(RESET_AXIL, what);
        prepare_block(short_case);
        start_block(what);
        fp_start(short_case);
        wait_block_done(short_case, what);
        check_block_end(short_case, short_case.fp_beats, what);

        // rst_n alone in each cycle from the first view's last beat until
        // its parameter words have passed the last tile, about ten cycles
        // later. Each reset is checked at the ports and by the next block.
        for (int offset = 0; offset < BROADCAST_RESETS; offset++) begin
            what = $sformatf("resets broadcast %0d", offset);
            prepare_block(short_case);
            start_block(what);
            fp_start(short_case);
            wait_fp_beats(VIEW_BEATS, block_limit(short_case), what);
            wait_cycles(offset);
            reset_pulse(RESET_CORE, MIN_RESET_CLK, 1'b0);
            check_after_reset(RESET_CORE, what);
        end

        // Resets in each cycle around the drain's start, with dr_tready held
        // low and high. The reference block gives the cycles from the last
        // footprint beat to the first dr_tvalid, and each reset is checked at
        // the ports and by a whole block after it.
        what = "resets drain reference";
        prepare_block(short_case);
        dr_hold = 1'b1;
        start_block(what);
        fp_start(short_case);
        wait_fp_beats(short_case.fp_beats, block_limit(short_case), what);
        drain_gap = 0;
        while (dr_tvalid !== 1'b1 && drain_gap < DRAIN_GAP_LIMIT) begin
            @(negedge clk);
            drain_gap = drain_gap + 1;
        end
        if (dr_tvalid !== 1'b1)
            abort_stalled($sformatf("%0s: no dr_tvalid within %0d cycles of the last footprint beat", what, DRAIN_GAP_LIMIT));
        note($sformatf("%0s: first dr_tvalid %0d clk cycles after the last footprint beat", what, drain_gap));
        dr_hold = 1'b0;
        wait_block_done(short_case, what);
        check_block_end(short_case, short_case.fp_beats, what);

        for (int step = 0; step < 2 * DRAIN_RESETS + 2; step++) begin
            if (step < 2 * DRAIN_RESETS) begin
                kind  = RESET_CORE;
                delay = drain_gap - DRAIN_RESET_LEAD + step / 2;
            end else begin
                kind  = (step % 2 == 0) ? RESET_AXIL : RESET_BOTH;
                delay = drain_gap - DRAIN_RESET_LEAD + 3 * (step - 2 * DRAIN_RESETS);
            end
            what = $sformatf("resets drain %0s at %0d, dr_tready %0s", reset_name(kind),
                             delay - drain_gap, (step % 2 == 0) ? "low" : "high");
            prepare_block(short_case);
            dr_hold = (step % 2 == 0);
            start_block(what);
            fp_start(short_case);
            wait_fp_beats(short_case.fp_beats, block_limit(short_case), what);
            wait_cycles(delay);
            reset_pulse(kind, MIN_RESET_CLK, 1'b0);
            dr_hold = 1'b0;
            check_after_reset(kind, what);
            prepare_block(short_case);
            start_block({what, ", next block"});
            fp_start(short_case);
            wait_block_done(short_case, {what, ", next block"});
            check_block_end(short_case, short_case.fp_beats, {what, ", next block"});
        end

        // Minimum-length resets across a START crossing between the clocks
        for (kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
            for (int offset = 0; offset < 4; offset++) begin
                what = $sformatf("resets START %0s %0d", reset_name(kind), offset);
                reset_during_start(kind, offset, short_case, what);
                check_after_reset(kind, what);
                prepare_block(short_case);
                start_block(what);
                wait_block_done(short_case, what);
                check_block_end(short_case, short_case.fp_beats, what);
            end
        end

        // Minimum-length resets at random points of a block, from its first
        // beat to past its drain
        for (int trial = 0; trial < 5; trial++) begin
            what  = $sformatf("resets random %0d", trial);
            kind  = $urandom_range(RESET_BOTH, RESET_CORE);
            delay = $urandom_range(short_case.fp_beats + 1400, 1);
            prepare_block(short_case);
            fp_gap_percent = 20;
            start_block(what);
            fp_start(short_case);
            wait_cycles(delay);
            if ($urandom_range(1) == 1)
                wait_cycles(1);
            note($sformatf("%0s: %0s at %0d clk cycles into the block, %0d beats in, %0d drained",
                           what, reset_name(kind), delay, fp_accepted, drain_beats));
            fp_gap_percent    = 0;
            offer_after_reset = 1'b1;
            offer_case        = short_case;
            reset_pulse(kind, MIN_RESET_CLK, 1'b0);
            check_after_reset(kind, what);
            prepare_block(short_case);
            start_block(what);
            wait_block_done(short_case, what);
            check_block_end(short_case, short_case.fp_beats, what);
        end

        // In test_mode rst_n reaches the core without the synchronizer and
        // irq is cleared through D, so irq falls at the first clk edge at
        // which rst_n is low and rises at the first edge after the release.
        // Outside test_mode each takes three edges.
        what = "resets test_mode";
        reset_pulse(RESET_CORE, MIN_RESET_CLK, 1'b0);
        wait_cycles(8);
        read_expect(REG_STATUS, 32'h0, STATUS_CORE_RESET, RESP_OKAY, {what, ": CORE_RESET after a reset"});
        write_expect(REG_IRQ_ENABLE, IRQ_RESET, 4'hF, RESP_OKAY, {what, ": IRQ_ENABLE RESET"});
        expect_irq_level(1'b1, IRQ_LATENCY, {what, ": irq with RESET pending"});
        @(negedge clk);
        test_mode = 1'b1;
        wait_cycles(4);
        if (irq !== 1'b1)
            fail($sformatf("%0s: irq %b after test_mode rose", what, irq));

        reset_pulse_done = 1'b0;
        fork
            reset_pulse(RESET_CORE, MIN_RESET_CLK, 1'b0);
        join_none
        @(posedge check_clk);
        if (irq !== 1'b1)
            fail($sformatf("%0s: irq %b before the first clk edge at which rst_n is low", what, irq));
        @(posedge clk);
        @(posedge check_clk);
        if (irq !== 1'b0)
            fail($sformatf("%0s: irq %b after the first clk edge at which rst_n is low", what, irq));

        // The register master starts at an axil_clk sample point, because a
        // request made at a check_clk edge in the high phase of axil_clk
        // races the protocol checker's sample
        axil_tick();
        read_expect(REG_STATUS, STATUS_CORE_RESET, 32'hFFFF_FFFF, RESP_OKAY, {what, ": STATUS in core reset"});
        wait (reset_pulse_done);
        @(posedge clk);
        @(posedge check_clk);
        if (irq !== 1'b1)
            fail($sformatf("%0s: irq %b after the first clk edge after the release", what, irq));

        wait_cycles(4);
        test_mode = 1'b0;
        write_expect(REG_IRQ_ENABLE, 32'h0, 4'hF, RESP_OKAY, {what, ": IRQ_ENABLE off"});
        check_after_reset(RESET_CORE, what);
        prepare_block(short_case);
        start_block(what);
        fp_start(short_case);
        wait_block_done(short_case, what);
        check_block_end(short_case, short_case.fp_beats, what);
    endtask

    // ----------------------------------------------------------------------
    // Test: wake
    // ----------------------------------------------------------------------

    task automatic test_wake();
        case_t      c;
        bit         answered;
        logic [1:0] response;

        get_case(CASE_SMALL, c);
        watchdog_cycles = 6 * block_limit(c) + 10000;

        // fp_tvalid rises long after START
        wait_cycles(300);
        prepare_block(c);
        start_block("wake after START");
        wait_cycles(200);
        fp_start(c);
        wait_block_done(c, "wake after START");
        check_block_end(c, c.fp_beats, "wake after START");

        // fp_tvalid waiting before START
        wait_cycles(300);
        prepare_block(c);
        fp_start(c);
        wait_cycles(150);
        start_block("wake before START");
        wait_block_done(c, "wake before START");
        check_block_end(c, c.fp_beats, "wake before START");

        // fp_tvalid rises in the first cycle after the START handshake
        wait_cycles(300);
        prepare_block(c);
        start_writes = start_writes + 1;
        start_with_action(ACTION_STREAM, 2, RESET_CORE, c, "wake first cycle after START", answered, response);
        if (!answered || response !== RESP_OKAY)
            fail($sformatf("wake first cycle after START: START answered %0s", response_name(response)));
        wait_block_done(c, "wake first cycle after START");
        check_block_end(c, c.fp_beats, "wake first cycle after START");

        // fp_tvalid rises in the first cycle after a reset
        offer_after_reset = 1'b1;
        offer_case        = c;
        reset_pulse(RESET_CORE, MIN_RESET_CLK, 1'b0);
        check_after_reset(RESET_CORE, "wake after reset");
        prepare_block(c);
        start_block("wake after reset");
        wait_block_done(c, "wake after reset");
        check_block_end(c, c.fp_beats, "wake after reset");

        // Long gaps in mid-view, at a view boundary and after the matrix
        fp_holds[VIEW_BEATS / 2] = 500;
        fp_holds[VIEW_BEATS]     = 400;
        fp_holds[VIEW_BEATS + 7] = 300;
        prepare_block(c);
        start_block("wake gaps");
        fp_start(c);
        wait_block_done(c, "wake gaps");
        check_block_end(c, c.fp_beats, "wake gaps");
        fp_holds.delete();
    endtask

    // ----------------------------------------------------------------------
    // Test: bist
    // ----------------------------------------------------------------------

    task automatic test_bist();
        case_t       c;
        logic [7:0]  addresses    [4];
        int          port_b_srams [4];
        logic [31:0] merged;
        int          beats_before;
        int          drained_before;

        get_case(CASE_SMALL, c);
        watchdog_cycles = 6 * block_limit(c) + 20000;
        addresses    = '{8'h00, 8'h5A, 8'hA5, 8'hFF};
        port_b_srams = '{0, 5, 8, 11};

        // Every SRAM through port A, read back through port B
        bist_enable(1'b1);
        for (int sram = 0; sram < 12; sram++)
            foreach (addresses[i])
                bist_write(sram, 1'b0, addresses[i], bist_pattern(sram, 1, addresses[i]), 32'hFFFF_FFFF);
        for (int sram = 0; sram < 12; sram++)
            foreach (addresses[i])
                bist_read_expect(sram, 1'b1, addresses[i], bist_pattern(sram, 1, addresses[i]), "BIST A to B");

        // A write after a read of the other port leaves bist_dout alone
        for (int sram = 0; sram < 12; sram++) begin
            for (int port = 0; port < 2; port++) begin
                bist_read_expect(sram, 1'(!port), 8'h00, bist_pattern(sram, 1, 8'h00), "BIST read before a write");
                bist_read_expect(sram, 1'(port), 8'h5A, bist_pattern(sram, 1, 8'h5A), "BIST read before a write");
                bist_write(sram, 1'(!port), 8'hFF, bist_pattern(sram, 1, 8'hFF), 32'hFFFF_FFFF);
                bist_port = 1'(port);
                bist_hold_expect(sram, bist_pattern(sram, 1, 8'h5A), "BIST write after a read");
            end
        end

        // Port B writes, read through both ports
        foreach (port_b_srams[i]) begin
            int sram = port_b_srams[i];
            bist_write(sram, 1'b1, 8'h3C, bist_pattern(sram, 2, 8'h3C), 32'hFFFF_FFFF);
            bist_read_expect(sram, 1'b0, 8'h3C, bist_pattern(sram, 2, 8'h3C), "BIST B to A");
            bist_read_expect(sram, 1'b1, 8'h3C, bist_pattern(sram, 2, 8'h3C), "BIST B to B");
        end

        // Bit mask
        merged = (bist_pattern(3, 1, 8'h5A) & ~32'h00FF_00FF) | (32'h1234_ABCD & 32'h00FF_00FF);
        bist_write(3, 1'b0, 8'h5A, 32'h1234_ABCD, 32'h00FF_00FF);
        bist_read_expect(3, 1'b1, 8'h5A, merged, "BIST bit mask");
        bist_read_expect(3, 1'b0, 8'h5A, merged, "BIST bit mask");

        // Select codes 12 to 15 reach no SRAM
        for (int sram = 12; sram < 16; sram++) begin
            bist_write(sram, 1'b0, 8'hA5, 32'hDEAD_BEEF, 32'hFFFF_FFFF);
            bist_write(sram, 1'b1, 8'hA5, 32'hDEAD_BEEF, 32'hFFFF_FFFF);
        end
        for (int sram = 0; sram < 12; sram++)
            bist_read_expect(sram, 1'b1, 8'hA5, bist_pattern(sram, 1, 8'hA5), "BIST after unselected writes");
        for (int sram = 0; sram < 12; sram++)
            bist_read_expect(sram, 1'b0, 8'hFF, bist_pattern(sram, 1, 8'hFF), "BIST final pass");
        bist_enable(1'b0);
        if (fp_tready !== 1'b0 || dr_tvalid !== 1'b0)
            fail($sformatf("fp_tready %b dr_tvalid %b after BIST", fp_tready, dr_tvalid));

        // A read held on the bus across each change of bist_en, through
        // port A and then port B. The ports cannot show the BIST_MEN guard,
        // so the SRAM pin checker of the top's unit tests watches it.
        for (int port = 0; port < 2; port++) begin
            bist_sel  = port ? 4'd9 : 4'd2;
            bist_port = 1'(port);
            bist_addr = 8'h5A;
            bist_wen  = 1'b0;
            bist_ren  = 1'b1;
            bist_men  = 1'b1;
            wait_cycles(3);
            bist_en = 1'b1;
            wait_cycles(5);
            bist_en = 1'b0;
            wait_cycles(5);
            bist_men = 1'b0;
            bist_ren = 1'b0;
            wait_cycles(2);
        end

        // BIST with the core logic held in reset
        rst_n = 1'b0;
        wait_cycles(MIN_RESET_CLK);
        bist_enable(1'b1);
        bist_cross_check(0, 11, 3, "BIST in core reset");
        bist_enable(1'b0);
        rst_n = 1'b1;
        check_after_reset(RESET_CORE, "bist in core reset");

        // A block after BIST
        run_case(c, "bist block after BIST");

        // BIST accesses during a view, with the tiles, the accumulators and
        // the feeder still at work. The streams stop and every BIST word
        // reads back. The SRAM pin checker of the top's unit tests also
        // requires every functional MEN at 0 while BIST_EN is 1.
        prepare_block(c);
        start_block("bist during a view");
        fp_start(c);
        wait_fp_beats(VIEW_BEATS + 150, block_limit(c), "bist during a view");
        drain_check_data = 1'b0;
        bist_enable(1'b1);
        beats_before   = fp_accepted;
        drained_before = drain_beats;
        bist_cross_check(0, 11, 4, "BIST during a view");
        wait_cycles(20);
        if (fp_accepted != beats_before || drain_beats != drained_before)
            fail($sformatf("bist during a view: %0d footprint and %0d drain beats taken while bist_en was set",
                           fp_accepted - beats_before, drain_beats - drained_before));
        bist_enable(1'b0);
        wait_cycles(2000);
        reset_pulse(RESET_CORE, MIN_RESET_CLK, 1'b0);
        check_after_reset(RESET_CORE, "bist during a view");

        // BIST accesses to the accumulators during the drain
        prepare_block(c);
        start_block("bist during the drain");
        fp_start(c);
        wait_drain_beats(100, block_limit(c), "bist during the drain");
        drain_check_data = 1'b0;
        bist_enable(1'b1);
        drained_before = drain_beats;
        bist_cross_check(8, 11, 5, "BIST during the drain");
        wait_cycles(40);
        if (drain_beats != drained_before)
            fail($sformatf("bist during the drain: %0d drain beats taken while bist_en was set",
                           drain_beats - drained_before));
        bist_enable(1'b0);
        wait_cycles(1000);
        reset_pulse(RESET_CORE, MIN_RESET_CLK, 1'b0);
        check_after_reset(RESET_CORE, "bist during the drain");

        // Clean block afterwards
        run_case(c, "bist block after recovery");
    endtask

    // ----------------------------------------------------------------------
    // Test: status_rules
    // ----------------------------------------------------------------------

    // The drain is stopped with one to five beats still to send, so that the
    // last beat is seen in every stage of the drain's output path. BUSY is
    // checked only where the beats left decide it, because the depth of that
    // path is free: it is 0 once only beat 511 is left, and never rises again.
    task automatic test_drain_status();
        case_t           c;
        int              waiting [5];
        int              left;
        int              frames_before;
        int              early_reads;
        int              late_reads;
        logic [31:0]     status;
        logic [31:0]     irq_status;
        logic            busy_before;
        longint unsigned last_edge;
        longint unsigned read_ar   [STATUS_READS];
        longint unsigned read_r    [STATUS_READS];
        logic [31:0]     read_data [STATUS_READS];
        string           what;

        get_one_beat_case(c);
        watchdog_cycles = cycle + 6 * block_limit(c);
        waiting         = '{4, 1, 2, 3, 5};

        foreach (waiting[i]) begin
            left = waiting[i];
            what = $sformatf("drain_status, %0d beats left", left);

            // dr_tready low while idle, then high up to the stop
            dr_hold = 1'b1;
            prepare_block(c);
            dr_hold_after = DRAIN_BEATS - left;
            dr_hold       = 1'b0;
            frames_before = drain_frames;
            start_block(what);
            fp_start(c);
            wait_drain_beats(DRAIN_BEATS - left, block_limit(c), what);

            // Stopped drain
            wait_cycles(60);
            if (dr_tvalid !== 1'b1 || drain_beats != DRAIN_BEATS - left)
                fail($sformatf("%0s: dr_tvalid %b after %0d drain beats, expected 1 after %0d",
                               what, dr_tvalid, drain_beats, DRAIN_BEATS - left));
            read_value(REG_STATUS, status, what);
            note($sformatf("%0s: STATUS 0x%08h with beats %0d to %0d waiting", what, status,
                           DRAIN_BEATS - left, DRAIN_BEATS - 1));
            if (status[31:16] !== 16'd1 || status[2:1] !== 2'b01)
                fail($sformatf("%0s: STATUS 0x%08h with beats %0d to %0d waiting, expected views received 1, DRAINING 1, CORE_RESET 0",
                               what, status, DRAIN_BEATS - left, DRAIN_BEATS - 1));
            if (left == 1 && status[0] !== 1'b0)
                fail($sformatf("%0s: STATUS 0x%08h, BUSY with only beat 511 waiting", what, status));
            read_value(REG_IRQ_STATUS, irq_status, what);
            if (irq_status[0] !== 1'b0 || irq !== 1'b0)
                fail($sformatf("%0s: IRQ_STATUS 0x%02h and irq %b with beats still waiting, expected DONE 0",
                               what, irq_status[4:0], irq));
            busy_before = status[0];

            // One beat at a time up to beat 511
            while (dr_hold_after < DRAIN_BEATS - 1) begin
                dr_hold_after = dr_hold_after + 1;
                wait_drain_beats(dr_hold_after, 100, what);
                wait_cycles(4);
                read_value(REG_STATUS, status, what);
                if (status[31:16] !== 16'd1 || status[2:1] !== 2'b01)
                    fail($sformatf("%0s: STATUS 0x%08h after %0d drain beats, expected views received 1, DRAINING 1, CORE_RESET 0",
                                   what, status, drain_beats));
                if (status[0] === 1'b1 && (busy_before !== 1'b1 || dr_hold_after == DRAIN_BEATS - 1))
                    fail($sformatf("%0s: STATUS 0x%08h after %0d drain beats, BUSY set again or with only beat 511 waiting",
                                   what, status, drain_beats));
                if (dr_tvalid !== 1'b1 || irq !== 1'b0)
                    fail($sformatf("%0s: dr_tvalid %b irq %b after %0d drain beats, expected 1 and 0",
                                   what, dr_tvalid, irq, drain_beats));
                busy_before = status[0];
            end

            // Beat 511 among back-to-back STATUS reads. A read answered at or
            // before its handshake edge sees DRAINING 1, and a read whose
            // address follows that edge sees 0.
            fork
                begin
                    for (int r = 0; r < STATUS_READS; r++) begin
                        read_value(REG_STATUS, read_data[r], what);
                        read_ar[r] = ar_edge;
                        read_r[r]  = r_edge;
                    end
                end
                begin
                    wait_cycles(8 + left);
                    dr_hold_after = DRAIN_BEATS;
                    wait_block_done(c, what);
                end
            join

            last_edge   = drain_last_cycle;
            early_reads = 0;
            late_reads  = 0;
            for (int r = 0; r < STATUS_READS; r++) begin
                if (read_r[r] <= last_edge) begin
                    early_reads = early_reads + 1;
                    if (read_data[r][1] !== 1'b1)
                        fail($sformatf("%0s: STATUS 0x%08h answered at clk edge %0d, beat 511 taken at %0d, expected DRAINING 1",
                                       what, read_data[r], read_r[r], last_edge));
                end else if (read_ar[r] > last_edge) begin
                    late_reads = late_reads + 1;
                    if (read_data[r][1:0] !== 2'b00)
                        fail($sformatf("%0s: STATUS 0x%08h addressed at clk edge %0d, beat 511 taken at %0d, expected BUSY 0, DRAINING 0",
                                       what, read_data[r], read_ar[r], last_edge));
                end
            end
            if (early_reads == 0 || late_reads == 0)
                fail($sformatf("%0s: %0d STATUS reads before beat 511 and %0d after it, expected some of each",
                               what, early_reads, late_reads));
            note($sformatf("%0s: beat 511 taken at clk edge %0d, %0d STATUS reads answered before it, %0d addressed after it",
                           what, last_edge, early_reads, late_reads));
            if (drain_frames != frames_before + 1)
                fail($sformatf("%0s: %0d drain frames, expected 1", what, drain_frames - frames_before));
            check_block_end(c, c.fp_beats, what);
        end
        dr_hold_after = -1;
    endtask

    // START in BIST mode and around a rise of bist_en
    task automatic test_bist_start();
        case_t           c;
        case_t           one_view;
        bit              answered;
        logic [1:0]      response;
        logic [1:0]      expected;
        int              ready_cycles;
        longint unsigned handshake;
        longint          latency;
        string           what;

        get_case(CASE_SMALL, c);
        one_view           = c;
        one_view.name      = "boundary, first view";
        one_view.views     = 1;
        one_view.accepted  = 1;
        one_view.discarded = 0;
        one_view.fp_beats  = VIEW_BEATS;
        watchdog_cycles    = cycle + 3 * block_limit(one_view) + 20000;

        // START in BIST mode is refused
        what = "bist_start in BIST mode";
        bist_enable(1'b1);
        prepare_block(one_view);
        drain_check_data = 1'b0;
        write_expect(REG_CTRL, 32'h1, 4'hF, RESP_SLVERR, {what, ": START"});

        // A whole view on offer, none of it taken
        fp_start(one_view);
        ready_cycles = 0;
        repeat (300) begin
            @(negedge clk);
            if (fp_tready !== 1'b0)
                ready_cycles = ready_cycles + 1;
        end
        if (ready_cycles != 0 || fp_accepted != 0)
            fail($sformatf("%0s: fp_tready high in %0d cycles and %0d footprint beats taken after the refused START",
                           what, ready_cycles, fp_accepted));
        read_expect(REG_STATUS, 32'h0, 32'hFFFF_0007, RESP_OKAY, {what, ": STATUS after the refused START"});
        read_expect(REG_VIEW_COUNTS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, {what, ": VIEW_COUNTS after the refused START"});

        // BIST off, then the same block runs
        what = "bist_start after BIST";
        bist_enable(1'b0);
        wait_cycles(20);
        if (fp_accepted != 0)
            fail($sformatf("%0s: %0d footprint beats taken before START", what, fp_accepted));
        start_block(what);
        read_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_CORE_RESET, RESP_OKAY, {what, ": BUSY after START"});
        wait_block_done(one_view, what);
        check_block_end(one_view, VIEW_BEATS, what);

        // Edges from a CTRL write's handshake to the rise of its bvalid,
        // which mark the edge that decides a START
        write_expect(REG_CTRL, 32'h0, 4'hF, RESP_OKAY, "bist_start CTRL write 0");
        handshake = (aw_edge > w_edge) ? aw_edge : w_edge;
        latency   = longint'(bvalid_edge) - longint'(handshake);
        note($sformatf("bist_start: CTRL handshake at clk edge %0d, bvalid after edge %0d", handshake, bvalid_edge));
        if (latency < 2 || latency % 2 != 0)
            abort_run($sformatf("bist_start: bvalid rose %0d clk edges after the CTRL handshake, expected a whole number of axil_clk cycles",
                                latency));

        // bist_en first sampled at 3, 2 or 1 clk edges before the deciding
        // edge refuses the START. At that edge or one later the START is
        // accepted and breaks the BIST rule, so only its response is checked
        // and a reset clears the block.
        for (int offset = -3; offset <= 1; offset++) begin
            what     = $sformatf("bist_start bist_en at deciding edge %0d", offset);
            expected = (offset < 0) ? RESP_SLVERR : RESP_OKAY;
            if (offset >= 0)
                start_writes = start_writes + 1;
            start_with_action(ACTION_BIST, int'(latency) + offset + 1, RESET_CORE, one_view, what, answered, response);

            handshake = (aw_edge > w_edge) ? aw_edge : w_edge;
            if (longint'(bvalid_edge) - longint'(handshake) != latency)
                fail($sformatf("%0s: bvalid rose after clk edge %0d, %0d edges after the handshake at %0d, expected %0d",
                               what, bvalid_edge, longint'(bvalid_edge) - longint'(handshake), handshake, latency));
            if (longint'(bist_rise_edge) - longint'(bvalid_edge) != offset)
                fail($sformatf("%0s: bist_en first sampled at clk edge %0d, deciding edge %0d, expected offset %0d",
                               what, bist_rise_edge, bvalid_edge, offset));
            if (!answered || response !== expected)
                fail($sformatf("%0s: START answered %0s, expected %0s", what,
                               answered ? response_name(response) : "nothing", response_name(expected)));
            note($sformatf("%0s: handshake at clk edge %0d, decided at %0d, bist_en first sampled at %0d, START answered %0s",
                           what, handshake, bvalid_edge, bist_rise_edge, response_name(response)));

            if (offset < 0) begin
                read_expect(REG_STATUS, {16'd1, 16'h0}, 32'hFFFF_0007, RESP_OKAY, {what, ": STATUS after the refused START"});
                read_expect(REG_VIEW_COUNTS, {16'd0, 16'd1}, 32'hFFFF_FFFF, RESP_OKAY,
                            {what, ": VIEW_COUNTS after the refused START"});
                bist_enable(1'b0);
            end else begin
                reset_pulse(RESET_CORE, MIN_RESET_CLK, 1'b0);
                check_after_reset(RESET_CORE, what);
                bist_enable(1'b0);
            end
        end

        // Clean block afterwards
        what = "bist_start block after the edge cases";
        prepare_block(one_view);
        drain_check_data = 1'b0;
        start_block(what);
        fp_start(one_view);
        wait_block_done(one_view, what);
        check_block_end(one_view, VIEW_BEATS, what);
    endtask

    // Both parts in one run. The reset between them clears the view counts
    // of the last drain_status block, which bist_start expects at 0.
    task automatic test_status_rules();
        test_drain_status();

        reset_pulse(RESET_BOTH, MIN_RESET_CLK, 1'b0);
        check_after_reset(RESET_BOTH, "status_rules reset between the parts");

        test_bist_start();
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------

    task automatic initial_reset();
        rst_n      = 1'b0;
        axil_rst_n = 1'b0;
        wait_cycles(12);
        armed = 1'b1;
        wait_cycles(12);
        axil_align();
        rst_n      = 1'b1;
        axil_rst_n = 1'b1;
        wait_cycles(12);
        axil_align();
    endtask

    initial begin : abort_handler
        logic [31:0] status;
        logic [31:0] irq_status;
        logic [31:0] counts;

        wait (abort_requested);
        if (abort_with_report) begin
            note($sformatf("stalled with %0d footprint beats accepted, %0d drain beats; fp_tvalid %b fp_tready %b dr_tvalid %b irq %b",
                           fp_accepted, drain_beats, fp_tvalid, fp_tready, dr_tvalid, irq));
            read_value(REG_STATUS, status, "stall report");
            read_value(REG_IRQ_STATUS, irq_status, "stall report");
            read_value(REG_VIEW_COUNTS, counts, "stall report");
            note($sformatf("STATUS 0x%08h (views received %0d, BUSY %b DRAINING %b CORE_RESET %b), IRQ_STATUS 0x%02h, VIEW_COUNTS accepted %0d discarded %0d",
                           status, status[31:16], status[0], status[1], status[2], irq_status[4:0],
                           counts[15:0], counts[31:16]));
        end
        fail("run stopped at the first hang");
        end_run();
    end

    initial begin : watchdog
        @(posedge armed);
        forever begin
            @(negedge clk);
            if (cycle > watchdog_cycles)
                abort_run($sformatf("watchdog: test %0s still running after %0d clk cycles", test_name, watchdog_cycles));
        end
    end

    initial begin : main
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.5;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        $display("test %0s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

        initial_reset();

        case (test_name)
            "workload":     test_workload();
            "backpressure": test_backpressure();
            "framing":      test_framing();
            "edges":        test_edges();
            "saturate":     test_saturate();
            "registers":    test_registers();
            "resets":       test_resets();
            "wake":         test_wake();
            "boundary":     test_boundary();
            "bist":         test_bist();
            "two_blocks":   test_two_blocks();
            "status_rules": test_status_rules();
            default:        abort_run($sformatf("unknown test %0s", test_name));
        endcase

        wait_cycles(20);
        end_run();
    end

endmodule
