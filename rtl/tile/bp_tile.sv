// ----------------------------------------------------------------------
// bp_tile.sv
// Backprojection tile for one 4x4x16 voxel quadrant
// ----------------------------------------------------------------------

module bp_tile #(
    parameter int REUSE_ENTRIES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [1:0]  tile_id,

    // view broadcast
    input  logic        vb_in_valid,
    input  logic [2:0]  vb_in_index,
    input  logic [63:0] vb_in_data,
    output logic        vb_out_valid,
    output logic [2:0]  vb_out_index,
    output logic [63:0] vb_out_data,

    // view commands
    input  logic        cc_in_valid,
    input  logic [1:0]  cc_in_tag,
    input  logic        cc_in_half,
    input  logic        cc_in_first,
    output logic        cc_out_valid,
    output logic [1:0]  cc_out_tag,
    output logic        cc_out_half,
    output logic        cc_out_first,

    // status chain
    input  logic        st_in_ok,
    input  logic [1:0]  st_in_tag,
    input  logic        st_in_err,
    output logic        st_out_ok,
    output logic [1:0]  st_out_tag,
    output logic        st_out_err,

    // scan
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    // footprint reads
    output logic        rq0_valid,
    output logic [1:0]  rq0_bank,
    output logic [7:0]  rq0_addr,
    output logic        rq1_valid,
    output logic [1:0]  rq1_bank,
    output logic [7:0]  rq1_addr,
    input  logic        rd0_valid,
    input  logic [31:0] rd0_data,
    input  logic        rd1_valid,
    input  logic [31:0] rd1_data,

    // contributions
    output logic        ac_valid,
    output logic [7:0]  ac_addr,
    output logic [23:0] ac_data,
    output logic        ac_first
);

    // Scan chains are stitched after synthesis, and test_mode has no use
    // inside the tile.
    assign scan_out = 4'd0;

    logic        broadcast_valid;
    logic [2:0]  broadcast_index;
    logic [63:0] broadcast_data;
    logic        command_valid;
    logic [1:0]  command_tag;
    logic        command_half;
    logic        command_first;

    logic        view_valid;
    logic        view_ready;
    logic [31:0] view_p00;
    logic [31:0] view_p01;
    logic [31:0] view_p03;
    logic [31:0] view_p10;
    logic [31:0] view_p11;
    logic [31:0] view_p12;
    logic [31:0] view_p13;
    logic [31:0] view_p20;
    logic [31:0] view_p21;
    logic [31:0] view_p23;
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

    logic        weight_space;
    logic        column_accept;

    logic        voxel_valid;
    logic        voxel_pop;
    logic        voxel_need_even;
    logic [3:0]  voxel_row_even;
    logic        voxel_need_odd;
    logic [3:0]  voxel_row_odd;
    logic [4:0]  voxel_column_word;
    logic        voxel_half;
    logic        voxel_view_start;
    logic [7:0]  voxel_fraction_u;
    logic [7:0]  voxel_fraction_v;
    logic        voxel_top_odd;
    logic        voxel_left_edge;
    logic [7:0]  voxel_address;
    logic        voxel_first;
    logic        voxel_column_end;
    logic        voxel_view_end;
    logic [1:0]  voxel_tag;

    logic        word_valid;
    logic [31:0] word_even;
    logic [31:0] word_odd;
    logic [7:0]  word_fraction_u;
    logic [7:0]  word_fraction_v;
    logic        word_top_odd;
    logic        word_left_edge;
    logic [7:0]  word_address;
    logic        word_first;
    logic        word_column_end;
    logic        word_view_end;
    logic [1:0]  word_tag;

    logic        value_valid;
    logic [15:0] value;
    logic [7:0]  value_address;
    logic        value_first;
    logic        value_column_end;
    logic        value_view_end;
    logic [1:0]  value_tag;

    logic        ac_view_end;
    logic [1:0]  ac_tag;

    // ----------------------------------------------------------------------
    // Feedthroughs
    // ----------------------------------------------------------------------

    tile_feedthrough #(
        .WIDTH (68)
    ) u_broadcast_feed (
        .clk      (clk),
        .rst_n    (rst_n),
        .west_in  ({vb_in_valid, vb_in_index, vb_in_data}),
        .west_q   ({broadcast_valid, broadcast_index, broadcast_data}),
        .east_out ({vb_out_valid, vb_out_index, vb_out_data})
    );

    tile_feedthrough #(
        .WIDTH (5)
    ) u_command_feed (
        .clk      (clk),
        .rst_n    (rst_n),
        .west_in  ({cc_in_valid, cc_in_tag, cc_in_half, cc_in_first}),
        .west_q   ({command_valid, command_tag, command_half, command_first}),
        .east_out ({cc_out_valid, cc_out_tag, cc_out_half, cc_out_first})
    );

    tile_status u_status (
        .clk             (clk),
        .rst_n           (rst_n),
        .st_in_ok        (st_in_ok),
        .st_in_tag       (st_in_tag),
        .st_in_err       (st_in_err),
        .st_out_ok       (st_out_ok),
        .st_out_tag      (st_out_tag),
        .st_out_err      (st_out_err),
        .command_valid   (command_valid),
        .command_tag     (command_tag),
        .depth_error     (column_accept && !col_ok),
        .depth_error_tag (col_tag),
        .view_done       (ac_valid && ac_view_end),
        .view_done_tag   (ac_tag)
    );

    // ----------------------------------------------------------------------
    // View intake
    // ----------------------------------------------------------------------

    tile_view_queue u_view_queue (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .broadcast_valid (broadcast_valid),
        .broadcast_index (broadcast_index),
        .broadcast_data  (broadcast_data),
        .command_valid   (command_valid),
        .command_tag     (command_tag),
        .command_half    (command_half),
        .command_first   (command_first),
        .view_valid      (view_valid),
        .view_ready      (view_ready),
        .view_p00        (view_p00),
        .view_p01        (view_p01),
        .view_p03        (view_p03),
        .view_p10        (view_p10),
        .view_p11        (view_p11),
        .view_p12        (view_p12),
        .view_p13        (view_p13),
        .view_p20        (view_p20),
        .view_p21        (view_p21),
        .view_p23        (view_p23),
        .view_c0         (view_c0),
        .view_r0         (view_r0),
        .view_ox         (view_ox),
        .view_oy         (view_oy),
        .view_oz         (view_oz),
        .view_k          (view_k),
        .view_tag        (view_tag),
        .view_half       (view_half),
        .view_first      (view_first)
    );

    // ----------------------------------------------------------------------
    // Column setup
    // ----------------------------------------------------------------------

    tile_column_setup u_setup (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .tile_id    (tile_id),
        .view_valid (view_valid),
        .view_ready (view_ready),
        .view_p00   (view_p00),
        .view_p01   (view_p01),
        .view_p03   (view_p03),
        .view_p10   (view_p10),
        .view_p11   (view_p11),
        .view_p12   (view_p12),
        .view_p13   (view_p13),
        .view_p20   (view_p20),
        .view_p21   (view_p21),
        .view_p23   (view_p23),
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

    // ----------------------------------------------------------------------
    // Voxel stepper
    // ----------------------------------------------------------------------

    tile_voxel_stepper u_stepper (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .col_valid         (col_valid),
        .col_ready         (col_ready),
        .col_xl            (col_xl),
        .col_yl            (col_yl),
        .col_ok            (col_ok),
        .col_u             (col_u),
        .col_v0            (col_v0),
        .col_dv            (col_dv),
        .col_last          (col_last),
        .col_tag           (col_tag),
        .col_half          (col_half),
        .col_first         (col_first),
        .weight_space      (weight_space),
        .column_accept     (column_accept),
        .voxel_valid       (voxel_valid),
        .voxel_pop         (voxel_pop),
        .voxel_need_even   (voxel_need_even),
        .voxel_row_even    (voxel_row_even),
        .voxel_need_odd    (voxel_need_odd),
        .voxel_row_odd     (voxel_row_odd),
        .voxel_column_word (voxel_column_word),
        .voxel_half        (voxel_half),
        .voxel_view_start  (voxel_view_start),
        .voxel_fraction_u  (voxel_fraction_u),
        .voxel_fraction_v  (voxel_fraction_v),
        .voxel_top_odd     (voxel_top_odd),
        .voxel_left_edge   (voxel_left_edge),
        .voxel_address     (voxel_address),
        .voxel_first       (voxel_first),
        .voxel_column_end  (voxel_column_end),
        .voxel_view_end    (voxel_view_end),
        .voxel_tag         (voxel_tag)
    );

    // ----------------------------------------------------------------------
    // Fetch
    // ----------------------------------------------------------------------

    tile_fetch #(
        .REUSE_ENTRIES (REUSE_ENTRIES)
    ) u_fetch (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .voxel_valid       (voxel_valid),
        .voxel_pop         (voxel_pop),
        .voxel_need_even   (voxel_need_even),
        .voxel_row_even    (voxel_row_even),
        .voxel_need_odd    (voxel_need_odd),
        .voxel_row_odd     (voxel_row_odd),
        .voxel_column_word (voxel_column_word),
        .voxel_half        (voxel_half),
        .voxel_view_start  (voxel_view_start),
        .voxel_fraction_u  (voxel_fraction_u),
        .voxel_fraction_v  (voxel_fraction_v),
        .voxel_top_odd     (voxel_top_odd),
        .voxel_left_edge   (voxel_left_edge),
        .voxel_address     (voxel_address),
        .voxel_first       (voxel_first),
        .voxel_column_end  (voxel_column_end),
        .voxel_view_end    (voxel_view_end),
        .voxel_tag         (voxel_tag),
        .rq0_valid         (rq0_valid),
        .rq0_bank          (rq0_bank),
        .rq0_addr          (rq0_addr),
        .rd0_valid         (rd0_valid),
        .rd0_data          (rd0_data),
        .rq1_valid         (rq1_valid),
        .rq1_bank          (rq1_bank),
        .rq1_addr          (rq1_addr),
        .rd1_valid         (rd1_valid),
        .rd1_data          (rd1_data),
        .word_valid        (word_valid),
        .word_even         (word_even),
        .word_odd          (word_odd),
        .word_fraction_u   (word_fraction_u),
        .word_fraction_v   (word_fraction_v),
        .word_top_odd      (word_top_odd),
        .word_left_edge    (word_left_edge),
        .word_address      (word_address),
        .word_first        (word_first),
        .word_column_end   (word_column_end),
        .word_view_end     (word_view_end),
        .word_tag          (word_tag)
    );

    // ----------------------------------------------------------------------
    // Interpolator
    // ----------------------------------------------------------------------

    tile_interpolator u_interpolator (
        .clk              (clk),
        .rst_n            (rst_n),
        .word_valid       (word_valid),
        .word_even        (word_even),
        .word_odd         (word_odd),
        .word_fraction_u  (word_fraction_u),
        .word_fraction_v  (word_fraction_v),
        .word_top_odd     (word_top_odd),
        .word_left_edge   (word_left_edge),
        .word_address     (word_address),
        .word_first       (word_first),
        .word_column_end  (word_column_end),
        .word_view_end    (word_view_end),
        .word_tag         (word_tag),
        .value_valid      (value_valid),
        .value            (value),
        .value_address    (value_address),
        .value_first      (value_first),
        .value_column_end (value_column_end),
        .value_view_end   (value_view_end),
        .value_tag        (value_tag)
    );

    // ----------------------------------------------------------------------
    // Weight and contribution
    // ----------------------------------------------------------------------

    tile_weight u_weight (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .column_accept    (column_accept),
        .column_weight    (col_wt),
        .weight_space     (weight_space),
        .value_valid      (value_valid),
        .value            (value),
        .value_address    (value_address),
        .value_first      (value_first),
        .value_column_end (value_column_end),
        .value_view_end   (value_view_end),
        .value_tag        (value_tag),
        .ac_valid         (ac_valid),
        .ac_addr          (ac_addr),
        .ac_data          (ac_data),
        .ac_first         (ac_first),
        .ac_view_end      (ac_view_end),
        .ac_tag           (ac_tag)
    );

endmodule
