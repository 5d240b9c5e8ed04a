// ----------------------------------------------------------------------
// sram_pin_checker.sv
// Functional and BIST enables at each SRAM macro
// ----------------------------------------------------------------------

// Bound into every RM_IHPSG13_2P_256x32_c2_bm_bist instance under the
// top-level testbench. The sign-off bench may not reach inside the design,
// so this checker is compiled only by the unit test targets.
module sram_pin_checker (
    input  logic sample_clk,
    input  logic armed,
    input  logic a_men,
    input  logic b_men,
    input  logic a_bist_en,
    input  logic b_bist_en,
    input  logic a_bist_men,
    input  logic b_bist_men
);

    logic  bist_en_before  = 1'b0;
    logic  bist_men_before = 1'b0;
    int    errors          = 0;
    int    changes         = 0;
    string macro_name;

    initial macro_name = $sformatf("%m");

    task automatic report(input string message);
        errors = errors + 1;
        if (errors <= 5)
            $display("SRAM PIN ERROR %0.1f ns: %0s: %0s", $realtime / 1ns, macro_name, message);
    endtask

    // Samples are taken late in each clk cycle, so they hold the values
    // that the macro takes at the next rising edge.
    always @(posedge sample_clk) begin
        if (armed) begin
            if (a_bist_en !== b_bist_en)
                report($sformatf("A_BIST_EN %b and B_BIST_EN %b differ", a_bist_en, b_bist_en));

            // No functional access in BIST mode
            if (a_bist_en === 1'b1 && (a_men !== 1'b0 || b_men !== 1'b0))
                report($sformatf("A_MEN %b B_MEN %b while BIST_EN is 1", a_men, b_men));

            // BIST_MEN guard around each change of BIST_EN
            if (a_bist_en !== bist_en_before) begin
                changes = changes + 1;
                if (bist_men_before !== 1'b0)
                    report($sformatf("BIST_MEN set in the cycle before BIST_EN changed to %b", a_bist_en));
                if (a_bist_men !== 1'b0 || b_bist_men !== 1'b0)
                    report($sformatf("A_BIST_MEN %b B_BIST_MEN %b in the cycle after BIST_EN changed to %b",
                                     a_bist_men, b_bist_men, a_bist_en));
            end
        end
        bist_en_before  = a_bist_en;
        bist_men_before = (a_bist_men !== 1'b0 || b_bist_men !== 1'b0);
    end

    // The make target counts these lines, so a checker that was not bound
    // or saw no change of BIST_EN fails the run
    final
        $display("SRAM PIN SUMMARY %0s: %0d errors, %0d changes of BIST_EN", macro_name, errors, changes);

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_pin_checker u_pin_checker (
    .sample_clk (hesdin_bp_tb.check_clk),
    .armed      (hesdin_bp_tb.armed),
    .a_men      (A_MEN),
    .b_men      (B_MEN),
    .a_bist_en  (A_BIST_EN),
    .b_bist_en  (B_BIST_EN),
    .a_bist_men (A_BIST_MEN),
    .b_bist_men (B_BIST_MEN)
);
