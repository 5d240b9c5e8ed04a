// ----------------------------------------------------------------------
// tile_voxel_stepper.sv
// Voxel rows along z and neighbourhood classification
// ----------------------------------------------------------------------

module tile_voxel_stepper (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // column records
    input  logic        col_valid,
    output logic        col_ready,
    input  logic [1:0]  col_xl,
    input  logic [1:0]  col_yl,
    input  logic        col_ok,
    input  logic [24:0] col_u,
    input  logic [24:0] col_v0,
    input  logic [23:0] col_dv,
    input  logic        col_last,
    input  logic [1:0]  col_tag,
    input  logic        col_half,
    input  logic        col_first,

    // column weight queue
    input  logic        weight_space,
    output logic        column_accept,

    // classified voxels
    output logic        voxel_valid,
    input  logic        voxel_pop,
    output logic        voxel_need_even,
    output logic [3:0]  voxel_row_even,
    output logic        voxel_need_odd,
    output logic [3:0]  voxel_row_odd,
    output logic [4:0]  voxel_column_word,
    output logic        voxel_half,
    output logic        voxel_view_start,
    output logic [7:0]  voxel_fraction_u,
    output logic [7:0]  voxel_fraction_v,
    output logic        voxel_top_odd,
    output logic        voxel_left_edge,
    output logic [7:0]  voxel_address,
    output logic        voxel_first,
    output logic        voxel_column_end,
    output logic        voxel_view_end,
    output logic [1:0]  voxel_tag
);

    localparam int RECORD_WIDTH = 48;

    logic        active;
    logic [3:0]  z;
    logic        step;
    logic        expect_view_start;

    logic        column_clock;
    logic        row_clock;

    logic        column_ok;
    logic        column_u_inside;
    logic        column_left_edge;
    logic [4:0]  column_word;
    logic [7:0]  column_fraction_u;
    logic [23:0] column_dv;
    logic [1:0]  column_xl;
    logic [1:0]  column_yl;
    logic        column_half;
    logic [1:0]  column_tag;
    logic        column_first;
    logic        column_last;
    logic        column_view_start;
    logic [28:0] row;

    logic [8:0]  integer_u;
    logic [12:0] integer_v;
    logic        v_inside;
    logic        zero;
    logic [RECORD_WIDTH-1:0] record;

    logic [1:0]  queue_count;
    logic        queue_space;
    logic        head_load;
    logic        spare_load;
    logic        head_clock;
    logic        spare_clock;
    logic [RECORD_WIDTH-1:0] head;
    logic [RECORD_WIDTH-1:0] spare;

    // ----------------------------------------------------------------------
    // Column handshake
    // ----------------------------------------------------------------------

    // Ready depends only on registers, so no lookup stall reaches the setup.
    assign queue_space   = (queue_count != 2'd2);
    assign step          = active && queue_space;
    assign col_ready     = weight_space && (!active || (step && z == 4'd15));
    assign column_accept = col_valid && col_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active            <= 1'b0;
            z                 <= 4'd0;
            expect_view_start <= 1'b1;
        end else begin
            if (column_accept) begin
                active            <= 1'b1;
                z                 <= 4'd0;
                expect_view_start <= col_last;
            end else if (step) begin
                z <= z + 4'd1;
                if (z == 4'd15) begin
                    active <= 1'b0;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Column register
    // ----------------------------------------------------------------------

    assign integer_u = col_u[24:16];

    clock_gate u_column_gate (
        .clk     (clk),
        .enable  (column_accept),
        .scan_en (scan_en),
        .gclk    (column_clock)
    );

    always_ff @(posedge column_clock) begin
        column_ok         <= col_ok;
        column_u_inside   <= (integer_u[8:5] == 4'd0) || (integer_u == 9'h1ff);
        column_left_edge  <= (integer_u == 9'h1ff);
        column_word       <= (integer_u == 9'h1ff) ? 5'd0 : integer_u[4:0];
        column_fraction_u <= col_u[15:8];
        column_dv         <= col_dv;
        column_xl         <= col_xl;
        column_yl         <= col_yl;
        column_half       <= col_half;
        column_tag        <= col_tag;
        column_first      <= col_first;
        column_last       <= col_last;
        column_view_start <= expect_view_start;
    end

    // ----------------------------------------------------------------------
    // Row accumulator
    // ----------------------------------------------------------------------

    clock_gate u_row_gate (
        .clk     (clk),
        .enable  (column_accept || step),
        .scan_en (scan_en),
        .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
        if (column_accept) begin
            row <= {{4{col_v0[24]}}, col_v0};
        end else begin
            row <= row + {{5{column_dv[23]}}, column_dv};
        end
    end

    // ----------------------------------------------------------------------
    // Classification
    // ----------------------------------------------------------------------

    // Rows iv and iv+1 have opposite parity, so each port reads at most one
    // word. Row 32 (iv = 31) and row -1 (iv = -1) are never read.
    assign integer_v = row[28:16];
    assign v_inside  = (integer_v[12:5] == 8'd0) || (integer_v == 13'h1fff);
    assign zero      = !column_ok || !column_u_inside || !v_inside;

    assign record = {
        !zero && (integer_v != 13'd31),
        integer_v[0] ? integer_v[4:1] + 4'd1 : integer_v[4:1],
        !zero && (integer_v != 13'h1fff),
        integer_v[4:1],
        column_word,
        column_half,
        column_view_start && (z == 4'd0),
        column_fraction_u,
        row[15:8],
        integer_v[0],
        column_left_edge,
        column_xl,
        column_yl,
        z,
        column_first,
        (z == 4'd15),
        (z == 4'd15) && column_last,
        column_tag
    };

    // ----------------------------------------------------------------------
    // Voxel queue
    // ----------------------------------------------------------------------

    // The oldest voxel always sits in the head register, so the lookup reads
    // it without a multiplexer.
    assign head_load  = (step && (queue_count == 2'd0 || (queue_count == 2'd1 && voxel_pop)))
                     || (voxel_pop && queue_count == 2'd2);
    assign spare_load = step && queue_count == 2'd1 && !voxel_pop;

    clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_load),
        .scan_en (scan_en),
        .gclk    (head_clock)
    );

    clock_gate u_spare_gate (
        .clk     (clk),
        .enable  (spare_load),
        .scan_en (scan_en),
        .gclk    (spare_clock)
    );

    always_ff @(posedge head_clock) begin
        head <= (queue_count == 2'd2) ? spare : record;
    end

    always_ff @(posedge spare_clock) begin
        spare <= record;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count + {1'b0, step} - {1'b0, voxel_pop};
        end
    end

    assign voxel_valid = (queue_count != 2'd0);

    assign {
        voxel_need_even,
        voxel_row_even,
        voxel_need_odd,
        voxel_row_odd,
        voxel_column_word,
        voxel_half,
        voxel_view_start,
        voxel_fraction_u,
        voxel_fraction_v,
        voxel_top_odd,
        voxel_left_edge,
        voxel_address,
        voxel_first,
        voxel_column_end,
        voxel_view_end,
        voxel_tag
    } = head;

endmodule
