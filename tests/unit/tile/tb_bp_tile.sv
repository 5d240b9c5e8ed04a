// ----------------------------------------------------------------------
// tb_bp_tile.sv
// Self-checking bench of one backprojection tile
// ----------------------------------------------------------------------

module tb_bp_tile #(
    parameter int REUSE_ENTRIES = 8
);

    // ----------------------------------------------------------------------
    // Settings
    // ----------------------------------------------------------------------

    localparam int RECORD       = 1 + 8 + 1024 + 1024;
    localparam int MAX_VIEWS    = 40;
    localparam int CREDITS      = 5;
    localparam int RESET_CYCLES = 6;
    localparam int STALL_LIMIT  = 3000;

    localparam int ZERO  = 0;
    localparam int MAYBE = 1;
    localparam int ONE   = 2;

    logic [63:0] image [RECORD * MAX_VIEWS + 1];

    string cases_file;
    int    tile;
    int    contention;
    int    seed;
    int    shuffle;
    int    sequence_delay;
    int    reset_at;
    int    reset_release;
    int    view_count;
    int    full_rate;

    // ----------------------------------------------------------------------
    // Device under test
    // ----------------------------------------------------------------------

    logic        clk;
    logic        rst_n;
    logic        vb_in_valid;
    logic [2:0]  vb_in_index;
    logic [63:0] vb_in_data;
    logic        vb_out_valid;
    logic [2:0]  vb_out_index;
    logic [63:0] vb_out_data;
    logic        cc_in_valid;
    logic [1:0]  cc_in_tag;
    logic        cc_in_half;
    logic        cc_in_first;
    logic        cc_out_valid;
    logic [1:0]  cc_out_tag;
    logic        cc_out_half;
    logic        cc_out_first;
    logic        st_in_ok;
    logic [1:0]  st_in_tag;
    logic        st_in_err;
    logic        st_out_ok;
    logic [1:0]  st_out_tag;
    logic        st_out_err;
    logic [3:0]  scan_out;
    logic        rq_valid [2];
    logic [1:0]  rq_bank [2];
    logic [7:0]  rq_addr [2];
    logic        rd_valid [2];
    logic [31:0] rd_data [2];
    logic        ac_valid;
    logic [7:0]  ac_addr;
    logic [23:0] ac_data;
    logic        ac_first;

    bp_tile #(
        .REUSE_ENTRIES (REUSE_ENTRIES)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .tile_id      (2'(tile)),
        .vb_in_valid  (vb_in_valid),
        .vb_in_index  (vb_in_index),
        .vb_in_data   (vb_in_data),
        .vb_out_valid (vb_out_valid),
        .vb_out_index (vb_out_index),
        .vb_out_data  (vb_out_data),
        .cc_in_valid  (cc_in_valid),
        .cc_in_tag    (cc_in_tag),
        .cc_in_half   (cc_in_half),
        .cc_in_first  (cc_in_first),
        .cc_out_valid (cc_out_valid),
        .cc_out_tag   (cc_out_tag),
        .cc_out_half  (cc_out_half),
        .cc_out_first (cc_out_first),
        .st_in_ok     (st_in_ok),
        .st_in_tag    (st_in_tag),
        .st_in_err    (st_in_err),
        .st_out_ok    (st_out_ok),
        .st_out_tag   (st_out_tag),
        .st_out_err   (st_out_err),
        .scan_in      (4'd0),
        .scan_out     (scan_out),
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
        .ac_valid     (ac_valid),
        .ac_addr      (ac_addr),
        .ac_data      (ac_data),
        .ac_first     (ac_first)
    );

    initial clk = 1'b0;
    always #5 clk = ~clk;

    // ----------------------------------------------------------------------
    // Bench state
    // ----------------------------------------------------------------------

    int cycle;
    int errors;

    // footprint halves as the banks hold them
    logic [15:0] sample [2][32][32];

    // read path, one request queue and one return queue per port
    int flight_key [2][$];
    int request_bank [2][$];
    int request_addr [2][$];
    int request_ready [2][$];
    int return_cycle [2][$];
    logic [31:0] return_word [2][$];
    int rotation [8];
    int issued [2];
    int driven [2];
    int driven_history [2][8];
    int longest_wait [2];
    int reads [2];
    int last_request [2];
    int run_length [2];
    int longest_run [2];
    int full_flight [2];

    // view sequencing
    int  next_view;
    int  word_phase;
    int  word_order [8];
    int  sending;
    bit  complete [MAX_VIEWS];
    int  complete_cycle [MAX_VIEWS];
    int  go_cycle [MAX_VIEWS];

    // contributions
    int  ac_view;
    int  ac_count;
    bit  seen [256];
    int  first_ac_cycle;
    int  last_ac_cycle;
    int  longest_gap;

    // feedthrough and status history, indexed by cycle modulo 4
    logic [67:0] broadcast_history [4];
    logic [4:0]  command_history [4];
    logic [3:0]  status_history [4];
    int          done_tag;
    int          flag_state [4];
    int          flag_view [4];
    bit          pending_done;
    int          pending_done_view;

    // ----------------------------------------------------------------------
    // Case access
    // ----------------------------------------------------------------------

    function automatic logic [63:0] entry(int view, int offset);
        return image[1 + view * RECORD + offset];
    endfunction

    function automatic int view_half(int view);
        return int'(entry(view, 0) & 64'd1);
    endfunction

    function automatic bit view_first(int view);
        return entry(view, 0)[1];
    endfunction

    function automatic bit view_error(int view);
        return entry(view, 0)[4 + tile];
    endfunction

    function automatic logic [23:0] expected(int view, int address);
        return entry(view, 1033 + tile * 256 + address)[23:0];
    endfunction

    function automatic logic [31:0] bank_word(int port, int bank, int addr);
        int half;
        int row;
        int column;
        logic [15:0] high;
        half   = (addr >> 7) & 1;
        row    = (((addr >> 4) & 7) << 2) | (((bank >> 1) & 1) << 1) | port;
        column = ((addr & 15) << 1) | (bank & 1);
        high   = (column < 31) ? sample[half][row][column + 1] : 16'd0;
        return {high, sample[half][row][column]};
    endfunction

    function automatic bit half_free(int view);
        for (int earlier = 0; earlier < view; earlier++) begin
            if (view_half(earlier) == view_half(view) && !complete[earlier]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, message);
        end
    endtask

    // ----------------------------------------------------------------------
    // Read path
    // ----------------------------------------------------------------------

    // Requests enter the five-entry queue the cycle after the request
    // register, the head competes for its bank with three other tiles that
    // each ask with the given percentage, and a grant returns data two
    // cycles later through the return register.
    task automatic read_path(int port);
        int  bank;
        int  outstanding;
        int  winner;
        bit  asking [4];

        if (rq_valid[port]) begin
            foreach (flight_key[port][index]) begin
                if (flight_key[port][index] == {rq_bank[port], rq_addr[port]}) begin
                    fail($sformatf("port %0d word %03x requested again while in flight",
                                   port, {rq_bank[port], rq_addr[port]}));
                end
            end
            flight_key[port].push_back({rq_bank[port], rq_addr[port]});
            request_bank[port].push_back(int'(rq_bank[port]));
            request_addr[port].push_back(int'(rq_addr[port]));
            request_ready[port].push_back(cycle + 1);
            issued[port]++;
            reads[port]++;
            outstanding = issued[port] - driven_history[port][(cycle + 6) % 8];
            if (outstanding > CREDITS) begin
                fail($sformatf("port %0d holds %0d reads in flight", port, outstanding));
            end
            if (outstanding == CREDITS) begin
                full_flight[port]++;
            end
            run_length[port]   = (last_request[port] == cycle - 1) ? run_length[port] + 1 : 1;
            last_request[port] = cycle;
            if (run_length[port] > longest_run[port]) begin
                longest_run[port] = run_length[port];
            end
            if (request_bank[port].size() > CREDITS) begin
                fail($sformatf("port %0d request queue overflows", port));
            end
        end

        if (request_bank[port].size() != 0 && request_ready[port][0] <= cycle) begin
            bank = 4 * ((request_bank[port][0] >> 1) & 1) + 2 * port + (request_bank[port][0] & 1);
            for (int requester = 0; requester < 4; requester++) begin
                asking[requester] = ($urandom_range(99) < contention);
            end
            asking[tile] = 1'b1;
            winner = -1;
            for (int offset = 0; offset < 4; offset++) begin
                if (winner < 0 && asking[(rotation[bank] + offset) % 4]) begin
                    winner = (rotation[bank] + offset) % 4;
                end
            end
            rotation[bank] = (winner + 1) % 4;
            if (winner == tile) begin
                return_cycle[port].push_back(cycle + 2);
                return_word[port].push_back(bank_word(port, request_bank[port][0], request_addr[port][0]));
                if (cycle - request_ready[port][0] > longest_wait[port]) begin
                    longest_wait[port] = cycle - request_ready[port][0];
                end
                void'(request_bank[port].pop_front());
                void'(request_addr[port].pop_front());
                void'(request_ready[port].pop_front());
            end
        end

        if (return_cycle[port].size() != 0 && return_cycle[port][0] == cycle) begin
            rd_valid[port] = 1'b1;
            rd_data[port]  = return_word[port].pop_front();
            void'(flight_key[port].pop_front());
            void'(return_cycle[port].pop_front());
            driven[port]++;
        end else begin
            rd_valid[port] = 1'b0;
            rd_data[port]  = $urandom();
        end
        driven_history[port][cycle % 8] = driven[port];
    endtask

    // ----------------------------------------------------------------------
    // View broadcast and commands
    // ----------------------------------------------------------------------

    task automatic drive_views();
        int half;

        vb_in_valid = 1'b0;
        vb_in_index = 3'($urandom());
        vb_in_data  = {$urandom(), $urandom()};
        cc_in_valid = 1'b0;
        cc_in_tag   = 2'($urandom());
        cc_in_half  = 1'($urandom());
        cc_in_first = 1'($urandom());

        if (!sending && next_view < view_count
                && (next_view < 2 || complete[next_view - 2]) && half_free(next_view)) begin
            if (next_view >= 2 && cycle < complete_cycle[next_view - 2] + sequence_delay) begin
                return;
            end
            half = view_half(next_view);
            for (int row = 0; row < 32; row++) begin
                for (int column = 0; column < 32; column++) begin
                    sample[half][row][column] = entry(next_view, 9 + row * 32 + column)[15:0];
                end
            end
            for (int word = 0; word < 8; word++) begin
                word_order[word] = word;
            end
            if (shuffle != 0) begin
                word_order.shuffle();
            end
            sending    = 1;
            word_phase = 0;
        end

        if (sending && !(shuffle != 0 && $urandom_range(3) == 0)) begin
            if (word_phase < 8) begin
                vb_in_valid = 1'b1;
                vb_in_index = 3'(word_order[word_phase]);
                vb_in_data  = entry(next_view, 1 + word_order[word_phase]);
                word_phase++;
            end else begin
                cc_in_valid = 1'b1;
                cc_in_tag   = 2'(next_view % 4);
                cc_in_half  = 1'(view_half(next_view));
                cc_in_first = view_first(next_view);
                go_cycle[next_view] = cycle;
                next_view++;
                sending = 0;
            end
        end
    endtask

    // ----------------------------------------------------------------------
    // Contributions
    // ----------------------------------------------------------------------

    task automatic check_contribution();
        if (!ac_valid) begin
            return;
        end
        if (ac_view >= next_view) begin
            fail("contribution without a started view");
            return;
        end
        if (first_ac_cycle < 0) begin
            first_ac_cycle = cycle;
        end
        if (last_ac_cycle >= 0 && cycle - last_ac_cycle > longest_gap) begin
            longest_gap = cycle - last_ac_cycle;
        end
        last_ac_cycle = cycle;

        if (seen[ac_addr]) begin
            fail($sformatf("view %0d address %02x twice", ac_view, ac_addr));
        end
        seen[ac_addr] = 1'b1;
        if (ac_data !== expected(ac_view, int'(ac_addr))) begin
            fail($sformatf("view %0d address %02x data %06x expected %06x",
                           ac_view, ac_addr, ac_data, expected(ac_view, int'(ac_addr))));
        end
        if (ac_first !== view_first(ac_view)) begin
            fail($sformatf("view %0d address %02x first flag %0d", ac_view, ac_addr, ac_first));
        end

        ac_count++;
        if (ac_count == 256) begin
            complete[ac_view]       = 1'b1;
            complete_cycle[ac_view] = cycle;
            pending_done            = 1'b1;
            pending_done_view       = ac_view;
            ac_view++;
            ac_count = 0;
            seen     = '{default: 1'b0};
        end
    endtask

    // ----------------------------------------------------------------------
    // Feedthroughs and status chain
    // ----------------------------------------------------------------------

    // Outputs seen now were registered at this cycle's edge from the inputs
    // of two cycles before and from the state after the previous edge.
    task automatic check_chain();
        logic [67:0] broadcast;
        logic [4:0]  command;
        logic [3:0]  status;
        int          asked;
        bit          finished;
        int          flag;

        broadcast = broadcast_history[(cycle + 2) % 4];
        command   = command_history[(cycle + 2) % 4];
        status    = status_history[(cycle + 2) % 4];

        if ({vb_out_valid, vb_out_index, vb_out_data} !== broadcast) begin
            fail("view broadcast feedthrough");
        end
        if ({cc_out_valid, cc_out_tag, cc_out_half, cc_out_first} !== command) begin
            fail("command feedthrough");
        end
        if (scan_out !== 4'd0) begin
            fail("scan out not tied low");
        end

        asked    = int'(status[2:1]);
        finished = (done_tag == asked) || (done_tag == (asked + 1) % 4);
        flag     = flag_state[asked];
        if (st_out_tag !== status[2:1]) begin
            fail("status tag");
        end
        if (st_out_ok !== (status[3] & finished)) begin
            fail($sformatf("status ok %0d for tag %0d, done tag %0d", st_out_ok, asked, done_tag));
        end
        if (status[0] || flag == ONE) begin
            if (st_out_err !== 1'b1) begin
                fail($sformatf("status error missing for tag %0d", asked));
            end
        end else if (flag == ZERO && st_out_err !== 1'b0) begin
            fail($sformatf("status error set for tag %0d", asked));
        end
    endtask

    task automatic update_chain_state();
        logic [4:0] command;

        if (pending_done) begin
            done_tag     = pending_done_view % 4;
            pending_done = 1'b0;
            if (view_error(pending_done_view)) begin
                flag_state[pending_done_view % 4] = ONE;
            end
        end

        command = command_history[(cycle + 2) % 4];
        if (command[4]) begin
            flag_view[command[3:2]]  = next_view_of_tag(int'(command[3:2]));
            flag_state[command[3:2]] = view_error(flag_view[command[3:2]]) ? MAYBE : ZERO;
        end
    endtask

    function automatic int next_view_of_tag(int tag);
        int latest;
        latest = -1;
        for (int view = 0; view < next_view; view++) begin
            if (view % 4 == tag) begin
                latest = view;
            end
        end
        return latest;
    endfunction

    // ----------------------------------------------------------------------
    // Reset in mid-traffic
    // ----------------------------------------------------------------------

    // The core reset also clears the top's read queues, so requests in flight
    // are dropped and the case starts again from its first view.
    task automatic restart();
        for (int port = 0; port < 2; port++) begin
            flight_key[port].delete();
            request_bank[port].delete();
            request_addr[port].delete();
            request_ready[port].delete();
            return_cycle[port].delete();
            return_word[port].delete();
            issued[port]       = 0;
            reads[port]        = 0;
            driven[port]       = 0;
            last_request[port] = -2;
            run_length[port]   = 0;
            longest_run[port]  = 0;
            full_flight[port]  = 0;
            driven_history[port] = '{default: 0};
        end
        next_view      = 0;
        sending        = 0;
        ac_view        = 0;
        ac_count       = 0;
        seen           = '{default: 1'b0};
        complete       = '{default: 1'b0};
        done_tag       = 3;
        flag_state     = '{default: ZERO};
        pending_done   = 1'b0;
        first_ac_cycle = -1;
        last_ac_cycle  = -1;
        longest_gap    = 0;
    endtask

    // ----------------------------------------------------------------------
    // Cycle
    // ----------------------------------------------------------------------

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(negedge clk) begin
        if (cycle == reset_release) begin
            rst_n = 1'b1;
        end

        if (cycle > RESET_CYCLES + 2 && !(reset_at >= 0 && cycle >= reset_at && cycle <= reset_release + 2)) begin
            check_chain();
        end
        update_chain_state();
        check_contribution();

        for (int port = 0; port < 2; port++) begin
            read_path(port);
        end
        if (cycle > RESET_CYCLES && !(reset_at >= 0 && cycle >= reset_at && cycle < reset_release)) begin
            drive_views();
        end else begin
            vb_in_valid = 1'b0;
            cc_in_valid = 1'b0;
        end
        st_in_ok  = 1'($urandom());
        st_in_tag = 2'($urandom());
        st_in_err = ($urandom_range(7) == 0);

        broadcast_history[cycle % 4] = {vb_in_valid, vb_in_index, vb_in_data};
        command_history[cycle % 4]   = {cc_in_valid, cc_in_tag, cc_in_half, cc_in_first};
        status_history[cycle % 4]    = {st_in_ok, st_in_tag, st_in_err};

        if (cycle == reset_at) begin
            rst_n         = 1'b0;
            reset_release = cycle + RESET_CYCLES;
            restart();
            $display("reset at cycle %0d", cycle);
        end
    end

    // ----------------------------------------------------------------------
    // Run
    // ----------------------------------------------------------------------

    initial begin
        int    last_progress;
        int    progress;
        real   rate;
        real   steady;

        if (!$value$plusargs("cases=%s", cases_file)) begin
            $fatal(1, "no +cases file");
        end
        if (!$value$plusargs("tile=%d", tile)) tile = 0;
        if (!$value$plusargs("contention=%d", contention)) contention = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("shuffle=%d", shuffle)) shuffle = 0;
        if (!$value$plusargs("sequence_delay=%d", sequence_delay)) sequence_delay = 12;
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
        if (!$value$plusargs("full_rate=%d", full_rate)) full_rate = 0;
        if (full_rate != 0 && (contention != 0 || reset_at >= 0)) begin
            $fatal(1, "+full_rate needs +contention=0 and no +reset_at");
        end
        reset_release = RESET_CYCLES;
        void'($urandom(seed));

        $readmemh(cases_file, image);
        view_count = int'(image[0]);

        rst_n          = 1'b0;
        vb_in_valid    = 1'b0;
        vb_in_index    = 3'd0;
        vb_in_data     = 64'd0;
        cc_in_valid    = 1'b0;
        cc_in_tag      = 2'd0;
        cc_in_half     = 1'b0;
        cc_in_first    = 1'b0;
        st_in_ok       = 1'b0;
        st_in_tag      = 2'd0;
        st_in_err      = 1'b0;
        rd_valid       = '{default: 1'b0};
        rd_data        = '{default: 32'd0};
        cycle          = 0;
        errors         = 0;
        done_tag       = 3;
        flag_state     = '{default: ZERO};
        first_ac_cycle = -1;
        last_ac_cycle  = -1;
        last_request   = '{default: -2};
        run_length     = '{default: 0};
        longest_run    = '{default: 0};
        full_flight    = '{default: 0};
        broadcast_history = '{default: '0};
        command_history   = '{default: '0};
        status_history    = '{default: '0};

        last_progress = 0;
        progress      = 0;
        while (ac_view < view_count) begin
            @(negedge clk);
            if (ac_view * 256 + ac_count != progress) begin
                progress      = ac_view * 256 + ac_count;
                last_progress = cycle;
            end
            if (cycle - last_progress > STALL_LIMIT) begin
                fail($sformatf("no contribution for %0d cycles, view %0d count %0d",
                               STALL_LIMIT, ac_view, ac_count));
                break;
            end
        end
        repeat (64) @(negedge clk);

        rate   = real'(view_count * 256) / real'(last_ac_cycle - first_ac_cycle + 1);
        steady = (view_count > 1)
               ? real'((view_count - 1) * 256) / real'(complete_cycle[view_count - 1] - complete_cycle[0])
               : 0.0;
        $display("tile %0d views %0d contention %0d%%: %0d cycles, %.3f voxels per cycle, %.3f after the first view",
                 tile, view_count, contention, last_ac_cycle - first_ac_cycle + 1, rate, steady);
        $display("reads per voxel %.3f, longest bank wait %0d/%0d cycles, longest contribution gap %0d cycles",
                 real'(reads[0] + reads[1]) / real'(view_count * 256), longest_wait[0], longest_wait[1],
                 longest_gap);

        // With a new word on every voxel and no contention, each port must
        // issue a read in every cycle, which keeps five reads in flight
        // from its fifth read on
        if (full_rate != 0) begin
            for (int port = 0; port < 2; port++) begin
                $display("port %0d: %0d reads, longest back-to-back run %0d, %0d reads issued with %0d in flight",
                         port, reads[port], longest_run[port], full_flight[port], CREDITS);
                if (longest_run[port] != reads[port]) begin
                    fail($sformatf("port %0d: %0d reads, but the longest run of reads in consecutive cycles is %0d",
                                   port, reads[port], longest_run[port]));
                end
                if (full_flight[port] != reads[port] - (CREDITS - 1)) begin
                    fail($sformatf("port %0d: %0d of %0d reads issued with %0d in flight, expected all from the %0dth on",
                                   port, full_flight[port], reads[port], CREDITS, CREDITS));
                end
            end
        end
        if (errors != 0) begin
            $fatal(1, "FAIL %0d errors", errors);
        end
        $display("PASS");
        $finish;
    end

endmodule
