// ----------------------------------------------------------------------
// clock_control.sv
// Registered enables of the root clock gates
// ----------------------------------------------------------------------

module clock_control (
    input  logic clk,
    input  logic rst_n,

    input  logic block_active,
    input  logic draining,
    input  logic drain_busy,
    input  logic bist_hold,

    output logic tile_enable,
    output logic xbar_enable,
    output logic accumulate_enable,
    output logic drain_enable,
    output logic sram_enable
);

    // Every gate is open during core reset. A clear that is already low
    // when simulation starts gives no edge, so flops behind a closed gate
    // would keep their power-up state; with the clock running they are
    // cleared on its first edge in any simulator.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_enable       <= 1'b1;
            xbar_enable       <= 1'b1;
            accumulate_enable <= 1'b1;
            drain_enable      <= 1'b1;
        end else begin
            tile_enable       <= block_active;
            xbar_enable       <= block_active;
            accumulate_enable <= block_active || draining;
            drain_enable      <= draining || drain_busy;
        end
    end

    // No reset, so BIST opens the SRAM clocks while rst_n is low
    always_ff @(posedge clk) begin
        sram_enable <= bist_hold || block_active || draining;
    end

endmodule
