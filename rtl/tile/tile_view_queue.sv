// ----------------------------------------------------------------------
// tile_view_queue.sv
// Next view parameters and the queued view command
// ----------------------------------------------------------------------

module tile_view_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // west copies of the view broadcast and the command
    input  logic        broadcast_valid,
    input  logic [2:0]  broadcast_index,
    input  logic [63:0] broadcast_data,
    input  logic        command_valid,
    input  logic [1:0]  command_tag,
    input  logic        command_half,
    input  logic        command_first,

    // queued view to the column setup
    output logic        view_valid,
    input  logic        view_ready,
    output logic [31:0] view_p00,
    output logic [31:0] view_p01,
    output logic [31:0] view_p03,
    output logic [31:0] view_p10,
    output logic [31:0] view_p11,
    output logic [31:0] view_p12,
    output logic [31:0] view_p13,
    output logic [31:0] view_p20,
    output logic [31:0] view_p21,
    output logic [31:0] view_p23,
    output logic [15:0] view_c0,
    output logic [15:0] view_r0,
    output logic [15:0] view_ox,
    output logic [15:0] view_oy,
    output logic [15:0] view_oz,
    output logic [4:0]  view_k,
    output logic [1:0]  view_tag,
    output logic        view_half,
    output logic        view_first
);

    logic [7:0] word_clock;

    // ----------------------------------------------------------------------
    // Parameter words
    // ----------------------------------------------------------------------

    // One gate per broadcast word. P02 (word 1 low) and P22 (word 5 low) are
    // taken as zero by the arithmetic and are not stored.
    for (genvar word = 0; word < 8; word++) begin : g_word_gate
        clock_gate u_gate (
            .clk     (clk),
            .enable  (broadcast_valid && broadcast_index == word),
            .scan_en (scan_en),
            .gclk    (word_clock[word])
        );
    end

    always_ff @(posedge word_clock[0]) begin
        view_p00 <= broadcast_data[31:0];
        view_p01 <= broadcast_data[63:32];
    end

    always_ff @(posedge word_clock[1]) begin
        view_p03 <= broadcast_data[63:32];
    end

    always_ff @(posedge word_clock[2]) begin
        view_p10 <= broadcast_data[31:0];
        view_p11 <= broadcast_data[63:32];
    end

    always_ff @(posedge word_clock[3]) begin
        view_p12 <= broadcast_data[31:0];
        view_p13 <= broadcast_data[63:32];
    end

    always_ff @(posedge word_clock[4]) begin
        view_p20 <= broadcast_data[31:0];
        view_p21 <= broadcast_data[63:32];
    end

    always_ff @(posedge word_clock[5]) begin
        view_p23 <= broadcast_data[63:32];
    end

    always_ff @(posedge word_clock[6]) begin
        view_c0 <= broadcast_data[15:0];
        view_r0 <= broadcast_data[31:16];
    end

    always_ff @(posedge word_clock[7]) begin
        view_ox <= broadcast_data[15:0];
        view_oy <= broadcast_data[31:16];
        view_oz <= broadcast_data[47:32];
        view_k  <= broadcast_data[52:48];
    end

    // ----------------------------------------------------------------------
    // Queued command
    // ----------------------------------------------------------------------

    // The setup reads the parameters straight from the word registers. This
    // holds because the words of view n+1 follow the footprint of view n+1,
    // which needs the half that view n-1 frees, and the setup takes view n
    // while it still computes the last columns of view n-1.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            view_valid <= 1'b0;
            view_tag   <= 2'd0;
            view_half  <= 1'b0;
            view_first <= 1'b0;
        end else if (command_valid) begin
            view_valid <= 1'b1;
            view_tag   <= command_tag;
            view_half  <= command_half;
            view_first <= command_first;
        end else if (view_ready) begin
            view_valid <= 1'b0;
        end
    end

endmodule
