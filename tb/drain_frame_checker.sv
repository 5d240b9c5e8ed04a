// ----------------------------------------------------------------------
// drain_frame_checker.sv
// Drain frame length of 512 beats and tlast position
// ----------------------------------------------------------------------

module drain_frame_checker (
    input  logic sample_clk,
    input  logic enable,
    input  logic tvalid,
    input  logic tready,
    input  logic tlast,
    output int   frames,
    output int   errors
);

    localparam int FRAME_BEATS = 512;

    int beat = 0;

    initial begin
        frames = 0;
        errors = 0;
    end

    task automatic report(input string message);
        errors = errors + 1;
        if (errors <= 10)
            $display("BENCH ERROR %0.1f ns: drain frame: %0s", $realtime / 1ns, message);
    endtask

    // A reset aborts the frame in progress
    always @(posedge sample_clk) begin
        if (!enable) begin
            beat = 0;
        end else if (tvalid === 1'b1 && tready === 1'b1) begin
            if (tlast === 1'b1 && beat != FRAME_BEATS - 1)
                report($sformatf("tlast on beat %0d of the frame, expected only on beat %0d", beat, FRAME_BEATS - 1));
            if (tlast !== 1'b1 && beat == FRAME_BEATS - 1)
                report($sformatf("beat %0d of the frame without tlast", beat));

            if (tlast === 1'b1 || beat == FRAME_BEATS - 1) begin
                frames = frames + 1;
                beat   = 0;
            end else begin
                beat = beat + 1;
            end
        end
    end

endmodule
