// Self-checking top-level testbench of the slice against the reference model
`timescale 1ns / 1fs

module valleybrook_tb;
  import valleybrook_ref::*;

  // ------------------------------------------------------------------
  // ports

  logic        clk;
  logic        axil_clk;
  logic        rst_n;
  logic        axil_rst_n;
  logic        s_axis_tvalid;
  logic [31:0] s_axis_tdata;
  logic [2:0]  s_axis_tuser;
  logic        sym_strobe;
  logic        sym_pilot;
  logic [4:0]  sym_set;
  logic        cas_in_valid;
  logic [2:0]  cas_in_beam;
  logic [25:0] cas_in_i;
  logic [25:0] cas_in_q;
  logic        cas_out_valid;
  logic [2:0]  cas_out_beam;
  logic [25:0] cas_out_i;
  logic [25:0] cas_out_q;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [12:0] s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [12:0] s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  valleybrook dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .sym_strobe     (sym_strobe),
    .sym_pilot      (sym_pilot),
    .sym_set        (sym_set),
    .cas_in_valid   (cas_in_valid),
    .cas_in_beam    (cas_in_beam),
    .cas_in_i       (cas_in_i),
    .cas_in_q       (cas_in_q),
    .cas_out_valid  (cas_out_valid),
    .cas_out_beam   (cas_out_beam),
    .cas_out_i      (cas_out_i),
    .cas_out_q      (cas_out_q),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // design outputs as sampled in mid-cycle, for the model and the AXI4-Lite master
  logic        seen_axil_low;
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;

  valleybrook_model model (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .axil_rise     (seen_axil_low),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .sym_strobe    (sym_strobe),
    .sym_pilot     (sym_pilot),
    .sym_set       (sym_set),
    .cas_in_valid  (cas_in_valid),
    .cas_in_beam   (cas_in_beam),
    .cas_in_i      (cas_in_i),
    .cas_in_q      (cas_in_q),
    .awvalid       (s_axil_awvalid),
    .awaddr        (s_axil_awaddr),
    .wvalid        (s_axil_wvalid),
    .wdata         (s_axil_wdata),
    .bready        (s_axil_bready),
    .arvalid       (s_axil_arvalid),
    .araddr        (s_axil_araddr),
    .rready        (s_axil_rready),
    .awready       (seen_awready),
    .wready        (seen_wready),
    .bvalid        (seen_bvalid),
    .bresp         (seen_bresp),
    .arready       (seen_arready),
    .rvalid        (seen_rvalid),
    .rdata         (seen_rdata),
    .rresp         (seen_rresp)
  );

  // ------------------------------------------------------------------
  // run settings
  //
  // Every variable that another process changes is initialised where it is
  // declared and never set to a constant by the test process: Verilator 5.046
  // carries such a constant across a suspension inside a branch of the test.

  string  test_name = "workload";
  real    period_ns = 0.8138;
  longint watchdog_cycles = 120000;
  int     minimum_own_beats = 2000;
  longint cycle = -1;
  longint seed = 1;
  longint main_random = 64'h2545_F491_4F6C_DD1D;
  longint drive_random = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned step_random(ref longint state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[40:9];
  endfunction

  // test process
  function automatic int unsigned random_word();
    return step_random(main_random);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_unit();
    return real'(random_word()) / 4294967296.0;
  endfunction

  // stimulus process
  function automatic int unsigned drive_word();
    return step_random(drive_random);
  endfunction

  function automatic int drive_range(int low, int high);
    return low + int'(drive_word() % (high - low + 1));
  endfunction

  // ------------------------------------------------------------------
  // clocks: axil_clk rises on every other rise of clk

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    axil_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axil_clk = !axil_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // DFE: eight antennas in fixed slots, each with its own drift

  localparam int DFE_ORIGIN = 3;

  // cycle of DFE period 0, moved only by a realignment
  longint dfe_origin = DFE_ORIGIN;

  int     slot [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
  int     skew_true [8] = '{default: 0};
  int     skew_next [8] = '{default: 0};
  bit     skew_change = 0;
  real    channel_phase [8] = '{default: 0.0};
  real    channel_freq [8] = '{default: 0.0};
  real    channel_drift [8] = '{default: 0.0};
  real    channel_gain [8] = '{default: 4000.0};
  real    noise = 60.0;
  int     full_scale_every = 0;
  int     full_scale_pilot = -1;
  longint dfe_period = -1;
  int     dfe_phase = 0;

  // strobes
  bit     strobe_on = 0;
  longint next_strobe = 0;
  int     symbol_length = 262;
  int     pilot_every = 1;
  int     set_sequence [8] = '{default: 0};
  int     set_count = 1;
  int     symbol_index = 0;
  int     dfe_window = 64;
  int     dfe_seed = 16'hACE1;
  longint extra_strobe_cycle = -1;
  longint last_strobe_cycle = -1;

  // pilots in flight, by aligned time
  longint pilot_start [4] = '{default: 0};
  int     pilot_length [4] = '{default: 0};
  bit     pilot_i [4][256];
  bit     pilot_q [4][256];
  int     pilot_next = 0;

  // faults
  int     missing_antenna = -1;
  longint missing_period = -1;
  int     repeat_antenna = 0;
  longint repeat_period = -1;
  int     repeat_phase = 0;
  int     moved_antenna = -1;
  longint moved_period = -1;
  int     moved_slot = 0;

  // cascade input
  localparam int CASCADE_OFF = 0;
  localparam int CASCADE_UPSTREAM = 1;
  localparam int CASCADE_AIMED = 2;

  int     cascade_mode = CASCADE_OFF;
  int     cascade_lag = 0;
  int     cascade_range = 1 << 20;
  int     cascade_gap_percent = 0;
  int     cascade_wrong_percent = 0;
  int     cascade_extra_percent = 0;
  bit        cascade_valid_ring [64] = '{default: 0};
  bit [2:0]  cascade_beam_ring [64] = '{default: 0};
  bit [25:0] cascade_i_ring [64] = '{default: 0};
  bit [25:0] cascade_q_ring [64] = '{default: 0};

  // aimed cascade input: the 27-bit sum of each own beat is steered to a limit
  localparam int AIM_QUIET = 0;
  localparam int AIM_EDGE = 1;
  localparam int AIM_OVER = 2;
  localparam longint SUM_TOP = 64'sd33554431;
  localparam longint SUM_BOTTOM = -64'sd33554432;

  int     aim_i [8] = '{default: AIM_QUIET};
  int     aim_q [8] = '{default: AIM_QUIET};
  int     shot_i [8] = '{default: AIM_QUIET};
  int     shot_q [8] = '{default: AIM_QUIET};
  longint shot_from = -1;
  longint shot_to = -1;
  longint wrong_beam_cycle = -1;
  bit     pass_at_limits = 0;

  function automatic longint strobe_cycle_of(longint dfe_index);
    return dfe_origin + 10 * dfe_index;
  endfunction

  function automatic void data_symbol(longint t, output int si, output int sq);
    longint h;
    for (int p = 0; p < 4; p++)
      if (pilot_length[p] > 0 && t >= pilot_start[p] && t < pilot_start[p] + pilot_length[p]) begin
        si = pilot_i[p][t - pilot_start[p]] ? -1 : 1;
        sq = pilot_q[p][t - pilot_start[p]] ? -1 : 1;
        return;
      end
    h = (t + 64'd77) * 64'h9E37_79B9_7F4A_7C15;
    h = h ^ (h >> 29);
    si = h[33] ? -1 : 1;
    sq = h[41] ? -1 : 1;
  endfunction

  function automatic bit in_pilot(longint t);
    for (int p = 0; p < 4; p++)
      if (pilot_length[p] > 0 && t >= pilot_start[p] && t < pilot_start[p] + pilot_length[p])
        return 1;
    return 0;
  endfunction

  function automatic int to_16(real value);
    longint v;
    v = longint'($floor(value + 0.5));
    if (v > 32767)
      v = 32767;
    if (v < -32768)
      v = -32768;
    return int'(v);
  endfunction

  function automatic bit [31:0] antenna_sample(int a, longint m);
    int si;
    int sq;
    real angle;
    real c;
    real s;
    real xi;
    real xq;
    data_symbol(m - skew_true[a], si, sq);
    angle = 2.0 * 3.14159265358979323846 *
            (channel_phase[a] + channel_freq[a] * m + 0.5 * channel_drift[a] * m * m);
    c = $cos(angle);
    s = $sin(angle);
    xi = channel_gain[a] * (si * c - sq * s) + noise * (real'(drive_word()) / 4294967296.0 - 0.5);
    xq = channel_gain[a] * (si * s + sq * c) + noise * (real'(drive_word()) / 4294967296.0 - 0.5);
    // the pilot of one antenna at full scale and unrotated, so the derotator saturates inside its windows
    if (a == full_scale_pilot && in_pilot(m - skew_true[a])) begin
      xi = 32767.0 * si;
      xq = 32767.0 * sq;
    end
    if (full_scale_every > 0 && drive_range(1, full_scale_every) == 1) begin
      xi = (drive_word() & 1) ? 32767.0 : -32768.0;
      xq = (drive_word() & 1) ? 32767.0 : -32768.0;
    end
    return {16'(to_16(xq)), 16'(to_16(xi))};
  endfunction

  function automatic void start_pilot(longint m);
    int state;
    int p;
    p = pilot_next;
    pilot_next = (pilot_next + 1) % 4;
    pilot_start[p] = m;
    pilot_length[p] = dfe_window;
    state = dfe_seed;
    for (int j = 0; j < 256; j++) begin
      pilot_i[p][j] = state[0];
      pilot_q[p][j] = state[1];
      state = lfsr_next(state);
    end
  endfunction

  function automatic int slot_of(int a);
    if (a == moved_antenna && dfe_period >= moved_period)
      return moved_slot;
    return slot[a];
  endfunction

  // upstream value that takes the 27-bit sum to the aimed limit, where the own sum allows it
  function automatic longint aimed_input(longint own, int aim);
    bit upward;
    upward = drive_word() & 1;
    if (own > 0)
      upward = 1;
    if (own < 0)
      upward = 0;
    case (aim)
      AIM_EDGE:
        return (upward ? SUM_TOP : SUM_BOTTOM) - own;
      AIM_OVER:
        if (own == 0)
          return upward ? SUM_TOP : SUM_BOTTOM;
        else
          return (upward ? SUM_TOP + 1 : SUM_BOTTOM - 1) - own;
      default:
        return drive_range(-(1 << 23), 1 << 23);
    endcase
  endfunction

  function automatic int own_beam_of(longint out_cycle);
    longint slot;
    slot = (out_cycle - model.align_cycle - model.lag_copy) % 10;
    return int'(slot < 0 ? slot + 10 : slot);
  endfunction

  // The own sum of the beat that leaves four cycles later is known to the model now,
  // because its samples were written some 258 periods ago.
  function automatic void aim_cascade(longint k, output bit valid);
    longint out_cycle;
    longint relative;
    int beam;
    int tau;
    int count;
    int plan_i;
    int plan_q;
    longint own_i [9];
    longint own_q [9];
    out_cycle = k + 4;
    valid = 0;

    // passed through: upstream sums at the 26-bit limits
    if (!(model.aligned && model.combine_copy && model.reg_combine)) begin
      if (pass_at_limits) begin
        valid = drive_range(1, 8) > 1;
        cas_in_beam = 3'(drive_word());
        cas_in_i = 26'(drive_word() & 1 ? SUM_TOP : SUM_BOTTOM);
        cas_in_q = 26'(drive_word() & 1 ? SUM_TOP : SUM_BOTTOM);
      end
      return;
    end

    beam = own_beam_of(out_cycle);
    if (beam >= 8)
      return;
    relative = out_cycle - model.align_cycle;
    tau = int'((relative - model.lag_copy - beam) / 10) - 258;
    count = model.own_sums(tau, beam, own_i, own_q);
    plan_i = aim_i[beam];
    plan_q = aim_q[beam];
    if (out_cycle >= shot_from && out_cycle <= shot_to) begin
      plan_i = shot_i[beam];
      plan_q = shot_q[beam];
    end
    if (count != 1 || out_cycle == wrong_beam_cycle) begin
      plan_i = AIM_QUIET;
      plan_q = AIM_QUIET;
    end
    valid = 1;
    cas_in_beam = 3'(beam);
    if (out_cycle == wrong_beam_cycle)
      cas_in_beam = 3'(beam + 1);
    cas_in_i = 26'(aimed_input(own_i[0], plan_i));
    cas_in_q = 26'(aimed_input(own_q[0], plan_q));
  endfunction

  // one interval of stimulus
  task automatic drive();
    longint k;
    int beam;
    bit valid;
    k = cycle;
    dfe_period = (k - dfe_origin) >= 0 ? (k - dfe_origin) / 10 : -1;
    dfe_phase = (k - dfe_origin) >= 0 ? int'((k - dfe_origin) % 10) : 0;

    // strobe, with the DFE's skews following the registers from this symbol on
    sym_strobe = 0;
    sym_pilot = drive_word() & 1;
    sym_set = 5'(drive_word());
    if (strobe_on && dfe_phase == 0 && dfe_period == next_strobe) begin
      sym_strobe = 1;
      sym_pilot = (symbol_index % pilot_every) == 0;
      sym_set = 5'(set_sequence[symbol_index % set_count]);
      if (skew_change) begin
        for (int a = 0; a < 8; a++)
          skew_true[a] = skew_next[a];
        skew_change = 0;
      end
      if (sym_pilot)
        start_pilot(dfe_period);
      symbol_index++;
      next_strobe = next_strobe + symbol_length;
      last_strobe_cycle = k;
    end
    if (k == extra_strobe_cycle) begin
      sym_strobe = 1;
      sym_pilot = 1;
    end

    // sample
    s_axis_tvalid = 0;
    s_axis_tuser = 3'(drive_word());
    s_axis_tdata = drive_word();
    if (dfe_period >= 0) begin
      for (int a = 0; a < 8; a++)
        if (slot_of(a) == dfe_phase && !(a == missing_antenna && dfe_period == missing_period)) begin
          s_axis_tvalid = 1;
          s_axis_tuser = 3'(a);
          s_axis_tdata = antenna_sample(a, dfe_period);
        end
      if (dfe_period == repeat_period && dfe_phase == repeat_phase) begin
        s_axis_tvalid = 1;
        s_axis_tuser = 3'(repeat_antenna);
        s_axis_tdata = antenna_sample(repeat_antenna, dfe_period);
      end
    end

    // cascade: the upstream slice runs its beams four cycles ahead of this one
    valid = 0;
    cas_in_beam = 3'(drive_word());
    cas_in_i = 26'(drive_word());
    cas_in_q = 26'(drive_word());
    if (cascade_mode == CASCADE_UPSTREAM && dfe_period >= 0) begin
      beam = (dfe_phase - cascade_lag + 4 + 40) % 10;
      if (beam < 8) begin
        valid = drive_range(1, 100) > cascade_gap_percent;
        cas_in_beam = 3'(beam);
        if (drive_range(1, 100) <= cascade_wrong_percent)
          cas_in_beam = 3'(beam + drive_range(1, 7));
      end else begin
        valid = drive_range(1, 100) <= cascade_extra_percent;
      end
      cas_in_i = 26'(drive_range(-cascade_range, cascade_range));
      cas_in_q = 26'(drive_range(-cascade_range, cascade_range));
    end else if (cascade_mode == CASCADE_AIMED && dfe_period >= 0) begin
      aim_cascade(k, valid);
    end
    cas_in_valid = valid;
    cascade_valid_ring[k % 64] = cas_in_valid;
    cascade_beam_ring[k % 64] = cas_in_beam;
    cascade_i_ring[k % 64] = cas_in_i;
    cascade_q_ring[k % 64] = cas_in_q;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      drive();
    end
  end

  // ------------------------------------------------------------------
  // output check, in mid-cycle

  longint  beats_checked = 0;
  longint  own_beats = 0;
  longint  own_nonzero = 0;
  longint  pass_beats = 0;
  longint  zero_beats = 0;
  longint  rate_from = 64'h3FFF_FFFF_FFFF_FFFF;
  longint  rate_beats = 0;
  longint  rate_mark_beats = 0;
  longint  rate_mark_cycles = 0;
  realtime rate_start_time = 0;
  realtime rate_mark_time = 0;
  int      cascade_latency_max = 0;
  int      cascade_latency_min = 1000;
  longint  cascade_latency_count = 0;
  longint  beats_fitting_neither = 0;

  // clamped beats as the outputs show them, and sums that met a limit exactly
  longint  saturation_cycle [8] = '{default: -1};
  longint  saturation_count [8] = '{default: 0};
  longint  limit_hits [2][4] = '{'{default: 0}, '{default: 0}};

  function automatic int limit_index(longint sum);
    if (sum == SUM_TOP)
      return 0;
    if (sum == SUM_TOP + 1)
      return 1;
    if (sum == SUM_BOTTOM)
      return 2;
    if (sum == SUM_BOTTOM - 1)
      return 3;
    return -1;
  endfunction

  function automatic void note_saturation(longint c, int beam, longint sum_i, longint sum_q);
    int index;
    index = limit_index(sum_i);
    if (index >= 0)
      limit_hits[0][index]++;
    index = limit_index(sum_q);
    if (index >= 0)
      limit_hits[1][index]++;
    if (sum_i > SUM_TOP || sum_i < SUM_BOTTOM || sum_q > SUM_TOP || sum_q < SUM_BOTTOM) begin
      saturation_cycle[beam] = c;
      saturation_count[beam]++;
    end
  endfunction

  function automatic bit is_zero_beat();
    return !cas_out_valid && cas_out_beam == 0 && cas_out_i == 0 && cas_out_q == 0;
  endfunction

  // the reset synchronizers may act a cycle or two from the model's count
  function automatic bit reset_near(longint c);
    return (c - model.core_pin_fall >= 0 && c - model.core_pin_fall <= 8) ||
           (c - model.core_pin_rise >= 0 && c - model.core_pin_rise <= 12);
  endfunction

  function automatic string beat_text();
    return $sformatf("valid %0d beam %0d i %0d q %0d", cas_out_valid, cas_out_beam,
                     signed_field(cas_out_i, 26), signed_field(cas_out_q, 26));
  endfunction

  // whether the output fits one predicted beat, and the own sums of that beat
  function automatic bit beat_fits(beat_t beat, output bit own_hit, output int count,
                                   output longint own_i [9], output longint own_q [9], output string expected);
    bit ok;
    longint out_i;
    longint out_q;
    ok = 0;
    own_hit = 0;
    expected = "";
    count = 0;
    if (beat.any)
      ok = 1;
    if (beat.zero) begin
      ok = ok || is_zero_beat();
      expected = {expected, " zeros"};
    end
    if (beat.pass) begin
      if (cas_out_valid == beat.pass_valid && cas_out_beam == beat.pass_beam &&
          cas_out_i == beat.pass_i && cas_out_q == beat.pass_q)
        ok = 1;
      expected = {expected, $sformatf(" passed (valid %0d beam %0d i %0d q %0d)", beat.pass_valid, beat.pass_beam,
                                      signed_field(beat.pass_i, 26), signed_field(beat.pass_q, 26))};
    end
    if (beat.idle) begin
      ok = ok || !cas_out_valid;
      expected = {expected, " no beat"};
    end
    if (beat.own) begin
      count = model.beat_sums(beat, own_i, own_q);
      for (int k = 0; k < count; k++) begin
        out_i = sat(beat.cas_i + own_i[k], 26);
        out_q = sat(beat.cas_q + own_q[k], 26);
        if (cas_out_valid && cas_out_beam == beat.beam &&
            signed_field(cas_out_i, 26) == out_i && signed_field(cas_out_q, 26) == out_q) begin
          ok = 1;
          own_hit = 1;
        end
        expected = {expected, $sformatf(" beam %0d of aligned time %0d (i %0d q %0d)", beat.beam, beat.tau, out_i, out_q)};
      end
    end
    return ok;
  endfunction

  function automatic string lag_text(int index, bit [1:0] live);
    return $sformatf(" on lag %0d%s:", model.candidate_lag[index], live[index] ? "" : " (ruled out)");
  endfunction

  task automatic check_output();
    beat_t beat;
    beat_t old_beat;
    longint c;
    bit ok;
    bit old_ok;
    bit own_hit;
    bit old_hit;
    bit [1:0] live;
    int count;
    int old_count;
    longint own_i [9];
    longint own_q [9];
    longint old_i [9];
    longint old_q [9];
    string expected;
    string old_expected;
    c = cycle;
    beat = model.prediction[c % 16];
    ok = beat_fits(beat, own_hit, count, own_i, own_q, expected);
    if (!ok && reset_near(c) && !cas_out_valid)
      ok = 1;

    // both lags stand: the beat must fit one that every earlier beat of the period fitted
    if (beat.two_lags) begin
      old_beat = model.prediction_old[c % 16];
      old_ok = beat_fits(old_beat, old_hit, old_count, old_i, old_q, old_expected);
      if (!old_ok && reset_near(c) && !cas_out_valid)
        old_ok = 1;
      live = model.candidate_live;
      if (!ok && !old_ok)
        beats_fitting_neither++;
      expected = {lag_text(0, live), expected, " or", lag_text(1, live), old_expected};
      if (old_ok && live[1] && !(ok && live[0])) begin
        beat = old_beat;
        own_hit = old_hit;
        count = old_count;
        own_i = old_i;
        own_q = old_q;
      end
      ok = model.narrow_lags(c, ok, old_ok);
      own_hit = own_hit && ok;
    end
    if (!ok)
      fail($sformatf("cycle %0d: cas_out %s, expected%s", c, beat_text(), expected));

    beats_checked++;
    if (beat.own && !beat.pass && beat.tau >= 0)
      group_beat(beat.tau, beat.beam, count, beat.cas_i, beat.cas_q, own_i[0], own_q[0]);
    if (own_hit && !beat.pass) begin
      own_beats++;
      if (count == 1 && (own_i[0] != 0 || own_q[0] != 0))
        own_nonzero++;
      if (count == 1)
        measure_cascade(c, beat.beam, own_i[0], own_q[0]);
    end else if (beat.pass && !beat.own && ok) begin
      pass_beats++;
    end else if (beat.zero && ok) begin
      zero_beats++;
    end
    if (own_hit && !beat.pass && count == 1)
      note_saturation(c, beat.beam, beat.cas_i + own_i[0], beat.cas_q + own_q[0]);

    // output rate over whole periods
    if (c == rate_from)
      rate_start_time = $realtime;
    if (c >= rate_from && (c - rate_from) % 10 == 0) begin
      rate_mark_time = $realtime;
      rate_mark_beats = rate_beats;
      rate_mark_cycles = c - rate_from;
    end
    if (c >= rate_from && cas_out_valid)
      rate_beats++;
  endtask

  // find the cas_in beat that this beat carries
  function automatic void measure_cascade(longint c, int beam, longint own_i, longint own_q);
    longint carried_i;
    longint carried_q;
    longint u;
    carried_i = signed_field(cas_out_i, 26) - own_i;
    carried_q = signed_field(cas_out_q, 26) - own_q;
    if (signed_field(cas_out_i, 26) >= 33554431 || signed_field(cas_out_i, 26) <= -33554432)
      return;
    if (signed_field(cas_out_q, 26) >= 33554431 || signed_field(cas_out_q, 26) <= -33554432)
      return;
    if (carried_i == 0 && carried_q == 0)
      return;
    for (int back = 1; back <= 16; back++) begin
      u = c - back;
      if (cascade_valid_ring[u % 64] && cascade_beam_ring[u % 64] == beam &&
          signed_field(cascade_i_ring[u % 64], 26) == carried_i &&
          signed_field(cascade_q_ring[u % 64], 26) == carried_q) begin
        if (back > cascade_latency_max)
          cascade_latency_max = back;
        if (back < cascade_latency_min)
          cascade_latency_min = back;
        cascade_latency_count++;
        return;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // loop latency at the ports: after each loop update, the first sample of the
  // antenna that the beams show derotated with the new state rather than the old.
  // The k-th samples after the windows of all antennas meet in one aligned time,
  // so the eight beams of that time are matched against every old/new choice.

  typedef struct {
    bit     active;
    int     antenna;
    longint last_pilot;
    int     dphase;
    int     count;
    longint arrival [6];
    int     tau [6];
    int     theta_old [6];
    int     raw_i [6];
    int     raw_q [6];
    int     shows [6];
    bit     broken;
  } probe_t;

  localparam int SHOWS_UNKNOWN = 0;
  localparam int SHOWS_OLD = 1;
  localparam int SHOWS_NEW = 2;
  localparam int SHOWS_NEITHER = 3;

  probe_t probes [32];
  int     probe_of [8] = '{default: -1};
  int     probe_next = 0;
  int     loop_latency_worst = 0;
  int     loop_latency_count [8] = '{default: 0};
  int     probes_unclear = 0;

  // the beams of one aligned time as the design gave them
  int     group_tau = -1;
  int     group_beams = 0;
  bit     group_usable = 0;
  bit     group_valid [8];
  longint group_out_i [8];
  longint group_out_q [8];
  longint group_cas_i [8];
  longint group_cas_q [8];
  longint group_own_i [8];
  longint group_own_q [8];

  initial
    for (int p = 0; p < 32; p++)
      probes[p] = '{default: 0};

  // follow the model's record of each antenna's latest update
  function automatic void take_probes();
    int p;
    int n;
    for (int a = 0; a < 8; a++) begin
      if (!model.update_record[a].valid)
        continue;
      p = probe_of[a];
      if (p < 0 || probes[p].last_pilot != model.update_record[a].last_pilot_cycle) begin
        p = probe_next;
        probe_next = (probe_next + 1) % 32;
        probe_of[a] = p;
        probes[p] = '{default: 0};
        probes[p].active = 1;
        probes[p].antenna = a;
        probes[p].last_pilot = model.update_record[a].last_pilot_cycle;
        probes[p].dphase = model.update_record[a].dphase;
      end
      while (probes[p].count < model.update_record[a].count) begin
        n = probes[p].count;
        probes[p].arrival[n] = model.update_record[a].arrival[n];
        probes[p].tau[n] = model.update_record[a].sample_period[n] - model.skew_at(a, model.update_record[a].sample_period[n]);
        if (model.skew_at(a, probes[p].tau[n]) != model.skew_at(a, model.update_record[a].sample_period[n]))
          probes[p].broken = 1;
        probes[p].theta_old[n] = model.update_record[a].theta_old[n];
        probes[p].raw_i[n] = model.update_record[a].raw_i[n];
        probes[p].raw_q[n] = model.update_record[a].raw_q[n];
        probes[p].count++;
      end
    end
  endfunction

  function automatic void group_beat(int tau, int beam, int candidates, longint cas_i, longint cas_q,
                                     longint own_i, longint own_q);
    if (tau != group_tau) begin
      group_tau = tau;
      group_beams = 0;
      group_usable = 1;
    end
    group_valid[beam] = cas_out_valid && cas_out_beam == beam;
    group_out_i[beam] = signed_field(cas_out_i, 26);
    group_out_q[beam] = signed_field(cas_out_q, 26);
    group_cas_i[beam] = cas_i;
    group_cas_q[beam] = cas_q;
    group_own_i[beam] = own_i;
    group_own_q[beam] = own_q;
    group_usable = group_usable && candidates == 1;
    group_beams++;
    if (group_beams == 8) begin
      if (group_usable)
        judge_group(tau);
      group_tau = -1;
    end
  endfunction

  function automatic void judge_group(int tau);
    int probe_index [8];
    int sample_index [8];
    longint delta_old_i [8][8];
    longint delta_old_q [8][8];
    longint delta_new_i [8][8];
    longint delta_new_q [8][8];
    int members;
    int a;
    int p;
    int k;
    int si;
    int sq;
    int yi;
    int yq;
    int old_i;
    int old_q;
    int new_i;
    int new_q;
    bit [15:0] weight;
    longint pi;
    longint pq;
    longint p_old_i;
    longint p_old_q;
    longint p_new_i;
    longint p_new_q;
    longint sum_i;
    longint sum_q;
    bit fits;
    bit [7:0] seen_zero;
    bit [7:0] seen_one;
    int fitting;

    // probe samples that fall in this aligned time, one per antenna at most
    members = 0;
    for (p = 0; p < 32; p++) begin
      if (!probes[p].active || members == 8)
        continue;
      for (k = 0; k < probes[p].count; k++)
        if (probes[p].tau[k] == tau && probes[p].shows[k] == SHOWS_UNKNOWN) begin
          probe_index[members] = p;
          sample_index[members] = k;
          members++;
          break;
        end
    end
    if (members == 0)
      return;

    // each member's lane product change from the model's sample, per beam
    for (int j = 0; j < members; j++) begin
      p = probe_index[j];
      k = sample_index[j];
      a = probes[p].antenna;
      model.aligned_sample(a, tau, si, sq);
      derotate(probes[p].raw_i[k], probes[p].raw_q[k], probes[p].theta_old[k], yi, yq);
      old_i = round12(yi);
      old_q = round12(yq);
      derotate(probes[p].raw_i[k], probes[p].raw_q[k], (probes[p].theta_old[k] + probes[p].dphase) & 'hFFFFFF, yi, yq);
      new_i = round12(yi);
      new_q = round12(yq);
      for (int b = 0; b < 8; b++) begin
        if (!model.weight_of(a, tau, b, weight))
          probes[p].broken = 1;
        model.lane_product(si, sq, weight, pi, pq);
        model.lane_product(old_i, old_q, weight, p_old_i, p_old_q);
        model.lane_product(new_i, new_q, weight, p_new_i, p_new_q);
        delta_old_i[j][b] = p_old_i - pi;
        delta_old_q[j][b] = p_old_q - pq;
        delta_new_i[j][b] = p_new_i - pi;
        delta_new_q[j][b] = p_new_q - pq;
      end
    end

    // every old/new choice that gives all eight beams
    seen_zero = 0;
    seen_one = 0;
    fitting = 0;
    for (int choice = 0; choice < (1 << members); choice++) begin
      fits = 1;
      for (int b = 0; b < 8 && fits; b++) begin
        sum_i = group_cas_i[b] + group_own_i[b];
        sum_q = group_cas_q[b] + group_own_q[b];
        for (int j = 0; j < members; j++) begin
          sum_i = sum_i + (choice[j] ? delta_new_i[j][b] : delta_old_i[j][b]);
          sum_q = sum_q + (choice[j] ? delta_new_q[j][b] : delta_old_q[j][b]);
        end
        fits = group_valid[b] && sat(sum_i, 26) == group_out_i[b] && sat(sum_q, 26) == group_out_q[b];
      end
      if (fits) begin
        fitting++;
        seen_one = seen_one | 8'(choice);
        seen_zero = seen_zero | ~8'(choice);
      end
    end
    for (int j = 0; j < members; j++) begin
      p = probe_index[j];
      k = sample_index[j];
      if (fitting == 0)
        probes[p].shows[k] = SHOWS_NEITHER;
      else if (seen_one[j] && !seen_zero[j])
        probes[p].shows[k] = SHOWS_NEW;
      else if (seen_zero[j] && !seen_one[j])
        probes[p].shows[k] = SHOWS_OLD;
      else
        probes[p].shows[k] = SHOWS_NEITHER;
      if (probes[p].count == 6 && k == 5 || probes[p].shows[k] != SHOWS_OLD)
        close_probe(p);
    end
  endfunction

  function automatic void close_probe(int p);
    int latency;
    probes[p].active = 0;
    latency = -1;
    for (int k = 0; k < probes[p].count; k++) begin
      if (probes[p].shows[k] == SHOWS_NEW) begin
        latency = int'(probes[p].arrival[k] - probes[p].last_pilot);
        break;
      end
      if (probes[p].shows[k] != SHOWS_OLD)
        break;
    end
    if (latency < 0 || probes[p].broken) begin
      probes_unclear++;
      return;
    end
    loop_latency_count[probes[p].antenna]++;
    if (latency > loop_latency_worst)
      loop_latency_worst = latency;
  endfunction

  // ------------------------------------------------------------------
  // mid-cycle sampling

  always @(negedge clk) begin
    seen_axil_low = !axil_clk;
    seen_awready = s_axil_awready;
    seen_wready = s_axil_wready;
    seen_bvalid = s_axil_bvalid;
    seen_bresp = s_axil_bresp;
    seen_arready = s_axil_arready;
    seen_rvalid = s_axil_rvalid;
    seen_rdata = s_axil_rdata;
    seen_rresp = s_axil_rresp;
    if (cycle >= 0) begin
      take_probes();
      check_output();
    end
  end

  // ------------------------------------------------------------------
  // AXI4-Lite master, driven a quarter period after each edge of axil_clk

  int     bready_hold = 0;
  int     writes_taken = 0;
  int     accesses_done = 0;
  int     ready_wait = 0;
  int     weight_wait_worst = 0;

  task automatic axil_step();
    @(posedge axil_clk);
    #(period_ns / 4.0);
  endtask

  task automatic axil_idle();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
  endtask

  // resp 3 marks an access dropped by axil_rst_n
  task automatic axil_write(input bit [12:0] addr, input bit [31:0] data, output bit [1:0] resp);
    int waited;
    int hold;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    waited = 0;
    resp = 2'b11;
    forever begin
      axil_step();
      if (!axil_rst_n) begin
        axil_idle();
        accesses_done++;
        return;
      end
      if (seen_awready && seen_wready)
        break;
      if (++waited > 400) begin
        fail($sformatf("cycle %0d: no AWREADY for a write to 0x%03h", cycle, addr));
        axil_idle();
        accesses_done++;
        return;
      end
    end
    ready_wait = waited;
    writes_taken++;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_awaddr = 13'(random_word());
    s_axil_wdata = random_word();
    hold = bready_hold;
    s_axil_bready = hold == 0;
    waited = 0;
    forever begin
      axil_step();
      if (!axil_rst_n) begin
        axil_idle();
        accesses_done++;
        return;
      end
      if (seen_bvalid && s_axil_bready)
        break;
      if (hold > 0 && (seen_bvalid || !rst_n))
        hold--;
      s_axil_bready = hold == 0;
      if (++waited > 400) begin
        fail($sformatf("cycle %0d: no BVALID for a write to 0x%03h", cycle, addr));
        axil_idle();
        accesses_done++;
        return;
      end
    end
    resp = seen_bresp;
    if (addr[12] && bready_hold == 0 && waited > weight_wait_worst)
      weight_wait_worst = waited;
    s_axil_bready = 0;
    accesses_done++;
  endtask

  task automatic axil_read(input bit [12:0] addr, output bit [31:0] data, output bit [1:0] resp);
    int waited;
    int hold;
    s_axil_araddr = addr;
    s_axil_arvalid = 1;
    waited = 0;
    resp = 2'b11;
    data = 0;
    forever begin
      axil_step();
      if (!axil_rst_n) begin
        axil_idle();
        accesses_done++;
        return;
      end
      if (seen_arready)
        break;
      if (++waited > 400) begin
        fail($sformatf("cycle %0d: no ARREADY for a read of 0x%03h", cycle, addr));
        axil_idle();
        accesses_done++;
        return;
      end
    end
    ready_wait = waited;
    s_axil_arvalid = 0;
    s_axil_araddr = 13'(random_word());
    hold = bready_hold;
    s_axil_rready = hold == 0;
    waited = 0;
    forever begin
      axil_step();
      if (!axil_rst_n) begin
        axil_idle();
        accesses_done++;
        return;
      end
      if (seen_rvalid && s_axil_rready)
        break;
      if (hold > 0 && (seen_rvalid || !rst_n))
        hold--;
      s_axil_rready = hold == 0;
      if (++waited > 400) begin
        fail($sformatf("cycle %0d: no RVALID for a read of 0x%03h", cycle, addr));
        axil_idle();
        accesses_done++;
        return;
      end
    end
    data = seen_rdata;
    resp = seen_rresp;
    if (addr[12] && bready_hold == 0 && waited > weight_wait_worst)
      weight_wait_worst = waited;
    s_axil_rready = 0;
    accesses_done++;
  endtask

  // address and data presented some axil_clk cycles apart, either way round
  task automatic write_split(input bit [12:0] addr, input bit [31:0] data, input int data_later);
    int steps;
    int waited;
    steps = 0;
    waited = 0;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_awvalid = data_later >= 0;
    s_axil_wvalid = data_later <= 0;
    forever begin
      axil_step();
      if (s_axil_awvalid && s_axil_wvalid && seen_awready && seen_wready)
        break;
      steps++;
      if (steps >= (data_later < 0 ? -data_later : data_later)) begin
        s_axil_awvalid = 1;
        s_axil_wvalid = 1;
      end
      if (++waited > 400) begin
        fail($sformatf("cycle %0d: a split write to 0x%03h was not taken", cycle, addr));
        break;
      end
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    do begin
      axil_step();
      waited++;
    end while (!seen_bvalid && waited < 800);
    if (seen_bresp != 2'b00)
      fail($sformatf("cycle %0d: a split write to 0x%03h answered %0d", cycle, addr, seen_bresp));
    s_axil_bready = 0;
    accesses_done++;
  endtask

  task automatic write_expect(input bit [12:0] addr, input bit [31:0] data, input bit [1:0] expected);
    bit [1:0] resp;
    axil_write(addr, data, resp);
    if (resp != expected)
      fail($sformatf("cycle %0d: write of 0x%08h to 0x%03h answered %0d, expected %0d", cycle, data, addr, resp, expected));
  endtask

  task automatic read_expect(input bit [12:0] addr, input bit [31:0] expected, input bit [1:0] expected_resp);
    bit [31:0] data;
    bit [1:0] resp;
    axil_read(addr, data, resp);
    if (resp != expected_resp || data != expected)
      fail($sformatf("cycle %0d: read of 0x%03h gave %0d 0x%08h, expected %0d 0x%08h",
                     cycle, addr, resp, data, expected_resp, expected));
  endtask

  task automatic read_register(input bit [12:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    axil_read(addr, data, resp);
    if (resp != 2'b00)
      fail($sformatf("cycle %0d: read of 0x%03h answered %0d", cycle, addr, resp));
  endtask

  // a write and a read presented together to an idle front end: the write goes first
  task automatic write_and_read(input bit [12:0] write_addr, input bit [31:0] data, input bit [12:0] read_addr,
                                output bit [31:0] read_data);
    bit write_done;
    int waited;
    s_axil_awaddr = write_addr;
    s_axil_wdata = data;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    s_axil_araddr = read_addr;
    s_axil_arvalid = 1;
    write_done = 0;
    waited = 0;
    read_data = 0;
    forever begin
      axil_step();
      if (s_axil_arvalid && seen_arready) begin
        if (!write_done)
          fail($sformatf("cycle %0d: the read went ahead of the write presented with it", cycle));
        s_axil_arvalid = 0;
        s_axil_rready = 1;
      end else if (s_axil_awvalid && seen_awready && seen_wready) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_bready = 1;
      end else if (s_axil_bready && seen_bvalid) begin
        if (seen_bresp != 2'b00)
          fail($sformatf("cycle %0d: the write presented with a read answered %0d", cycle, seen_bresp));
        s_axil_bready = 0;
        write_done = 1;
      end else if (s_axil_rready && seen_rvalid) begin
        read_data = seen_rdata;
        s_axil_rready = 0;
        break;
      end
      if (++waited > 800) begin
        fail($sformatf("cycle %0d: the write and read presented together did not finish", cycle));
        break;
      end
    end
    axil_idle();
    accesses_done++;
  endtask

  // ------------------------------------------------------------------
  // register map, and writes kept clear of the per-symbol copy

  localparam bit [12:0] IDENT = 13'h000;
  localparam bit [12:0] CONTROL = 13'h004;
  localparam bit [12:0] LOOP_GAIN = 13'h008;
  localparam bit [12:0] PILOT = 13'h00C;
  localparam bit [12:0] CASCADE = 13'h010;
  localparam bit [12:0] SKEW_LO = 13'h014;
  localparam bit [12:0] SKEW_HI = 13'h018;
  localparam bit [12:0] STATUS = 13'h100;
  localparam bit [12:0] NCO_FREQ = 13'h140;

  localparam bit [5:0] TUSER_RANGE = 6'h01;
  localparam bit [5:0] ANTENNA_MISSING = 6'h02;
  localparam bit [5:0] ANTENNA_REPEATED = 6'h04;
  localparam bit [5:0] STROBE_ERROR = 6'h08;
  localparam bit [5:0] CASCADE_ERROR = 6'h10;
  localparam bit [5:0] WINDOW_OVERRUN = 6'h20;

  function automatic longint next_strobe_in();
    if (!strobe_on)
      return 64'h3FFF_FFFF_FFFF_FFFF;
    return strobe_cycle_of(next_strobe) - cycle;
  endfunction

  task automatic wait_cycles(input longint n);
    repeat (n) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_until(input longint c);
    while (cycle < c)
      @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // wait for a point with no strobe and no window end close by
  task automatic quiet_point(input int margin);
    forever begin
      if (next_strobe_in() >= margin && cycle - last_strobe_cycle >= 40 &&
          model.next_window_end() - cycle >= margin && cycle - model.last_window_end() >= 48 &&
          extra_strobe_cycle < cycle)
        break;
      wait_cycles(10);
    end
  endtask

  task automatic symbol_write(input bit [12:0] addr, input bit [31:0] data);
    while (next_strobe_in() < 200 || cycle - last_strobe_cycle < 8)
      wait_cycles(20);
    write_expect(addr, data, 2'b00);
  endtask

  // weights
  task automatic write_weight(input int bank, input int index, input bit [63:0] word);
    bit [12:0] base;
    base = 13'h1000 | 13'(bank << 11) | 13'(index << 3);
    write_expect(base, word[31:0], 2'b00);
    write_expect(base | 13'h4, word[63:32], 2'b00);
  endtask

  function automatic bit [12:0] weight_address(int bank, int set, int beam, int half);
    return 13'h1000 | 13'(bank << 11) | 13'((set * 8 + beam) << 3) | 13'(half << 2);
  endfunction

  function automatic bit [63:0] random_weights();
    bit [63:0] word;
    for (int m = 0; m < 8; m++) begin
      word[8 * m +: 8] = 8'(random_word());
      if (random_range(1, 16) == 1)
        word[8 * m +: 8] = (random_word() & 1) ? 8'h80 : 8'h7F;
    end
    return word;
  endfunction

  task automatic program_set(input int set);
    for (int beam = 0; beam < 8; beam++)
      for (int bank = 0; bank < 2; bank++)
        write_weight(bank, set * 8 + beam, random_weights());
  endtask

  // ------------------------------------------------------------------
  // bring-up

  int     idle_slot_a = 8;
  int     idle_slot_b = 9;
  longint align_cycle = 0;

  task automatic channel_setup();
    int order [10];
    int pick;
    int held;
    for (int i = 0; i < 10; i++)
      order[i] = i;
    for (int i = 9; i > 0; i--) begin
      pick = random_range(0, i);
      held = order[i];
      order[i] = order[pick];
      order[pick] = held;
    end
    for (int a = 0; a < 8; a++) begin
      slot[a] = order[a];
      channel_phase[a] = random_unit();
      channel_freq[a] = (random_unit() - 0.5) * 2.0e-4;
      channel_drift[a] = (random_unit() - 0.5) * 2.0e-10;
      channel_gain[a] = 4000.0 + 3000.0 * random_unit();
    end
    $display("slots %0d %0d %0d %0d %0d %0d %0d %0d, idle %0d %0d", slot[0], slot[1], slot[2], slot[3],
             slot[4], slot[5], slot[6], slot[7], order[8], order[9]);
    idle_slot_a = order[8];
    idle_slot_b = order[9];
  endtask

  task automatic set_skews(input int s0, input int s1, input int s2, input int s3,
                           input int s4, input int s5, input int s6, input int s7);
    skew_true[0] = s0;
    skew_true[1] = s1;
    skew_true[2] = s2;
    skew_true[3] = s3;
    skew_true[4] = s4;
    skew_true[5] = s5;
    skew_true[6] = s6;
    skew_true[7] = s7;
  endtask

  function automatic bit [31:0] skew_word(int first);
    return {8'(skew_true[first + 3]), 8'(skew_true[first + 2]), 8'(skew_true[first + 1]), 8'(skew_true[first])};
  endfunction

  function automatic bit [31:0] next_skew_word(int first);
    return {8'(skew_next[first + 3]), 8'(skew_next[first + 2]), 8'(skew_next[first + 1]), 8'(skew_next[first])};
  endfunction

  function automatic bit [31:0] control_word(bit [7:0] loop_enable, bit combine);
    return {16'h0, loop_enable, 7'h0, combine};
  endfunction

  task automatic write_symbol_registers(input int lag, input int window, input int kp, input int ki);
    write_expect(PILOT, {16'(dfe_seed), 8'h0, 8'(window - 1)}, 2'b00);
    write_expect(LOOP_GAIN, {20'h0, 4'(ki), 4'h0, 4'(kp)}, 2'b00);
    write_expect(CASCADE, 32'(lag), 2'b00);
    write_expect(SKEW_LO, skew_word(0), 2'b00);
    write_expect(SKEW_HI, skew_word(4), 2'b00);
  endtask

  // both resets, then the registers, the weights of the listed sets and the enables
  task automatic bring_up(input int lag, input int window, input int kp, input int ki,
                          input bit [7:0] loop_enable, input bit combine, input bit [31:0] sets);
    rst_n = 0;
    axil_rst_n = 0;
    axil_idle();
    wait_cycles(16);
    axil_step();
    rst_n = 1;
    axil_rst_n = 1;
    repeat (8)
      axil_step();
    dfe_window = window;
    cascade_lag = lag;
    write_symbol_registers(lag, window, kp, ki);
    for (int set = 0; set < 32; set++)
      if (sets[set])
        program_set(set);
    write_expect(CONTROL, control_word(loop_enable, combine), 2'b00);
    next_strobe = dfe_period + 3;
    strobe_on = 1;
    wait_until(strobe_cycle_of(next_strobe) + 1);
    align_cycle = last_strobe_cycle;
    $display("cycle %0d: aligning strobe", align_cycle);
  endtask

  // cycle at which the own sums of the strobe's aligned time leave
  function automatic longint hold_end(longint strobe);
    return strobe + 10 * 258 + 40;
  endfunction

  task automatic wait_strobes(input int count);
    longint target;
    target = strobe_cycle_of(next_strobe + longint'(count - 1) * symbol_length) + 1;
    wait_until(target);
  endtask

  // ------------------------------------------------------------------
  // status and frequency reads

  task automatic read_status(input string label, output bit [31:0] value);
    bit [1:0] resp;
    axil_read(STATUS, value, resp);
    $display("cycle %0d: STATUS %s = 0x%03h", cycle, label, value);
  endtask

  task automatic expect_status(input string label, input bit [5:0] must_set, input bit [5:0] must_clear);
    bit [31:0] value;
    read_status(label, value);
    if ((value[5:0] & must_set) != must_set || (value[5:0] & must_clear) != 0)
      fail($sformatf("cycle %0d: STATUS 0x%03h after %s, expected bits 0x%02h set and 0x%02h clear",
                     cycle, value, label, must_set, must_clear));
  endtask

  task automatic clear_status(input bit [5:0] bits);
    write_expect(STATUS, {26'h0, bits}, 2'b00);
  endtask

  task automatic report_frequencies(input string label, output real mean_error);
    bit [31:0] value;
    real target;
    real error;
    string line;
    mean_error = 0.0;
    line = "";
    for (int a = 0; a < 8; a++) begin
      read_register(NCO_FREQ + 13'(4 * a), value);
      target = (channel_freq[a] + channel_drift[a] * dfe_period) * 16777216.0;
      error = real'(signed'(value)) - target;
      if (error < 0)
        error = -error;
      mean_error = mean_error + error / 8.0;
      line = {line, $sformatf(" %6d/%6.0f", signed'(value), target)};
    end
    $display("cycle %0d: NCO_FREQ read/true %s:%s, mean error %.1f", cycle, label, line, mean_error);
  endtask

  task automatic report_angles(input string label);
    string line;
    line = "";
    for (int a = 0; a < 8; a++)
      line = {line, $sformatf(" %6d", model.last_angle[a])};
    $display("residual angle %s (model's detector, half a turn = 32768):%s", label, line);
  endtask

  // ------------------------------------------------------------------
  // workload: full rate with pilots on every symbol and the loops converging

  real first_error = 0.0;
  real last_error = 0.0;

  task automatic run_workload();
    real error;
    longint pilot_strobe;
    channel_setup();
    set_skews(3, 250, 17, 96, 0, 255, 140, 61);
    symbol_length = 345;
    pilot_every = 1;
    set_sequence = '{1, 6, 19, 30, 0, 0, 0, 0};
    set_count = 4;
    cascade_mode = CASCADE_UPSTREAM;
    cascade_range = 1 << 24;
    bring_up(0, 64, 0, 9, 8'hFF, 1, (1 << 1) | (1 << 6) | (1 << 19) | (1 << 30));
    rate_from = align_cycle + 10 * 262;
    for (int s = 0; s < 9; s++) begin
      pilot_strobe = last_strobe_cycle;
      wait_until(pilot_strobe + 10 * (255 + 64) + 60);
      report_angles($sformatf("after pilot %0d", s));
      report_frequencies($sformatf("after pilot %0d", s), error);
      if (s == 0)
        first_error = error;
      last_error = error;
      if (cycle > pilot_strobe + 10 * symbol_length)
        fail("the frequency reads ran past the next strobe");
      wait_until(pilot_strobe + 10 * symbol_length + 1);
    end
    wait_cycles(10 * 262);
  endtask

  task automatic finish_workload();
    real rate;
    int missing;
    rate = real'(rate_mark_beats) / ((rate_mark_time - rate_start_time) * 1.0e-3);
    $display("%0d beats over %0d whole periods", rate_mark_beats, rate_mark_cycles / 10);
    $display("FIGURE beam_rate_msps %.2f", rate);
    if (rate_mark_beats != 8 * (rate_mark_cycles / 10) || rate_mark_cycles < 10000)
      fail($sformatf("%0d beats over %0d periods, expected 8 a period", rate_mark_beats, rate_mark_cycles / 10));
    missing = 0;
    for (int a = 0; a < 8; a++)
      if (loop_latency_count[a] == 0)
        missing++;
    $display("loop updates traced at the outputs, by antenna: %0d %0d %0d %0d %0d %0d %0d %0d (too small to see: %0d)",
             loop_latency_count[0], loop_latency_count[1], loop_latency_count[2], loop_latency_count[3],
             loop_latency_count[4], loop_latency_count[5], loop_latency_count[6], loop_latency_count[7], probes_unclear);
    if (missing > 0)
      fail($sformatf("the loop update was not traced at the outputs for %0d antennas", missing));
    $display("FIGURE loop_latency_cycles %0d", loop_latency_worst);
    if (cascade_latency_count == 0)
      fail("no cascade beat was traced to the output");
    else if (cascade_latency_min != cascade_latency_max)
      fail($sformatf("cascade latency varies from %0d to %0d", cascade_latency_min, cascade_latency_max));
    $display("cascade beats traced %0d", cascade_latency_count);
    $display("FIGURE cascade_latency_cycles %0d", cascade_latency_max);
    $display("mean NCO frequency error: %.1f after the first pilot, %.1f after the last", first_error, last_error);
    if (!(last_error < 40.0 && last_error < first_error / 8.0))
      fail("the loops did not converge");
  endtask

  // ------------------------------------------------------------------
  // rst_n alone, in traffic at CASCADE_LAG 4

  task automatic run_reset_core();
    int taken;
    int done;
    bit [1:0] resp;
    bit [63:0] word;
    channel_setup();
    set_skews(12, 40, 0, 190, 77, 5, 150, 33);
    symbol_length = 262;
    set_sequence = '{2, 9, 0, 0, 0, 0, 0, 0};
    set_count = 2;
    cascade_mode = CASCADE_UPSTREAM;
    cascade_range = 1 << 24;
    cascade_gap_percent = 10;
    bring_up(4, 64, 0, 9, 8'hFF, 1, (1 << 2) | (1 << 9));
    wait_until(hold_end(align_cycle) + 400);

    // first pulse, with a weight write in flight
    quiet_point(120);
    word = random_weights();
    write_expect(weight_address(0, 2, 3, 0), word[31:0], 2'b00);
    taken = writes_taken;
    done = accesses_done;
    fork
      axil_write(weight_address(0, 2, 3, 1), word[63:32], resp);
    join_none
    wait (writes_taken != taken);
    wait_cycles(1);
    rst_n = 0;
    $display("cycle %0d: rst_n asserted with a weight write in flight", cycle);
    wait (accesses_done != done);
    $display("cycle %0d: the weight write answered %0d", cycle, resp);
    wait_cycles(40);
    axil_step();
    rst_n = 1;
    $display("cycle %0d: rst_n released, weight write presented", cycle);
    word = random_weights();
    write_expect(weight_address(0, 2, 3, 0), word[31:0], 2'b00);
    $display("a write presented with the release of rst_n was taken after %0d axil_clk cycles", ready_wait);
    write_expect(weight_address(0, 2, 3, 1), word[63:32], 2'b00);
    expect_status("after the first rst_n", 0, 6'h3F);

    // realign at the next strobe, then disable and enable the combiner
    wait_strobes(1);
    $display("cycle %0d: realigned", cycle);
    align_cycle = last_strobe_cycle;
    wait_cycles(10 * 60);
    symbol_write(CONTROL, control_word(8'hFF, 0));
    $display("cycle %0d: COMBINE_EN cleared", cycle);
    wait_strobes(1);
    wait_cycles(10 * 30);
    symbol_write(CONTROL, control_word(8'hFF, 1));
    $display("cycle %0d: COMBINE_EN set", cycle);
    wait_strobes(1);
    wait_cycles(10 * 40);

    // second pulse, with a register write in flight, released long before the next strobe
    wait_until(last_strobe_cycle + 20);
    quiet_point(60);
    bready_hold = 6;
    taken = writes_taken;
    done = accesses_done;
    fork
      axil_write(SKEW_HI, skew_word(4), resp);
    join_none
    wait (writes_taken != taken);
    wait_cycles(2);
    rst_n = 0;
    $display("cycle %0d: rst_n asserted with a register write in flight", cycle);
    wait (accesses_done != done);
    bready_hold = 0;
    if (resp != 2'b00)
      fail($sformatf("cycle %0d: the register write in flight at rst_n answered %0d", cycle, resp));
    wait_cycles(60);
    axil_step();
    rst_n = 1;
    $display("cycle %0d: rst_n released %0d cycles before the next strobe, STATUS read presented",
             cycle, next_strobe_in());
    expect_status("after the second rst_n", 0, 6'h3F);
    read_expect(NCO_FREQ, 0, 2'b00);
    wait_strobes(1);
    align_cycle = last_strobe_cycle;
    $display("cycle %0d: realigned", cycle);
    wait_until(hold_end(align_cycle) + 10 * 262 * 2);
  endtask

  // ------------------------------------------------------------------
  // axil_rst_n alone, in traffic at CASCADE_LAG 8

  task automatic restore_registers(input int lag, input int window, input int kp, input int ki);
    symbol_write(PILOT, {16'(dfe_seed), 8'h0, 8'(window - 1)});
    symbol_write(LOOP_GAIN, {20'h0, 4'(ki), 4'h0, 4'(kp)});
    symbol_write(CASCADE, 32'(lag));
    symbol_write(SKEW_LO, skew_word(0));
    symbol_write(SKEW_HI, skew_word(4));
    symbol_write(CONTROL, control_word(8'hFF, 1));
  endtask

  task automatic run_reset_axil();
    int taken;
    int done;
    bit [1:0] resp;
    bit [63:0] word;
    bit [31:0] data;
    channel_setup();
    set_skews(7, 100, 31, 0, 64, 180, 12, 99);
    symbol_length = 262;
    set_sequence = '{4, 17, 25, 0, 0, 0, 0, 0};
    set_count = 3;
    cascade_mode = CASCADE_UPSTREAM;
    cascade_range = 1 << 24;
    bring_up(8, 64, 0, 9, 8'hFF, 1, (1 << 4) | (1 << 17) | (1 << 25));
    wait_until(hold_end(align_cycle) + 400);

    // first pulse, with a weight write in flight
    quiet_point(120);
    word = random_weights();
    write_expect(weight_address(1, 17, 5, 0), word[31:0], 2'b00);
    taken = writes_taken;
    done = accesses_done;
    fork
      axil_write(weight_address(1, 17, 5, 1), word[63:32], resp);
    join_none
    wait (writes_taken != taken);
    wait_cycles(1);
    axil_rst_n = 0;
    $display("cycle %0d: axil_rst_n asserted with a weight write in flight", cycle);
    wait (accesses_done != done);
    if (resp != 2'b11)
      fail($sformatf("cycle %0d: the write cut by axil_rst_n was answered", cycle));
    repeat (10)
      axil_step();
    axil_rst_n = 1;
    $display("cycle %0d: axil_rst_n released, CONTROL read presented", cycle);
    read_expect(CONTROL, 0, 2'b00);
    $display("a read presented with the release of axil_rst_n was taken after %0d axil_clk cycles", ready_wait);
    read_expect(LOOP_GAIN, 32'h0000_0802, 2'b00);
    read_expect(PILOT, 32'hACE1_003F, 2'b00);
    read_expect(CASCADE, 0, 2'b00);
    read_expect(SKEW_LO, 0, 2'b00);
    read_expect(SKEW_HI, 0, 2'b00);
    read_expect(IDENT, 32'h5642_0108, 2'b00);

    // the cut word reads either value; the staging register was cleared
    read_register(weight_address(1, 17, 5, 1), data);
    write_expect(weight_address(1, 17, 5, 1), word[63:32], 2'b00);
    read_expect(weight_address(1, 17, 5, 0), 0, 2'b00);
    write_weight(1, 17 * 8 + 5, word);
    read_expect(weight_address(1, 17, 5, 0), word[31:0], 2'b00);
    read_expect(weight_address(1, 17, 5, 1), word[63:32], 2'b00);

    // the combiner is back at the next strobe
    wait_strobes(1);
    restore_registers(8, 64, 0, 9);
    wait_strobes(1);
    wait_cycles(10 * 100);

    // second pulse, with a register write in flight
    quiet_point(120);
    bready_hold = 1000;
    taken = writes_taken;
    done = accesses_done;
    fork
      axil_write(CASCADE, 32'd8, resp);
    join_none
    wait (writes_taken != taken);
    wait_cycles(6);
    axil_rst_n = 0;
    $display("cycle %0d: axil_rst_n asserted with a register write in flight", cycle);
    wait (accesses_done != done);
    bready_hold = 0;
    repeat (10)
      axil_step();
    axil_rst_n = 1;
    $display("cycle %0d: axil_rst_n released, weight read presented", cycle);
    read_expect(weight_address(0, 25, 2, 1), model.weight_word[0][25 * 8 + 2][0][63:32], 2'b00);
    wait_strobes(1);
    restore_registers(8, 64, 0, 9);
    wait_strobes(1);
    wait_cycles(10 * 200);
  endtask

  // ------------------------------------------------------------------
  // AXI4-Lite accesses and their error responses during traffic

  task automatic run_axil();
    bit [1:0] resp;
    bit [63:0] word;
    bit [31:0] data;
    real error;
    channel_setup();
    set_skews(20, 0, 33, 71, 5, 140, 99, 180);
    symbol_length = 262;
    set_sequence = '{0, 5, 0, 0, 0, 0, 0, 0};
    set_count = 2;
    cascade_mode = CASCADE_UPSTREAM;
    cascade_range = 1 << 22;
    bring_up(0, 64, 0, 9, 8'hFF, 1, (1 << 0) | (1 << 5));

    // registers, with unused bits written as ones
    read_expect(IDENT, 32'h5642_0108, 2'b00);
    read_expect(IDENT | 13'h3, 32'h5642_0108, 2'b00);
    symbol_write(CASCADE, 32'hFFFF_FFE0);
    read_expect(CASCADE, 32'h0, 2'b00);
    symbol_write(CONTROL, 32'hFFFF_FFFF);
    read_expect(CONTROL, 32'h0000_FF01, 2'b00);
    symbol_write(LOOP_GAIN, 32'hFFFF_F9F0);
    read_expect(LOOP_GAIN, 32'h0000_0900, 2'b00);
    symbol_write(PILOT, {16'(dfe_seed), 8'hFF, 8'd63});
    read_expect(PILOT, {16'(dfe_seed), 8'h00, 8'd63}, 2'b00);
    symbol_write(SKEW_LO | 13'h1, skew_word(0));
    read_expect(SKEW_LO | 13'h2, skew_word(0), 2'b00);
    read_expect(SKEW_HI, skew_word(4), 2'b00);

    // unlisted addresses and read-only registers
    read_expect(13'h01C, 0, 2'b10);
    read_expect(13'h0FC, 0, 2'b10);
    read_expect(13'h104, 0, 2'b10);
    read_expect(13'h13C, 0, 2'b10);
    read_expect(13'h160, 0, 2'b10);
    read_expect(13'h800, 0, 2'b10);
    read_expect(13'hFFC, 0, 2'b10);
    write_expect(13'h01C, 32'hFFFF_FFFF, 2'b10);
    write_expect(13'h104, 32'hFFFF_FFFF, 2'b10);
    write_expect(13'h800, 32'hFFFF_FFFF, 2'b10);
    write_expect(IDENT, 32'h1234_5678, 2'b10);
    write_expect(NCO_FREQ + 13'hC, 32'h0000_1234, 2'b10);
    read_expect(IDENT, 32'h5642_0108, 2'b00);

    // STATUS: read-only bits ignore writes, sticky bits clear on a one
    expect_status("before any error", 0, 6'h3F);
    clear_status(6'h3F);
    write_expect(STATUS, 32'hFFFF_FFC0, 2'b00);
    quiet_point(200);
    extra_strobe_cycle = cycle + 13;
    wait_cycles(40);
    expect_status("after an off-phase strobe", STROBE_ERROR, 6'h37);
    clear_status(STROBE_ERROR);
    expect_status("after clearing it", 0, 6'h3F);

    // weights in use, rewritten during traffic, and the staging register
    wait_until(hold_end(align_cycle));
    for (int i = 0; i < 6; i++) begin
      word = random_weights();
      write_weight(i % 2, (i % 2) * 40 + i, word);
      read_expect(weight_address(i % 2, (i % 2) * 5, i, 1), word[63:32], 2'b00);
      read_expect(weight_address(i % 2, (i % 2) * 5, i, 0), word[31:0], 2'b00);
    end
    word = random_weights();
    write_expect(weight_address(1, 0, 7, 0), 32'hDEAD_BEEF, 2'b00);
    write_expect(weight_address(1, 0, 7, 0), word[31:0], 2'b00);
    write_expect(weight_address(1, 0, 7, 1), word[63:32], 2'b00);
    read_expect(weight_address(1, 0, 7, 0), word[31:0], 2'b00);
    read_expect(weight_address(1, 0, 7, 1), word[63:32], 2'b00);
    for (int i = 0; i < 16; i++)
      read_register(weight_address(random_range(0, 1), random_range(0, 31), random_range(0, 7), random_range(0, 1)), data);

    // responses held against BREADY and RREADY
    bready_hold = 5;
    read_expect(IDENT, 32'h5642_0108, 2'b00);
    write_expect(13'h0F0, 32'h0, 2'b10);
    read_register(weight_address(0, 0, 3, 1), data);
    clear_status(0);
    bready_hold = 0;

    // address and data apart
    word = random_weights();
    write_split(weight_address(1, 5, 6, 0), word[31:0], 3);
    write_split(weight_address(1, 5, 6, 1), word[63:32], -2);
    read_expect(weight_address(1, 5, 6, 0), word[31:0], 2'b00);
    read_expect(weight_address(1, 5, 6, 1), word[63:32], 2'b00);
    $display("weight accesses answered within %0d axil_clk cycles of their handshake", weight_wait_worst);

    // a write and a read together: the write first, and the read sees it
    word = random_weights();
    wait_cycles(20);
    write_expect(weight_address(0, 5, 1, 0), word[31:0], 2'b00);
    wait_cycles(20);
    write_and_read(weight_address(0, 5, 1, 1), word[63:32], weight_address(0, 5, 1, 1), data);
    if (data != word[63:32])
      fail($sformatf("cycle %0d: read after the write presented with it gave 0x%08h", cycle, data));
    wait_cycles(20);
    write_and_read(STATUS, 32'h0, IDENT, data);
    if (data != 32'h5642_0108)
      fail($sformatf("cycle %0d: IDENT read with a write gave 0x%08h", cycle, data));

    // gains between symbols, then COMBINE_EN cleared in a symbol and set again
    symbol_write(LOOP_GAIN, 32'h0000_0801);
    wait_strobes(1);
    wait_cycles(10 * 100);
    quiet_point(60);
    write_expect(CONTROL, control_word(8'hFF, 0), 2'b00);
    $display("cycle %0d: COMBINE_EN cleared", cycle);
    wait_strobes(1);
    wait_cycles(10 * 20);
    symbol_write(CONTROL, control_word(8'hFF, 1));
    $display("cycle %0d: COMBINE_EN set", cycle);
    wait_strobes(1);
    wait_cycles(10 * 100);

    // LOOP_EN of antennas 0 to 3 cleared in a symbol: their frequencies stay
    quiet_point(60);
    write_expect(CONTROL, control_word(8'hF0, 1), 2'b00);
    report_frequencies("after LOOP_EN 0xF0", error);
    wait_strobes(2);
    wait_cycles(10 * 200);
    report_frequencies("a symbol later", error);
    wait_cycles(10 * 100);
  endtask

  // ------------------------------------------------------------------
  // skews 0 and 255 in one buffer, a skew change, windows of 256 and 64,
  // a weight set per symbol

  task automatic run_skews(input int lag);
    channel_setup();
    set_skews(0, 255, 10, 128, 255, 0, 60, 200);
    symbol_length = 262;
    pilot_every = 2;
    set_sequence = '{3, 11, 20, 31, 0, 0, 0, 0};
    set_count = 4;
    cascade_mode = CASCADE_UPSTREAM;
    cascade_range = 1 << 23;
    bring_up(lag, 256, 0, 9, 8'hFF, 1, (1 << 3) | (1 << 11) | (1 << 20) | (1 << 31));

    // after the first symbol: antenna 3 moves from 128 to 130, 0 from 0 to 3, 5 from 0 to 255 and 1 from 255 to 0,
    // and the windows shrink to 64
    wait_cycles(10 * 20);
    for (int a = 0; a < 8; a++)
      skew_next[a] = skew_true[a];
    skew_next[3] = 130;
    skew_next[0] = 3;
    skew_next[5] = 255;
    skew_next[1] = 0;
    symbol_write(SKEW_LO, next_skew_word(0));
    symbol_write(SKEW_HI, next_skew_word(4));
    skew_change = 1;
    wait_strobes(1);
    symbol_write(PILOT, {16'(dfe_seed), 8'h0, 8'd63});
    dfe_window = 64;
    wait_strobes(4);
    wait_cycles(10 * 270);
  endtask

  // ------------------------------------------------------------------
  // cascade gaps, wrong beams, beats off the schedule, the input held low, saturation

  task automatic run_cascade();
    channel_setup();
    set_skews(9, 31, 0, 110, 64, 2, 190, 47);
    symbol_length = 262;
    set_sequence = '{7, 8, 0, 0, 0, 0, 0, 0};
    set_count = 2;
    cascade_mode = CASCADE_UPSTREAM;
    cascade_range = 1 << 24;
    full_scale_every = 40;
    full_scale_pilot = 2;
    bring_up(31, 64, 0, 9, 8'hFF, 1, (1 << 7) | (1 << 8));
    expect_status("at alignment", 0, 6'h3F);

    cascade_gap_percent = 30;
    wait_until(hold_end(align_cycle) + 10 * 50);
    expect_status("after gaps", 0, 6'h3F);

    cascade_wrong_percent = 10;
    cascade_extra_percent = 10;
    wait_cycles(10 * 60);
    expect_status("with wrong and extra beats", CASCADE_ERROR, 0);
    clear_status(CASCADE_ERROR);
    wait_cycles(10 * 10);
    expect_status("cleared while they go on", CASCADE_ERROR, 0);

    cascade_wrong_percent = 0;
    cascade_extra_percent = 0;
    cascade_gap_percent = 0;
    cascade_mode = CASCADE_OFF;
    wait_cycles(10 * 60);
    clear_status(CASCADE_ERROR);
    expect_status("with cas_in_valid held low", 0, 6'h3F);
    wait_cycles(10 * 100);

    cascade_mode = CASCADE_UPSTREAM;
    cascade_range = (1 << 25) - 1;
    wait_cycles(10 * 200);
    expect_status("with saturating sums", 0, 6'h3F);
  endtask

  // ------------------------------------------------------------------
  // sample and strobe errors

  task automatic run_errors();
    channel_setup();
    set_skews(14, 90, 3, 0, 190, 61, 35, 120);
    symbol_length = 262;
    set_sequence = '{12, 13, 0, 0, 0, 0, 0, 0};
    set_count = 2;
    cascade_mode = CASCADE_UPSTREAM;
    cascade_range = 1 << 24;
    bring_up(15, 64, 0, 9, 8'hFF, 1, (1 << 12) | (1 << 13));
    $display("TUSER_RANGE cannot be provoked: s_axis_tuser has three bits and ANTENNAS is 8");
    expect_status("at alignment", 0, 6'h3F);

    // antenna 4 misses a period inside its pilot window
    missing_antenna = 4;
    missing_period = dfe_period + 200 + 20;
    wait_until(strobe_cycle_of(missing_period + 4));
    expect_status("after a missing sample", ANTENNA_MISSING, 6'h3D);
    clear_status(ANTENNA_MISSING);

    // when HOLD falls, for the record
    wait_until(align_cycle + 10 * 258 - 120);
    begin
      bit [31:0] value;
      bit [1:0] resp;
      longint last_held;
      last_held = cycle;
      forever begin
        axil_read(STATUS, value, resp);
        if (!value[9] || cycle > align_cycle + 10 * 258 + 200)
          break;
        last_held = cycle;
      end
      $display("HOLD read 1 at cycle %0d and 0 at cycle %0d, %0d and %0d cycles after the aligning strobe",
               last_held, cycle, last_held - align_cycle, cycle - align_cycle);
    end

    // antenna 2 repeated in an idle slot
    wait_until(hold_end(align_cycle));
    repeat_antenna = 2;
    repeat_phase = idle_slot_a;
    repeat_period = dfe_period + 3;
    wait_cycles(10 * 8);
    expect_status("after a repeated sample", ANTENNA_REPEATED, 6'h39);
    clear_status(ANTENNA_REPEATED);

    // a strobe off phase 0, and one too early
    quiet_point(100);
    extra_strobe_cycle = cycle + 10 - ((cycle - dfe_origin) % 10) + 10 + 3;
    wait_cycles(40);
    expect_status("after an off-phase strobe", STROBE_ERROR, 6'h31);
    clear_status(STROBE_ERROR);
    quiet_point(100);
    extra_strobe_cycle = strobe_cycle_of(dfe_period + 2);
    wait_cycles(40);
    expect_status("after a strobe 100 periods early", STROBE_ERROR, 6'h31);
    clear_status(STROBE_ERROR);

    // antenna 7 takes another slot
    moved_antenna = 7;
    moved_slot = idle_slot_b;
    moved_period = dfe_period + 2;
    wait_cycles(10 * 20);
    expect_status("after a slot change", 0, 6'h3F);

    // a window of 256 at skew 190 still runs at the next pilot strobe
    symbol_write(PILOT, {16'(dfe_seed), 8'h0, 8'd255});
    dfe_window = 256;
    wait_strobes(1);
    symbol_write(PILOT, {16'(dfe_seed), 8'h0, 8'd63});
    dfe_window = 64;
    wait_strobes(1);
    wait_cycles(20);
    expect_status("after a window overrun", WINDOW_OVERRUN, 6'h1F);
    clear_status(WINDOW_OVERRUN);

    // a strobe 257 periods after the last is ignored, one 258 after is taken
    symbol_length = 258;
    wait_strobes(1);
    symbol_length = 262;
    extra_strobe_cycle = strobe_cycle_of(next_strobe - 1);
    wait_strobes(1);
    wait_cycles(20);
    expect_status("after strobes 257 and 258 periods apart", STROBE_ERROR, 6'h37);
    clear_status(STROBE_ERROR);

    // gains at their limits saturate the integrator; then seed 0 and a window of one sample
    symbol_write(LOOP_GAIN, 32'h0000_000F);
    wait_strobes(3);
    symbol_write(LOOP_GAIN, 32'h0000_0F00);
    symbol_write(PILOT, 32'h0000_0000);
    dfe_seed = 0;
    dfe_window = 1;
    wait_strobes(2);
    wait_cycles(10 * 270);
    expect_status("at the end", 0, 6'h3F);
  endtask

  // ------------------------------------------------------------------
  // cascade saturation bits: sums at the exact limits, W1C, a clear meeting an event,
  // pass-through and rst_n

  localparam int CLAMP_I = 0;
  localparam int CLAMP_Q = 1;
  localparam int CLAMP_BOTH = 2;

  longint saturation_clear_start [8] = '{default: 0};
  longint saturation_clear_end [8] = '{default: 0};

  // STATUS[23:16] as the clamped beats since each bit's last clear predict it
  function automatic void predicted_saturation(output bit [7:0] value, output bit [7:0] known);
    for (int b = 0; b < 8; b++) begin
      value[b] = saturation_cycle[b] > saturation_clear_end[b];
      known[b] = value[b] || saturation_cycle[b] < saturation_clear_start[b];
    end
  endfunction

  task automatic expect_saturation(input string label, input bit [7:0] planned, input bit [5:0] must_set,
                                   input bit [5:0] must_clear);
    bit [31:0] value;
    bit [7:0] predicted;
    bit [7:0] known;
    predicted_saturation(predicted, known);
    if (known != 8'hFF || predicted != planned)
      fail($sformatf("cycle %0d: before the read %s the outputs show clamps 0x%02h (known 0x%02h), planned 0x%02h",
                     cycle, label, predicted, known, planned));
    for (int b = 0; b < 8; b++)
      if (saturation_cycle[b] > cycle - 32)
        fail($sformatf("cycle %0d: read %s within 32 cycles of a clamp of beam %0d", cycle, label, b));
    read_status(label, value);
    if (value[23:16] != planned)
      fail($sformatf("cycle %0d: STATUS 0x%08h %s, expected CASCADE_SAT 0x%02h", cycle, value, label, planned));
    if ((value[5:0] & must_set) != must_set || (value[5:0] & must_clear) != 0)
      fail($sformatf("cycle %0d: STATUS 0x%08h %s, expected bits 0x%02h set and 0x%02h clear",
                     cycle, value, label, must_set, must_clear));
  endtask

  task automatic clear_saturation(input bit [7:0] beams, input bit [5:0] flags);
    longint start;
    start = cycle;
    write_expect(STATUS, {8'h0, beams, 10'h0, flags}, 2'b00);
    for (int b = 0; b < 8; b++)
      if (beams[b]) begin
        saturation_clear_start[b] = start;
        saturation_clear_end[b] = cycle;
      end
  endtask

  // clamp the listed beams once a period for some periods, every other beam at a limit
  // without clamping, then wait until a read may see the last clamp
  task automatic clamp_beams(input bit [7:0] beams, input int periods, input int component);
    for (int b = 0; b < 8; b++) begin
      shot_i[b] = beams[b] && component != CLAMP_Q ? AIM_OVER : AIM_EDGE;
      shot_q[b] = beams[b] && component != CLAMP_I ? AIM_OVER : AIM_EDGE;
    end
    shot_from = cycle + 10;
    shot_to = cycle + 10 + 10 * periods - 1;
    wait_until(shot_to + 40);
  endtask

  function automatic bit [7:0] beams_below(int beam);
    return 8'((1 << (beam + 1)) - 1);
  endfunction

  // One clamp of a single beam at a fixed distance from the presentation of the write
  // that clears its bit, for each distance in turn. The bit must read 0 up to some
  // distance and 1 from there on, and the first 1 is the clamp in the cycle of the clear.
  localparam int SWEEP_LAST = 24;

  task automatic sweep_clear_cycle();
    int outcome [SWEEP_LAST + 1];
    bit [31:0] value;
    longint present;
    int beam;
    int first_set;
    int attempt;
    for (int b = 0; b < 8; b++) begin
      shot_i[b] = AIM_QUIET;
      shot_q[b] = AIM_QUIET;
    end
    for (int distance = 0; distance <= SWEEP_LAST; distance++) begin
      outcome[distance] = -1;
      for (attempt = 0; attempt < 4 && outcome[distance] < 0; attempt++) begin
        axil_step();
        present = cycle + 12 + 10 * attempt;
        while (own_beam_of(present + distance) >= 8)
          present = present + 2;
        beam = own_beam_of(present + distance);
        shot_i[beam] = distance % 2 == 0 ? AIM_OVER : AIM_QUIET;
        shot_q[beam] = distance % 2 == 0 ? AIM_QUIET : AIM_OVER;
        shot_from = present + distance;
        shot_to = present + distance;
        while (cycle < present)
          axil_step();
        if (cycle != present)
          fail($sformatf("cycle %0d: the clearing write was due in cycle %0d", cycle, present));
        clear_saturation(8'(1 << beam), 0);
        wait_until(present + distance + 40);
        shot_i[beam] = AIM_QUIET;
        shot_q[beam] = AIM_QUIET;
        if (saturation_cycle[beam] != present + distance)
          continue;
        read_status($sformatf("after a clamp of beam %0d %0d cycles after the clear was presented", beam, distance),
                    value);
        outcome[distance] = value[16 + beam];
      end
      if (outcome[distance] < 0)
        fail($sformatf("no clamp could be placed %0d cycles after a clearing write", distance));
    end

    first_set = -1;
    for (int distance = 0; distance <= SWEEP_LAST; distance++)
      if (outcome[distance] == 1 && first_set < 0)
        first_set = distance;
    for (int distance = 0; distance <= SWEEP_LAST; distance++)
      if (outcome[distance] != (first_set >= 0 && distance >= first_set))
        fail($sformatf("a clamp %0d cycles after the clearing write read %0d, but one %0d cycles after read 1",
                       distance, outcome[distance], first_set));
    if (first_set <= 0)
      fail($sformatf("the clear took no clamp away, or every one (first bit kept at %0d cycles)", first_set));
    else
      $display("a clamp %0d or more cycles after the clearing write was presented survives it, one at %0d does not",
               first_set, first_set - 1);
  endtask

  task automatic run_cascade_sat();
    channel_setup();
    set_skews(40, 3, 190, 0, 88, 129, 17, 150);
    symbol_length = 262;
    set_sequence = '{10, 22, 0, 0, 0, 0, 0, 0};
    set_count = 2;
    cascade_mode = CASCADE_AIMED;
    bring_up(12, 64, 0, 9, 8'hFF, 1, (1 << 10) | (1 << 22));
    expect_saturation("at alignment", 0, 0, 6'h3F);

    // sums at +2^25-1 and -2^25 on every beam do not clamp
    wait_until(hold_end(align_cycle) + 10 * 5);
    for (int b = 0; b < 8; b++) begin
      aim_i[b] = AIM_EDGE;
      aim_q[b] = AIM_EDGE;
    end
    wait_cycles(10 * 30);
    for (int b = 0; b < 8; b++) begin
      aim_i[b] = AIM_QUIET;
      aim_q[b] = AIM_QUIET;
    end
    wait_cycles(40);
    expect_saturation("with every sum at a limit", 0, 0, 6'h3F);

    // one beam after another, by I, by Q and by both
    for (int b = 0; b < 8; b++) begin
      clamp_beams(8'(1 << b), 2, b % 3);
      expect_saturation($sformatf("after beam %0d clamped", b), beams_below(b), 0, 6'h3F);
    end

    // writes to other clk-side targets with ones in 23:16, and reads of STATUS, leave the bits alone
    write_expect(13'h104, 32'hFFFF_FFFF, 2'b10);
    write_expect(NCO_FREQ + 13'h4, 32'hFFFF_FFFF, 2'b10);
    write_weight(1, 5 * 8 + 2, 64'hFFFF_FFFF_FFFF_FFFF);
    expect_saturation("after writes elsewhere", 8'hFF, 0, 6'h3F);
    expect_saturation("read again", 8'hFF, 0, 6'h3F);

    // W1C of half the bits, a write of zeros and one of the other sticky bits
    clear_saturation(8'h5A, 0);
    expect_saturation("after clearing 0x5A", 8'hA5, 0, 6'h3F);
    write_expect(STATUS, 32'hFF00_FFFF, 2'b00);
    expect_saturation("after writing ones outside 23:16", 8'hA5, 0, 6'h3F);
    clear_saturation(8'hA5, 0);
    expect_saturation("after clearing 0xA5", 0, 0, 6'h3F);

    // four beams clamp in one period, then a wrong beam sets CASCADE_ERROR
    clamp_beams(8'h5A, 1, CLAMP_BOTH);
    wrong_beam_cycle = cycle + 20;
    while (own_beam_of(wrong_beam_cycle) >= 8)
      wrong_beam_cycle++;
    wait_cycles(60);
    expect_saturation("after beams 1, 3, 4 and 6 in one period", 8'h5A, CASCADE_ERROR, 6'h2F);
    clear_saturation(8'hFF, 0);
    expect_saturation("after clearing CASCADE_SAT alone", 0, CASCADE_ERROR, 6'h2F);
    clamp_beams(8'h81, 1, CLAMP_I);
    expect_saturation("after beams 0 and 7", 8'h81, CASCADE_ERROR, 6'h2F);
    clear_status(CASCADE_ERROR);
    expect_saturation("after clearing CASCADE_ERROR alone", 8'h81, 0, 6'h3F);
    clear_saturation(8'h81, 0);

    // a clamp in the cycle of the clear
    sweep_clear_cycle();
    clear_saturation(8'hFF, 0);
    wait_cycles(40);
    expect_saturation("after the sweep", 0, 0, 6'h3F);

    // pass-through: the sums reach the cascade limits and nothing clamps
    quiet_point(60);
    write_expect(CONTROL, control_word(8'hFF, 0), 2'b00);
    $display("cycle %0d: COMBINE_EN cleared", cycle);
    wait_cycles(40);
    pass_at_limits = 1;
    wait_strobes(1);
    wait_cycles(10 * 20);
    pass_at_limits = 0;
    wait_cycles(40);
    expect_saturation("in pass-through with sums at the limits", 0, 0, 6'h3F);
    symbol_write(CONTROL, control_word(8'hFF, 1));
    $display("cycle %0d: COMBINE_EN set", cycle);
    wait_strobes(1);
    wait_cycles(10 * 10);
    clamp_beams(8'hFF, 2, CLAMP_BOTH);
    expect_saturation("after every beam clamped", 8'hFF, 0, 6'h3F);

    // rst_n: the bits go to 0, and the held own sum cannot clamp
    quiet_point(120);
    rst_n = 0;
    for (int b = 0; b < 8; b++)
      saturation_clear_start[b] = cycle;
    $display("cycle %0d: rst_n asserted", cycle);
    wait_cycles(40);
    axil_step();
    rst_n = 1;
    pass_at_limits = 1;
    for (int b = 0; b < 8; b++)
      saturation_clear_end[b] = cycle + 16;
    $display("cycle %0d: rst_n released, STATUS read presented", cycle);
    expect_saturation("after rst_n", 0, 0, 6'h3F);
    for (int b = 0; b < 8; b++) begin
      aim_i[b] = AIM_OVER;
      aim_q[b] = AIM_OVER;
    end
    wait_strobes(1);
    align_cycle = last_strobe_cycle;
    $display("cycle %0d: realigned", cycle);
    wait_cycles(10 * 60);
    for (int b = 0; b < 8; b++) begin
      aim_i[b] = AIM_QUIET;
      aim_q[b] = AIM_QUIET;
    end
    pass_at_limits = 0;
    wait_cycles(40);
    expect_saturation("with the own sum held at zero", 0, 0, 6'h3F);
  endtask

  task automatic finish_cascade_sat();
    string line;
    line = "";
    for (int b = 0; b < 8; b++)
      line = {line, $sformatf(" %0d", saturation_count[b])};
    $display("clamped beats by beam:%s", line);
    $display("I sums at +2^25-1 %0d, +2^25 %0d, -2^25 %0d, -2^25-1 %0d", limit_hits[0][0], limit_hits[0][1],
             limit_hits[0][2], limit_hits[0][3]);
    $display("Q sums at +2^25-1 %0d, +2^25 %0d, -2^25 %0d, -2^25-1 %0d", limit_hits[1][0], limit_hits[1][1],
             limit_hits[1][2], limit_hits[1][3]);
    for (int c = 0; c < 2; c++)
      for (int n = 0; n < 4; n++)
        if (limit_hits[c][n] == 0)
          fail($sformatf("no %s sum met limit %0d of the four", c == 0 ? "I" : "Q", n));
  endtask

  // ------------------------------------------------------------------
  // axil_rst_n falling after the edge that saw an access's valids (E0) and before the
  // next one (E1). The master is reset by the same pin and drops its valids, so there
  // is no handshake, and the access must change nothing and get no response.

  // kinds of access, writes first
  localparam int CUT_WEIGHT_WRITE = 0;
  localparam int CUT_STATUS_CLEAR = 1;
  localparam int CUT_REGISTER_WRITE = 2;
  localparam int CUT_WEIGHT_READ = 3;
  localparam int CUT_STATUS_READ = 4;
  localparam int CUT_REGISTER_READ = 5;

  // pin falls in quarters of a clk period after E0; the first is one clk cycle before the second
  localparam int CUT_POSITIONS = 4;
  localparam int CUT_FALL [CUT_POSITIONS] = '{-3, 1, 5, 7};

  function automatic string fall_text(int fall);
    if (fall < 0)
      return $sformatf("%0d quarter periods before E0", -fall);
    return $sformatf("%0d quarter periods after E0", fall);
  endfunction

  function automatic string cut_name(int kind);
    case (kind)
      CUT_WEIGHT_WRITE: return "high-half weight write";
      CUT_STATUS_CLEAR: return "STATUS clear";
      CUT_REGISTER_WRITE: return "register write";
      CUT_WEIGHT_READ: return "weight read";
      CUT_STATUS_READ: return "STATUS read";
      default: return "register read";
    endcase
  endfunction

  // The access is presented a quarter clk period after the edge before E0, and the pin
  // stays low for 12 clk cycles. The task returns with the pin released a quarter period
  // after an axil_clk edge, so the next access is presented in the first cycle after the reset.
  task automatic cut_access(input int kind, input int fall, input bit [12:0] addr, input bit [31:0] data);
    longint fall_cycle;
    bit ready_up;
    bit answered;
    quiet_point(120);
    axil_step();
    if (kind <= CUT_REGISTER_WRITE) begin
      s_axil_awaddr = addr;
      s_axil_wdata = data;
      s_axil_awvalid = 1;
      s_axil_wvalid = 1;
    end else begin
      s_axil_araddr = addr;
      s_axil_arvalid = 1;
    end
    #(period_ns * (7 + fall) / 4.0);
    ready_up = kind <= CUT_REGISTER_WRITE ? s_axil_awready && s_axil_wready : s_axil_arready;
    axil_rst_n = 0;
    axil_idle();
    fall_cycle = cycle;

    answered = 0;
    while (cycle < fall_cycle + 12) begin
      @(negedge clk);
      answered = answered || s_axil_bvalid || s_axil_rvalid;
    end
    if (answered)
      fail($sformatf("cycle %0d: a %s to 0x%03h cut by axil_rst_n %s was answered",
                     cycle, cut_name(kind), addr, fall_text(fall)));
    axil_step();
    axil_rst_n = 1;
    $display("cycle %0d: %s to 0x%03h cut %s (ready %0s at the fall), read presented",
             cycle, cut_name(kind), addr, fall_text(fall), ready_up ? "up" : "down");
  endtask

  // sticky bits for a cut clear to leave alone: a strobe off phase 0 and a missing sample
  task automatic raise_status();
    quiet_point(200);
    extra_strobe_cycle = cycle + 13;
    missing_period = dfe_period + 2;
    wait_cycles(80);
    expect_status("before the cut", STROBE_ERROR | ANTENNA_MISSING, 0);
  endtask

  task automatic run_axil_reset_cut();
    bit [63:0] word;
    bit [63:0] fresh;
    bit [12:0] high;
    bit [12:0] low;
    int bank;
    int set;
    int beam;
    channel_setup();
    set_skews(5, 0, 77, 160, 31, 255, 12, 90);
    symbol_length = 262;
    cascade_mode = CASCADE_UPSTREAM;
    cascade_range = 1 << 24;
    missing_antenna = 4;

    // The combiner and the loops stay off, so the cuts leave the datapath as it is.
    minimum_own_beats = 0;
    bring_up(0, 64, 0, 9, 8'h00, 0, 0);
    wait_cycles(10 * 20);

    for (int position = 0; position < CUT_POSITIONS; position++) begin
      // a high-half weight write, with a new low half staged before it
      bank = position % 2;
      set = random_range(0, 31);
      beam = random_range(0, 7);
      high = weight_address(bank, set, beam, 1);
      low = weight_address(bank, set, beam, 0);
      word = random_weights();
      fresh = ~word;
      write_weight(bank, set * 8 + beam, word);
      write_expect(low, fresh[31:0], 2'b00);
      cut_access(CUT_WEIGHT_WRITE, CUT_FALL[position], high, fresh[63:32]);
      read_expect(high, word[63:32], 2'b00);
      read_expect(low, word[31:0], 2'b00);

      // reads of the same word, of STATUS and of a register
      cut_access(CUT_WEIGHT_READ, CUT_FALL[position], high, 0);
      read_expect(high, word[63:32], 2'b00);
      raise_status();
      cut_access(CUT_STATUS_READ, CUT_FALL[position], STATUS, 0);
      expect_status("after a cut STATUS read", STROBE_ERROR | ANTENNA_MISSING, 0);
      cut_access(CUT_REGISTER_READ, CUT_FALL[position], IDENT, 0);
      read_expect(IDENT, 32'h5642_0108, 2'b00);

      // a W1C clear of every sticky bit
      cut_access(CUT_STATUS_CLEAR, CUT_FALL[position], STATUS, 32'h00FF_003F);
      expect_status("after a cut clear", STROBE_ERROR | ANTENNA_MISSING, 0);

      // a register write, which the reset would undo in any case
      cut_access(CUT_REGISTER_WRITE, CUT_FALL[position], CASCADE, 32'd17);
      read_expect(CASCADE, 0, 2'b00);

      clear_status(6'h3F);
      expect_status("after a clear that was taken", 0, 6'h3F);
    end
    wait_cycles(10 * 20);
  endtask

  // ------------------------------------------------------------------
  // CASCADE_LAG written while the combiner is off, with its BVALID a few cycles before
  // the strobe that turns the combiner on. Every beat from the cycle after that strobe
  // leaves on the new lag with the sum of its own aligned time. Slice 0, no upstream.

  int lag_rounds [32] = '{default: 0};
  int lag_misses [32] = '{default: 0};
  int register_write_cycles = 0;

  // BVALID as seen in mid-cycle
  longint bvalid_rise_cycle = -1;
  bit     bvalid_before = 0;

  always @(negedge clk) begin
    if (s_axil_bvalid && !bvalid_before)
      bvalid_rise_cycle = cycle;
    bvalid_before = s_axil_bvalid;
  end

  // a register write presented in the given cycle; returns the cycle in which BVALID rose
  task automatic write_at(input longint present, input bit [12:0] addr, input bit [31:0] data,
                          output longint rise);
    while (cycle < present)
      axil_step();
    if (cycle != present)
      fail($sformatf("cycle %0d: the write to 0x%03h was due in cycle %0d", cycle, addr, present));
    write_expect(addr, data, 2'b00);
    rise = bvalid_rise_cycle;
  endtask

  // the beats of the first periods after the enabling strobe, judged by the output check
  task automatic watch_enable(input longint strobe, input int lag, input string label, input longint rise,
                              output int wrong);
    int errors_before;
    errors_before = errors;
    wait_until(strobe + 1);
    if (last_strobe_cycle != strobe || !model.combine_copy || model.lag_copy != lag)
      fail($sformatf("cycle %0d: the strobe in cycle %0d should enable the combiner on lag %0d (model: %0d, lag %0d)",
                     cycle, strobe, lag, model.combine_copy, model.lag_copy));
    wait_cycles(10 * 4);
    wrong = errors - errors_before;
    $display("cycle %0d: %s, BVALID %0d cycles before the enabling strobe in cycle %0d: %0d beats wrong",
             cycle, label, strobe - rise, strobe, wrong);
  endtask

  // combiner off, the old lag, a strobe that clears the enable's copy, then the enable
  task automatic disable_on_lag(input int lag);
    symbol_write(CONTROL, control_word(8'h00, 0));
    symbol_write(CASCADE, 32'(lag));
    wait_strobes(1);
    wait_cycles(10 * 20);
  endtask

  // The old lag is written 100 periods ahead of the new one, at the same phase, and its
  // BVALID times the new write, in case the front end answers a lag change later than
  // other writes.
  task automatic lag_round(input int old_lag, input int new_lag, input int distance);
    longint strobe;
    longint present;
    longint rise;
    int wrong;
    int placed;
    symbol_write(CONTROL, control_word(8'h00, 0));
    wait_strobes(1);
    wait_cycles(10 * 20);
    symbol_write(CONTROL, control_word(8'h00, 1));
    strobe = strobe_cycle_of(next_strobe);
    present = strobe - distance - register_write_cycles - 10 * 100;
    write_at(present, CASCADE, 32'(old_lag), rise);
    register_write_cycles = int'(rise - present);
    write_at(strobe - distance - register_write_cycles, CASCADE, 32'(new_lag), rise);
    placed = int'(strobe - rise);
    if (placed < 3)
      fail($sformatf("cycle %0d: BVALID of the lag write rose %0d cycles before the strobe, planned %0d",
                     cycle, placed, distance));
    else if (placed != distance)
      $display("cycle %0d: BVALID of the lag write rose %0d cycles before the strobe, planned %0d",
               cycle, placed, distance);
    watch_enable(strobe, new_lag, $sformatf("CASCADE_LAG %0d -> %0d", old_lag, new_lag), rise, wrong);
    if (placed >= 0 && placed < 32) begin
      lag_rounds[placed]++;
      if (wrong > 0)
        lag_misses[placed]++;
    end
    wait_cycles(10 * 60);
  endtask

  // The lag goes back to 0 with the other registers. The pin stays low for four axil_clk
  // cycles and the enable is presented with its release, so its BVALID comes a fixed
  // time after the pin falls, and that time is measured on each round.
  task automatic lag_reset_round(input int old_lag, input int distance, inout longint reset_cycles);
    longint strobe;
    longint fall_cycle;
    longint rise;
    int wrong;
    disable_on_lag(old_lag);
    strobe = strobe_cycle_of(next_strobe);
    wait_until(strobe - distance - reset_cycles - 2);
    axil_step();
    axil_rst_n = 0;
    fall_cycle = cycle;
    repeat (4)
      axil_step();
    axil_rst_n = 1;
    write_expect(CONTROL, control_word(8'h00, 1), 2'b00);
    rise = bvalid_rise_cycle;
    reset_cycles = rise - fall_cycle;
    watch_enable(strobe, 0, $sformatf("CASCADE_LAG %0d -> 0 by axil_rst_n in cycle %0d", old_lag, fall_cycle),
                 rise, wrong);
    wait_cycles(10 * 60);
  endtask

  // ------------------------------------------------------------------
  // CASCADE_LAG written with its AW/W handshake at a fixed offset from the strobe that
  // enables the combiner. From the handshake up to the cycle in which BVALID rises the
  // copy may take either lag, and every own beat up to the next accepted strobe must then
  // leave on the one taken. The combiner is cleared again some 50 cycles before that
  // strobe, so the strobe finds it off and the lag never moves while the combiner runs.

  localparam int OFFSET_LOW = -8;

  int offset_rounds [16] = '{default: 0};
  int offset_misses [16] = '{default: 0};
  int handshake_cycles = 0;

  // AW/W handshake as seen in mid-cycle, in the cycle that ends with the axil_clk edge taking it
  longint handshake_seen_cycle = -1;

  always @(negedge clk)
    if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready && !axil_clk)
      handshake_seen_cycle = cycle;

  task automatic write_timed(input longint present, input bit [12:0] addr, input bit [31:0] data,
                             output longint handshake, output longint rise);
    write_at(present, addr, data, rise);
    handshake = handshake_seen_cycle;
    if (handshake < present || rise <= handshake)
      fail($sformatf("cycle %0d: no AW/W handshake seen for the write to 0x%03h presented in cycle %0d",
                     cycle, addr, present));
  endtask

  function automatic string offset_text(longint offset);
    if (offset == 0)
      return "X";
    return $sformatf("X %s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // the candidate lag that was ruled out last
  function automatic int last_ruled_out();
    return model.candidate_out[1] > model.candidate_out[0] ? 1 : 0;
  endfunction

  task automatic enable_round(input int old_lag, input int new_lag, input int offset);
    longint strobe;
    longint present;
    longint handshake;
    longint rise;
    longint own_before;
    int placed;
    int allowed;
    int errors_before;
    int decisions;
    int wrong;
    int unfit_before;
    string rule;
    string taken;

    // the last strobe found the combiner off, so this sets it for the next
    symbol_write(CONTROL, control_word(8'h00, 1));
    strobe = strobe_cycle_of(next_strobe);

    // the old lag 100 periods ahead at the same phase, so its handshake times the new write
    present = strobe + offset - handshake_cycles - 10 * 100;
    write_timed(present, CASCADE, 32'(old_lag), handshake, rise);
    handshake_cycles = int'(handshake - present);
    errors_before = errors;
    own_before = own_beats;
    unfit_before = beats_fitting_neither;
    decisions = model.lag_decisions;
    write_timed(strobe + offset - handshake_cycles, CASCADE, 32'(new_lag), handshake, rise);
    placed = int'(handshake - strobe);
    if (placed != offset)
      fail($sformatf("cycle %0d: AW/W handshake of the lag write at %s, planned %s", cycle,
                     offset_text(placed), offset_text(offset)));

    // the copy rule, from the handshake and BVALID as seen on the bus
    if (rise < strobe) begin
      allowed = new_lag;
      rule = "new lag only";
    end else if (handshake > strobe) begin
      allowed = old_lag;
      rule = "old lag only";
    end else begin
      allowed = -1;
      rule = "either lag";
    end

    // the model must hold what the bus allows
    wait_until(strobe + 1);
    if (last_strobe_cycle != strobe || !model.combine_copy)
      fail($sformatf("cycle %0d: the strobe in cycle %0d should enable the combiner", cycle, strobe));
    if (allowed >= 0 && (model.two_lags || model.lag_copy != allowed))
      fail($sformatf("cycle %0d: the model holds lag %0d%s at the strobe in cycle %0d, the bus allows lag %0d only",
                     cycle, model.lag_copy, model.two_lags ? " and another" : "", strobe, allowed));
    if (allowed < 0 && !(model.two_lags && model.candidate_lag[0] == new_lag && model.candidate_lag[1] == old_lag))
      fail($sformatf("cycle %0d: the model does not hold both lags %0d and %0d at the strobe in cycle %0d",
                     cycle, old_lag, new_lag, strobe));

    // every beat up to the next accepted strobe
    wait_until(strobe + 10 * symbol_length - 50);
    axil_step();
    write_expect(CONTROL, control_word(8'h00, 0), 2'b00);
    wait_until(strobe + 10 * symbol_length + 10);
    wrong = errors - errors_before;
    if (wrong == 0 && own_beats - own_before < 8 * (symbol_length - 8))
      fail($sformatf("cycle %0d: only %0d own beats after the strobe in cycle %0d", cycle, own_beats - own_before,
                     strobe));
    if (allowed < 0) begin
      if (model.lag_decisions != decisions + 1 || model.lag_taken_strobe != strobe)
        fail($sformatf("cycle %0d: no lag was decided for the strobe in cycle %0d", cycle, strobe));
      taken = model.lag_taken >= 0 ? $sformatf("%0d", model.lag_taken) : "none";
      if (model.lag_taken == LAG_NEITHER && model.candidate_out[0] == model.candidate_out[1])
        taken = $sformatf("none (both ruled out at %s)", offset_text(model.candidate_out[0] - strobe));
      else if (model.lag_taken == LAG_NEITHER)
        taken = $sformatf("none (lag %0d ruled out last, at %s)", model.candidate_lag[last_ruled_out()],
                          offset_text(model.candidate_out[last_ruled_out()] - strobe));
    end else begin
      taken = wrong == 0 ? $sformatf("%0d", allowed) : "none";
    end
    $display("cycle %0d: CASCADE_LAG %0d -> %0d, AW/W handshake at %s and BVALID at %s, X in cycle %0d, %s: lag taken %s, %0d beats wrong (%0d fit neither lag)",
             cycle, old_lag, new_lag, offset_text(placed), offset_text(rise - strobe), strobe, rule, taken, wrong,
             beats_fitting_neither - unfit_before);
    if (placed - OFFSET_LOW >= 0 && placed - OFFSET_LOW < 16) begin
      offset_rounds[placed - OFFSET_LOW]++;
      if (wrong > 0)
        offset_misses[placed - OFFSET_LOW]++;
    end
  endtask

  // rst_n alone while the DFE periods move by five cycles, so the strobes after the
  // realignment meet the other phase of axil_clk
  task automatic shift_strobes();
    quiet_point(200);
    axil_step();
    rst_n = 0;
    wait_cycles(40);
    dfe_origin = dfe_origin + 5;
    next_strobe = (cycle - dfe_origin) / 10 + 3;
    axil_step();
    rst_n = 1;
    wait_strobes(1);
    align_cycle = last_strobe_cycle;
    $display("cycle %0d: realigned, strobes now in %s cycles", cycle, align_cycle % 2 == 0 ? "even" : "odd");
    wait_until(hold_end(align_cycle) + 10 * 10);
  endtask

  task automatic run_lag_change();
    longint present;
    longint handshake;
    longint rise;
    longint reset_cycles;
    int old_lag;
    int new_lag;
    int distance;
    string line;
    channel_setup();
    set_skews(11, 200, 0, 64, 135, 3, 255, 40);
    symbol_length = 258;
    set_sequence = '{14, 27, 0, 0, 0, 0, 0, 0};
    set_count = 2;
    cascade_mode = CASCADE_OFF;
    bring_up(4, 64, 0, 9, 8'h00, 1, (1 << 14) | (1 << 27));
    wait_until(hold_end(align_cycle) + 10 * 10);

    // first estimate of the cycles from a register write to its BVALID, with the front end idle
    quiet_point(60);
    axil_step();
    present = cycle;
    write_at(present, CASCADE, 32'd4, rise);
    register_write_cycles = int'(rise - present);
    $display("BVALID of a register write rises %0d cycles after it is presented", register_write_cycles);

    // up and down, by one and across the whole range, then random pairs
    lag_round(28, 20, 7);
    lag_round(14, 18, 3);
    lag_round(0, 31, 5);
    lag_round(31, 0, 3);
    lag_round(12, 13, 9);
    lag_round(13, 12, 5);
    lag_round(20, 28, 11);
    lag_round(18, 14, 7);
    for (int round = 0; round < 8; round++) begin
      old_lag = random_range(0, 31);
      new_lag = random_range(0, 30);
      if (new_lag >= old_lag)
        new_lag++;
      distance = 3 + 2 * (round % 7);
      lag_round(old_lag, new_lag, distance);
    end

    // back to the default lag by axil_rst_n, first far from the strobe to time the reset
    reset_cycles = 200;
    lag_reset_round(28, 0, reset_cycles);
    lag_reset_round(9, 3, reset_cycles);
    lag_reset_round(31, 5, reset_cycles);

    line = "";
    for (int d = 0; d < 32; d++)
      if (lag_rounds[d] > 0)
        line = {line, $sformatf(" %0d:%0d/%0d", d, lag_misses[d], lag_rounds[d])};
    $display("rounds with wrong beats by BVALID distance (distance:wrong/rounds):%s", line);

    // The lag write at each offset around the enabling strobe, with strobes in odd cycles
    // and then in even ones. These rounds take about as long again as the run up to here.
    watchdog_cycles = watchdog_cycles + 160000;

    // combiner off through a strobe, and the front end timed on the way
    symbol_write(CONTROL, control_word(8'h00, 0));
    quiet_point(60);
    axil_step();
    present = cycle;
    write_timed(present, CASCADE, 32'd20, handshake, rise);
    handshake_cycles = int'(handshake - present);
    $display("AW/W handshake of a register write %0d cycles after it is presented, BVALID %0d cycles later",
             handshake_cycles, rise - handshake);
    wait_strobes(1);

    // strobes in odd cycles
    for (int offset = -6; offset <= 2; offset += 2)
      enable_round(20, 2, offset);
    enable_round(0, 31, -2);
    enable_round(31, 0, -2);
    enable_round(13, 12, -2);
    enable_round(5, 9, -2);

    // strobes in even cycles
    shift_strobes();
    for (int offset = -7; offset <= 3; offset += 2)
      enable_round(20, 2, offset);
    enable_round(0, 31, -1);
    enable_round(31, 0, -1);
    enable_round(13, 12, -1);
    enable_round(5, 9, -1);

    // summary by offset, and every offset from X - 6 to X + 2 met
    line = "";
    for (int k = 0; k < 16; k++)
      if (offset_rounds[k] > 0)
        line = {line, $sformatf(" %0d:%0d/%0d", k + OFFSET_LOW, offset_misses[k], offset_rounds[k])};
    $display("rounds with wrong beats by AW/W handshake offset from X (offset:wrong/rounds):%s", line);
    for (int offset = -6; offset <= 2; offset++)
      if (offset_rounds[offset - OFFSET_LOW] == 0)
        fail($sformatf("no round had its AW/W handshake at %s", offset_text(offset)));
  endtask

  // ------------------------------------------------------------------
  // watchdog and verdict

  task automatic verdict();
    if (model.candidates_open)
      model.close_candidates();
    $display("beats checked %0d: own %0d (nonzero own sum %0d), passed through %0d, zero %0d",
             beats_checked, own_beats, own_nonzero, pass_beats, zero_beats);
    $display("model loop updates %0d, stimulus hazards %0d", model.update_total, model.hazards);
    if (own_nonzero < minimum_own_beats)
      fail($sformatf("only %0d beats carried a nonzero own sum, expected at least %0d", own_nonzero, minimum_own_beats));
    if (errors != 0)
      $display("BENCH FAIL %0d mismatches", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    main_random = main_random ^ (seed * 64'h9E37_79B9);
    drive_random = drive_random ^ (seed * 64'hC2B2_AE3D);

    rst_n = 0;
    axil_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    s_axil_awaddr = 0;
    s_axil_wdata = 0;
    s_axil_araddr = 0;
    axil_idle();
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tuser = 0;
    sym_strobe = 0;
    sym_pilot = 0;
    sym_set = 0;
    cas_in_valid = 0;
    cas_in_beam = 0;
    cas_in_i = 0;
    cas_in_q = 0;

    $display("test %s, clk period %.4f ns, seed %0d", test_name, period_ns, seed);
    case (test_name)
      "workload": begin
        run_workload();
        finish_workload();
      end
      "reset_core":
        run_reset_core();
      "reset_axil":
        run_reset_axil();
      "axil":
        run_axil();
      "skew_lag0":
        run_skews(0);
      "skew_lag28":
        run_skews(28);
      "cascade":
        run_cascade();
      "errors":
        run_errors();
      "cascade_sat": begin
        run_cascade_sat();
        finish_cascade_sat();
      end
      "axil_reset_cut":
        run_axil_reset_cut();
      "lag_change":
        run_lag_change();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    verdict();
  end

  initial begin
    seen_axil_low = 0;
    seen_awready = 0;
    seen_wready = 0;
    seen_bvalid = 0;
    seen_bresp = 0;
    seen_arready = 0;
    seen_rvalid = 0;
    seen_rdata = 0;
    seen_rresp = 0;
  end

endmodule
