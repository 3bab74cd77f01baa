// Angle detector: the angle of a completed window's sums by CORDIC vectoring in
// 28-bit arithmetic, one micro-rotation a stage, so that a new window can enter every
// cycle. The first stage folds the vector into the right half-plane, and the last
// stage also resolves micro-rotation 13, which only moves the angle. A window
// presented in cycle t gives its angle in cycle t + 14.

module angle_detector (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        window_valid,
    input  logic [2:0]  window_antenna,
    input  logic [25:0] window_i,
    input  logic [25:0] window_q,
    input  logic [3:0]  window_kp_shift,
    input  logic [3:0]  window_ki_shift,

    output logic        angle_valid,
    output logic [2:0]  angle_antenna,
    output logic [15:0] angle,
    output logic [3:0]  angle_kp_shift,
    output logic [3:0]  angle_ki_shift
);

    localparam int STAGES = 14;

    // Micro-rotation angles, half a turn = 2^15; angle i in bits 16i+15:16i
    localparam logic [223:0] ROTATIONS = {
        16'd1, 16'd3, 16'd5, 16'd10, 16'd20, 16'd41, 16'd81,
        16'd163, 16'd326, 16'd651, 16'd1297, 16'd2555, 16'd4836, 16'd8192
    };

    typedef logic [27:0] word_t;

    // Window tag: {antenna, kp_shift, ki_shift}
    typedef logic [10:0] tag_t;

    // Stage outputs; entry s holds the result of stage s
    logic        valid [STAGES];
    tag_t        tag [STAGES];
    logic        zero [STAGES-1];
    word_t       x [STAGES-1];
    word_t       y [STAGES-1];
    logic [15:0] z [STAGES-1];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int s = 0; s < STAGES; s++) begin
                valid[s] <= 1'b0;
            end
        end else begin
            valid[0] <= window_valid;
            for (int s = 1; s < STAGES; s++) begin
                valid[s] <= valid[s-1];
            end
        end
    end

    // Stage clocks, each enabled by the valid entering the stage
    logic stage_enable [STAGES];
    tag_t stage_tag [STAGES];
    logic stage_clk [STAGES];

    assign stage_enable[0] = window_valid;
    assign stage_tag[0] = {window_antenna, window_kp_shift, window_ki_shift};

    for (genvar s = 1; s < STAGES; s++) begin : gen_enable
        assign stage_enable[s] = valid[s-1];
        assign stage_tag[s] = tag[s-1];
    end

    for (genvar s = 0; s < STAGES; s++) begin : gen_stage
        tag_t tag_q;

        clock_gate u_gate_stage (
            .clk     (clk),
            .enable  (stage_enable[s]),
            .scan_en (scan_en),
            .gclk    (stage_clk[s])
        );

        always_ff @(posedge stage_clk[s]) begin
            tag_q <= stage_tag[s];
        end

        assign tag[s] = tag_q;
    end

    // The micro-rotations compute both directions and then select by the sign of y,
    // with an AND-OR select rather than a multiplexer. Synthesis would otherwise merge
    // the two adders into one add-subtract whose late sign input, with its large
    // fanout, sits in front of the carry chain.
    function automatic word_t choose_word(input logic pick_first, input word_t first, input word_t second);
        return (first & {28{pick_first}}) | (second & {28{!pick_first}});
    endfunction

    function automatic logic [15:0] choose_angle(input logic pick_first, input logic [15:0] first,
                                                 input logic [15:0] second);
        return (first & {16{pick_first}}) | (second & {16{!pick_first}});
    endfunction

    // Stage 0: fold into the right half-plane
    word_t       in_i;
    word_t       in_q;
    logic        in_negative;
    logic        zero_0;
    word_t       x_0;
    word_t       y_0;
    logic [15:0] z_0;

    assign in_i = 28'($signed(window_i));
    assign in_q = 28'($signed(window_q));
    assign in_negative = window_i[25];

    always_ff @(posedge stage_clk[0]) begin
        zero_0 <= window_i == '0 && window_q == '0;
        x_0 <= choose_word(in_negative, -in_i, in_i);
        y_0 <= choose_word(in_negative, -in_q, in_q);
        z_0 <= in_negative ? 16'h8000 : 16'h0000;
    end

    assign zero[0] = zero_0;
    assign x[0] = x_0;
    assign y[0] = y_0;
    assign z[0] = z_0;

    // Settled angle bits
    // z + A and z - A differ by 2A, so they agree up to the lowest set bit of A. After
    // micro-rotation s - 1, the angle bits up to the lowest set bit of any angle so
    // far are the same for every direction. We keep them as constants rather than
    // registers, as synthesis does, so that the RTL and the netlist hold the same
    // registers.
    function automatic int settled_width(input int stage);
        int width;
        width = 15;
        for (int i = 0; i < stage; i++) begin
            for (int b = 15; b >= 0; b--) begin
                if (ROTATIONS[16*i+b] && b < width) begin
                    width = b + 1;
                end
            end
        end
        return width;
    endfunction

    function automatic logic [15:0] settled_value(input int stage);
        logic [15:0] sum;
        sum = '0;
        for (int i = 0; i < stage; i++) begin
            sum = sum + ROTATIONS[16*i +: 16];
        end
        return sum;
    endfunction

    // Micro-rotations 0 to 11
    // Stage s performs micro-rotation s - 1 on the result of stage s - 1.
    for (genvar s = 1; s < STAGES - 1; s++) begin : gen_rotation
        localparam int SHIFT = s - 1;
        localparam logic [15:0] ANGLE = ROTATIONS[16*SHIFT +: 16];
        localparam int SETTLED = settled_width(s);
        localparam logic [15:0] SETTLED_VALUE = settled_value(s);

        logic              up;
        word_t             x_shifted;
        word_t             y_shifted;
        // The settled bits of z_next are not registered.
        /* verilator lint_off UNUSEDSIGNAL */
        logic [15:0]       z_next;
        /* verilator lint_on UNUSEDSIGNAL */
        logic              zero_q;
        word_t             x_q;
        word_t             y_q;
        logic [15:SETTLED] z_q;

        assign up = !y[s-1][27];
        assign x_shifted = word_t'($signed(x[s-1]) >>> SHIFT);
        assign y_shifted = word_t'($signed(y[s-1]) >>> SHIFT);
        assign z_next = choose_angle(up, z[s-1] + ANGLE, z[s-1] - ANGLE);

        always_ff @(posedge stage_clk[s]) begin
            zero_q <= zero[s-1];
            x_q <= choose_word(up, x[s-1] + y_shifted, x[s-1] - y_shifted);
            y_q <= choose_word(up, y[s-1] - x_shifted, y[s-1] + x_shifted);
            z_q <= z_next[15:SETTLED];
        end

        assign zero[s] = zero_q;
        assign x[s] = x_q;
        assign y[s] = y_q;
        assign z[s] = {z_q, SETTLED_VALUE[SETTLED-1:0]};
    end

    // Micro-rotations 12 and 13
    // Rotation 13 moves only the angle, by the sign of the y that rotation 12
    // produces. Both possible angles are prepared and that sign picks one.
    localparam int LAST = STAGES - 1;
    localparam logic [15:0] ANGLE_12 = ROTATIONS[16*12 +: 16];
    localparam logic [15:0] ANGLE_13 = ROTATIONS[16*13 +: 16];

    logic        up12;
    logic        up13;
    word_t       x12_shifted;
    // Only the sign of y13 is used.
    /* verilator lint_off UNUSEDSIGNAL */
    word_t       y13;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] z13;
    logic [15:0] z14_up;
    logic [15:0] z14_down;

    assign up12 = !y[LAST-1][27];
    assign x12_shifted = word_t'($signed(x[LAST-1]) >>> 12);
    assign y13 = choose_word(up12, y[LAST-1] - x12_shifted, y[LAST-1] + x12_shifted);
    assign up13 = !y13[27];
    assign z13 = choose_angle(up12, z[LAST-1] + ANGLE_12, z[LAST-1] - ANGLE_12);
    assign z14_up = z13 + ANGLE_13;
    assign z14_down = z13 - ANGLE_13;

    always_ff @(posedge stage_clk[LAST]) begin
        angle <= choose_angle(up13, z14_up, z14_down) & {16{!zero[LAST-1]}};
    end

    assign angle_valid = valid[LAST];
    assign angle_antenna = tag[LAST][10:8];
    assign angle_kp_shift = tag[LAST][7:4];
    assign angle_ki_shift = tag[LAST][3:0];

endmodule
