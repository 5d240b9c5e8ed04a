// ----------------------------------------------------------------------
// gate_pin_checker.sv
// Reuse buffer and reset rules seen at clock-gate pins
// ----------------------------------------------------------------------

module gate_pin_checker (
    input  logic clk,
    input  logic gate,
    input  logic scan_enable
);

    // Role of this cell
    string path;
    int    role  = cell_pin_pkg::ROLE_NONE;
    int    tile  = -1;
    int    port  = -1;
    int    index = -1;

    // Model of one read port, kept by the checker of its tag gate 0
    bit    owner        = 1'b0;
    int    pointer      = 0;
    int    in_flight    = 0;
    int    fetches [$];
    int    allocations  = 0;
    int    skips        = 0;
    int    max_waiting  = 0;
    int    max_flight   = 0;

    initial begin
        path = $sformatf("%m");
        tile = cell_pin_pkg::number_after(path, "u_tile");
        if (cell_pin_pkg::contains(path, "u_even_port"))
            port = 0;
        else if (cell_pin_pkg::contains(path, "u_odd_port"))
            port = 1;

        if (tile >= 0 && tile < cell_pin_pkg::TILES && port >= 0) begin
            if ((index = cell_pin_pkg::number_after(path, "g_tag[")) >= 0) begin
                role = cell_pin_pkg::ROLE_TAG;
                cell_pin_pkg::tag_gates = cell_pin_pkg::tag_gates + 1;
                if (index + 1 > cell_pin_pkg::entries[tile][port])
                    cell_pin_pkg::entries[tile][port] = index + 1;
                owner = (index == 0);
            end else if ((index = cell_pin_pkg::number_after(path, "g_data[")) >= 0) begin
                role = cell_pin_pkg::ROLE_DATA;
                cell_pin_pkg::data_gates = cell_pin_pkg::data_gates + 1;
            end else if ((index = cell_pin_pkg::number_after(path, "g_return[")) >= 0) begin
                role = cell_pin_pkg::ROLE_RETURN;
                cell_pin_pkg::return_gates = cell_pin_pkg::return_gates + 1;
            end
            if ((role == cell_pin_pkg::ROLE_RETURN && index >= cell_pin_pkg::MAX_RETURNS)
                    || (role != cell_pin_pkg::ROLE_RETURN && index >= cell_pin_pkg::MAX_ENTRIES))
                $error("gate index %0d is beyond the checker's tables", index);
        end else if (tile >= 0 && tile < cell_pin_pkg::TILES && cell_pin_pkg::contains(path, "u_view_queue")) begin
            if ((index = cell_pin_pkg::number_after(path, "g_word_gate[")) >= 0) begin
                role = cell_pin_pkg::ROLE_VIEW_WORD;
                cell_pin_pkg::view_word_gates = cell_pin_pkg::view_word_gates + 1;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Enables
    // ----------------------------------------------------------------------

    always @(negedge clk) begin
        case (role)
            cell_pin_pkg::ROLE_TAG:
                cell_pin_pkg::tag_enable[tile][port][index] = (gate === 1'b1);
            cell_pin_pkg::ROLE_DATA:
                cell_pin_pkg::data_enable[tile][port][index] = (gate === 1'b1);
            cell_pin_pkg::ROLE_RETURN:
                cell_pin_pkg::return_enable[tile][port][index] = (gate === 1'b1);
            cell_pin_pkg::ROLE_VIEW_WORD: begin
                // A tile takes no view word while it is in reset
                if (cell_pin_pkg::core_in_reset && scan_enable === 1'b0) begin
                    cell_pin_pkg::view_checks = cell_pin_pkg::view_checks + 1;
                    if (gate !== 1'b0)
                        cell_pin_pkg::report(path, $sformatf("view word %0d gate enabled while the core is in reset", index));
                end
            end
            default: ;
        endcase
    end

    // ----------------------------------------------------------------------
    // Read port model
    // ----------------------------------------------------------------------

    function automatic int only_bit(input bit [31:0] bits);
        for (int position = 0; position < 32; position++) begin
            if (bits[position])
                return position;
        end
        return -1;
    endfunction

    always @(posedge clk) begin
        if (owner) begin
            int                                 entries;
            bit [cell_pin_pkg::MAX_ENTRIES-1:0] pending;
            int                                 allocated;
            int                                 consumed;
            int                                 expected;
            bit                                 returned;

            entries   = cell_pin_pkg::entries[tile][port];
            allocated = only_bit(32'(cell_pin_pkg::tag_enable[tile][port]));
            consumed  = only_bit(32'(cell_pin_pkg::data_enable[tile][port]));
            returned  = (cell_pin_pkg::return_enable[tile][port] != '0);

            if (cell_pin_pkg::port_reset || scan_enable !== 1'b0) begin
                pointer   = 0;
                in_flight = 0;
                fetches.delete();
            end else begin
                if ($countones(cell_pin_pkg::tag_enable[tile][port]) > 1)
                    cell_pin_pkg::report(path, $sformatf("tag gates %b enabled together", cell_pin_pkg::tag_enable[tile][port]));
                if ($countones(cell_pin_pkg::data_enable[tile][port]) > 1)
                    cell_pin_pkg::report(path, $sformatf("data gates %b enabled together", cell_pin_pkg::data_enable[tile][port]));
                if ($countones(cell_pin_pkg::return_enable[tile][port]) > 1)
                    cell_pin_pkg::report(path, $sformatf("return gates %b enabled together", cell_pin_pkg::return_enable[tile][port]));

                // An entry is pending while a queued voxel still fetches its word
                pending = '0;
                foreach (fetches[position])
                    pending[fetches[position]] = 1'b1;

                // Words are consumed in fetch order
                if (consumed >= 0) begin
                    if (fetches.size() == 0)
                        cell_pin_pkg::report(path, $sformatf("entry %0d takes a word with no fetch waiting", consumed));
                    else if (fetches[0] != consumed)
                        cell_pin_pkg::report(path, $sformatf("entry %0d takes a word, the oldest fetch is for entry %0d", consumed, fetches[0]));
                    if (fetches.size() != 0)
                        void'(fetches.pop_front());
                end

                // A miss replaces the first entry from the pointer that no
                // queued voxel still fetches, or the pointer's entry when
                // every entry is pending
                if (allocated >= 0) begin
                    expected = pointer;
                    for (int offset = entries - 1; offset >= 0; offset--) begin
                        if (!pending[(pointer + offset) % entries])
                            expected = (pointer + offset) % entries;
                    end
                    if (allocated != expected)
                        cell_pin_pkg::report(path, $sformatf("miss replaces entry %0d, expected %0d (pointer %0d, pending %b)",
                                                             allocated, expected, pointer, pending));
                    if (allocated != pointer)
                        skips = skips + 1;
                    allocations = allocations + 1;
                    pointer     = (allocated + 1) % entries;
                    fetches.push_back(allocated);
                end

                // Credits and the return queue
                in_flight = in_flight + int'(allocated >= 0) - int'(returned);
                if (in_flight < 0 || in_flight > cell_pin_pkg::CREDITS)
                    cell_pin_pkg::report(path, $sformatf("%0d reads in flight, the limit is %0d", in_flight, cell_pin_pkg::CREDITS));
                if (fetches.size() > cell_pin_pkg::RETURN_DEPTH)
                    cell_pin_pkg::report(path, $sformatf("%0d fetched words wait, the return queue holds %0d",
                                                         fetches.size(), cell_pin_pkg::RETURN_DEPTH));
                if (fetches.size() > max_waiting)
                    max_waiting = fetches.size();
                if (in_flight > max_flight)
                    max_flight = in_flight;
            end
        end
    end

    // Optional summary, outside the sign-off runs
    final begin
        if (owner && $test$plusargs("cell_pin_report"))
            $display("cell pins tile %0d port %0d: %0d misses, %0d past a pending entry, %0d words waiting at most, %0d reads in flight at most",
                     tile, port, allocations, skips, max_waiting, max_flight);
        if (role == cell_pin_pkg::ROLE_VIEW_WORD && tile == 0 && index == 0 && $test$plusargs("cell_pin_report"))
            $display("cell pins: %0d view word gate samples in core reset", cell_pin_pkg::view_checks);
    end

endmodule
