// ----------------------------------------------------------------------
// cell_pin_pkg.sv
// Shared state of the clock-gate pin checkers
// ----------------------------------------------------------------------

package cell_pin_pkg;

    localparam int TILES        = 4;
    localparam int PORTS        = 2;
    localparam int MAX_ENTRIES  = 8;
    localparam int MAX_RETURNS  = 16;
    localparam int RETURN_DEPTH = 8;
    localparam int CREDITS      = 5;
    localparam int VIEW_WORDS   = 8;

    // Gate roles, found from each cell's instance path
    localparam int ROLE_NONE      = 0;
    localparam int ROLE_TAG       = 1;
    localparam int ROLE_DATA      = 2;
    localparam int ROLE_RETURN    = 3;
    localparam int ROLE_VIEW_WORD = 4;

    // Enables of one read port's gates, sampled at the falling edge before
    // the rising edge that they pass
    bit [MAX_ENTRIES-1:0]  tag_enable    [TILES][PORTS];
    bit [MAX_ENTRIES-1:0]  data_enable   [TILES][PORTS];
    bit [MAX_RETURNS-1:0]  return_enable [TILES][PORTS];
    int                    entries       [TILES][PORTS];

    // Bench view of the resets, from the ports
    bit port_reset    = 1'b1;
    bit core_in_reset = 1'b0;

    // Bound cells and findings
    int tag_gates       = 0;
    int data_gates      = 0;
    int return_gates    = 0;
    int view_word_gates = 0;
    int errors          = 0;
    int view_checks     = 0;

    task automatic report(input string where, input string message);
        errors = errors + 1;
        if (errors <= 10)
            $error("%0.1f ns: %0s: %0s", $realtime / 1ns, where, message);
    endtask

    // Number after a name in an instance path (u_tile2, g_tag[3]), or -1
    function automatic int number_after(input string path, input string name);
        int value;
        int position;

        for (int start = 0; start + name.len() <= path.len(); start++) begin
            if (path.substr(start, start + name.len() - 1) == name) begin
                value    = 0;
                position = start + name.len();
                if (position >= path.len() || path[position] < "0" || path[position] > "9")
                    return -1;
                while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
                    value    = 10 * value + (path[position] - "0");
                    position = position + 1;
                end
                return value;
            end
        end
        return -1;
    endfunction

    function automatic bit contains(input string path, input string name);
        for (int start = 0; start + name.len() <= path.len(); start++) begin
            if (path.substr(start, start + name.len() - 1) == name)
                return 1'b1;
        end
        return 1'b0;
    endfunction

endpackage
