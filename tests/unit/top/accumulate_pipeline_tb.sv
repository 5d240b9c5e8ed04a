// ----------------------------------------------------------------------
// accumulate_pipeline_tb.sv
// Forwarding and saturation run of one accumulate pipeline
// ----------------------------------------------------------------------

module accumulate_pipeline_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    logic        ac_valid = 1'b0;
    logic [7:0]  ac_addr = '0;
    logic [23:0] ac_data = '0;
    logic        ac_first = 1'b0;
    logic        drain_read = 1'b0;
    logic [6:0]  drain_addr = '0;
    logic [31:0] drain_low;
    logic [31:0] drain_high;
    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [7:0]  a_addr;
    logic [31:0] a_din;
    logic [31:0] a_bm;
    logic [31:0] a_dout;
    logic        b_men;
    logic        b_ren;
    logic [7:0]  b_addr;
    logic [31:0] b_dout;
    logic        busy;

    accumulate_pipeline dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .bist_active  (1'b0),
        .ac_valid     (ac_valid),
        .ac_addr      (ac_addr),
        .ac_data      (ac_data),
        .ac_first     (ac_first),
        .drain_read   (drain_read),
        .drain_addr   (drain_addr),
        .drain_low_q  (drain_low),
        .drain_high_q (drain_high),
        .a_men        (a_men),
        .a_wen        (a_wen),
        .a_ren        (a_ren),
        .a_addr       (a_addr),
        .a_din        (a_din),
        .a_bm         (a_bm),
        .a_dout       (a_dout),
        .b_men        (b_men),
        .b_ren        (b_ren),
        .b_addr       (b_addr),
        .b_dout       (b_dout),
        .busy         (busy)
    );

    sram_2p_256x32 u_bank (
        .clk         (clk),
        .a_men       (a_men),
        .a_wen       (a_wen),
        .a_ren       (a_ren),
        .a_addr      (a_addr),
        .a_din       (a_din),
        .a_bm        (a_bm),
        .a_dout      (a_dout),
        .b_men       (b_men),
        .b_wen       (1'b0),
        .b_ren       (b_ren),
        .b_addr      (b_addr),
        .b_din       ('0),
        .b_bm        ('0),
        .b_dout      (b_dout),
        .bist_en     (1'b0),
        .a_bist_men  (1'b0),
        .a_bist_wen  (1'b0),
        .a_bist_ren  (1'b0),
        .a_bist_addr ('0),
        .a_bist_din  ('0),
        .a_bist_bm   ('0),
        .b_bist_men  (1'b0),
        .b_bist_wen  (1'b0),
        .b_bist_ren  (1'b0),
        .b_bist_addr ('0),
        .b_bist_din  ('0),
        .b_bist_bm   ('0)
    );

    // ------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------

    longint reference [256];
    int     passed = 0;
    int     seed;
    int     failed = 0;

    function automatic longint saturate(longint value);
        if (value > 64'sd2147483647) return 64'sd2147483647;
        if (value < -64'sd2147483648) return -64'sd2147483648;
        return value;
    endfunction

    // Driven at falling edges
    task automatic contribute(int addr, int data, logic first);
        ac_valid = 1'b1;
        ac_addr  = 8'(addr);
        ac_data  = 24'(data);
        ac_first = first;
        if (first) begin
            reference[addr] = longint'(data);
        end else begin
            reference[addr] = saturate(reference[addr] + longint'(data));
        end
        @(negedge clk);
        ac_valid = 1'b0;
    endtask

    initial begin
        seed = 3;
        void'($urandom(seed));
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        // First view writes every address
        for (int addr = 0; addr < 256; addr++) begin
            contribute(addr, int'($urandom % 4096) - 2048, 1'b1);
        end

        // Dense updates on four addresses, every gap from zero to three
        for (int i = 0; i < 3000; i++) begin
            contribute(int'($urandom % 4), int'($urandom % 16777216) - 8388608, 1'b0);
            repeat ($urandom % 4 == 0 ? $urandom % 4 : 0) @(negedge clk);
        end

        // Saturation both ways
        for (int i = 0; i < 600; i++) begin
            contribute(8 + (i % 2), (i % 2) ? -8388608 : 8388607, 1'b0);
        end

        // A later first view replaces, back to back with adds
        for (int i = 0; i < 64; i++) begin
            contribute(16 + (i % 3), 1000 + i, i < 3);
        end

        repeat (8) @(negedge clk);

        // Read back through the drain path
        for (int pair = 0; pair < 128; pair++) begin
            drain_read = 1'b1;
            drain_addr = 7'(pair);
            @(negedge clk);
            drain_read = 1'b0;
            @(negedge clk);
            if (drain_low == 32'(reference[2 * pair]) && drain_high == 32'(reference[2 * pair + 1])) begin
                passed++;
            end else begin
                failed++;
                if (failed < 5) begin
                    $display("FAIL pair %0d: got %h %h expected %h %h", pair, drain_high, drain_low,
                             32'(reference[2 * pair + 1]), 32'(reference[2 * pair]));
                end
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
