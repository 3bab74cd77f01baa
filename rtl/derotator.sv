// Derotator: multiplies each accepted sample by exp(-j theta) and rounds the result
// to 16 bits. We rotate the sample by the quadrant of theta exactly (a swap and
// negations), look up the sine and cosine magnitudes of the angle within the quadrant,
// and form both outputs as sums of two products with radix-4 Booth rows reduced in
// carry-save form. The table holds its entries already as Booth digits. A sample
// presented in cycle t, with its theta in cycle t + 1, leaves in cycle t + 7.

module derotator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sample_valid,
    input  logic [2:0]  sample_antenna,
    input  logic [15:0] sample_i,
    input  logic [15:0] sample_q,
    input  logic [9:0]  nco_theta,

    output logic        der_valid,
    output logic [2:0]  der_antenna,
    output logic [15:0] der_i,
    output logic [15:0] der_q
);

    typedef logic [31:0] word_t;

    // Valid and antenna through the stages
    logic       input_valid;
    logic       table_valid;
    logic       partial_valid;
    logic       reduce_valid;
    logic       sum_valid;
    logic       round_valid;
    logic       result_valid;
    logic [2:0] input_antenna;
    logic [2:0] table_antenna;
    logic [2:0] partial_antenna;
    logic [2:0] reduce_antenna;
    logic [2:0] sum_antenna;
    logic [2:0] round_antenna;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            table_valid <= 1'b0;
            partial_valid <= 1'b0;
            reduce_valid <= 1'b0;
            sum_valid <= 1'b0;
            round_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            input_valid <= sample_valid;
            table_valid <= input_valid;
            partial_valid <= table_valid;
            reduce_valid <= partial_valid;
            sum_valid <= reduce_valid;
            round_valid <= sum_valid;
            result_valid <= round_valid;
        end
    end

    assign der_valid = result_valid;

    // Sample and its negation
    // The negations are taken before the register so that the next stage is only a
    // table lookup and a selection.
    logic        input_clk;
    logic [16:0] input_i;
    logic [16:0] input_q;
    logic [16:0] input_neg_i;
    logic [16:0] input_neg_q;

    clock_gate u_gate_input (
        .clk     (clk),
        .enable  (sample_valid),
        .scan_en (scan_en),
        .gclk    (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_antenna <= sample_antenna;
        input_i <= {sample_i[15], sample_i};
        input_q <= {sample_q[15], sample_q};
        input_neg_i <= -{sample_i[15], sample_i};
        input_neg_q <= -{sample_q[15], sample_q};
    end

    // Quadrant rotation and table lookup
    // With a = S[k] and b = S[255-k], the outputs are
    //   yI = rot_i * b + rot_q * a
    //   yQ = rot_q * b - rot_i * a
    // where rot = x * exp(-j q pi/2).
    logic [1:0]  quadrant;
    logic [7:0]  bin;
    logic [23:0] sine;
    logic [23:0] cosine;
    logic [16:0] rot_i;
    logic [16:0] rot_q;
    logic [16:0] rot_neg_i;

    assign quadrant = nco_theta[9:8];
    assign bin = nco_theta[7:0];

    sine_table u_sine (
        .index  (bin),
        .digits (sine)
    );

    sine_table u_cosine (
        .index  (~bin),
        .digits (cosine)
    );

    always_comb begin
        case (quadrant)
            2'd0: begin
                rot_i = input_i;
                rot_q = input_q;
                rot_neg_i = input_neg_i;
            end
            2'd1: begin
                rot_i = input_q;
                rot_q = input_neg_i;
                rot_neg_i = input_neg_q;
            end
            2'd2: begin
                rot_i = input_neg_i;
                rot_q = input_neg_q;
                rot_neg_i = input_i;
            end
            default: begin
                rot_i = input_neg_q;
                rot_q = input_i;
                rot_neg_i = input_q;
            end
        endcase
    end

    // Table register
    // Digit j of a multiplier m is m[2j-1] + m[2j] - 2 m[2j+1], held in bits 3j+2:3j
    // as {negative, two, one}. The multipliers are 15 bits and positive, so the top
    // digit is never negative. The table output must go straight into this register,
    // so that synthesis keeps the lookup in this stage. With logic behind it, Yosys
    // moves theta's register forward through the table, and the lookup then follows
    // the phase adder of the NCO in one cycle.
    logic        table_clk;
    logic [23:0] table_sine;
    logic [23:0] table_cosine;
    logic [16:0] table_rot_i;
    logic [16:0] table_rot_q;
    logic [16:0] table_rot_neg_i;

    clock_gate u_gate_table (
        .clk     (clk),
        .enable  (input_valid),
        .scan_en (scan_en),
        .gclk    (table_clk)
    );

    always_ff @(posedge table_clk) begin
        table_antenna <= input_antenna;
        table_sine <= sine;
        table_cosine <= cosine;
        table_rot_i <= rot_i;
        table_rot_q <= rot_q;
        table_rot_neg_i <= rot_neg_i;
    end

    // Booth rows
    // Row j is d_j * x * 4^j. A negated row is the inverted row plus one, and that one
    // goes into the empty low bits of row j + 1 (the top digit is never negated).
    function automatic word_t booth_row(input logic [23:0] digits, input logic [16:0] multiplicand,
                                        input int index);
        logic [17:0] magnitude;
        logic [17:0] row;
        word_t       extended;

        if (digits[3*index+1]) begin
            magnitude = {multiplicand, 1'b0};
        end else if (digits[3*index]) begin
            magnitude = {multiplicand[16], multiplicand};
        end else begin
            magnitude = '0;
        end
        row = magnitude ^ {18{digits[3*index+2]}};
        extended = {{14{row[17]}}, row} << (2 * index);
        if (index > 0) begin
            extended[2*index-2] = digits[3*index-1];
        end
        return extended;
    endfunction

    // Carry-save adders
    function automatic word_t csa_sum(input word_t a, input word_t b, input word_t c);
        return a ^ b ^ c;
    endfunction

    function automatic word_t csa_carry(input word_t a, input word_t b, input word_t c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // Rows and the first four reduction levels
    // Output 0 is yI and output 1 is yQ, each the sum of sixteen rows.
    word_t rows [2][16];
    word_t level1 [2][11];
    word_t level2 [2][8];
    word_t level3 [2][6];
    word_t level4 [2][4];

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            rows[0][j] = booth_row(table_cosine, table_rot_i, j);
            rows[0][8+j] = booth_row(table_sine, table_rot_q, j);
            rows[1][j] = booth_row(table_cosine, table_rot_q, j);
            rows[1][8+j] = booth_row(table_sine, table_rot_neg_i, j);
        end

        for (int out = 0; out < 2; out++) begin
            for (int g = 0; g < 5; g++) begin
                level1[out][2*g] = csa_sum(rows[out][3*g], rows[out][3*g+1], rows[out][3*g+2]);
                level1[out][2*g+1] = csa_carry(rows[out][3*g], rows[out][3*g+1], rows[out][3*g+2]);
            end
            level1[out][10] = rows[out][15];

            for (int g = 0; g < 3; g++) begin
                level2[out][2*g] = csa_sum(level1[out][3*g], level1[out][3*g+1], level1[out][3*g+2]);
                level2[out][2*g+1] = csa_carry(level1[out][3*g], level1[out][3*g+1], level1[out][3*g+2]);
            end
            level2[out][6] = level1[out][9];
            level2[out][7] = level1[out][10];

            for (int g = 0; g < 2; g++) begin
                level3[out][2*g] = csa_sum(level2[out][3*g], level2[out][3*g+1], level2[out][3*g+2]);
                level3[out][2*g+1] = csa_carry(level2[out][3*g], level2[out][3*g+1], level2[out][3*g+2]);
            end
            level3[out][4] = level2[out][6];
            level3[out][5] = level2[out][7];

            for (int g = 0; g < 2; g++) begin
                level4[out][2*g] = csa_sum(level3[out][3*g], level3[out][3*g+1], level3[out][3*g+2]);
                level4[out][2*g+1] = csa_carry(level3[out][3*g], level3[out][3*g+1], level3[out][3*g+2]);
            end
        end
    end

    // Registered arrays are packed from here on. Synthesis turns an unpacked array
    // that is written in one piece into one wide row named [0], and its registers
    // then lose the names of their words.
    logic             partial_clk;
    word_t [1:0][3:0] partial;

    clock_gate u_gate_partial (
        .clk     (clk),
        .enable  (table_valid),
        .scan_en (scan_en),
        .gclk    (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        partial_antenna <= table_antenna;
        for (int out = 0; out < 2; out++) begin
            for (int k = 0; k < 4; k++) begin
                partial[out][k] <= level4[out][k];
            end
        end
    end

    // Last two reduction levels and the low end of the carry-propagate add
    // Bits 13:0 of the sum give only the carry into bit 14 and the sticky bit of the
    // rounding, so we add them here and leave an 18-bit add for the next stage.
    word_t       level5 [2][3];
    word_t       reduced_sum [2];
    word_t       reduced_carry [2];
    logic [14:0] reduced_low [2];

    always_comb begin
        for (int out = 0; out < 2; out++) begin
            level5[out][0] = csa_sum(partial[out][0], partial[out][1], partial[out][2]);
            level5[out][1] = csa_carry(partial[out][0], partial[out][1], partial[out][2]);
            level5[out][2] = partial[out][3];

            reduced_sum[out] = csa_sum(level5[out][0], level5[out][1], level5[out][2]);
            reduced_carry[out] = csa_carry(level5[out][0], level5[out][1], level5[out][2]);
            reduced_low[out] = 15'(reduced_sum[out][13:0]) + 15'(reduced_carry[out][13:0]);
        end
    end

    logic             reduce_clk;
    logic [1:0][17:0] reduce_sum;
    logic [1:0][17:0] reduce_carry;
    logic [1:0]       reduce_low_carry;
    logic [1:0]       reduce_sticky;

    clock_gate u_gate_reduce (
        .clk     (clk),
        .enable  (partial_valid),
        .scan_en (scan_en),
        .gclk    (reduce_clk)
    );

    always_ff @(posedge reduce_clk) begin
        reduce_antenna <= partial_antenna;
        for (int out = 0; out < 2; out++) begin
            reduce_sum[out] <= reduced_sum[out][31:14];
            reduce_carry[out] <= reduced_carry[out][31:14];
            reduce_low_carry[out] <= reduced_low[out][14];
            reduce_sticky[out] <= |reduced_low[out][13:0];
        end
    end

    // Carry-propagate add of bits 31:14
    logic             sum_clk;
    logic [1:0][17:0] sum_high;
    logic [1:0]       sum_sticky;

    clock_gate u_gate_sum (
        .clk     (clk),
        .enable  (reduce_valid),
        .scan_en (scan_en),
        .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_antenna <= reduce_antenna;
        for (int out = 0; out < 2; out++) begin
            sum_high[out] <= reduce_sum[out] + reduce_carry[out] + 18'(reduce_low_carry[out]);
            sum_sticky[out] <= reduce_sticky[out];
        end
    end

    // Round half to even at bit 15
    logic             round_clk;
    logic [1:0][16:0] rounded;

    clock_gate u_gate_round (
        .clk     (clk),
        .enable  (sum_valid),
        .scan_en (scan_en),
        .gclk    (round_clk)
    );

    always_ff @(posedge round_clk) begin
        round_antenna <= sum_antenna;
        for (int out = 0; out < 2; out++) begin
            logic round_up;
            round_up = sum_high[out][0] & (sum_high[out][1] | sum_sticky[out]);
            rounded[out] <= sum_high[out][17:1] + 17'(round_up);
        end
    end

    // Saturate to 16 bits
    function automatic logic [15:0] saturate(input logic [16:0] value);
        if (value[16] != value[15]) begin
            return {value[16], {15{~value[16]}}};
        end
        return value[15:0];
    endfunction

    logic result_clk;

    clock_gate u_gate_result (
        .clk     (clk),
        .enable  (round_valid),
        .scan_en (scan_en),
        .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
        der_antenna <= round_antenna;
        der_i <= saturate(rounded[0]);
        der_q <= saturate(rounded[1]);
    end

endmodule
