// Cascade path: the west register, a register towards the centre, the adder of the own
// sum next to the tree and the east register, so a beat presented in cycle u leaves in
// cycle u + 4. The choice between the own schedule and pass-through is made for each
// beat in the cycle after it is presented, from the state of the cycle in which it was,
// and the tree zeroes the own sum of a beat that does not take it. The sum keeps 27
// bits through the adder register and saturates on its way to the east edge. A valid
// beat that saturates is flagged to the status registers on the line of its beam.

module cascade_adder (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cas_in_valid,
    input  logic [2:0]  cas_in_beam,
    input  logic [25:0] cas_in_i,
    input  logic [25:0] cas_in_q,

    input  logic        schedule_on,
    input  logic        combine_en,
    input  logic        cascade_slot,
    input  logic [2:0]  cascade_beam,
    input  logic [45:0] own_sum,
    output logic        own_enable,

    output logic        cas_out_valid,
    output logic [2:0]  cas_out_beam,
    output logic [25:0] cas_out_i,
    output logic [25:0] cas_out_q,
    output logic        ev_cascade_error,
    output logic [7:0]  ev_cascade_sat
);

    // West register
    logic        west_valid_q;
    logic [2:0]  west_beam_q;
    logic [25:0] west_i_q;
    logic [25:0] west_q_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            west_valid_q <= 1'b0;
        end else begin
            west_valid_q <= cas_in_valid;
        end
    end

    always_ff @(posedge clk) begin
        west_beam_q <= cas_in_beam;
        west_i_q <= cas_in_i;
        west_q_q <= cas_in_q;
    end

    // Schedule decision, registered on the way to the centre
    logic own_mode;
    logic beam_match;
    logic take_upstream;

    assign own_mode = schedule_on && combine_en;
    assign beam_match = west_beam_q == cascade_beam;
    assign take_upstream = !own_mode || (cascade_slot && west_valid_q && beam_match);

    logic        carry_valid_q;
    logic [2:0]  carry_beam_q;
    logic [25:0] carry_i_q;
    logic [25:0] carry_q_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            carry_valid_q <= 1'b0;
            ev_cascade_error <= 1'b0;
        end else begin
            carry_valid_q <= own_mode ? cascade_slot : west_valid_q;
            ev_cascade_error <= own_mode && west_valid_q && !(cascade_slot && beam_match);
        end
    end

    always_ff @(posedge clk) begin
        carry_beam_q <= own_mode ? cascade_beam & {3{cascade_slot}} : west_beam_q;
        carry_i_q <= take_upstream ? west_i_q : 26'd0;
        carry_q_q <= take_upstream ? west_q_q : 26'd0;
    end

    assign own_enable = own_mode && cascade_slot;

    // Adder
    logic        sum_valid_q;
    logic [2:0]  sum_beam_q;
    logic [26:0] sum_i_q;
    logic [26:0] sum_q_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid_q <= 1'b0;
        end else begin
            sum_valid_q <= carry_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        sum_beam_q <= carry_beam_q;
        sum_i_q <= {carry_i_q[25], carry_i_q} + {{4{own_sum[22]}}, own_sum[22:0]};
        sum_q_q <= {carry_q_q[25], carry_q_q} + {{4{own_sum[45]}}, own_sum[45:23]};
    end

    // Saturation to 26 bits and east register
    function automatic logic [25:0] saturate(input logic [26:0] value);
        if (value[26] != value[25]) begin
            return value[26] ? 26'h2000000 : 26'h1ffffff;
        end
        return value[25:0];
    endfunction

    // The beat in the adder register enters cas_out on the next edge. The beam is decoded
    // here, since a port driven by sum_beam_q alone would rename its register in synthesis.
    logic sum_clamped;

    assign sum_clamped = sum_i_q[26] != sum_i_q[25] || sum_q_q[26] != sum_q_q[25];
    assign ev_cascade_sat = (sum_valid_q && sum_clamped) ? 8'(1 << sum_beam_q) : 8'h00;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cas_out_valid <= 1'b0;
            cas_out_beam <= 3'd0;
            cas_out_i <= 26'd0;
            cas_out_q <= 26'd0;
        end else begin
            cas_out_valid <= sum_valid_q;
            cas_out_beam <= sum_beam_q;
            cas_out_i <= saturate(sum_i_q);
            cas_out_q <= saturate(sum_q_q);
        end
    end

endmodule
