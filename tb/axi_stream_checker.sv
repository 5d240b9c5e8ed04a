// ----------------------------------------------------------------------
// axi_stream_checker.sv
// AXI4-Stream handshake rules on one 64-bit stream
// ----------------------------------------------------------------------

module axi_stream_checker (
    input  logic        sample_clk,
    input  logic        enable,
    input  logic [63:0] label,
    input  logic        tvalid,
    input  logic        tready,
    input  logic [63:0] tdata,
    input  logic        tlast,
    output int          errors
);

    logic        stalled      = 1'b0;
    logic [64:0] stalled_beat = '0;

    initial errors = 0;

    task automatic report(input string message);
        errors = errors + 1;
        if (errors <= 10)
            $display("BENCH ERROR %0.1f ns: %0s stream: %0s", $realtime / 1ns, label, message);
    endtask

    // Sampled after the clock edge, so the values hold until the next edge
    always @(posedge sample_clk) begin
        if (!enable) begin
            stalled = 1'b0;
        end else begin
            if ($isunknown(tvalid) || $isunknown(tready))
                report($sformatf("tvalid %b tready %b unknown", tvalid, tready));

            // Valid held until ready, beat held while stalled
            if (stalled) begin
                if (tvalid !== 1'b1)
                    report("tvalid dropped before tready");
                else if ({tlast, tdata} !== stalled_beat)
                    report($sformatf("beat changed while stalled: %h -> %h", stalled_beat, {tlast, tdata}));
            end

            stalled      = (tvalid === 1'b1) && (tready !== 1'b1);
            stalled_beat = {tlast, tdata};
        end
    end

endmodule
