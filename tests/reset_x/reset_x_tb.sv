// ----------------------------------------------------------------------
// reset_x_tb.sv
// Unknown control outputs after minimum-length resets
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_PERIOD_NS   = 7.5;
    localparam real RESET_LENGTH_NS = 60.0;
    localparam int  CORE_EDGES      = 5;
    localparam int  AXIL_EDGES      = 3;
    localparam int  SETTLE_CYCLES   = 160;
    localparam int  PRINT_LIMIT     = 5;

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------

    // axil_clk toggles on every clk rise, so its rising edges line up with
    // every second clk rise
    logic clk      = 1'b0;
    logic axil_clk = 1'b0;

    initial begin
        #(CLK_PERIOD_NS / 2.0);
        forever begin
            clk      = 1'b1;
            axil_clk = ~axil_clk;
            #(CLK_PERIOD_NS / 2.0);
            clk = 1'b0;
            #(CLK_PERIOD_NS / 2.0);
        end
    end

    // ------------------------------------------------------------------
    // Idle inputs
    // ------------------------------------------------------------------

    // Every ready is held low, so that a register left without reset keeps
    // its unknown value instead of being flushed by a handshake.

    logic        rst_n        = 1'b1;
    logic        axil_rst_n   = 1'b1;

    logic        fp_tvalid    = 1'b0;
    logic [63:0] fp_tdata     = '0;
    logic        fp_tlast     = 1'b0;
    logic        axil_awvalid = 1'b0;
    logic [7:0]  axil_awaddr  = '0;
    logic        axil_wvalid  = 1'b0;
    logic [31:0] axil_wdata   = '0;
    logic [3:0]  axil_wstrb   = '0;
    logic        axil_bready  = 1'b0;
    logic        axil_arvalid = 1'b0;
    logic [7:0]  axil_araddr  = '0;
    logic        axil_rready  = 1'b0;
    logic        dr_tready    = 1'b0;
    logic        bist_en      = 1'b0;
    logic [3:0]  bist_sel     = 4'hf;
    logic        bist_port    = 1'b0;
    logic        bist_men     = 1'b0;
    logic        bist_wen     = 1'b0;
    logic        bist_ren     = 1'b0;
    logic [7:0]  bist_addr    = '0;
    logic [31:0] bist_din     = '0;
    logic [31:0] bist_bm      = '0;
    logic [7:0]  scan_in      = '0;
    logic        scan_en      = 1'b0;
    logic        test_mode    = 1'b0;

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------

    logic        fp_tready;
    logic        axil_awready;
    logic        axil_wready;
    logic        axil_bvalid;
    logic [1:0]  axil_bresp;
    logic        axil_arready;
    logic        axil_rvalid;
    logic [31:0] axil_rdata;
    logic [1:0]  axil_rresp;
    logic        dr_tvalid;
    logic [63:0] dr_tdata;
    logic        dr_tlast;
    logic        irq;
    logic [31:0] bist_dout;
    logic [7:0]  scan_out;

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

    // ------------------------------------------------------------------
    // Checked outputs
    // ------------------------------------------------------------------

    localparam int CORE_COUNT = 12;
    localparam int AXIL_COUNT = 5;

    string core_names [CORE_COUNT] = '{
        "fp_tready", "dr_tvalid", "dr_tlast", "irq",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
        "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"
    };

    string axil_names [AXIL_COUNT] = '{
        "axil_awready", "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid"
    };

    logic [CORE_COUNT-1:0] core_values;
    logic [AXIL_COUNT-1:0] axil_values;

    assign core_values = {scan_out, irq, dr_tlast, dr_tvalid, fp_tready};
    assign axil_values = {axil_rvalid, axil_arready, axil_bvalid, axil_wready, axil_awready};

    // ------------------------------------------------------------------
    // Sampling
    // ------------------------------------------------------------------

    // Outputs come from registers, so the middle of each clk cycle sees
    // every change of the cycle's rising edge.
    bit core_armed = 1'b0;
    bit axil_armed = 1'b0;
    int samples    = 0;
    int unknowns   = 0;
    int core_misses [CORE_COUNT];
    int axil_misses [AXIL_COUNT];
    int data_misses [5];

    always @(negedge clk) begin
        if (core_armed) begin
            samples = samples + 1;
            for (int i = 0; i < CORE_COUNT; i++) begin
                if ($isunknown(core_values[i])) begin
                    unknowns       = unknowns + 1;
                    core_misses[i] = core_misses[i] + 1;
                    if (core_misses[i] <= PRINT_LIMIT)
                        $display("XCHECK UNKNOWN %0.2f ns %0s %b", $realtime, core_names[i], core_values[i]);
                end
            end
            data_misses[0] = data_misses[0] + int'($isunknown(dr_tdata));
            data_misses[1] = data_misses[1] + int'($isunknown(axil_rdata));
            data_misses[2] = data_misses[2] + int'($isunknown(axil_bresp));
            data_misses[3] = data_misses[3] + int'($isunknown(axil_rresp));
            data_misses[4] = data_misses[4] + int'($isunknown(bist_dout));
        end
        if (axil_armed) begin
            for (int i = 0; i < AXIL_COUNT; i++) begin
                if ($isunknown(axil_values[i])) begin
                    unknowns       = unknowns + 1;
                    axil_misses[i] = axil_misses[i] + 1;
                    if (axil_misses[i] <= PRINT_LIMIT)
                        $display("XCHECK UNKNOWN %0.2f ns %0s %b", $realtime, axil_names[i], axil_values[i]);
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Reset pulses
    // ------------------------------------------------------------------

    // One pulse of the minimum length, with the checks armed at the edges
    // where the reset takes effect
    task automatic reset_pulse(input bit core, input bit axil, input string label);
        $display("XCHECK PULSE %0s at %0.2f ns", label, $realtime);
        if (core)
            rst_n = 1'b0;
        if (axil)
            axil_rst_n = 1'b0;
        fork
            begin
                repeat (CORE_EDGES) @(posedge clk);
                core_armed = 1'b1;
            end
            begin
                if (axil) begin
                    repeat (AXIL_EDGES) @(posedge axil_clk);
                    axil_armed = 1'b1;
                end
            end
        join_none
        #(RESET_LENGTH_NS);
        rst_n      = 1'b1;
        axil_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk);
    endtask

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    initial begin : pulses
        real   phase_ns;
        string first;

        if (!$value$plusargs("phase_ns=%f", phase_ns))
            phase_ns = 0.5;
        if (!$value$plusargs("first=%s", first))
            first = "both";
        $display("XCHECK START first %0s phase %0.2f ns", first, phase_ns);

        // Power-up state is unknown everywhere until the first pulse
        #(20.0 + phase_ns);
        if (first == "both") begin
            reset_pulse(1'b1, 1'b1, "both from power-up");
        end else if (first == "axil") begin
            reset_pulse(1'b0, 1'b1, "axil_rst_n from power-up");
        end else begin
            $display("XCHECK ERROR unknown first pulse %0s", first);
            $finish;
        end

        // Each reset alone and both together
        #(phase_ns);
        reset_pulse(1'b1, 1'b0, "rst_n alone");
        #(phase_ns);
        reset_pulse(1'b0, 1'b1, "axil_rst_n alone");
        #(phase_ns);
        reset_pulse(1'b1, 1'b1, "both");

        for (int i = 0; i < CORE_COUNT; i++)
            if (core_misses[i] != 0)
                $display("XCHECK SIGNAL %0s %0d", core_names[i], core_misses[i]);
        for (int i = 0; i < AXIL_COUNT; i++)
            if (axil_misses[i] != 0)
                $display("XCHECK SIGNAL %0s %0d", axil_names[i], axil_misses[i]);
        $display("XCHECK DATA dr_tdata %0d axil_rdata %0d axil_bresp %0d axil_rresp %0d bist_dout %0d",
                 data_misses[0], data_misses[1], data_misses[2], data_misses[3], data_misses[4]);
        $display("XCHECK END samples %0d unknowns %0d", samples, unknowns);
        $finish;
    end

endmodule
