// Aligned word of the lanes, loaded in two halves as the buffers read them back: the even
// antennas at phase 0 and the odd antennas at phase 2. The word then stays for the eight
// beams of its aligned time. The hold flag of the aligned time is taken with the even half.

module lane_word #(
    parameter int ANTENNAS = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    schedule_on,

    input  logic [12*ANTENNAS-1:0]  buffer_samples,
    input  logic                    lane_load_even,
    input  logic                    lane_load_odd,
    input  logic                    word_hold,

    output logic [24*ANTENNAS-1:0]  lane_samples,
    output logic                    lane_hold
);

    localparam int BUFFERS = ANTENNAS / 2;

    // Halves
    // The even half is replaced at the end of phase 0, the cycle in which beam 7 of the
    // previous word still reads it, so it must not be loaded any earlier.
    logic even_clk;
    logic odd_clk;

    clock_gate u_gate_even (
        .clk     (clk),
        .enable  (lane_load_even),
        .scan_en (scan_en),
        .gclk    (even_clk)
    );

    clock_gate u_gate_odd (
        .clk     (clk),
        .enable  (lane_load_odd),
        .scan_en (scan_en),
        .gclk    (odd_clk)
    );

    for (genvar k = 0; k < BUFFERS; k++) begin : gen_pair
        logic [23:0] even_sample;
        logic [23:0] odd_sample;

        always_ff @(posedge even_clk) begin
            even_sample <= buffer_samples[24*k+23:24*k];
        end

        always_ff @(posedge odd_clk) begin
            odd_sample <= buffer_samples[24*k+23:24*k];
        end

        assign lane_samples[48*k+23:48*k] = even_sample;
        assign lane_samples[48*k+47:48*k+24] = odd_sample;
    end

    // Hold flag, up while the slice is unaligned
    always_ff @(posedge clk) begin
        if (!rst_n || !schedule_on) begin
            lane_hold <= 1'b1;
        end else if (lane_load_even) begin
            lane_hold <= word_hold;
        end
    end

endmodule
