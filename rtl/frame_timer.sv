// Period counter, symbol settings and slot schedule of the slice. The first strobe after
// reset aligns the counter, and every accepted strobe takes a copy of the per-symbol
// registers. The skews and the weight set of a symbol are taken over by the read side
// 256 periods after its strobe, when the aligned time reaches it. Every own sum is formed
// on fixed slots of the counter, whatever the cascade lag. Only the cascade and the read
// of the sum store follow the counter shifted back by the lag.
//
// Slots of a period. The phase and the period p are those of the cycle in which the
// access is on the SRAM pins or the register is written, counted from the aligning
// strobe. Aligned time tau = p - 256 is read at phase 8 of period p and phase 0 of
// period p + 1, and formed in period p + 1. The lagged phase is (phase - CASCADE_LAG)
// mod 10.
//
//   alignment buffer k       phase    access
//                            8        read antenna 2k, word p + skew (none at skew 255)
//                            9        write word p - 1 from the column register
//                            0        read antenna 2k+1, word p - 1 + skew
//                            others   idle
//
//   weight bank j            phase    access
//                            1 to 8   read beam 0 to 7, word {set, beam}
//                            9        register access (or any cycle while unaligned)
//                            0        idle
//
// The lanes take antennas 2k at phase 0 and 2k+1 at phase 2 of period p + 1, and beam
// b of aligned time tau is written to the sum store at phase 6 + b, counted on into
// period p + 2. The beat leaves at lagged phase b of lagged period tau + 258, and the
// store is read for it three cycles earlier.

module frame_timer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sym_strobe,
    input  logic        sym_pilot,
    input  logic [4:0]  sym_set,

    input  logic        cfg_combine_en,
    input  logic [7:0]  cfg_loop_en,
    input  logic [3:0]  cfg_kp_shift,
    input  logic [3:0]  cfg_ki_shift,
    input  logic [7:0]  cfg_window_m1,
    input  logic [15:0] cfg_pilot_seed,
    input  logic [4:0]  cfg_cascade_lag,
    input  logic [63:0] cfg_skew,

    output logic        aligned,
    output logic [3:0]  phase,
    output logic        hold,

    output logic        strobe_accept,
    output logic        sym_pilot_q,
    output logic [63:0] sym_skew,
    output logic [7:0]  sym_window_m1,
    output logic [15:0] sym_pilot_seed,
    output logic [3:0]  sym_kp_shift,
    output logic [3:0]  sym_ki_shift,
    output logic [7:0]  loop_en,
    output logic        combine_en,
    output logic        ev_strobe_error,

    output logic        schedule_on,
    output logic        launch_read_even,
    output logic        launch_write,
    output logic        launch_read_odd,
    output logic        capture_odd,
    output logic [7:0]  buffer_period,
    output logic [63:0] read_skew,

    output logic        lane_load_even,
    output logic        lane_load_odd,
    output logic        word_hold,

    output logic        bank_beat,
    output logic [2:0]  bank_beam,
    output logic [4:0]  beat_set,
    output logic        bank_free,

    output logic        store_write,
    output logic [1:0]  store_index,
    output logic [2:0]  store_beam,

    output logic        cascade_slot,
    output logic [2:0]  cascade_beam,
    output logic [1:0]  read_index
);

    localparam logic [8:0] STROBE_DISTANCE = 9'd258;
    localparam logic [8:0] HOLD_PERIODS = 9'd258;

    // Port registers
    logic       strobe_port_q;
    logic       pilot_port_q;
    logic [4:0] set_port_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            strobe_port_q <= 1'b0;
        end else begin
            strobe_port_q <= sym_strobe;
        end
    end

    always_ff @(posedge clk) begin
        pilot_port_q <= sym_pilot;
        set_port_q <= sym_set;
    end

    // Period counter
    // The counter describes the port cycle before the current one. It stays at phase 0
    // of period 0 until the first strobe, so that it already reads 0/0 in the cycle in
    // which that strobe leaves the port register.
    logic       aligned_q;
    logic [3:0] phase_q;
    logic [7:0] period_q;
    logic [8:0] since_strobe_q;
    logic [8:0] since_align_q;
    logic       first_strobe;
    logic       period_end;
    logic       accept;

    assign first_strobe = strobe_port_q && !aligned_q;
    assign period_end = aligned_q && phase_q == 4'd9;
    assign accept = first_strobe
                 || (strobe_port_q && phase_q == 4'd0 && since_strobe_q == STROBE_DISTANCE);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aligned_q <= 1'b0;
            phase_q <= 4'd0;
            period_q <= 8'd0;
            since_align_q <= 9'd0;
        end else if (first_strobe) begin
            aligned_q <= 1'b1;
            phase_q <= 4'd1;
        end else if (aligned_q) begin
            phase_q <= period_end ? 4'd0 : phase_q + 4'd1;
            if (period_end) begin
                period_q <= period_q + 8'd1;
            end
            if (period_end && since_align_q != HOLD_PERIODS) begin
                since_align_q <= since_align_q + 9'd1;
            end
        end
    end

    // Periods since the last accepted strobe, saturating at the minimum distance
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            since_strobe_q <= 9'd0;
        end else if (accept) begin
            since_strobe_q <= 9'd0;
        end else if (period_end && since_strobe_q != STROBE_DISTANCE) begin
            since_strobe_q <= since_strobe_q + 9'd1;
        end
    end

    assign aligned = aligned_q || strobe_port_q;
    assign phase = phase_q;
    assign hold = aligned && since_align_q != HOLD_PERIODS;
    assign schedule_on = aligned_q;

    // Strobe events
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            strobe_accept <= 1'b0;
            ev_strobe_error <= 1'b0;
        end else begin
            strobe_accept <= accept;
            ev_strobe_error <= strobe_port_q && !accept;
        end
    end

    // Symbol copies
    logic copy_clk;

    clock_gate u_gate_copy (
        .clk     (clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (copy_clk)
    );

    logic [7:0] loop_copy_q;
    logic       combine_copy_q;
    logic [4:0] set_copy_q;

    // Enables
    // A cleared register bit also clears the copy, so that setting the bit again takes
    // effect only at the next accepted strobe.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loop_copy_q <= 8'd0;
            combine_copy_q <= 1'b0;
        end else if (accept) begin
            loop_copy_q <= cfg_loop_en;
            combine_copy_q <= cfg_combine_en;
        end else begin
            loop_copy_q <= loop_copy_q & cfg_loop_en;
            combine_copy_q <= combine_copy_q && cfg_combine_en;
        end
    end

    always_ff @(posedge copy_clk) begin
        sym_pilot_q <= pilot_port_q;
        set_copy_q <= set_port_q;
        sym_skew <= cfg_skew;
        sym_window_m1 <= cfg_window_m1;
        sym_pilot_seed <= cfg_pilot_seed;
        sym_kp_shift <= cfg_kp_shift;
        sym_ki_shift <= cfg_ki_shift;
    end

    assign loop_en = loop_copy_q & cfg_loop_en;
    assign combine_en = combine_copy_q && cfg_combine_en;

    // Read-side settings
    // A symbol that starts in period P is taken over at phase 6 of period P + 256, one
    // cycle before the first read address of aligned time P is formed. The armed flag
    // skips the match in period P itself. The copy registers still hold the symbol then,
    // because the next strobe is at least 258 periods later.
    logic       pending_q;
    logic       armed_q;
    logic [7:0] pending_start_q;
    logic       take_over;

    assign take_over = pending_q && armed_q && aligned_q && phase_q == 4'd5
                    && period_q == pending_start_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_q <= 1'b0;
            armed_q <= 1'b0;
        end else if (accept) begin
            pending_q <= 1'b1;
            armed_q <= 1'b0;
        end else begin
            if (period_end) begin
                armed_q <= pending_q;
            end
            if (take_over) begin
                pending_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            pending_start_q <= period_q;
        end
    end

    // Settings in use on the read side, reset so that no read address is unknown
    logic       read_clk;
    logic [4:0] slot_set;

    clock_gate u_gate_read (
        .clk     (clk),
        .enable  (take_over || !rst_n),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (!rst_n) begin
            read_skew <= 64'd0;
            slot_set <= 5'd0;
        end else begin
            read_skew <= sym_skew;
            slot_set <= set_copy_q;
        end
    end

    // Fixed slots
    // Each strobe below is registered and describes the cycle after the one in which it
    // is decoded, whose phase is phase_q + 2. The word loaded at phase 0 holds aligned
    // time since_align_q - 256, which is held while negative.
    logic [7:0] period_ahead;
    logic [3:0] phase_ahead;

    assign period_ahead = period_q + {7'd0, phase_q >= 4'd8};
    assign phase_ahead = phase_q >= 4'd8 ? phase_q - 4'd8 : phase_q + 4'd2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            launch_read_even <= 1'b0;
            launch_write <= 1'b0;
            launch_read_odd <= 1'b0;
            capture_odd <= 1'b0;
            lane_load_even <= 1'b0;
            lane_load_odd <= 1'b0;
            bank_beat <= 1'b0;
            bank_free <= 1'b0;
            store_write <= 1'b0;
            buffer_period <= 8'd0;
            word_hold <= 1'b1;
        end else begin
            launch_read_even <= aligned && phase_q == 4'd5;
            launch_write <= aligned && phase_q == 4'd6;
            launch_read_odd <= aligned && phase_q == 4'd7;
            lane_load_even <= aligned && phase_q == 4'd8;
            capture_odd <= aligned && phase_q == 4'd9;
            lane_load_odd <= aligned && phase_q == 4'd0;
            bank_beat <= aligned && (phase_q <= 4'd5 || phase_q >= 4'd8);
            bank_free <= !aligned || phase_q == 4'd6;
            store_write <= aligned && (phase_q <= 4'd1 || phase_q >= 4'd4);
            buffer_period <= period_ahead;
            word_hold <= since_align_q < 9'd256;
        end
    end

    // Beams of the bank reads and the store writes. At phases 6 to 9 of period p the
    // tree forms aligned time p - 257, and at phases 0 to 3 aligned time p - 258.
    always_ff @(posedge clk) begin
        bank_beam <= phase_ahead[2:0];
        if (phase_ahead >= 4'd6) begin
            store_beam <= 3'(phase_ahead - 4'd6);
            store_index <= period_ahead[1:0] - 2'd1;
        end else begin
            store_beam <= 3'(phase_ahead + 4'd4);
            store_index <= period_ahead[1:0] - 2'd2;
        end
    end

    // Weight set of the next word, taken at phase 9 because the read side may take over
    // a new symbol at phase 7 of the period in which the banks still read the old one.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_set <= 5'd0;
        end else if (aligned_q && phase_q == 4'd8) begin
            beat_set <= slot_set;
        end
    end

    // Lagged schedule
    // The lagged time runs CASCADE_LAG cycles behind the period counter. We count its
    // phase and the aligned time, modulo 4, whose beats leave in its period. In every
    // cycle while the combiner is off, and once after each accepted strobe, we compute
    // both afresh from the period counter and the register. Only the cascade and the
    // store read follow this count, so a new lag moves no word or sum in flight.
    logic [3:0] lag_units_q;
    logic [1:0] lag_tens_q;
    logic [4:0] lag_sum;
    logic [3:0] follow_phase;
    logic [1:0] follow_index;
    logic [3:0] lag_phase_q;
    logic [1:0] lag_index_q;
    logic [3:0] lag_phase;
    logic [1:0] lag_index;
    logic [3:0] cascade_phase;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lag_units_q <= 4'd0;
            lag_tens_q <= 2'd0;
        end else if (cfg_cascade_lag >= 5'd30) begin
            lag_units_q <= 4'(cfg_cascade_lag - 5'd30);
            lag_tens_q <= 2'd3;
        end else if (cfg_cascade_lag >= 5'd20) begin
            lag_units_q <= 4'(cfg_cascade_lag - 5'd20);
            lag_tens_q <= 2'd2;
        end else if (cfg_cascade_lag >= 5'd10) begin
            lag_units_q <= 4'(cfg_cascade_lag - 5'd10);
            lag_tens_q <= 2'd1;
        end else begin
            lag_units_q <= cfg_cascade_lag[3:0];
            lag_tens_q <= 2'd0;
        end
    end

    // The lagged time of the next cycle is 10 x period_q + phase_q + 2 - CASCADE_LAG, and
    // beats of aligned time tau leave in lagged period tau + 258.
    always_comb begin
        lag_sum = {1'b0, phase_q} + 5'd12 - {1'b0, lag_units_q};
        if (lag_sum >= 5'd20) begin
            follow_phase = 4'(lag_sum - 5'd20);
            follow_index = period_q[1:0] - lag_tens_q + 2'd3;
        end else if (lag_sum >= 5'd10) begin
            follow_phase = 4'(lag_sum - 5'd10);
            follow_index = period_q[1:0] - lag_tens_q + 2'd2;
        end else begin
            follow_phase = lag_sum[3:0];
            follow_index = period_q[1:0] - lag_tens_q + 2'd1;
        end
    end

    // Lagged phase and aligned time of the next cycle
    always_comb begin
        if (strobe_accept || !combine_en) begin
            lag_phase = follow_phase;
            lag_index = follow_index;
        end else if (lag_phase_q == 4'd9) begin
            lag_phase = 4'd0;
            lag_index = lag_index_q + 2'd1;
        end else begin
            lag_phase = lag_phase_q + 4'd1;
            lag_index = lag_index_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lag_phase_q <= 4'd0;
            lag_index_q <= 2'd0;
        end else begin
            lag_phase_q <= lag_phase;
            lag_index_q <= lag_index;
        end
    end

    // In the next cycle the cascade decides for the beat that leaves three cycles later,
    // and the store is read for it. That beat falls in the next lagged period from
    // lagged phase 7 on.
    assign cascade_phase = lag_phase >= 4'd7 ? lag_phase - 4'd7 : lag_phase + 4'd3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cascade_slot <= 1'b0;
        end else begin
            cascade_slot <= cascade_phase <= 4'd7;
        end
    end

    always_ff @(posedge clk) begin
        cascade_beam <= cascade_phase[2:0];
        read_index <= lag_index + {1'b0, lag_phase >= 4'd7};
    end

endmodule
