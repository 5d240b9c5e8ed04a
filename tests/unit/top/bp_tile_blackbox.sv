// ----------------------------------------------------------------------
// bp_tile_blackbox.sv
// Port-only tile for counting the top's own cells
// ----------------------------------------------------------------------

(* blackbox *)
module bp_tile #(
    parameter int REUSE_ENTRIES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [1:0]  tile_id,

    input  logic        vb_in_valid,
    input  logic [2:0]  vb_in_index,
    input  logic [63:0] vb_in_data,
    output logic        vb_out_valid,
    output logic [2:0]  vb_out_index,
    output logic [63:0] vb_out_data,
    input  logic        cc_in_valid,
    input  logic [1:0]  cc_in_tag,
    input  logic        cc_in_half,
    input  logic        cc_in_first,
    output logic        cc_out_valid,
    output logic [1:0]  cc_out_tag,
    output logic        cc_out_half,
    output logic        cc_out_first,
    input  logic        st_in_ok,
    input  logic [1:0]  st_in_tag,
    input  logic        st_in_err,
    output logic        st_out_ok,
    output logic [1:0]  st_out_tag,
    output logic        st_out_err,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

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

    output logic        ac_valid,
    output logic [7:0]  ac_addr,
    output logic [23:0] ac_data,
    output logic        ac_first
);

endmodule
