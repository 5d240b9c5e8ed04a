// ----------------------------------------------------------------------
// axil_registers.sv
// AXI4-Lite register file in the axil_clk domain
// ----------------------------------------------------------------------

module axil_registers (
    input  logic        axil_clk,
    input  logic        clear_n,
    input  logic        scan_en,

    // AXI4-Lite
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

    // core state, read directly on the related clock
    input  logic        core_reset,
    input  logic        bist_mode,
    input  logic        busy,
    input  logic        draining,
    input  logic        feeder_active,
    input  logic [15:0] views_received,
    input  logic [15:0] views_accepted,
    input  logic [15:0] views_discarded,
    input  logic [4:0]  irq_status,

    // to the core
    output logic [15:0] origin_x,
    output logic [15:0] origin_y,
    output logic [15:0] origin_z,
    output logic [15:0] view_count,
    output logic [4:0]  weight_shift,
    output logic [4:0]  irq_enable,
    output logic        start_toggle,
    output logic        clear_toggle,
    output logic [4:0]  clear_mask
);

    // ------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------

    localparam logic [5:0] WORD_CTRL        = 6'h00;
    localparam logic [5:0] WORD_STATUS      = 6'h01;
    localparam logic [5:0] WORD_ORIGIN_XY   = 6'h02;
    localparam logic [5:0] WORD_ORIGIN_Z    = 6'h03;
    localparam logic [5:0] WORD_VIEWS       = 6'h04;
    localparam logic [5:0] WORD_WSHIFT      = 6'h05;
    localparam logic [5:0] WORD_IRQ_STATUS  = 6'h06;
    localparam logic [5:0] WORD_IRQ_ENABLE  = 6'h07;
    localparam logic [5:0] WORD_VIEW_COUNTS = 6'h08;
    localparam logic [5:0] WORD_ID          = 6'h09;

    localparam logic [31:0] ID_VALUE = 32'h4842_5031;
    localparam logic [1:0]  OKAY     = 2'b00;
    localparam logic [1:0]  SLVERR   = 2'b10;

    // ------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------

    logic        aw_full_q;
    logic [5:0]  aw_word_q;
    logic        w_full_q;
    logic [31:0] w_data_q;
    logic [3:0]  w_strb_q;
    logic        bvalid_q;
    logic [1:0]  bresp_q;
    logic        awready_q;
    logic        wready_q;

    logic aw_take;
    logic w_take;
    logic write_do;
    logic aw_full_next;
    logic w_full_next;
    logic bvalid_next;

    assign aw_take  = axil_awvalid && awready_q;
    assign w_take   = axil_wvalid && wready_q;
    assign write_do = aw_full_q && w_full_q;

    assign aw_full_next = (aw_full_q || aw_take) && !write_do;
    assign w_full_next  = (w_full_q || w_take) && !write_do;
    assign bvalid_next  = write_do || (bvalid_q && !axil_bready);

    // Write decode
    logic start_request;
    logic start_accept;
    logic write_error;
    logic write_register;

    assign start_request = w_strb_q[0] && w_data_q[0];
    assign start_accept  = !core_reset && !busy && !bist_mode && view_count != '0;

    always_comb begin
        write_register = 1'b0;
        case (aw_word_q)
            WORD_CTRL:       write_error = start_request && !start_accept;
            WORD_ORIGIN_XY,
            WORD_ORIGIN_Z,
            WORD_VIEWS,
            WORD_WSHIFT,
            WORD_IRQ_ENABLE: begin
                write_error    = 1'b0;
                write_register = 1'b1;
            end
            WORD_IRQ_STATUS: write_error = 1'b0;
            default:         write_error = 1'b1;
        endcase
    end

    // Every register of the file drives a port or the core, so each is
    // cleared through D, and none changes between axil_clk edges
    always_ff @(posedge axil_clk) begin
        if (!clear_n) begin
            aw_full_q    <= 1'b0;
            aw_word_q    <= '0;
            w_full_q     <= 1'b0;
            w_data_q     <= '0;
            w_strb_q     <= '0;
            bvalid_q     <= 1'b0;
            bresp_q      <= OKAY;
            awready_q    <= 1'b0;
            wready_q     <= 1'b0;
            start_toggle <= 1'b0;
            clear_toggle <= 1'b0;
            clear_mask   <= '0;
        end else begin
            aw_full_q <= aw_full_next;
            w_full_q  <= w_full_next;
            bvalid_q  <= bvalid_next;
            awready_q <= !aw_full_next && !bvalid_next;
            wready_q  <= !w_full_next && !bvalid_next;

            if (aw_take) begin
                aw_word_q <= axil_awaddr[7:2];
            end
            if (w_take) begin
                w_data_q <= axil_wdata;
                w_strb_q <= axil_wstrb;
            end

            if (write_do) begin
                bresp_q <= write_error ? SLVERR : OKAY;
                if (aw_word_q == WORD_CTRL && start_request && start_accept) begin
                    start_toggle <= !start_toggle;
                end
                if (aw_word_q == WORD_IRQ_STATUS) begin
                    clear_mask   <= w_data_q[4:0] & {5{w_strb_q[0]}};
                    clear_toggle <= !clear_toggle;
                end
            end
        end
    end

    assign axil_awready = awready_q;
    assign axil_wready  = wready_q;
    assign axil_bvalid  = bvalid_q;
    assign axil_bresp   = bresp_q;

    // ------------------------------------------------------------------
    // Read-write registers
    // ------------------------------------------------------------------

    function automatic logic [31:0] merge_bytes(logic [31:0] current, logic [31:0] data, logic [3:0] strobe);
        logic [31:0] merged;
        for (int i = 0; i < 4; i++) begin
            merged[8 * i +: 8] = strobe[i] ? data[8 * i +: 8] : current[8 * i +: 8];
        end
        return merged;
    endfunction

    logic [4:0] register_clk;
    logic [4:0] register_write;
    logic [31:0] origin_xy_q;
    logic [15:0] origin_z_q;
    logic [15:0] views_q;
    logic [4:0]  wshift_q;
    logic [4:0]  irq_enable_q;

    assign register_write[0] = write_do && write_register && aw_word_q == WORD_ORIGIN_XY;
    assign register_write[1] = write_do && write_register && aw_word_q == WORD_ORIGIN_Z;
    assign register_write[2] = write_do && write_register && aw_word_q == WORD_VIEWS;
    assign register_write[3] = write_do && write_register && aw_word_q == WORD_WSHIFT;
    assign register_write[4] = write_do && write_register && aw_word_q == WORD_IRQ_ENABLE;

    // Open during reset, as the core's gates are
    for (genvar i = 0; i < 5; i++) begin : g_register_gate
        clock_gate u_cg_register (
            .clk     (axil_clk),
            .enable  (register_write[i] || !clear_n),
            .scan_en (scan_en),
            .gclk    (register_clk[i])
        );
    end

    always_ff @(posedge register_clk[0]) begin
        if (!clear_n) begin
            origin_xy_q <= '0;
        end else begin
            origin_xy_q <= merge_bytes(origin_xy_q, w_data_q, w_strb_q);
        end
    end

    always_ff @(posedge register_clk[1]) begin
        if (!clear_n) begin
            origin_z_q <= '0;
        end else begin
            origin_z_q <= 16'(merge_bytes({16'd0, origin_z_q}, w_data_q, w_strb_q));
        end
    end

    always_ff @(posedge register_clk[2]) begin
        if (!clear_n) begin
            views_q <= '0;
        end else begin
            views_q <= 16'(merge_bytes({16'd0, views_q}, w_data_q, w_strb_q));
        end
    end

    always_ff @(posedge register_clk[3]) begin
        if (!clear_n) begin
            wshift_q <= '0;
        end else if (w_strb_q[0]) begin
            wshift_q <= w_data_q[4:0];
        end
    end

    always_ff @(posedge register_clk[4]) begin
        if (!clear_n) begin
            irq_enable_q <= '0;
        end else if (w_strb_q[0]) begin
            irq_enable_q <= w_data_q[4:0];
        end
    end

    assign origin_x     = origin_xy_q[15:0];
    assign origin_y     = origin_xy_q[31:16];
    assign origin_z     = origin_z_q;
    assign view_count   = views_q;
    assign weight_shift = wshift_q;
    assign irq_enable   = irq_enable_q;

    // ------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------

    logic        ar_full_q;
    logic [5:0]  ar_word_q;
    logic        rvalid_q;
    logic [31:0] rdata_q;
    logic [1:0]  rresp_q;
    logic        arready_q;

    logic ar_take;
    logic ar_full_next;
    logic rvalid_next;

    assign ar_take      = axil_arvalid && arready_q;
    assign ar_full_next = ar_take;
    assign rvalid_next  = ar_full_q || (rvalid_q && !axil_rready);

    logic [31:0] read_value;
    logic        read_error;

    always_comb begin
        read_error = 1'b0;
        case (ar_word_q)
            WORD_CTRL:        read_value = '0;
            WORD_STATUS:      read_value = {views_received, 12'd0, feeder_active, core_reset, draining, busy};
            WORD_ORIGIN_XY:   read_value = origin_xy_q;
            WORD_ORIGIN_Z:    read_value = {16'd0, origin_z_q};
            WORD_VIEWS:       read_value = {16'd0, views_q};
            WORD_WSHIFT:      read_value = {27'd0, wshift_q};
            WORD_IRQ_STATUS:  read_value = {27'd0, irq_status};
            WORD_IRQ_ENABLE:  read_value = {27'd0, irq_enable_q};
            WORD_VIEW_COUNTS: read_value = {views_discarded, views_accepted};
            WORD_ID:          read_value = ID_VALUE;
            default: begin
                read_value = '0;
                read_error = 1'b1;
            end
        endcase
    end

    always_ff @(posedge axil_clk) begin
        if (!clear_n) begin
            ar_full_q <= 1'b0;
            ar_word_q <= '0;
            rvalid_q  <= 1'b0;
            rdata_q   <= '0;
            rresp_q   <= OKAY;
            arready_q <= 1'b0;
        end else begin
            ar_full_q <= ar_full_next;
            rvalid_q  <= rvalid_next;
            arready_q <= !ar_full_next && !rvalid_next;
            if (ar_take) begin
                ar_word_q <= axil_araddr[7:2];
            end
            if (ar_full_q) begin
                rdata_q <= read_value;
                rresp_q <= read_error ? SLVERR : OKAY;
            end
        end
    end

    assign axil_arready = arready_q;
    assign axil_rvalid  = rvalid_q;
    assign axil_rdata   = rdata_q;
    assign axil_rresp   = rresp_q;

endmodule
