// ----------------------------------------------------------------------
// bp_tile_stand_in.sv
// Behavioural tile with a simple read and contribution pattern
// ----------------------------------------------------------------------

// Voxel v of a view reads word (r, c) on port 0 and (r+1, c) on port 1
// with r = 2*((v + 3*tile_id + c0) % 16), c = (5*v + tile_id + c0) % 32,
// and contributes S(r, c) + S(r+1, c+1) + P00[3:0].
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

    // ------------------------------------------------------------------
    // Feedthroughs
    // ------------------------------------------------------------------

    logic        vb_valid_w;
    logic [2:0]  vb_index_w;
    logic [63:0] vb_data_w;
    logic        cc_valid_w;
    logic [1:0]  cc_tag_w;
    logic        cc_half_w;
    logic        cc_first_w;
    logic        st_ok_w;
    logic [1:0]  st_tag_w;
    logic        st_err_w;
    logic [1:0]  done_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vb_valid_w   <= 1'b0;
            vb_index_w   <= '0;
            vb_data_w    <= '0;
            cc_valid_w   <= 1'b0;
            cc_tag_w     <= '0;
            cc_half_w    <= 1'b0;
            cc_first_w   <= 1'b0;
            st_ok_w      <= 1'b0;
            st_tag_w     <= '0;
            st_err_w     <= 1'b0;
            vb_out_valid <= 1'b0;
            vb_out_index <= '0;
            vb_out_data  <= '0;
            cc_out_valid <= 1'b0;
            cc_out_tag   <= '0;
            cc_out_half  <= 1'b0;
            cc_out_first <= 1'b0;
            st_out_ok    <= 1'b0;
            st_out_tag   <= '0;
            st_out_err   <= 1'b0;
        end else begin
            vb_valid_w   <= vb_in_valid;
            vb_index_w   <= vb_in_index;
            vb_data_w    <= vb_in_data;
            cc_valid_w   <= cc_in_valid;
            cc_tag_w     <= cc_in_tag;
            cc_half_w    <= cc_in_half;
            cc_first_w   <= cc_in_first;
            st_ok_w      <= st_in_ok;
            st_tag_w     <= st_in_tag;
            st_err_w     <= st_in_err;
            vb_out_valid <= vb_valid_w;
            vb_out_index <= vb_index_w;
            vb_out_data  <= vb_data_w;
            cc_out_valid <= cc_valid_w;
            cc_out_tag   <= cc_tag_w;
            cc_out_half  <= cc_half_w;
            cc_out_first <= cc_first_w;
            st_out_ok    <= st_ok_w && (done_tag == st_tag_w || done_tag == st_tag_w + 2'd1);
            st_out_tag   <= st_tag_w;
            st_out_err   <= st_err_w;
        end
    end

    assign scan_out = '0;

    // ------------------------------------------------------------------
    // View queue and voxel processing
    // ------------------------------------------------------------------

    // Reads of a queued view start as soon as the previous view has issued
    // its last read, and views with an odd tag run their voxels backwards,
    // so the first contribution of a view can hit the address of the last
    // one of the view before it a cycle later.
    typedef struct packed {
        logic [7:0] voxel;
        logic [1:0] tag;
        logic       first;
        logic [3:0] p00;
        logic       last;
    } read_meta_t;

    logic [63:0] next_words [8];
    logic        queued;
    logic [1:0]  queued_tag;
    logic        queued_half;
    logic        queued_first;
    logic [4:0]  queued_c0;
    logic [3:0]  queued_p00;

    logic        issuing;
    logic [1:0]  issue_tag;
    logic        issue_half;
    logic        issue_first;
    logic [4:0]  issue_c0;
    logic [3:0]  issue_p00;
    int          issue_count;
    int          credits0;
    int          credits1;
    logic        returned0;
    logic        returned1;
    logic [31:0] data0 [$];
    logic [31:0] data1 [$];
    logic [$bits(read_meta_t)-1:0] meta [$];

    function automatic logic [4:0] row_of(int voxel, logic [1:0] id, logic [4:0] c0);
        return 5'(2 * ((voxel + 3 * int'(id) + int'(c0)) % 16));
    endfunction

    function automatic logic [4:0] column_of(int voxel, logic [1:0] id, logic [4:0] c0);
        return 5'((5 * voxel + int'(id) + int'(c0)) % 32);
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued      = 1'b0;
            issuing     = 1'b0;
            issue_count = 0;
            credits0    = 5;
            credits1    = 5;
            returned0   = 1'b0;
            returned1   = 1'b0;
            data0.delete();
            data1.delete();
            meta.delete();
            done_tag  <= 2'd3;
            rq0_valid <= 1'b0;
            rq1_valid <= 1'b0;
            ac_valid  <= 1'b0;
            rq0_bank  <= '0;
            rq0_addr  <= '0;
            rq1_bank  <= '0;
            rq1_addr  <= '0;
            ac_addr   <= '0;
            ac_data   <= '0;
            ac_first  <= 1'b0;
        end else begin
            // Parameters and GO
            if (vb_valid_w) begin
                next_words[vb_index_w] = vb_data_w;
            end
            if (cc_valid_w) begin
                if (queued) begin
                    $error("bp_tile stand-in: GO while a view is already queued");
                end
                queued       = 1'b1;
                queued_tag   = cc_tag_w;
                queued_half  = cc_half_w;
                queued_first = cc_first_w;
                queued_c0    = next_words[6][4:0];
                queued_p00   = next_words[0][3:0];
            end
            if (!issuing && queued) begin
                issuing     = 1'b1;
                queued      = 1'b0;
                issue_tag   = queued_tag;
                issue_half  = queued_half;
                issue_first = queued_first;
                issue_c0    = queued_c0;
                issue_p00   = queued_p00;
                issue_count = 0;
            end

            // E4 registers and credit return one cycle later
            credits0  = credits0 + int'(returned0);
            credits1  = credits1 + int'(returned1);
            returned0 = rd0_valid;
            returned1 = rd1_valid;
            if (rd0_valid) begin
                data0.push_back(rd0_data);
            end
            if (rd1_valid) begin
                data1.push_back(rd1_data);
            end

            // Reads, with an occasional pause to vary the contention
            rq0_valid <= 1'b0;
            rq1_valid <= 1'b0;
            if (issuing && credits0 > 0 && credits1 > 0 && ($urandom % 8) != 0) begin
                int         voxel;
                logic [4:0] row;
                logic [4:0] column;
                voxel  = issue_tag[0] ? 255 - issue_count : issue_count;
                row    = row_of(voxel, tile_id, issue_c0);
                column = column_of(voxel, tile_id, issue_c0);
                rq0_valid <= 1'b1;
                rq0_bank  <= {row[1], column[0]};
                rq0_addr  <= {issue_half, row[4:2], column[4:1]};
                rq1_valid <= 1'b1;
                rq1_bank  <= {row[1], column[0]};
                rq1_addr  <= {issue_half, row[4:2], column[4:1]};
                meta.push_back({8'(voxel), issue_tag, issue_first, issue_p00, issue_count == 255});
                credits0    = credits0 - 1;
                credits1    = credits1 - 1;
                issue_count = issue_count + 1;
                if (issue_count == 256) begin
                    issuing = 1'b0;
                end
            end

            // Contributions
            ac_valid <= 1'b0;
            if (data0.size() > 0 && data1.size() > 0) begin
                logic [31:0] word0;
                logic [31:0] word1;
                read_meta_t  current;
                int          sum;
                word0   = data0.pop_front();
                word1   = data1.pop_front();
                current = meta.pop_front();
                sum     = int'($signed(word0[15:0])) + int'($signed(word1[31:16])) + int'(current.p00);
                ac_valid <= 1'b1;
                ac_addr  <= {current.voxel[5:4], current.voxel[7:6], current.voxel[3:0]};
                ac_data  <= 24'(sum);
                ac_first <= current.first;
                if (current.last) begin
                    done_tag <= current.tag;
                end
            end
        end
    end

endmodule
