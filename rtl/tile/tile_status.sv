// ----------------------------------------------------------------------
// tile_status.sv
// Finished view tag, depth errors and status chain
// ----------------------------------------------------------------------

module tile_status (
    input  logic       clk,
    input  logic       rst_n,

    // status chain
    input  logic       st_in_ok,
    input  logic [1:0] st_in_tag,
    input  logic       st_in_err,
    output logic       st_out_ok,
    output logic [1:0] st_out_tag,
    output logic       st_out_err,

    // view start, west copy of the command
    input  logic       command_valid,
    input  logic [1:0] command_tag,

    // invalid column taken by the stepper
    input  logic       depth_error,
    input  logic [1:0] depth_error_tag,

    // last contribution of a view sent
    input  logic       view_done,
    input  logic [1:0] view_done_tag
);

    logic       west_ok;
    logic [1:0] west_tag;
    logic       west_err;
    logic [1:0] done_tag;
    logic [3:0] error_flags;
    logic       finished;

    // ----------------------------------------------------------------------
    // West edge register
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_ok  <= 1'b0;
            west_tag <= 2'd0;
            west_err <= 1'b0;
        end else begin
            west_ok  <= st_in_ok;
            west_tag <= st_in_tag;
            west_err <= st_in_err;
        end
    end

    // ----------------------------------------------------------------------
    // Finished view tag
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_tag <= 2'd3;
        end else if (view_done) begin
            done_tag <= view_done_tag;
        end
    end

    // ----------------------------------------------------------------------
    // Depth error per view tag
    // ----------------------------------------------------------------------

    // A tag is reused only after its previous view has left the chain, so the
    // flag is cleared when the next view with that tag is queued.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_flags <= 4'd0;
        end else begin
            for (int tag = 0; tag < 4; tag++) begin
                if (depth_error && depth_error_tag == tag[1:0]) begin
                    error_flags[tag] <= 1'b1;
                end else if (command_valid && command_tag == tag[1:0]) begin
                    error_flags[tag] <= 1'b0;
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // East edge register
    // ----------------------------------------------------------------------

    // At most two views are outstanding, so a done tag equal to the asked tag
    // or the one after it means the asked view has finished.
    assign finished = (done_tag == west_tag) || (done_tag == west_tag + 2'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_out_ok  <= 1'b0;
            st_out_tag <= 2'd0;
            st_out_err <= 1'b0;
        end else begin
            st_out_ok  <= west_ok & finished;
            st_out_tag <= west_tag;
            st_out_err <= west_err | error_flags[west_tag];
        end
    end

endmodule
