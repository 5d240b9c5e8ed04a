// ----------------------------------------------------------------------
// power_top.sv
// Workload bench with an activity window dump
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module power_top;

    hesdin_bp_tb bench ();

    // ------------------------------------------------------------------
    // Activity window
    // ------------------------------------------------------------------

    initial begin : window
        string file;
        real   start_ns;
        real   end_ns;

        if ($value$plusargs("saif=%s", file)) begin
            if (!$value$plusargs("start_ns=%f", start_ns) || !$value$plusargs("end_ns=%f", end_ns)
                || end_ns <= start_ns) begin
                $display("POWER ERROR +start_ns and +end_ns must give a window");
                $finish;
            end
            #(start_ns * 1ns);
            $dumpfile(file);
            $dumpvars(0, bench.dut);
            $display("POWER WINDOW open %0.1f ns", $realtime / 1ns);
            #((end_ns - start_ns) * 1ns);
            $display("POWER WINDOW closed %0.1f ns", $realtime / 1ns);
            $finish;
        end
    end

endmodule
