// ----------------------------------------------------------------------
// tile_fetch.sv
// Neighbourhood lookup, voxel queue and in-order consumption
// ----------------------------------------------------------------------

module tile_fetch #(
    parameter int REUSE_ENTRIES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // classified voxels
    input  logic        voxel_valid,
    output logic        voxel_pop,
    input  logic        voxel_need_even,
    input  logic [3:0]  voxel_row_even,
    input  logic        voxel_need_odd,
    input  logic [3:0]  voxel_row_odd,
    input  logic [4:0]  voxel_column_word,
    input  logic        voxel_half,
    input  logic        voxel_view_start,
    input  logic [7:0]  voxel_fraction_u,
    input  logic [7:0]  voxel_fraction_v,
    input  logic        voxel_top_odd,
    input  logic        voxel_left_edge,
    input  logic [7:0]  voxel_address,
    input  logic        voxel_first,
    input  logic        voxel_column_end,
    input  logic        voxel_view_end,
    input  logic [1:0]  voxel_tag,

    // bank reads, port 0 even rows and port 1 odd rows
    output logic        rq0_valid,
    output logic [1:0]  rq0_bank,
    output logic [7:0]  rq0_addr,
    input  logic        rd0_valid,
    input  logic [31:0] rd0_data,
    output logic        rq1_valid,
    output logic [1:0]  rq1_bank,
    output logic [7:0]  rq1_addr,
    input  logic        rd1_valid,
    input  logic [31:0] rd1_data,

    // neighbourhood words in voxel order
    output logic        word_valid,
    output logic [31:0] word_even,
    output logic [31:0] word_odd,
    output logic [7:0]  word_fraction_u,
    output logic [7:0]  word_fraction_v,
    output logic        word_top_odd,
    output logic        word_left_edge,
    output logic [7:0]  word_address,
    output logic        word_first,
    output logic        word_column_end,
    output logic        word_view_end,
    output logic [1:0]  word_tag
);

    // Twelve slots cover the six cycles from lookup to consumption plus six
    // cycles of bank contention. The return queue is smaller, and a port
    // stops issuing while eight of its words wait unconsumed.
    localparam int QUEUE_DEPTH  = 12;
    localparam int QUEUE_BITS   = $clog2(QUEUE_DEPTH);
    localparam int RETURN_DEPTH = 8;
    localparam int EVEN_ENTRIES = (REUSE_ENTRIES + 1) / 2;
    localparam int ODD_ENTRIES  = REUSE_ENTRIES / 2;
    localparam int SLOT_WIDTH   = 41;
    localparam int FETCH_EVEN   = 40;
    localparam int ENTRY_EVEN   = 36;
    localparam int FETCH_ODD    = 35;
    localparam int ENTRY_ODD    = 31;

    logic                    even_hit;
    logic [2:0]              even_entry;
    logic                    even_can_issue;
    logic [EVEN_ENTRIES-1:0] even_pending;
    logic                    odd_hit;
    logic [2:0]              odd_entry;
    logic                    odd_can_issue;
    logic [ODD_ENTRIES-1:0]  odd_pending;
    logic                    lookup_go;

    logic [SLOT_WIDTH-1:0]   slot_record;
    logic [SLOT_WIDTH-1:0]   slot [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0]  slot_valid;
    logic [QUEUE_DEPTH-1:0]  slot_clock;
    logic [QUEUE_DEPTH-1:0]  write_select;
    logic [QUEUE_DEPTH-1:0]  read_select;
    logic [QUEUE_BITS:0]     queue_count;
    logic [QUEUE_DEPTH-1:0]  next_select;
    logic [SLOT_WIDTH-1:0]   next_slot;
    logic                    next_valid;
    logic                    head_write;
    logic                    head_clock;
    logic [SLOT_WIDTH-1:0]   head;
    logic                    head_valid;

    logic                    head_fetch_even;
    logic                    head_need_even;
    logic [2:0]              head_entry_even;
    logic                    head_fetch_odd;
    logic                    head_need_odd;
    logic [2:0]              head_entry_odd;
    logic [7:0]              head_fraction_u;
    logic [7:0]              head_fraction_v;
    logic                    head_top_odd;
    logic                    head_left_edge;
    logic [7:0]              head_address;
    logic                    head_first;
    logic                    head_column_end;
    logic                    head_view_end;
    logic [1:0]              head_tag;

    logic                    even_available;
    logic [31:0]             even_return;
    logic [31:0]             even_reuse;
    logic                    odd_available;
    logic [31:0]             odd_return;
    logic [31:0]             odd_reuse;
    logic                    consume;

    // ----------------------------------------------------------------------
    // Lookup
    // ----------------------------------------------------------------------

    // Both words of a voxel are looked up together, and the voxel waits when
    // either port needs a read and has no credit.
    assign lookup_go = voxel_valid
                    && (queue_count != (QUEUE_BITS + 1)'(QUEUE_DEPTH))
                    && (!voxel_need_even || even_hit || even_can_issue)
                    && (!voxel_need_odd  || odd_hit  || odd_can_issue);
    assign voxel_pop = lookup_go;

    // An entry is pending while the voxel that fetches its word is queued
    always_comb begin
        even_pending = '0;
        odd_pending  = '0;
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
            for (int entry = 0; entry < EVEN_ENTRIES; entry++) begin
                if (slot_valid[index] && slot[index][FETCH_EVEN]
                        && slot[index][ENTRY_EVEN +: 3] == entry[2:0]) begin
                    even_pending[entry] = 1'b1;
                end
            end
            for (int entry = 0; entry < ODD_ENTRIES; entry++) begin
                if (slot_valid[index] && slot[index][FETCH_ODD]
                        && slot[index][ENTRY_ODD +: 3] == entry[2:0]) begin
                    odd_pending[entry] = 1'b1;
                end
            end
        end
    end

    tile_read_port #(
        .ENTRIES      (EVEN_ENTRIES),
        .RETURN_DEPTH (RETURN_DEPTH)
    ) u_even_port (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .lookup_need      (voxel_need_even),
        .lookup_half      (voxel_half),
        .lookup_row       (voxel_row_even),
        .lookup_column    (voxel_column_word),
        .lookup_flush     (voxel_view_start),
        .lookup_pending   (even_pending),
        .lookup_go        (lookup_go),
        .lookup_hit       (even_hit),
        .lookup_entry     (even_entry),
        .lookup_can_issue (even_can_issue),
        .rq_valid         (rq0_valid),
        .rq_bank          (rq0_bank),
        .rq_addr          (rq0_addr),
        .rd_valid         (rd0_valid),
        .rd_data          (rd0_data),
        .consume_fetch    (consume && head_fetch_even),
        .consume_entry    (head_entry_even),
        .return_available (even_available),
        .return_data      (even_return),
        .entry_data       (even_reuse)
    );

    tile_read_port #(
        .ENTRIES      (ODD_ENTRIES),
        .RETURN_DEPTH (RETURN_DEPTH)
    ) u_odd_port (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .lookup_need      (voxel_need_odd),
        .lookup_half      (voxel_half),
        .lookup_row       (voxel_row_odd),
        .lookup_column    (voxel_column_word),
        .lookup_flush     (voxel_view_start),
        .lookup_pending   (odd_pending),
        .lookup_go        (lookup_go),
        .lookup_hit       (odd_hit),
        .lookup_entry     (odd_entry),
        .lookup_can_issue (odd_can_issue),
        .rq_valid         (rq1_valid),
        .rq_bank          (rq1_bank),
        .rq_addr          (rq1_addr),
        .rd_valid         (rd1_valid),
        .rd_data          (rd1_data),
        .consume_fetch    (consume && head_fetch_odd),
        .consume_entry    (head_entry_odd),
        .return_available (odd_available),
        .return_data      (odd_return),
        .entry_data       (odd_reuse)
    );

    // ----------------------------------------------------------------------
    // Voxel queue
    // ----------------------------------------------------------------------

    assign slot_record = {
        voxel_need_even && !even_hit,
        voxel_need_even,
        even_entry,
        voxel_need_odd && !odd_hit,
        voxel_need_odd,
        odd_entry,
        voxel_fraction_u,
        voxel_fraction_v,
        voxel_top_odd,
        voxel_left_edge,
        voxel_address,
        voxel_first,
        voxel_column_end,
        voxel_view_end,
        voxel_tag
    };

    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_slot
        clock_gate u_gate (
            .clk     (clk),
            .enable  (lookup_go && write_select[index]),
            .scan_en (scan_en),
            .gclk    (slot_clock[index])
        );

        logic [SLOT_WIDTH-1:0] stored;

        always_ff @(posedge slot_clock[index]) begin
            stored <= slot_record;
        end

        assign slot[index] = stored;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid   <= '0;
            write_select <= QUEUE_DEPTH'(1);
            read_select  <= QUEUE_DEPTH'(1);
            queue_count  <= '0;
        end else begin
            for (int index = 0; index < QUEUE_DEPTH; index++) begin
                if (lookup_go && write_select[index]) begin
                    slot_valid[index] <= 1'b1;
                end else if (consume && read_select[index]) begin
                    slot_valid[index] <= 1'b0;
                end
            end
            if (lookup_go) begin
                write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
            end
            if (consume) begin
                read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
            end
            queue_count <= queue_count + lookup_go - consume;
        end
    end

    // ----------------------------------------------------------------------
    // Head register
    // ----------------------------------------------------------------------

    // The oldest slot is copied into a register ahead of time, so the consume
    // decision starts from flops. The copy takes the slot after the head when
    // the head is consumed, or the new record when it lands in the head slot.
    assign next_select = {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};

    always_comb begin
        next_slot  = '0;
        next_valid = 1'b0;
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
            next_slot  = next_slot | (next_select[index] ? slot[index] : '0);
            next_valid = next_valid | (next_select[index] & slot_valid[index]);
        end
    end

    assign head_write = lookup_go && (consume ? (write_select == next_select) : (write_select == read_select));

    clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_write || consume),
        .scan_en (scan_en),
        .gclk    (head_clock)
    );

    always_ff @(posedge head_clock) begin
        head <= head_write ? slot_record : next_slot;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (head_write) begin
            head_valid <= 1'b1;
        end else if (consume) begin
            head_valid <= next_valid;
        end
    end

    // ----------------------------------------------------------------------
    // Consumption
    // ----------------------------------------------------------------------

    assign {
        head_fetch_even,
        head_need_even,
        head_entry_even,
        head_fetch_odd,
        head_need_odd,
        head_entry_odd,
        head_fraction_u,
        head_fraction_v,
        head_top_odd,
        head_left_edge,
        head_address,
        head_first,
        head_column_end,
        head_view_end,
        head_tag
    } = head;

    assign consume = head_valid
                  && (!head_fetch_even || even_available)
                  && (!head_fetch_odd  || odd_available);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= consume;
        end
    end

    always_ff @(posedge clk) begin
        word_even       <= head_fetch_even ? even_return : (head_need_even ? even_reuse : 32'd0);
        word_odd        <= head_fetch_odd  ? odd_return  : (head_need_odd  ? odd_reuse  : 32'd0);
        word_fraction_u <= head_fraction_u;
        word_fraction_v <= head_fraction_v;
        word_top_odd    <= head_top_odd;
        word_left_edge  <= head_left_edge;
        word_address    <= head_address;
        word_first      <= head_first;
        word_column_end <= head_column_end;
        word_view_end   <= head_view_end;
        word_tag        <= head_tag;
    end

endmodule
