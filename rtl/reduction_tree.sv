// Reduction tree: the own sum of the eight lane products, and the store that holds it
// for the cascade lag. The first stage reduces the eight products in carry-save form to
// two rows and the second adds them into the next entry of a ring of 26. The cascade
// side reads the entry of the beat that it schedules. The sum is exact in 23 bits, so
// the rows are kept modulo 2^23. It is stored as zero for a held aligned time, whose
// flag follows the lane word through the lanes, and it is read as zero for a beat that
// the cascade does not take.

module reduction_tree #(
    parameter int ANTENNAS = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    schedule_on,
    input  logic [40*ANTENNAS-1:0]  products,
    input  logic                    lane_hold,

    input  logic                    store_write,
    input  logic [4:0]              store_entry,

    input  logic [4:0]              read_entry,
    input  logic                    own_enable,
    output logic [45:0]             own_sum
);

    localparam int LANES = 8;

    function automatic logic [22:0] csa_sum(input logic [22:0] a, input logic [22:0] b,
                                            input logic [22:0] c);
        return a ^ b ^ c;
    endfunction

    function automatic logic [22:0] csa_carry(input logic [22:0] a, input logic [22:0] b,
                                              input logic [22:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // Sign-extended lane products, zero for lanes that are not built
    logic [22:0] rows_i [LANES];
    logic [22:0] rows_q [LANES];

    always_comb begin
        for (int a = 0; a < LANES; a++) begin
            rows_i[a] = 23'd0;
            rows_q[a] = 23'd0;
        end
        for (int a = 0; a < ANTENNAS; a++) begin
            rows_i[a] = {{3{products[40*a+19]}}, products[40*a+:20]};
            rows_q[a] = {{3{products[40*a+39]}}, products[40*a+20+:20]};
        end
    end

    // Reduction, 8 rows to 2 in four levels
    logic [22:0] level1_i [6];
    logic [22:0] level2_i [4];
    logic [22:0] level3_i [3];
    logic [22:0] level1_q [6];
    logic [22:0] level2_q [4];
    logic [22:0] level3_q [3];
    logic [22:0] sum_i;
    logic [22:0] carry_i;
    logic [22:0] sum_q;
    logic [22:0] carry_q;

    always_comb begin
        for (int g = 0; g < 2; g++) begin
            level1_i[2*g] = csa_sum(rows_i[3*g], rows_i[3*g+1], rows_i[3*g+2]);
            level1_i[2*g+1] = csa_carry(rows_i[3*g], rows_i[3*g+1], rows_i[3*g+2]);
            level1_q[2*g] = csa_sum(rows_q[3*g], rows_q[3*g+1], rows_q[3*g+2]);
            level1_q[2*g+1] = csa_carry(rows_q[3*g], rows_q[3*g+1], rows_q[3*g+2]);
        end
        level1_i[4] = rows_i[6];
        level1_i[5] = rows_i[7];
        level1_q[4] = rows_q[6];
        level1_q[5] = rows_q[7];

        for (int g = 0; g < 2; g++) begin
            level2_i[2*g] = csa_sum(level1_i[3*g], level1_i[3*g+1], level1_i[3*g+2]);
            level2_i[2*g+1] = csa_carry(level1_i[3*g], level1_i[3*g+1], level1_i[3*g+2]);
            level2_q[2*g] = csa_sum(level1_q[3*g], level1_q[3*g+1], level1_q[3*g+2]);
            level2_q[2*g+1] = csa_carry(level1_q[3*g], level1_q[3*g+1], level1_q[3*g+2]);
        end

        level3_i[0] = csa_sum(level2_i[0], level2_i[1], level2_i[2]);
        level3_i[1] = csa_carry(level2_i[0], level2_i[1], level2_i[2]);
        level3_i[2] = level2_i[3];
        level3_q[0] = csa_sum(level2_q[0], level2_q[1], level2_q[2]);
        level3_q[1] = csa_carry(level2_q[0], level2_q[1], level2_q[2]);
        level3_q[2] = level2_q[3];

        sum_i = csa_sum(level3_i[0], level3_i[1], level3_i[2]);
        carry_i = csa_carry(level3_i[0], level3_i[1], level3_i[2]);
        sum_q = csa_sum(level3_q[0], level3_q[1], level3_q[2]);
        carry_q = csa_carry(level3_q[0], level3_q[1], level3_q[2]);
    end

    // Carry-save stage
    logic [22:0] sum_i_q;
    logic [22:0] carry_i_q;
    logic [22:0] sum_q_q;
    logic [22:0] carry_q_q;

    always_ff @(posedge clk) begin
        sum_i_q <= sum_i;
        carry_i_q <= carry_i;
        sum_q_q <= sum_q;
        carry_q_q <= carry_q;
    end

    // Hold flag, three cycles behind the lane word's flag, which spans every beat of the
    // word at the last stage
    logic [2:0] hold_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_q <= 3'b111;
        end else begin
            hold_q <= {hold_q[1:0], lane_hold};
        end
    end

    // Own sum, {Q, I}
    logic [45:0] formed;

    assign formed[22:0] = hold_q[2] ? 23'd0 : sum_i_q + carry_i_q;
    assign formed[45:23] = hold_q[2] ? 23'd0 : sum_q_q + carry_q_q;

    // Sum store
    // Every entry is written with zero while the slice is unaligned. The first beats after
    // alignment read entries that hold no sum formed since, and must find the held sum.
    localparam int ENTRIES = 26;

    logic [45:0] stored [ENTRIES];

    for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
        logic        entry_clk;
        logic [45:0] entry;

        clock_gate u_gate_entry (
            .clk     (clk),
            .enable  (!schedule_on || (store_write && store_entry == 5'(e))),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= formed;
        end

        assign stored[e] = entry;
    end

    // Store read
    // The group of eight entries is chosen first, because the eight beats of a period
    // read consecutive entries and cross into another group at most twice.
    logic [45:0] group_sums [8];

    always_comb begin
        for (int low = 0; low < 8; low++) begin
            if ({read_entry[4:3], 3'(low)} < 5'(ENTRIES)) begin
                group_sums[low] = stored[{read_entry[4:3], 3'(low)}];
            end else begin
                group_sums[low] = 46'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (own_enable) begin
            own_sum <= group_sums[read_entry[2:0]];
        end else begin
            own_sum <= 46'd0;
        end
    end

endmodule
