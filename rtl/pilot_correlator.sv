// Pilot correlator. A pilot strobe arms a window on every antenna; after the
// antenna's skew in periods the window takes the next W accepted samples and sums
// each derotated sample times the conjugate of the LFSR pilot. The window control
// runs on the accepted samples, seven cycles ahead of their derotated values, so the
// NCO learns in time that a sample closes a window. The flags then wait for the
// derotated sample, and the accumulators are shared by a single adder with forwarding.

module pilot_correlator #(
    parameter int ANTENNAS = 8
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    input  logic [3:0]          phase,
    input  logic                strobe_accept,
    input  logic                sym_pilot_q,
    input  logic [63:0]         sym_skew,
    input  logic [7:0]          sym_window_m1,
    input  logic [15:0]         sym_pilot_seed,
    input  logic [3:0]          sym_kp_shift,
    input  logic [3:0]          sym_ki_shift,
    input  logic [7:0]          loop_en,

    input  logic                sample_valid,
    input  logic [2:0]          sample_antenna,
    output logic                loop_close,

    input  logic                der_valid,
    input  logic [2:0]          der_antenna,
    input  logic [15:0]         der_i,
    input  logic [15:0]         der_q,

    output logic                window_valid,
    output logic [2:0]          window_antenna,
    output logic [25:0]         window_i,
    output logic [25:0]         window_q,
    output logic [3:0]          window_kp_shift,
    output logic [3:0]          window_ki_shift,

    output logic                ev_window_overrun
);

    // Cycles from an accepted sample to its derotated value
    localparam int DEROTATOR_DELAY = 7;

    typedef enum logic [1:0] {
        IDLE,
        ARMED,
        RUNNING
    } window_state_t;

    // Period boundary of the accepted samples
    // The frame timer's phase describes the port-register cycle, one cycle ahead of
    // the accepted samples.
    logic period_end;

    always_ff @(posedge clk) begin
        period_end <= phase == 4'd9;
    end

    // Settings of the armed symbol
    logic       pilot_strobe;
    logic       settings_clk;
    logic [7:0] armed_window_m1;
    logic [3:0] armed_kp_shift;
    logic [3:0] armed_ki_shift;
    logic [7:0] window_m1;
    logic [3:0] kp_shift;
    logic [3:0] ki_shift;
    logic       single;

    assign pilot_strobe = strobe_accept && sym_pilot_q;

    clock_gate u_gate_settings (
        .clk     (clk),
        .enable  (pilot_strobe),
        .scan_en (scan_en),
        .gclk    (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
        armed_window_m1 <= sym_window_m1;
        armed_kp_shift <= sym_kp_shift;
        armed_ki_shift <= sym_ki_shift;
    end

    assign window_m1 = pilot_strobe ? sym_window_m1 : armed_window_m1;
    assign kp_shift = pilot_strobe ? sym_kp_shift : armed_kp_shift;
    assign ki_shift = pilot_strobe ? sym_ki_shift : armed_ki_shift;
    assign single = window_m1 == '0;

    // Window control
    // The count holds the periods still to wait while armed, and the samples still to
    // take minus one while running. The LFSR holds the state of the next window sample.
    // A pilot strobe arms the windows in its own cycle, because the sample of the
    // strobe's port cycle is already here.
    logic [ANTENNAS-1:0] active;
    logic [ANTENNAS-1:0] take_hit;
    logic [ANTENNAS-1:0] first_hit;
    logic [ANTENNAS-1:0] last_hit;
    logic [1:0]          symbol [ANTENNAS];

    function automatic logic [15:0] lfsr_step(input logic [15:0] value);
        return (value >> 1) ^ (value[0] ? 16'hB400 : 16'h0000);
    endfunction

    for (genvar a = 0; a < ANTENNAS; a++) begin : gen_window
        logic          hit;
        logic          take;
        logic          last;
        logic [7:0]    skew;
        logic          count_zero;
        logic          open;
        logic          running;
        window_state_t next_state;
        logic [7:0]    next_count;
        logic [15:0]   next_lfsr;
        logic [15:0]   current_lfsr;
        logic          window_clk;
        window_state_t state_q;
        logic [7:0]    count_q;
        logic [15:0]   lfsr_q;

        assign hit = sample_valid && sample_antenna == 3'(a);
        assign skew = sym_skew[8*a +: 8];
        assign count_zero = count_q == '0;
        assign open = pilot_strobe ? skew == '0 : state_q == ARMED && count_zero;
        assign running = !pilot_strobe && state_q == RUNNING;
        assign current_lfsr = pilot_strobe ? sym_pilot_seed : lfsr_q;

        assign take = hit && (open || running);
        assign last = hit && (open ? single : running && count_zero);
        assign take_hit[a] = take;
        assign first_hit[a] = hit && open;
        assign last_hit[a] = last;
        assign symbol[a] = current_lfsr[1:0];
        assign active[a] = state_q != IDLE;

        always_comb begin
            if (pilot_strobe) begin
                next_state = ARMED;
                next_count = skew;
            end else begin
                next_state = state_q;
                next_count = count_q;
            end
            next_lfsr = current_lfsr;
            if (take) begin
                next_lfsr = lfsr_step(current_lfsr);
                if (last) begin
                    next_state = IDLE;
                end else if (open) begin
                    next_state = RUNNING;
                    next_count = window_m1 - 8'd1;
                end else begin
                    next_count = count_q - 8'd1;
                end
            end else if (period_end && state_q == ARMED && !count_zero) begin
                next_count = count_q - 8'd1;
            end
        end

        clock_gate u_gate_window (
            .clk     (clk),
            .enable  (pilot_strobe || hit || period_end || !rst_n),
            .scan_en (scan_en),
            .gclk    (window_clk)
        );

        always_ff @(posedge window_clk) begin
            if (!rst_n) begin
                state_q <= IDLE;
            end else begin
                state_q <= next_state;
            end
        end

        always_ff @(posedge window_clk) begin
            count_q <= next_count;
            lfsr_q <= next_lfsr;
        end
    end

    // Flags of the sample now at the NCO
    logic       take;
    logic       first;
    logic       last;
    logic [1:0] pilot;
    logic [1:0] symbol_of [8];

    for (genvar a = 0; a < 8; a++) begin : gen_symbol
        if (a < ANTENNAS) begin : gen_present
            assign symbol_of[a] = symbol[a];
        end else begin : gen_absent
            assign symbol_of[a] = '0;
        end
    end

    assign take = |take_hit;
    assign first = |first_hit;
    assign last = |last_hit;
    assign pilot = symbol_of[sample_antenna];
    assign loop_close = last && loop_en[sample_antenna];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_window_overrun <= 1'b0;
        end else begin
            ev_window_overrun <= pilot_strobe && |active;
        end
    end

    // Wait for the derotated sample
    logic [DEROTATOR_DELAY-1:0]      flag_take;
    logic [DEROTATOR_DELAY-1:0]      flag_first;
    logic [DEROTATOR_DELAY-1:0]      flag_close;
    logic [DEROTATOR_DELAY-1:0][1:0] flag_pilot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 0; k < DEROTATOR_DELAY; k++) begin
                flag_take[k] <= 1'b0;
                flag_first[k] <= 1'b0;
                flag_close[k] <= 1'b0;
            end
        end else begin
            flag_take[0] <= take;
            flag_first[0] <= first;
            flag_close[0] <= loop_close;
            for (int k = 1; k < DEROTATOR_DELAY; k++) begin
                flag_take[k] <= flag_take[k-1];
                flag_first[k] <= flag_first[k-1];
                flag_close[k] <= flag_close[k-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        flag_pilot[0] <= pilot;
        for (int k = 1; k < DEROTATOR_DELAY; k++) begin
            flag_pilot[k] <= flag_pilot[k-1];
        end
    end

    // The gains only matter for a closing sample, so their delay line moves only
    // while a close is on its way.
    logic                            gain_clk;
    logic                            gain_moving;
    logic [DEROTATOR_DELAY-1:0][3:0] flag_kp_shift;
    logic [DEROTATOR_DELAY-1:0][3:0] flag_ki_shift;

    always_comb begin
        gain_moving = loop_close;
        for (int k = 0; k < DEROTATOR_DELAY - 1; k++) begin
            gain_moving = gain_moving | flag_close[k];
        end
    end

    clock_gate u_gate_gain (
        .clk     (clk),
        .enable  (gain_moving),
        .scan_en (scan_en),
        .gclk    (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
        flag_kp_shift[0] <= kp_shift;
        flag_ki_shift[0] <= ki_shift;
        for (int k = 1; k < DEROTATOR_DELAY; k++) begin
            flag_kp_shift[k] <= flag_kp_shift[k-1];
            flag_ki_shift[k] <= flag_ki_shift[k-1];
        end
    end

    // Correlation terms and accumulator read
    // accI += yI*pI + yQ*pQ and accQ += yQ*pI - yI*pQ, with a pilot bit of 1 for -1.
    logic        der_take;
    logic        der_first;
    logic        der_close;
    logic [1:0]  der_pilot;
    logic [16:0] y_i;
    logic [16:0] y_q;
    logic [16:0] neg_y_i;
    logic [16:0] neg_y_q;
    logic [17:0] term_i;
    logic [17:0] term_q;

    assign der_take = flag_take[DEROTATOR_DELAY-1];
    assign der_first = flag_first[DEROTATOR_DELAY-1];
    assign der_close = flag_close[DEROTATOR_DELAY-1];
    assign der_pilot = flag_pilot[DEROTATOR_DELAY-1];

    assign y_i = {der_i[15], der_i};
    assign y_q = {der_q[15], der_q};
    assign neg_y_i = -y_i;
    assign neg_y_q = -y_q;
    assign term_i = 18'($signed(der_pilot[0] ? neg_y_i : y_i)) + 18'($signed(der_pilot[1] ? neg_y_q : y_q));
    assign term_q = 18'($signed(der_pilot[0] ? neg_y_q : y_q)) + 18'($signed(der_pilot[1] ? y_i : neg_y_i));

    logic [25:0] sum_i [8];
    logic [25:0] sum_q [8];
    logic        accumulate_take;
    logic        accumulate_close;
    logic [2:0]  accumulate_antenna;
    logic [3:0]  accumulate_kp_shift;
    logic [3:0]  accumulate_ki_shift;
    logic [17:0] accumulate_term_i;
    logic [17:0] accumulate_term_q;
    logic [25:0] accumulate_base_i;
    logic [25:0] accumulate_base_q;
    logic [25:0] total_i;
    logic [25:0] total_q;
    logic        forward;
    logic [25:0] base_i;
    logic [25:0] base_q;

    assign forward = accumulate_take && accumulate_antenna == der_antenna;

    always_comb begin
        if (der_first) begin
            base_i = '0;
            base_q = '0;
        end else if (forward) begin
            base_i = total_i;
            base_q = total_q;
        end else begin
            base_i = sum_i[der_antenna];
            base_q = sum_q[der_antenna];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accumulate_take <= 1'b0;
            accumulate_close <= 1'b0;
        end else begin
            accumulate_take <= der_valid && der_take;
            accumulate_close <= der_valid && der_close;
        end
    end

    logic accumulate_clk;

    clock_gate u_gate_accumulate (
        .clk     (clk),
        .enable  (der_take),
        .scan_en (scan_en),
        .gclk    (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        accumulate_antenna <= der_antenna;
        accumulate_kp_shift <= flag_kp_shift[DEROTATOR_DELAY-1];
        accumulate_ki_shift <= flag_ki_shift[DEROTATOR_DELAY-1];
        accumulate_term_i <= term_i;
        accumulate_term_q <= term_q;
        accumulate_base_i <= base_i;
        accumulate_base_q <= base_q;
    end

    // Accumulate
    assign total_i = accumulate_base_i + 26'($signed(accumulate_term_i));
    assign total_q = accumulate_base_q + 26'($signed(accumulate_term_q));

    for (genvar a = 0; a < 8; a++) begin : gen_sum
        if (a < ANTENNAS) begin : gen_present
            logic        sum_clk;
            logic [25:0] sum_i_q;
            logic [25:0] sum_q_q;

            clock_gate u_gate_sum (
                .clk     (clk),
                .enable  (accumulate_take && accumulate_antenna == 3'(a)),
                .scan_en (scan_en),
                .gclk    (sum_clk)
            );

            always_ff @(posedge sum_clk) begin
                sum_i_q <= total_i;
                sum_q_q <= total_q;
            end

            assign sum_i[a] = sum_i_q;
            assign sum_q[a] = sum_q_q;
        end else begin : gen_absent
            assign sum_i[a] = '0;
            assign sum_q[a] = '0;
        end
    end

    // Completed window
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
        end else begin
            window_valid <= accumulate_close;
        end
    end

    logic window_clk;

    clock_gate u_gate_result (
        .clk     (clk),
        .enable  (accumulate_close),
        .scan_en (scan_en),
        .gclk    (window_clk)
    );

    always_ff @(posedge window_clk) begin
        window_antenna <= accumulate_antenna;
        window_i <= total_i;
        window_q <= total_q;
        window_kp_shift <= accumulate_kp_shift;
        window_ki_shift <= accumulate_ki_shift;
    end

endmodule
