// ----------------------------------------------------------------------
// tb_column_setup.sv
// Unit testbench for the tile column setup
// ----------------------------------------------------------------------

module tb_column_setup;

    localparam int VIEW_WORDS   = 98;
    localparam int MASK_WORD    = 17;
    localparam int RESULT_WORD  = 18;
    localparam int COLUMN_WORDS = 5;
    localparam int MAX_VIEWS    = 2048;
    localparam int MAX_WORDS    = 1 + MAX_VIEWS * VIEW_WORDS;
    localparam int MAX_LATENCY  = 45;
    localparam int MAX_SPACING  = 16;

    localparam int PHASE_STREAM   = 0;
    localparam int PHASE_STALL    = 1;
    localparam int PHASE_CONSUMER = 2;

    // ------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------

    logic        clk;
    logic        rst_n;
    logic [1:0]  tile_id;
    logic        view_valid;
    logic        view_ready;
    logic [31:0] view_matrix [10];
    logic [15:0] view_c0;
    logic [15:0] view_r0;
    logic [15:0] view_ox;
    logic [15:0] view_oy;
    logic [15:0] view_oz;
    logic [4:0]  view_k;
    logic [1:0]  view_tag;
    logic        view_half;
    logic        view_first;
    logic        col_valid;
    logic        col_ready;
    logic [1:0]  col_xl;
    logic [1:0]  col_yl;
    logic        col_ok;
    logic [24:0] col_u;
    logic [24:0] col_v0;
    logic [23:0] col_dv;
    logic [23:0] col_wt;
    logic        col_last;
    logic [1:0]  col_tag;
    logic        col_half;
    logic        col_first;

    tile_column_setup u_dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .tile_id    (tile_id),
        .view_valid (view_valid),
        .view_ready (view_ready),
        .view_p00   (view_matrix[0]),
        .view_p01   (view_matrix[1]),
        .view_p03   (view_matrix[2]),
        .view_p10   (view_matrix[3]),
        .view_p11   (view_matrix[4]),
        .view_p12   (view_matrix[5]),
        .view_p13   (view_matrix[6]),
        .view_p20   (view_matrix[7]),
        .view_p21   (view_matrix[8]),
        .view_p23   (view_matrix[9]),
        .view_c0    (view_c0),
        .view_r0    (view_r0),
        .view_ox    (view_ox),
        .view_oy    (view_oy),
        .view_oz    (view_oz),
        .view_k     (view_k),
        .view_tag   (view_tag),
        .view_half  (view_half),
        .view_first (view_first),
        .col_valid  (col_valid),
        .col_ready  (col_ready),
        .col_xl     (col_xl),
        .col_yl     (col_yl),
        .col_ok     (col_ok),
        .col_u      (col_u),
        .col_v0     (col_v0),
        .col_dv     (col_dv),
        .col_wt     (col_wt),
        .col_last   (col_last),
        .col_tag    (col_tag),
        .col_half   (col_half),
        .col_first  (col_first)
    );

    // ------------------------------------------------------------------
    // Clock, vectors and shared state
    // ------------------------------------------------------------------

    logic [63:0] vectors [MAX_WORDS];
    int          view_count;
    int          phase;
    int          cycle;
    int          errors;
    int          checked_columns;
    int          vector_columns;
    int          idle_latency;
    logic        idle_start    [MAX_VIEWS];
    int          sent;
    int          received;
    int          accept_cycle  [MAX_VIEWS];
    int          first_cycle   [MAX_VIEWS];
    int          last_cycle    [MAX_VIEWS];
    logic [1:0]  sent_tag      [MAX_VIEWS];
    logic        sent_first    [MAX_VIEWS];
    logic        overlapped    [MAX_VIEWS];
    int          tag_count;
    int          consumer_wait;
    int          stall_left;
    int          hold_mark;
    int          worst_latency;
    int          worst_spacing;
    int          best_spacing;
    int          overlap_count;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic int word_index(int view, int offset);
        return 1 + view * VIEW_WORDS + offset;
    endfunction

    // ------------------------------------------------------------------
    // View driver
    // ------------------------------------------------------------------

    // Inputs change and outputs are sampled at the falling edge, so every
    // value seen is the one the rising edge will take.
    task automatic drive_view(int view);
        int gap;

        // tile_id is static in the tile, so it changes only when drained
        if (2'(vectors[word_index(view, 0)]) != tile_id) begin
            while (received != sent) begin
                @(negedge clk);
            end
            tile_id = 2'(vectors[word_index(view, 0)]);
            @(negedge clk);
        end

        if (phase == PHASE_STALL) begin
            // Short gaps, and long ones that hold the last two columns of
            // the previous view in the queue while this view starts
            case ($urandom_range(0, 3))
                0:       gap = $urandom_range(1, 60);
                1:       gap = $urandom_range(250, 450);
                default: gap = 0;
            endcase
            if (gap >= 250 && sent >= 16) begin
                hold_mark = sent - 2;
            end
            repeat (gap) @(negedge clk);
        end

        for (int entry = 0; entry < 10; entry++) begin
            view_matrix[entry] = 32'(vectors[word_index(view, 1 + entry)]);
        end
        view_c0          = 16'(vectors[word_index(view, 11)]);
        view_r0          = 16'(vectors[word_index(view, 12)]);
        view_ox          = 16'(vectors[word_index(view, 13)]);
        view_oy          = 16'(vectors[word_index(view, 14)]);
        view_oz          = 16'(vectors[word_index(view, 15)]);
        view_k           = 5'(vectors[word_index(view, 16)]);
        sent_tag[view]   = 2'(tag_count);
        sent_first[view] = 1'($urandom_range(0, 1));
        view_tag         = 2'(tag_count);
        view_half        = tag_count[0];
        view_first       = sent_first[view];
        view_valid       = 1'b1;
        tag_count++;

        while (!view_ready) begin
            @(negedge clk);
        end

        accept_cycle[view] = cycle;
        overlapped[view]   = (received < 16 * view);
        idle_start[view]   = (received == 16 * view);
        if (overlapped[view]) begin
            overlap_count++;
        end
        sent = 16 * (view + 1);
        @(negedge clk);
        view_valid = 1'b0;
        if (hold_mark >= 0) begin
            repeat (40) @(negedge clk);
            hold_mark = -1;
        end
    endtask

    // ------------------------------------------------------------------
    // Column checker
    // ------------------------------------------------------------------

    logic         held;
    logic [107:0] held_record;
    logic [107:0] current_record;

    assign current_record = {col_ok, col_u, col_v0, col_dv, col_wt, col_xl, col_yl,
                             col_last, col_tag, col_half, col_first};

    task automatic check_column();
        int          view;
        int          column;
        int          base;
        logic [24:0] expected_u;
        logic [24:0] expected_v0;
        logic [23:0] expected_dv;
        logic [23:0] expected_wt;
        logic        expected_ok;
        logic        mismatch;
        logic        compare;

        view    = received / 16;
        column  = received % 16;
        base    = word_index(view, RESULT_WORD + COLUMN_WORDS * column);
        compare = vectors[word_index(view, MASK_WORD)][column];

        expected_ok = 1'(vectors[base]);
        expected_u  = 25'(vectors[base + 1]);
        expected_v0 = 25'(vectors[base + 2]);
        expected_dv = 24'(vectors[base + 3]);
        expected_wt = 24'(vectors[base + 4]);

        // Columns without a vector still have their order and tags checked
        mismatch = (view >= sent / 16)
                 || (compare && ((col_ok != expected_ok) || (col_u != expected_u) || (col_v0 != expected_v0)
                                 || (col_dv != expected_dv) || (col_wt != expected_wt)))
                 || ({col_yl, col_xl} != 4'(column)) || (col_last != (column == 15))
                 || (col_tag != sent_tag[view]) || (col_half != sent_tag[view][0])
                 || (col_first != sent_first[view]);
        if (mismatch) begin
            errors++;
            if (errors <= 10) begin
                $display("MISMATCH phase %0d view %0d column %0d: got ok %0d u %h v0 %h dv %h wt %h xl %0d yl %0d last %0d tag %0d, expected ok %0d u %h v0 %h dv %h wt %h",
                         phase, view, column, col_ok, col_u, col_v0, col_dv, col_wt, col_xl, col_yl,
                         col_last, col_tag, expected_ok, expected_u, expected_v0, expected_dv, expected_wt);
            end
        end else if (compare) begin
            checked_columns++;
        end

        // Timing of the stream with col_ready held high
        if (column == 0) begin
            first_cycle[view] = cycle;
            if (phase == PHASE_STREAM) begin
                if (cycle - accept_cycle[view] > worst_latency) begin
                    worst_latency = cycle - accept_cycle[view];
                end
                if (idle_start[view] && cycle - accept_cycle[view] > idle_latency) begin
                    idle_latency = cycle - accept_cycle[view];
                end
                if (cycle - accept_cycle[view] > MAX_LATENCY) begin
                    errors++;
                    $display("LATENCY view %0d first column %0d cycles after its view", view, cycle - accept_cycle[view]);
                end
            end
        end else if (phase == PHASE_STREAM) begin
            if (cycle - last_cycle[view] > worst_spacing) begin
                worst_spacing = cycle - last_cycle[view];
            end
            if (cycle - last_cycle[view] < best_spacing) begin
                best_spacing = cycle - last_cycle[view];
            end
            if (cycle - last_cycle[view] > MAX_SPACING) begin
                errors++;
                $display("SPACING view %0d column %0d came %0d cycles after the previous", view, column, cycle - last_cycle[view]);
            end
        end
        last_cycle[view] = cycle;
        received++;
    endtask

    always @(negedge clk) begin
        if (!rst_n) begin
            col_ready     = 1'b0;
            consumer_wait = 0;
            stall_left    = 0;
            held          = 1'b0;
        end else begin
            // Ready for the coming edge
            if (phase == PHASE_STREAM) begin
                col_ready = 1'b1;
            end else if (phase == PHASE_STALL) begin
                // Long stalls fill the queue while the next view is taken
                if (hold_mark >= 0 && received >= hold_mark) begin
                    col_ready = 1'b0;
                end else if (stall_left != 0) begin
                    stall_left--;
                    col_ready = 1'b0;
                end else if ($urandom_range(0, 99) < 2) begin
                    stall_left = $urandom_range(40, 160);
                    col_ready  = 1'b0;
                end else begin
                    col_ready = ($urandom_range(0, 99) < 40);
                end
            end else begin
                col_ready = (consumer_wait == 0);
            end

            // A record under back-pressure must hold
            if (held && (!col_valid || current_record != held_record)) begin
                errors++;
                $display("HOLD record changed under back-pressure at cycle %0d", cycle);
            end
            held        = col_valid && !col_ready;
            held_record = current_record;

            // One column every 16 cycles, as the voxel stepper takes them
            if (col_valid && col_ready) begin
                check_column();
                consumer_wait = 15;
            end else if (consumer_wait != 0) begin
                consumer_wait--;
            end
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    int consumer_bubbles;
    int boundary_count;

    task automatic run_phase(int phase_number);
        phase    = phase_number;
        sent     = 0;
        received = 0;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        for (int view = 0; view < view_count; view++) begin
            drive_view(view);
        end
        while (received != sent) begin
            @(negedge clk);
        end
        repeat (30) @(negedge clk);
        if (col_valid || !view_ready) begin
            errors++;
            $display("IDLE phase %0d did not end idle", phase);
        end
    endtask

    initial begin
        string path;
        cycle         = 0;
        errors        = 0;
        tag_count     = 0;
        tile_id       = 2'd0;
        view_valid    = 1'b0;
        rst_n         = 1'b0;
        worst_latency = 0;
        hold_mark     = -1;
        idle_latency  = 0;
        worst_spacing = 0;
        best_spacing  = 1000;
        overlap_count = 0;
        checked_columns = 0;
        held          = 1'b0;

        if (!$value$plusargs("vectors=%s", path)) begin
            $fatal(1, "no +vectors= file given");
        end
        $readmemh(path, vectors);
        view_count = int'(vectors[0]);
        if (view_count == 0 || view_count > MAX_VIEWS) begin
            $fatal(1, "vector file %s holds %0d views", path, view_count);
        end
        vector_columns = 0;
        for (int view = 0; view < view_count; view++) begin
            for (int column = 0; column < 16; column++) begin
                vector_columns += int'(vectors[word_index(view, MASK_WORD)][column]);
            end
        end

        // Back-to-back views with col_ready high
        run_phase(PHASE_STREAM);
        $display("stream:   first column %0d cycles after an idle view, %0d worst, spacing %0d..%0d, %0d views overlapped",
                 idle_latency, worst_latency, best_spacing, worst_spacing, overlap_count);
        if (overlap_count == 0) begin
            errors++;
            $display("OVERLAP no view was taken while the previous one was in flight");
        end

        // Random back-pressure and gaps between views
        run_phase(PHASE_STALL);
        $display("stall:    done");

        // A consumer at one column per 16 cycles
        run_phase(PHASE_CONSUMER);
        consumer_bubbles = 0;
        boundary_count   = 0;
        for (int view = 1; view < view_count; view++) begin
            if (overlapped[view] && vectors[word_index(view, 0)] == vectors[word_index(view - 1, 0)]) begin
                boundary_count++;
                if (first_cycle[view] - last_cycle[view - 1] > 16) begin
                    consumer_bubbles += first_cycle[view] - last_cycle[view - 1] - 16;
                end
            end
        end
        $display("consumer: %0d view boundaries, %0d idle cycles of a 16-cycle consumer", boundary_count, consumer_bubbles);
        if (consumer_bubbles != 0) begin
            errors++;
            $display("BUBBLE the consumer waited at a view boundary");
        end

        $display("%0d of %0d vector columns matched over %0d views in 3 phases, %0d errors",
                 checked_columns, 3 * vector_columns, view_count, errors);
        if (errors == 0 && checked_columns == 3 * vector_columns) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
