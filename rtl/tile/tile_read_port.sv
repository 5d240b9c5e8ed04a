// ----------------------------------------------------------------------
// tile_read_port.sv
// Reuse entries, requests and returns of one read port
// ----------------------------------------------------------------------

module tile_read_port #(
    parameter int ENTRIES      = 4,
    parameter int RETURN_DEPTH = 8,
    parameter int CREDITS      = 5
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    // lookup of the head voxel
    input  logic               lookup_need,
    input  logic               lookup_half,
    input  logic [3:0]         lookup_row,
    input  logic [4:0]         lookup_column,
    input  logic               lookup_flush,
    input  logic [ENTRIES-1:0] lookup_pending,
    input  logic               lookup_go,
    output logic               lookup_hit,
    output logic [2:0]         lookup_entry,
    output logic               lookup_can_issue,

    // bank request and return
    output logic               rq_valid,
    output logic [1:0]         rq_bank,
    output logic [7:0]         rq_addr,
    input  logic               rd_valid,
    input  logic [31:0]        rd_data,

    // consumption of the oldest voxel
    input  logic               consume_fetch,
    input  logic [2:0]         consume_entry,
    output logic               return_available,
    output logic [31:0]        return_data,
    output logic [31:0]        entry_data
);

    localparam int RETURN_BITS = $clog2(RETURN_DEPTH);
    localparam int TAG_WIDTH   = 10;

    logic [TAG_WIDTH-1:0] lookup_tag;
    logic [TAG_WIDTH-1:0] entry_tag [ENTRIES];
    logic [ENTRIES-1:0]   entry_valid;
    logic [ENTRIES-1:0]   match;
    logic [2:0]           hit_entry;
    logic [2:0]           victim;
    logic [2:0]           replace_pointer;
    logic                 allocate;
    logic [ENTRIES-1:0]   tag_clock;
    logic [ENTRIES-1:0]   data_clock;
    logic [31:0]          entry_word [ENTRIES];

    logic [2:0]           outstanding;
    logic [3:0]           unconsumed;
    logic                 returned_valid;
    logic [31:0]          returned_data;
    logic [RETURN_DEPTH-1:0] return_clock;
    logic [31:0]          return_word [RETURN_DEPTH];
    logic [RETURN_BITS-1:0] return_write_pointer;
    logic [RETURN_BITS-1:0] return_read_pointer;
    logic [RETURN_BITS:0]   return_count;

    // ----------------------------------------------------------------------
    // Tag match
    // ----------------------------------------------------------------------

    // The half is part of every tag, and the first voxel of a view ignores
    // all entries, so no word of the previous view is ever reused.
    assign lookup_tag = {lookup_half, lookup_row, lookup_column};

    always_comb begin
        match     = '0;
        hit_entry = 3'd0;
        for (int index = 0; index < ENTRIES; index++) begin
            match[index] = entry_valid[index] && !lookup_flush && entry_tag[index] == lookup_tag;
            if (match[index]) begin
                hit_entry = index[2:0];
            end
        end
    end

    assign lookup_hit = |match;

    // ----------------------------------------------------------------------
    // Replacement
    // ----------------------------------------------------------------------

    // Round robin from the pointer, skipping entries whose fetching voxel is
    // still queued. Evicting such an entry would stay correct, because entries
    // are written in voxel order, but could request an in-flight word again.
    always_comb begin
        victim = replace_pointer;
        for (int offset = ENTRIES - 1; offset >= 0; offset--) begin
            int index;
            index = (int'(replace_pointer) + offset) % ENTRIES;
            if (!lookup_pending[index]) begin
                victim = index[2:0];
            end
        end
    end

    assign lookup_entry = lookup_hit ? hit_entry : victim;
    assign allocate     = lookup_go && lookup_need && !lookup_hit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid     <= '0;
            replace_pointer <= 3'd0;
        end else if (lookup_go) begin
            for (int index = 0; index < ENTRIES; index++) begin
                if (allocate && victim == index[2:0]) begin
                    entry_valid[index] <= 1'b1;
                end else if (lookup_flush) begin
                    entry_valid[index] <= 1'b0;
                end
            end
            if (allocate) begin
                replace_pointer <= (victim == 3'(ENTRIES - 1)) ? 3'd0 : victim + 3'd1;
            end
        end
    end

    for (genvar index = 0; index < ENTRIES; index++) begin : g_tag
        clock_gate u_gate (
            .clk     (clk),
            .enable  (allocate && victim == 3'(index)),
            .scan_en (scan_en),
            .gclk    (tag_clock[index])
        );

        logic [TAG_WIDTH-1:0] stored;

        always_ff @(posedge tag_clock[index]) begin
            stored <= lookup_tag;
        end

        assign entry_tag[index] = stored;
    end

    // ----------------------------------------------------------------------
    // Credits
    // ----------------------------------------------------------------------

    // A credit is reused in the cycle after its data is registered, which
    // lets five credits carry one read per cycle at the four-cycle latency.
    assign lookup_can_issue = (outstanding != 3'(CREDITS) || returned_valid)
                           && (unconsumed != 4'(RETURN_DEPTH));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 3'd0;
            unconsumed  <= 4'd0;
        end else begin
            outstanding <= outstanding + {2'd0, allocate} - {2'd0, returned_valid};
            unconsumed  <= unconsumed + {3'd0, allocate} - {3'd0, consume_fetch};
        end
    end

    // ----------------------------------------------------------------------
    // Request register
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rq_valid <= 1'b0;
            rq_bank  <= 2'd0;
            rq_addr  <= 8'd0;
        end else begin
            rq_valid <= allocate;
            if (allocate) begin
                rq_bank <= {lookup_row[0], lookup_column[0]};
                rq_addr <= {lookup_half, lookup_row[3:1], lookup_column[4:1]};
            end
        end
    end

    // ----------------------------------------------------------------------
    // Return register and queue
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            returned_valid <= 1'b0;
        end else begin
            returned_valid <= rd_valid;
        end
    end

    always_ff @(posedge clk) begin
        returned_data <= rd_data;
    end

    for (genvar slot = 0; slot < RETURN_DEPTH; slot++) begin : g_return
        clock_gate u_gate (
            .clk     (clk),
            .enable  (returned_valid && return_write_pointer == RETURN_BITS'(slot)),
            .scan_en (scan_en),
            .gclk    (return_clock[slot])
        );

        logic [31:0] stored;

        always_ff @(posedge return_clock[slot]) begin
            stored <= returned_data;
        end

        assign return_word[slot] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_write_pointer <= '0;
            return_read_pointer  <= '0;
            return_count         <= '0;
        end else begin
            if (returned_valid) begin
                return_write_pointer <= return_write_pointer + 1'b1;
            end
            if (consume_fetch) begin
                return_read_pointer <= return_read_pointer + 1'b1;
            end
            return_count <= return_count + returned_valid - consume_fetch;
        end
    end

    assign return_available = (return_count != '0);
    assign return_data      = return_word[return_read_pointer];

    // ----------------------------------------------------------------------
    // Reuse data
    // ----------------------------------------------------------------------

    // An entry takes its word when its fetching voxel is consumed. Voxels are
    // consumed in lookup order, so a later hit always finds the word that the
    // tag named at its lookup.
    for (genvar index = 0; index < ENTRIES; index++) begin : g_data
        clock_gate u_gate (
            .clk     (clk),
            .enable  (consume_fetch && consume_entry == 3'(index)),
            .scan_en (scan_en),
            .gclk    (data_clock[index])
        );

        logic [31:0] stored;

        always_ff @(posedge data_clock[index]) begin
            stored <= return_data;
        end

        assign entry_word[index] = stored;
    end

    always_comb begin
        entry_data = 32'd0;
        for (int index = 0; index < ENTRIES; index++) begin
            if (consume_entry == index[2:0]) begin
                entry_data = entry_word[index];
            end
        end
    end

endmodule
