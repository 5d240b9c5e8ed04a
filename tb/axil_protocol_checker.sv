// ----------------------------------------------------------------------
// axil_protocol_checker.sv
// AXI4-Lite channel handshake and response ordering rules
// ----------------------------------------------------------------------

module axil_protocol_checker (
    input  logic        sample_clk,
    input  logic        axil_clk,
    input  logic        enable,

    input  logic        awvalid,
    input  logic        awready,
    input  logic [7:0]  awaddr,
    input  logic        wvalid,
    input  logic        wready,
    input  logic [31:0] wdata,
    input  logic [3:0]  wstrb,
    input  logic        bvalid,
    input  logic        bready,
    input  logic [1:0]  bresp,
    input  logic        arvalid,
    input  logic        arready,
    input  logic [7:0]  araddr,
    input  logic        rvalid,
    input  logic        rready,
    input  logic [31:0] rdata,
    input  logic [1:0]  rresp,

    output int          errors
);

    // ----------------------------------------------------------------------
    // Channel state
    // ----------------------------------------------------------------------

    logic        aw_stalled = 1'b0;
    logic        w_stalled  = 1'b0;
    logic        b_stalled  = 1'b0;
    logic        ar_stalled = 1'b0;
    logic        r_stalled  = 1'b0;
    logic [7:0]  aw_held    = '0;
    logic [35:0] w_held     = '0;
    logic [1:0]  b_held     = '0;
    logic [7:0]  ar_held    = '0;
    logic [33:0] r_held     = '0;

    int          aw_accepted = 0;
    int          w_accepted  = 0;
    int          b_accepted  = 0;
    int          ar_accepted = 0;
    int          r_accepted  = 0;

    initial errors = 0;

    task automatic report(input string message);
        errors = errors + 1;
        if (errors <= 10)
            $display("BENCH ERROR %0.1f ns: AXI4-Lite: %0s", $realtime / 1ns, message);
    endtask

    function automatic int smaller(input int a, input int b);
        return (a < b) ? a : b;
    endfunction

    // ----------------------------------------------------------------------
    // Checks at each axil_clk sample point
    // ----------------------------------------------------------------------

    always @(posedge sample_clk) begin
        if (axil_clk !== 1'b1) begin
            // clk-only sample point
        end else if (!enable) begin
            aw_stalled  = 1'b0;
            w_stalled   = 1'b0;
            b_stalled   = 1'b0;
            ar_stalled  = 1'b0;
            r_stalled   = 1'b0;
            aw_accepted = 0;
            w_accepted  = 0;
            b_accepted  = 0;
            ar_accepted = 0;
            r_accepted  = 0;
        end else begin
            // Known handshake outputs
            if ($isunknown({awready, wready, bvalid, arready, rvalid}))
                report($sformatf("unknown awready %b wready %b bvalid %b arready %b rvalid %b",
                                 awready, wready, bvalid, arready, rvalid));

            // Valid held until ready, payload stable
            if (aw_stalled && (awvalid !== 1'b1 || awaddr !== aw_held))
                report("write address channel changed before awready");
            if (w_stalled && (wvalid !== 1'b1 || {wstrb, wdata} !== w_held))
                report("write data channel changed before wready");
            if (b_stalled && (bvalid !== 1'b1 || bresp !== b_held))
                report($sformatf("write response changed before bready (bvalid %b bresp %b, held %b)",
                                 bvalid, bresp, b_held));
            if (ar_stalled && (arvalid !== 1'b1 || araddr !== ar_held))
                report("read address channel changed before arready");
            if (r_stalled && (rvalid !== 1'b1 || {rresp, rdata} !== r_held))
                report($sformatf("read data changed before rready (rvalid %b rresp %b rdata %h, held %h)",
                                 rvalid, rresp, rdata, r_held));

            // A response only for a request already taken
            if (bvalid === 1'b1 && b_accepted >= smaller(aw_accepted, w_accepted))
                report($sformatf("bvalid with no write outstanding (%0d address, %0d data, %0d responses)",
                                 aw_accepted, w_accepted, b_accepted));
            if (rvalid === 1'b1 && r_accepted >= ar_accepted)
                report($sformatf("rvalid with no read outstanding (%0d requests, %0d responses)",
                                 ar_accepted, r_accepted));
            if (bresp[0] === 1'b1 && bvalid === 1'b1)
                report($sformatf("bresp %b is neither OKAY nor SLVERR", bresp));
            if (rresp[0] === 1'b1 && rvalid === 1'b1)
                report($sformatf("rresp %b is neither OKAY nor SLVERR", rresp));

            // Handshakes at the coming edge
            aw_accepted = aw_accepted + int'(awvalid === 1'b1 && awready === 1'b1);
            w_accepted  = w_accepted  + int'(wvalid  === 1'b1 && wready  === 1'b1);
            b_accepted  = b_accepted  + int'(bvalid  === 1'b1 && bready  === 1'b1);
            ar_accepted = ar_accepted + int'(arvalid === 1'b1 && arready === 1'b1);
            r_accepted  = r_accepted  + int'(rvalid  === 1'b1 && rready  === 1'b1);

            aw_stalled = (awvalid === 1'b1) && (awready !== 1'b1);
            w_stalled  = (wvalid  === 1'b1) && (wready  !== 1'b1);
            b_stalled  = (bvalid  === 1'b1) && (bready  !== 1'b1);
            ar_stalled = (arvalid === 1'b1) && (arready !== 1'b1);
            r_stalled  = (rvalid  === 1'b1) && (rready  !== 1'b1);
            aw_held    = awaddr;
            w_held     = {wstrb, wdata};
            b_held     = bresp;
            ar_held    = araddr;
            r_held     = {rresp, rdata};
        end
    end

endmodule
