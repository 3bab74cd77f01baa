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
    output logic [4:0]  store_entry,

    output logic        cascade_slot,
    output logic [2:0]  cascade_beam,
    output logic [4:0]  read_entry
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

    always_ff @(posedge clk) begin
        bank_beam <= phase_ahead[2:0];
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

    // Store write pointer
    // The sums enter a ring of 26 entries in the order in which they are formed, one in
    // each write cycle (phases 6 to 3). 26 is the fewest entries that keep a sum for the
    // 32 cycles that lag 31 asks for, since 32 cycles hold at most 26 write cycles.
    logic [4:0] write_next;

    always_comb begin
        if (!store_write) begin
            write_next = store_entry;
        end else if (store_entry == 5'd25) begin
            write_next = 5'd0;
        end else begin
            write_next = store_entry + 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            store_entry <= 5'd0;
        end else begin
            store_entry <= write_next;
        end
    end

    // Lagged schedule
    // The lagged time runs CASCADE_LAG cycles behind the period counter. We take its
    // phase afresh from the period counter and the register, and the lag with it, in
    // every cycle while the combiner is off and once after a strobe accepted with the
    // combiner on. An enabling strobe keeps the take of its own accept cycle, so that a
    // lag write landing next to it cannot split the period between two lags. Only the
    // cascade and the store read follow this lag, so a new lag moves no sum in flight.
    logic [3:0] lag_units_q;
    logic [1:0] lag_tens_q;
    logic [3:0] used_units_q;
    logic [1:0] used_tens_q;
    logic       combine_before_q;
    logic       follow;
    logic [4:0] lag_sum;
    logic [3:0] follow_phase;
    logic [3:0] lag_phase_q;
    logic [3:0] lag_phase;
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

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            combine_before_q <= 1'b0;
        end else begin
            combine_before_q <= combine_en;
        end
    end

    assign follow = (strobe_accept && combine_before_q) || !combine_en;

    // The lagged phase of the next cycle is phase_q + 2 - CASCADE_LAG, modulo 10.
    always_comb begin
        lag_sum = {1'b0, phase_q} + 5'd12 - {1'b0, lag_units_q};
        if (lag_sum >= 5'd20) begin
            follow_phase = 4'(lag_sum - 5'd20);
        end else if (lag_sum >= 5'd10) begin
            follow_phase = 4'(lag_sum - 5'd10);
        end else begin
            follow_phase = lag_sum[3:0];
        end
    end

    always_comb begin
        if (follow) begin
            lag_phase = follow_phase;
        end else if (lag_phase_q == 4'd9) begin
            lag_phase = 4'd0;
        end else begin
            lag_phase = lag_phase_q + 4'd1;
        end
    end

    // Lag in use, for the read pointer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lag_phase_q <= 4'd0;
            used_units_q <= 4'd0;
            used_tens_q <= 2'd0;
        end else begin
            lag_phase_q <= lag_phase;
            if (follow) begin
                used_units_q <= lag_units_q;
                used_tens_q <= lag_tens_q;
            end
        end
    end

    // In the next cycle the cascade decides for the beat that leaves three cycles later.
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
    end

    // Store read pointer
    // The store is read for that beat in the next cycle. Its sum was written lag + 1
    // cycles before, so its entry is the write pointer of the next cycle less the writes
    // in those cycles: 8 in every whole period, and of the rest all but phases 4 and 5.
    // We count back for the register's lag and for the lag in use side by side, and
    // choose between them last, to keep the enables off this path.
    logic [3:0] since_five;
    logic [3:0] since_four;
    logic [4:0] follow_entry;
    logic [4:0] used_entry;

    // Cycles back from the next cycle to the last phase 5 and phase 4
    assign since_five = phase_ahead >= 4'd5 ? phase_ahead - 4'd5 : phase_ahead + 4'd5;
    assign since_four = phase_ahead >= 4'd4 ? phase_ahead - 4'd4 : phase_ahead + 4'd6;

    function automatic logic [4:0] entry_back(input logic [3:0] units, input logic [1:0] tens,
                                              input logic [4:0] entry, input logic [3:0] five,
                                              input logic [3:0] four);
        logic [2:0] periods;
        logic [3:0] rest;
        logic [4:0] writes;
        logic [5:0] back;
        if (units == 4'd9) begin
            periods = {1'b0, tens} + 3'd1;
            rest = 4'd0;
        end else begin
            periods = {1'b0, tens};
            rest = units + 4'd1;
        end
        writes = 5'({periods, 3'd0} + {2'd0, rest}
                    - {5'd0, five != 4'd0 && five <= rest}
                    - {5'd0, four != 4'd0 && four <= rest});
        back = {1'b0, entry} - {1'b0, writes};
        return back[5] ? 5'(back + 6'd26) : back[4:0];
    endfunction

    assign follow_entry = entry_back(lag_units_q, lag_tens_q, write_next, since_five, since_four);
    assign used_entry = entry_back(used_units_q, used_tens_q, write_next, since_five, since_four);

    always_ff @(posedge clk) begin
        read_entry <= follow ? follow_entry : used_entry;
    end

endmodule
