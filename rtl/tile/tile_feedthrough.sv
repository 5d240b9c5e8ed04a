// ----------------------------------------------------------------------
// tile_feedthrough.sv
// West-to-east registered feedthrough of one bus
// ----------------------------------------------------------------------

module tile_feedthrough #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] west_in,
    output logic [WIDTH-1:0] west_q,
    output logic [WIDTH-1:0] east_out
);

    // The east register copies the west register unconditionally, so the
    // east pin is the west pin exactly two cycles later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_q   <= '0;
            east_out <= '0;
        end else begin
            west_q   <= west_in;
            east_out <= west_q;
        end
    end

endmodule
