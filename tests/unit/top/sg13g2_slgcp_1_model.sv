// ----------------------------------------------------------------------
// sg13g2_slgcp_1_model.sv
// Behavioural scan clock gate cell for Verilator runs
// ----------------------------------------------------------------------

module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latched;

    // Transparent while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
