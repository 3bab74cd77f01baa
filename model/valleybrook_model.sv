// Bit-exact reference model of the slice, run beside the design by the testbench
`timescale 1ns / 1fs

package valleybrook_ref;

  int unsigned errors = 0;
  int unsigned reported = 0;

  function automatic void fail(string text);
    errors = errors + 1;
    if (reported < 60) begin
      $display("MISMATCH %s", text);
      reported = reported + 1;
    end
  endfunction

  // rounding and saturation
  function automatic longint rne(longint x, int shift);
    longint q;
    longint r;
    longint half;
    if (shift <= 0)
      return x <<< (-shift);
    q = x >>> shift;
    r = x - (q <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (r > half || (r == half && q[0]))
      q = q + 1;
    return q;
  endfunction

  function automatic longint sat(longint x, int width);
    longint top;
    longint bottom;
    top = (64'sd1 <<< (width - 1)) - 1;
    bottom = -(64'sd1 <<< (width - 1));
    if (x > top)
      return top;
    if (x < bottom)
      return bottom;
    return x;
  endfunction

  function automatic longint signed_field(longint x, int width);
    longint span;
    span = 64'sd1 <<< width;
    x = x & (span - 1);
    if (x >= (span >>> 1))
      x = x - span;
    return x;
  endfunction

  // quarter-wave sine table
  int sine_table [256];

  function automatic void build_tables();
    real value;
    for (int k = 0; k < 256; k++) begin
      value = 32767.0 * $sin(3.14159265358979323846 / 2.0 * (k + 0.5) / 256.0);
      sine_table[k] = int'($floor(value + 0.5));
    end
  endfunction

  function automatic void derotate(int xi, int xq, int theta, output int yi, output int yq);
    int quadrant;
    int k;
    int s;
    int c;
    quadrant = (theta >> 22) & 3;
    k = (theta >> 14) & 255;
    case (quadrant)
      0: begin s = sine_table[k]; c = sine_table[255 - k]; end
      1: begin s = sine_table[255 - k]; c = -sine_table[k]; end
      2: begin s = -sine_table[k]; c = -sine_table[255 - k]; end
      default: begin s = -sine_table[255 - k]; c = sine_table[k]; end
    endcase
    yi = int'(sat(rne(longint'(xi) * c + longint'(xq) * s, 15), 16));
    yq = int'(sat(rne(longint'(xq) * c - longint'(xi) * s, 15), 16));
  endfunction

  function automatic int round12(int y);
    return int'(sat(rne(longint'(y), 4), 12));
  endfunction

  // pilot
  function automatic int lfsr_next(int state);
    return ((state >> 1) ^ ((state & 1) != 0 ? 'hB400 : 0)) & 'hFFFF;
  endfunction

  // angle detector
  function automatic int atan_step(int i);
    case (i)
      0: return 8192;
      1: return 4836;
      2: return 2555;
      3: return 1297;
      4: return 651;
      5: return 326;
      6: return 163;
      7: return 81;
      8: return 41;
      9: return 20;
      10: return 10;
      11: return 5;
      12: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic int detector_angle(longint acc_i, longint acc_q);
    longint x;
    longint y;
    longint x_shift;
    longint y_shift;
    int z;
    if (acc_i == 0 && acc_q == 0)
      return 0;
    if (acc_i < 0) begin
      x = -acc_i;
      y = -acc_q;
      z = 32768;
    end else begin
      x = acc_i;
      y = acc_q;
      z = 0;
    end
    for (int i = 0; i < 14; i++) begin
      x_shift = x >>> i;
      y_shift = y >>> i;
      if (y >= 0) begin
        x = x + y_shift;
        y = y - x_shift;
        z = z + atan_step(i);
      end else begin
        x = x - y_shift;
        y = y + x_shift;
        z = z - atan_step(i);
      end
      if (signed_field(x, 28) != x || signed_field(y, 28) != y)
        fail($sformatf("model: detector leaves 28 bits at step %0d for (%0d, %0d)", i, acc_i, acc_q));
    end
    return int'(signed_field(z, 16));
  endfunction

  // loop filter
  function automatic void loop_filter(int angle, int kp_shift, int ki_shift, longint integ_old,
                                      output longint integ, output int dphase, output int freq_new);
    integ = sat(integ_old + (longint'(angle) <<< (16 - ki_shift)), 32);
    freq_new = int'(sat(rne(integ, 8), 24));
    dphase = int'(rne(longint'(angle) <<< 8, kp_shift) & 'hFFFFFF);
  endfunction

  // worked cases of the specification
  function automatic void self_check();
    longint integ;
    int dphase;
    int freq_new;
    if (rne(24, 4) != 2 || rne(40, 4) != 2 || rne(-24, 4) != -2 || rne(-40, 4) != -2 || rne(41, 4) != 3)
      fail("model self-check: rne");
    if (sat(40000, 16) != 32767 || sat(-40000, 16) != -32768)
      fail("model self-check: sat");
    if (sine_table[0] != 101 || sine_table[255] != 32767)
      fail($sformatf("model self-check: sine table ends %0d %0d", sine_table[0], sine_table[255]));
    loop_filter(256, 2, 8, 0, integ, dphase, freq_new);
    if (integ != 65536 || freq_new != 256 || dphase != 16384)
      fail($sformatf("model self-check: loop filter %0d %0d %0d", integ, freq_new, dphase));
    if (detector_angle(1000000, 0) > 2 || detector_angle(1000000, 0) < -2 ||
        detector_angle(0, 1000000) - 16384 > 2 || detector_angle(0, 1000000) - 16384 < -2 ||
        detector_angle(-1000000, 1000000) - 24576 > 2 || detector_angle(-1000000, 1000000) - 24576 < -2)
      fail("model self-check: detector angles");
  endfunction

  // lag taken at a strobe, where no single lag is known
  localparam int LAG_UNKNOWN = -1;
  localparam int LAG_NEITHER = -2;
  localparam int LAG_BOTH = -3;

  // predicted cascade beat
  typedef struct {
    bit any;
    bit zero;
    bit pass;
    bit own;
    bit idle;
    bit [2:0] beam;
    int tau;
    longint cas_i;
    longint cas_q;
    bit pass_valid;
    bit [2:0] pass_beam;
    bit [25:0] pass_i;
    bit [25:0] pass_q;
    bit two_lags;
    int epoch;
    int early_count;
    longint early_i [9];
    longint early_q [9];
  } beat_t;

endpackage


module valleybrook_model #(
  // cycles from the last pilot sample to the first sample that takes the update
  parameter int LOOP_DELAY = 30
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic        axil_rise,
  input  logic        s_axis_tvalid,
  input  logic [31:0] s_axis_tdata,
  input  logic [2:0]  s_axis_tuser,
  input  logic        sym_strobe,
  input  logic        sym_pilot,
  input  logic [4:0]  sym_set,
  input  logic        cas_in_valid,
  input  logic [2:0]  cas_in_beam,
  input  logic [25:0] cas_in_i,
  input  logic [25:0] cas_in_q,
  input  logic        awvalid,
  input  logic [12:0] awaddr,
  input  logic        wvalid,
  input  logic [31:0] wdata,
  input  logic        bready,
  input  logic        arvalid,
  input  logic [12:0] araddr,
  input  logic        rready,
  input  logic        awready,
  input  logic        wready,
  input  logic        bvalid,
  input  logic [1:0]  bresp,
  input  logic        arready,
  input  logic        rvalid,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  import valleybrook_ref::*;

  localparam longint FOREVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int SCHEDULE_PERIODS = 258;
  localparam int STROBE_DISTANCE = 258;
  localparam int HISTORY = 512;
  localparam int STATUS_DEPTH = 128;
  localparam int STATUS_LAG = 32;

  // status bits
  localparam int TUSER_RANGE = 0;
  localparam int ANTENNA_MISSING = 1;
  localparam int ANTENNA_REPEATED = 2;
  localparam int STROBE_ERROR = 3;
  localparam int CASCADE_ERROR = 4;
  localparam int WINDOW_OVERRUN = 5;


  beat_t prediction [16];
  beat_t prediction_old [16];

  // time; the epoch counts resets of the clk domain
  longint cycle;
  bit started;
  int epoch;
  bit axil_started;

  // reset synchronizers
  bit core_first [2];
  bit core_second [2];
  bit axil_first [2];
  bit axil_second [2];
  bit core_reset_seen [8];
  bit axil_reset_seen [4];
  longint core_pin_fall;
  longint core_pin_rise;
  bit core_pin_previous;
  bit axil_pin_previous;

  // control registers
  bit        reg_combine;
  bit [7:0]  reg_loop;
  bit [3:0]  reg_kp;
  bit [3:0]  reg_ki;
  bit [7:0]  reg_window_m1;
  bit [15:0] reg_seed;
  bit [4:0]  reg_lag;
  bit [31:0] reg_skew_lo;
  bit [31:0] reg_skew_hi;
  bit [31:0] staging;

  // per-symbol copies
  bit       combine_copy;
  bit [7:0] loop_copy;
  int       lag_copy;
  longint   combine_fall_end;
  longint   loop_fall_start [8];
  longint   loop_fall_end [8];
  longint   symbol_write_start;
  longint   symbol_write_end;

  // CASCADE_LAG write in flight, with the lag it replaces
  int       lag_before;
  longint   lag_write_start;
  longint   lag_write_rise;

  // Both lags stand from an enabling strobe inside that write's free window to the next
  // accepted strobe. Entry 0 is the copy (the new lag) and entry 1 the old lag.
  bit       two_lags;
  int       candidate_lag [2];
  bit [1:0] candidate_live;
  longint   candidate_out [2];
  bit       candidates_open;
  longint   candidates_strobe;
  longint   candidates_end;
  int       lag_taken;
  longint   lag_taken_strobe;
  int       lag_decisions;

  // symbols, by start period
  int       symbol_count;
  int       symbol_start [8];
  int       symbol_skew [8][8];
  int       symbol_set [8];
  int       last_strobe_period;

  // frame timing
  bit       aligned;
  longint   align_cycle;
  int       period;
  int       phase;

  // per antenna
  bit       seen [8];
  int       nco_phase [8];
  int       nco_freq [8];
  bit       pending_valid [8];
  int       pending_dphase [8];
  int       pending_freq [8];
  longint   pending_from [8];
  longint   integ [8];
  bit       window_active [8];
  int       window_start [8];
  int       window_length [8];
  int       window_count [8];
  int       window_lfsr [8];
  int       window_kp [8];
  int       window_ki [8];
  longint   acc_i [8];
  longint   acc_q [8];

  // derotated samples by period
  int       sample_i [8][HISTORY];
  int       sample_q [8][HISTORY];
  int       sample_tag [8][HISTORY];

  // last loop update of each antenna, for the latency measurement
  typedef struct {
    bit     valid;
    longint last_pilot_cycle;
    int     dphase;
    int     freq_old;
    int     theta_next;
    int     count;
    longint arrival [6];
    int     sample_period [6];
    int     theta_old [6];
    int     raw_i [6];
    int     raw_q [6];
  } update_t;

  update_t  update_record [8];
  int       update_total;
  longint   window_done_cycle;
  int       last_angle [8];

  // status
  bit [5:0] sticky;
  bit [5:0] sticky_uncertain;
  longint   clear_start;
  longint   clear_end;
  bit [5:0] clear_bits;
  bit [7:0] cascade_sat;
  bit [7:0] cascade_sat_uncertain;
  bit [7:0] clear_sat_bits;
  bit [31:0] status_history [STATUS_DEPTH];
  int        freq_history [8][STATUS_DEPTH];

  // weights: candidate words while a write is in flight
  bit [63:0] weight_word [2][256][3];
  int        weight_choices [2][256];
  bit        weight_known [2][256];
  longint    weight_settle [2][256];

  // AXI4-Lite access in flight
  bit        access_busy;
  bit        access_write;
  bit [12:0] access_addr;
  bit [31:0] access_data;
  longint    access_start;
  bit        access_reset_hit;
  bit        access_weight;
  int        access_bank;
  int        access_index;
  bit        access_clk_side;
  bit        access_symbol_reg;
  bit        access_control;
  bit [1:0]  access_resp;
  bit        bvalid_previous;
  bit        rvalid_previous;
  longint    response_rise;
  longint    write_waiting_since;
  longint    read_waiting_since;

  int unsigned hazards;

  initial begin
    build_tables();
    self_check();
    cycle = -1;
    started = 0;
    axil_started = 0;
    epoch = 0;
    hazards = 0;
    // Power-up state is unknown: the synchronizers start released, and nothing is
    // judged until the reset pins have pushed both domains into reset.
    core_first = '{1, 1};
    core_second = '{1, 1};
    axil_first = '{1, 1};
    axil_second = '{1, 1};
    for (int i = 0; i < 8; i++)
      core_reset_seen[i] = 0;
    for (int i = 0; i < 4; i++)
      axil_reset_seen[i] = 0;
    core_pin_fall = 0;
    core_pin_rise = -1000;
    core_pin_previous = 0;
    axil_pin_previous = 0;
    for (int i = 0; i < 16; i++) begin
      prediction[i] = '{default: 0};
      prediction[i].any = 1;
      prediction_old[i] = prediction[i];
    end
    for (int b = 0; b < 2; b++)
      for (int w = 0; w < 256; w++) begin
        weight_known[b][w] = 0;
        weight_choices[b][w] = 1;
        weight_settle[b][w] = 0;
        for (int c = 0; c < 3; c++)
          weight_word[b][w][c] = 0;
      end
    for (int i = 0; i < STATUS_DEPTH; i++) begin
      status_history[i] = 0;
      for (int a = 0; a < 8; a++)
        freq_history[a][i] = 0;
    end
    update_total = 0;
    window_done_cycle = -FOREVER;
    reset_registers();
    reset_core();
    reset_front_end();
    combine_copy = 0;
    loop_copy = 0;
    lag_copy = 0;
    two_lags = 0;
    candidate_lag = '{0, 0};
    candidate_live = 0;
    candidate_out = '{FOREVER, FOREVER};
    candidates_open = 0;
    candidates_strobe = -FOREVER;
    candidates_end = FOREVER;
    lag_taken = LAG_UNKNOWN;
    lag_taken_strobe = -FOREVER;
    lag_decisions = 0;
    sticky_uncertain = 0;
    clear_start = -FOREVER;
    clear_end = -FOREVER;
    clear_bits = 0;
    cascade_sat_uncertain = 0;
    clear_sat_bits = 0;
  end

  // ------------------------------------------------------------------
  // resets

  function automatic void reset_registers();
    reg_combine = 0;
    reg_loop = 0;
    reg_kp = 2;
    reg_ki = 8;
    reg_window_m1 = 8'h3F;
    reg_seed = 16'hACE1;
    reg_lag = 0;
    reg_skew_lo = 0;
    reg_skew_hi = 0;
    staging = 0;
    combine_fall_end = -FOREVER;
    symbol_write_start = FOREVER;
    symbol_write_end = FOREVER;
    lag_before = 0;
    lag_write_start = FOREVER;
    lag_write_rise = FOREVER;
    for (int a = 0; a < 8; a++) begin
      loop_fall_start[a] = FOREVER;
      loop_fall_end[a] = -FOREVER;
    end
  endfunction

  function automatic void reset_core();
    aligned = 0;
    align_cycle = 0;
    period = 0;
    phase = 0;
    symbol_count = 0;
    last_strobe_period = 0;
    sticky = 0;
    cascade_sat = 0;
    for (int a = 0; a < 8; a++) begin
      seen[a] = 0;
      nco_phase[a] = 0;
      nco_freq[a] = 0;
      pending_valid[a] = 0;
      pending_dphase[a] = 0;
      pending_freq[a] = 0;
      pending_from[a] = 0;
      integ[a] = 0;
      window_active[a] = 0;
      window_start[a] = 0;
      window_length[a] = 0;
      window_count[a] = 0;
      window_lfsr[a] = 0;
      window_kp[a] = 0;
      window_ki[a] = 0;
      acc_i[a] = 0;
      acc_q[a] = 0;
      update_record[a] = '{default: 0};
      last_angle[a] = 0;
      for (int n = 0; n < HISTORY; n++) begin
        sample_i[a][n] = 0;
        sample_q[a][n] = 0;
        sample_tag[a][n] = -1;
      end
    end
    for (int s = 0; s < 8; s++) begin
      symbol_start[s] = 0;
      symbol_set[s] = 0;
      for (int a = 0; a < 8; a++)
        symbol_skew[s][a] = 0;
    end
  endfunction

  function automatic void reset_front_end();
    access_busy = 0;
    access_write = 0;
    access_addr = 0;
    access_data = 0;
    access_start = 0;
    access_reset_hit = 0;
    access_weight = 0;
    access_bank = 0;
    access_index = 0;
    access_clk_side = 0;
    access_symbol_reg = 0;
    access_control = 0;
    access_resp = 0;
    bvalid_previous = 0;
    rvalid_previous = 0;
    response_rise = FOREVER;
    write_waiting_since = FOREVER;
    read_waiting_since = FOREVER;
  endfunction

  function automatic void hazard(string text);
    hazards++;
    fail($sformatf("stimulus hazard at cycle %0d: %s", cycle, text));
  endfunction

  // ------------------------------------------------------------------
  // one clk edge: the inputs of interval `cycle` are sampled

  always @(posedge clk) begin
    step();
  end

  function automatic void step();
    bit core_reset_now;
    bit axil_reset_now;

    // clk-domain synchronizer: two clear flops, then two plain flops
    core_reset_now = !core_second[1];
    core_second[1] = core_second[0];
    core_second[0] = rst_n ? core_first[1] : 1'b0;
    core_first[1] = rst_n ? core_first[0] : 1'b0;
    core_first[0] = rst_n;
    for (int i = 7; i > 0; i--)
      core_reset_seen[i] = core_reset_seen[i - 1];
    core_reset_seen[0] = core_reset_now;

    if (!rst_n && core_pin_previous)
      core_pin_fall = cycle;
    if (rst_n && !core_pin_previous)
      core_pin_rise = cycle;
    core_pin_previous = rst_n;

    if (core_reset_seen[3] && core_reset_now && !rst_n)
      started = 1;

    // axil-domain synchronizer, on the edges of axil_clk
    axil_reset_now = axil_reset_seen[0];
    if (axil_rise) begin
      axil_reset_now = !axil_second[1];
      axil_second[1] = axil_second[0];
      axil_second[0] = axil_rst_n ? axil_first[1] : 1'b0;
      axil_first[1] = axil_rst_n ? axil_first[0] : 1'b0;
      axil_first[0] = axil_rst_n;
      for (int i = 3; i > 0; i--)
        axil_reset_seen[i] = axil_reset_seen[i - 1];
      axil_reset_seen[0] = axil_reset_now;
      if (axil_reset_seen[2] && axil_reset_now && !axil_rst_n)
        axil_started = 1;
    end
    if (!axil_rst_n && axil_pin_previous)
      axil_fall();
    axil_pin_previous = axil_rst_n;

    // The lag write's BVALID is taken in every clk cycle, because the front-end edges see it
    // a cycle after it rises.
    if (lag_write_rise == FOREVER && cycle > lag_write_start && bvalid)
      lag_write_rise = cycle;

    // the last beat of a period with two lags has been checked
    if (candidates_open && cycle >= candidates_end)
      close_candidates();

    if (cycle >= 0) begin
      decide_beat(core_reset_now);
      if (axil_rise && axil_started)
        axil_edge(axil_reset_now, core_reset_now);
      if (core_reset_now && !core_reset_seen[1])
        epoch = epoch + 1;
      if (core_reset_now)
        reset_core();
      else
        core_step();
    end

    cycle = cycle + 1;
    if (started && !core_reset_now)
      cascade_saturation();
    record_readable();
  endfunction

  // axil_rst_n falls: registers return to their defaults within 16 clk cycles
  function automatic void axil_fall();
    bit combine_was;
    bit [7:0] loop_was;
    combine_was = reg_combine;
    loop_was = reg_loop;
    reset_registers();
    if (combine_was)
      combine_fall_end = cycle + 16;
    for (int a = 0; a < 8; a++)
      if (loop_was[a]) begin
        loop_fall_start[a] = cycle;
        loop_fall_end[a] = cycle + 16;
      end
    symbol_write_start = cycle;
    symbol_write_end = cycle + 16;
  endfunction

  function automatic void record_readable();
    int slot;
    slot = int'(cycle % STATUS_DEPTH);
    if (slot < 0)
      slot = slot + STATUS_DEPTH;
    status_history[slot] = status_word();
    for (int a = 0; a < 8; a++)
      freq_history[a][slot] = nco_freq[a];
  endfunction

  function automatic bit [31:0] status_word();
    bit [31:0] word;
    word = 0;
    word[5:0] = sticky;
    word[23:16] = cascade_sat;
    word[8] = aligned;
    word[9] = aligned && (cycle - align_cycle) < 10 * SCHEDULE_PERIODS;
    return word;
  endfunction

  // ------------------------------------------------------------------
  // cascade: the beat presented now leaves four cycles later

  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b) != 0 && ((a < 0) != (b < 0)))
      q = q - 1;
    return q;
  endfunction

  // own beam or idle slot of the beat that leaves in out_cycle on one lag
  function automatic void schedule_beat(inout beat_t beat, input longint out_cycle, input int lag,
                                        output bit cascade_error);
    longint relative;
    int beam_slot;
    cascade_error = 0;
    relative = out_cycle - align_cycle;
    beam_slot = int'(relative - lag) % 10;
    if (beam_slot < 0)
      beam_slot = beam_slot + 10;
    if (beam_slot < 8) begin
      beat.own = 1;
      beat.beam = beam_slot[2:0];
      beat.tau = int'(floor_div(relative - lag - beam_slot, 10)) - SCHEDULE_PERIODS;
      if (cas_in_valid && cas_in_beam == beam_slot[2:0]) begin
        beat.cas_i = signed_field(cas_in_i, 26);
        beat.cas_q = signed_field(cas_in_q, 26);
      end else if (cas_in_valid) begin
        cascade_error = 1;
      end
    end else begin
      beat.idle = 1;
      if (cas_in_valid)
        cascade_error = 1;
    end
  endfunction

  function automatic void decide_beat(bit in_reset);
    beat_t beat;
    beat_t old_beat;
    longint out_cycle;
    bit own_on;
    bit either;
    bit cascade_error;
    bit old_error;

    beat = '{default: 0};
    out_cycle = cycle + 4;
    beat.pass_valid = cas_in_valid;
    beat.pass_beam = cas_in_beam;
    beat.pass_i = cas_in_i;
    beat.pass_q = cas_in_q;
    cascade_error = 0;
    old_error = 0;

    if (!started) begin
      beat.any = 1;
    end else if (in_reset) begin
      beat.zero = 1;
    end else if (!aligned) begin
      beat.pass = 1;
    end else begin
      own_on = combine_copy && reg_combine;
      either = combine_copy && !reg_combine && cycle <= combine_fall_end;
      if (!own_on || either)
        beat.pass = 1;
      old_beat = beat;
      if (own_on || either) begin
        schedule_beat(beat, out_cycle, lag_copy, cascade_error);
        if (two_lags) begin
          schedule_beat(old_beat, out_cycle, candidate_lag[1], old_error);
          beat.two_lags = 1;
          old_beat.two_lags = 1;
        end
      end
      if (cascade_error || old_error) begin
        if (either)
          hazard("bad cascade beat while COMBINE_EN falls");
        // a bad beat on one lag only leaves the bit to the next read
        if (cascade_error == old_error || !two_lags) begin
          sticky[CASCADE_ERROR] = 1;
          note_event(CASCADE_ERROR);
        end else begin
          sticky_uncertain[CASCADE_ERROR] = 1;
        end
      end
    end
    // the sums as known now, for a beat that a reset overtakes before it leaves
    beat.epoch = epoch;
    if (beat.own)
      beat.early_count = own_sums(beat.tau, beat.beam, beat.early_i, beat.early_q);
    prediction[int'(out_cycle % 16)] = beat;
    if (beat.two_lags) begin
      old_beat.epoch = epoch;
      if (old_beat.own)
        old_beat.early_count = own_sums(old_beat.tau, old_beat.beam, old_beat.early_i, old_beat.early_q);
      prediction_old[int'(out_cycle % 16)] = old_beat;
    end else begin
      prediction_old[int'(out_cycle % 16)] = beat;
    end
  endfunction

  // own sums of a predicted beat: now, or as they were if a reset came since
  function automatic int beat_sums(beat_t beat, output longint sum_i [9], output longint sum_q [9]);
    if (beat.epoch == epoch)
      return own_sums(beat.tau, beat.beam, sum_i, sum_q);
    sum_i = beat.early_i;
    sum_q = beat.early_q;
    return beat.early_count;
  endfunction

  // The output check calls this for each beat with two lags. A lag stays a candidate while
  // every beat fits it, and the result says whether this beat fits one still standing.
  function automatic bit narrow_lags(longint c, bit fits_new, bit fits_old);
    bit [1:0] live;
    live = candidate_live & {fits_old, fits_new};
    if (candidate_live != 0 && live == 0)
      fail($sformatf("cycle %0d: neither CASCADE_LAG %0d nor %0d fits every beat since the strobe in cycle %0d",
                     c, candidate_lag[0], candidate_lag[1], candidates_strobe));
    for (int k = 0; k < 2; k++)
      if (candidate_live[k] && !live[k])
        candidate_out[k] = c;
    candidate_live = live;
    return live != 0;
  endfunction

  function automatic void close_candidates();
    string shown;
    candidates_open = 0;
    candidates_end = FOREVER;
    lag_taken_strobe = candidates_strobe;
    lag_decisions = lag_decisions + 1;
    case (candidate_live)
      2'b01: lag_taken = candidate_lag[0];
      2'b10: lag_taken = candidate_lag[1];
      2'b11: lag_taken = LAG_BOTH;
      default: lag_taken = LAG_NEITHER;
    endcase
    if (lag_taken >= 0)
      shown = $sformatf("lag %0d", lag_taken);
    else if (lag_taken == LAG_BOTH)
      shown = "both lags";
    else
      shown = $sformatf("neither lag (lag %0d ruled out in cycle %0d, lag %0d in cycle %0d)", candidate_lag[1],
                        candidate_out[1], candidate_lag[0], candidate_out[0]);
    $display("cycle %0d: the strobe in cycle %0d could take CASCADE_LAG %0d or %0d, the beats fit %s",
             cycle, candidates_strobe, candidate_lag[1], candidate_lag[0], shown);
    if (lag_taken == LAG_BOTH)
      fail($sformatf("cycle %0d: the beats after the strobe in cycle %0d fit both CASCADE_LAG %0d and %0d",
                     cycle, candidates_strobe, candidate_lag[1], candidate_lag[0]));
  endfunction

  // clamp outcome of one predicted beat over its candidate sums
  function automatic void clamp_outcome(beat_t beat, output bit clamped, output bit unclamped);
    int count;
    longint own_i [9];
    longint own_q [9];
    clamped = 0;
    unclamped = beat.pass;
    if (!beat.own)
      return;
    count = beat_sums(beat, own_i, own_q);
    for (int k = 0; k < count; k++) begin
      if (sat(beat.cas_i + own_i[k], 26) != beat.cas_i + own_i[k] ||
          sat(beat.cas_q + own_q[k], 26) != beat.cas_q + own_q[k])
        clamped = 1;
      else
        unclamped = 1;
    end
  endfunction

  // A valid beat that leaves clamped sets the bit of its beam. Where the beat or its sum
  // is open (candidate weight words, both lags standing, a falling COMBINE_EN, a reset
  // nearby), or a clear is in flight, the bit is left to the next read.
  function automatic void cascade_saturation();
    beat_t beat;
    beat_t old_beat;
    int slot;
    bit clamped;
    bit unclamped;
    bit near_reset;
    slot = int'(cycle % 16);
    beat = prediction[slot];
    old_beat = prediction_old[slot];
    if (beat.two_lags && candidate_live == 2'b11) begin
      clamp_outcome(beat, clamped, unclamped);
      if (clamped)
        cascade_sat_uncertain[beat.beam] = 1;
      clamp_outcome(old_beat, clamped, unclamped);
      if (clamped)
        cascade_sat_uncertain[old_beat.beam] = 1;
      return;
    end
    if (beat.two_lags && candidate_live == 2'b10)
      beat = old_beat;
    if (!beat.own)
      return;
    clamp_outcome(beat, clamped, unclamped);
    if (!clamped)
      return;
    near_reset = (cycle - core_pin_fall >= 0 && cycle - core_pin_fall <= 8) ||
                 (cycle - core_pin_rise >= 0 && cycle - core_pin_rise <= 12);
    if (unclamped || near_reset)
      cascade_sat_uncertain[beat.beam] = 1;
    else
      cascade_sat[beat.beam] = 1;
    if (clear_sat_bits[beat.beam] && cycle >= clear_start - STATUS_LAG && cycle <= clear_end + STATUS_LAG)
      cascade_sat_uncertain[beat.beam] = 1;
  endfunction

  // ------------------------------------------------------------------
  // clk domain

  function automatic void note_event(int bit_index);
    if (clear_bits[bit_index] && cycle >= clear_start - STATUS_LAG && cycle <= clear_end + STATUS_LAG)
      sticky_uncertain[bit_index] = 1;
  endfunction

  function automatic void set_sticky(int bit_index);
    sticky[bit_index] = 1;
    note_event(bit_index);
  endfunction

  function automatic void core_step();
    if (sym_strobe)
      strobe();
    if (aligned && s_axis_tvalid)
      sample();
    if (aligned) begin
      if (phase == 9) begin
        end_period();
        phase = 0;
        period = period + 1;
      end else begin
        phase = phase + 1;
      end
    end
  endfunction

  function automatic void strobe();
    if (!aligned) begin
      aligned = 1;
      align_cycle = cycle;
      period = 0;
      phase = 0;
      for (int a = 0; a < 8; a++)
        seen[a] = 0;
      start_symbol();
    end else if (phase == 0 && period - last_strobe_period >= STROBE_DISTANCE) begin
      start_symbol();
    end else begin
      set_sticky(STROBE_ERROR);
    end
  endfunction

  function automatic void start_symbol();
    int slot;
    bit overrun;
    bit enabling;
    bit lag_written;
    bit lag_open;

    // A lag write met by the strobe that enables the combiner may be in the copy or not,
    // from its AW/W handshake to the cycle in which BVALID rises. Outside that window the
    // copy follows the register, so no hazard is raised for it.
    enabling = reg_combine && !combine_copy;
    lag_written = lag_write_start == symbol_write_start;
    lag_open = enabling && lag_written && cycle >= lag_write_start && cycle <= lag_write_rise &&
               lag_before != reg_lag;
    if (cycle >= symbol_write_start && cycle <= symbol_write_end && !(enabling && lag_written))
      hazard("strobe while a per-symbol register changes");
    last_strobe_period = period;
    slot = symbol_count % 8;
    symbol_start[slot] = period;
    symbol_set[slot] = sym_set;
    for (int a = 0; a < 4; a++) begin
      symbol_skew[slot][a] = (reg_skew_lo >> (8 * a)) & 255;
      symbol_skew[slot][a + 4] = (reg_skew_hi >> (8 * a)) & 255;
    end
    symbol_count = symbol_count + 1;
    if (combine_copy && !reg_combine && cycle <= combine_fall_end)
      hazard("strobe while COMBINE_EN falls");
    combine_copy = reg_combine;
    loop_copy = reg_loop;
    lag_copy = reg_lag;

    // periods with two lags
    if (two_lags) begin
      two_lags = 0;
      candidates_end = cycle + 4;
    end
    if (lag_open) begin
      if (candidates_open)
        close_candidates();
      two_lags = 1;
      candidate_lag[0] = reg_lag;
      candidate_lag[1] = lag_before;
      candidate_live = 2'b11;
      candidate_out = '{FOREVER, FOREVER};
      candidates_open = 1;
      candidates_strobe = cycle;
      candidates_end = FOREVER;
    end
    overrun = 0;
    if (sym_pilot) begin
      for (int a = 0; a < 8; a++) begin
        if (window_active[a])
          overrun = 1;
        window_active[a] = 1;
        window_start[a] = period + symbol_skew[slot][a];
        window_length[a] = reg_window_m1 + 1;
        window_count[a] = 0;
        window_lfsr[a] = reg_seed;
        window_kp[a] = reg_kp;
        window_ki[a] = reg_ki;
        acc_i[a] = 0;
        acc_q[a] = 0;
      end
    end
    if (overrun)
      set_sticky(WINDOW_OVERRUN);
  endfunction

  function automatic void sample();
    int a;
    int xi;
    int xq;
    int theta;
    int yi;
    int yq;
    int pilot_i;
    int pilot_q;
    int slot;
    a = s_axis_tuser;
    if (seen[a]) begin
      set_sticky(ANTENNA_REPEATED);
      return;
    end
    seen[a] = 1;
    xi = int'(signed_field(s_axis_tdata[15:0], 16));
    xq = int'(signed_field(s_axis_tdata[31:16], 16));

    // NCO, with the pending loop update from 30 cycles after the last pilot sample
    if (pending_valid[a] && cycle - pending_from[a] >= LOOP_DELAY) begin
      theta = (nco_phase[a] + pending_dphase[a]) & 'hFFFFFF;
      nco_freq[a] = pending_freq[a];
      pending_valid[a] = 0;
    end else begin
      theta = nco_phase[a];
    end
    nco_phase[a] = (theta + nco_freq[a]) & 'hFFFFFF;

    derotate(xi, xq, theta, yi, yq);
    slot = period % HISTORY;
    sample_i[a][slot] = yi;
    sample_q[a][slot] = yq;
    sample_tag[a][slot] = period;

    if (update_record[a].valid && update_record[a].count < 6) begin
      update_record[a].arrival[update_record[a].count] = cycle;
      update_record[a].sample_period[update_record[a].count] = period;
      update_record[a].theta_old[update_record[a].count] = update_record[a].theta_next;
      update_record[a].raw_i[update_record[a].count] = xi;
      update_record[a].raw_q[update_record[a].count] = xq;
      update_record[a].theta_next = (update_record[a].theta_next + update_record[a].freq_old) & 'hFFFFFF;
      update_record[a].count = update_record[a].count + 1;
    end

    // correlator
    if (window_active[a] && period >= window_start[a]) begin
      pilot_i = (window_lfsr[a] & 1) != 0 ? -1 : 1;
      pilot_q = (window_lfsr[a] & 2) != 0 ? -1 : 1;
      acc_i[a] = acc_i[a] + yi * pilot_i + yq * pilot_q;
      acc_q[a] = acc_q[a] + yq * pilot_i - yi * pilot_q;
      window_lfsr[a] = lfsr_next(window_lfsr[a]);
      window_count[a] = window_count[a] + 1;
      if (window_count[a] == window_length[a])
        window_done(a);
    end
  endfunction

  function automatic void window_done(int a);
    longint integ_new;
    int angle;
    int dphase;
    int freq_new;
    bit enabled;
    window_active[a] = 0;
    window_done_cycle = cycle;
    angle = detector_angle(acc_i[a], acc_q[a]);
    last_angle[a] = angle;
    if (cycle + LOOP_DELAY >= loop_fall_start[a] && cycle <= loop_fall_end[a] + 8 && loop_copy[a])
      hazard($sformatf("window of antenna %0d ends while LOOP_EN falls", a));
    enabled = loop_copy[a] && reg_loop[a];
    if (!enabled)
      return;
    loop_filter(angle, window_kp[a], window_ki[a], integ[a], integ_new, dphase, freq_new);
    integ[a] = integ_new;
    pending_valid[a] = 1;
    pending_dphase[a] = dphase;
    pending_freq[a] = freq_new;
    pending_from[a] = cycle;
    update_total = update_total + 1;
    update_record[a] = '{default: 0};
    update_record[a].valid = 1;
    update_record[a].last_pilot_cycle = cycle;
    update_record[a].dphase = dphase;
    update_record[a].freq_old = nco_freq[a];
    update_record[a].theta_next = nco_phase[a];
  endfunction

  function automatic void end_period();
    int slot;
    bit missing;
    slot = period % HISTORY;
    missing = 0;
    for (int a = 0; a < 8; a++) begin
      if (!seen[a]) begin
        missing = 1;
        sample_i[a][slot] = 0;
        sample_q[a][slot] = 0;
        sample_tag[a][slot] = period;
      end
      seen[a] = 0;
    end
    if (missing)
      set_sticky(ANTENNA_MISSING);
  endfunction

  // earliest cycle at which a running window can end, and the last window end
  function automatic longint next_window_end();
    longint earliest;
    int remaining;
    int end_period;
    earliest = FOREVER;
    if (!aligned)
      return earliest;
    for (int a = 0; a < 8; a++)
      if (window_active[a]) begin
        remaining = window_length[a] - window_count[a];
        end_period = (period >= window_start[a] ? period : window_start[a]) + remaining - 1;
        if (align_cycle + 10 * longint'(end_period) < earliest)
          earliest = align_cycle + 10 * longint'(end_period);
      end
    return earliest;
  endfunction

  function automatic longint last_window_end();
    return window_done_cycle;
  endfunction

  // ------------------------------------------------------------------
  // own sum of beam b at aligned time tau, for each allowed weight word

  function automatic int symbol_of(int tau);
    int best;
    int best_start;
    best = -1;
    best_start = -1;
    for (int s = 0; s < 8 && s < symbol_count; s++)
      if (symbol_start[s] <= tau && symbol_start[s] > best_start) begin
        best = s;
        best_start = symbol_start[s];
      end
    return best;
  endfunction

  function automatic void aligned_sample(int a, int tau, output int si, output int sq);
    int s;
    int n;
    int slot;
    s = symbol_of(tau);
    si = 0;
    sq = 0;
    if (s < 0) begin
      fail($sformatf("model: no symbol holds aligned time %0d", tau));
      return;
    end
    n = tau + symbol_skew[s][a];
    slot = n % HISTORY;
    if (sample_tag[a][slot] != n) begin
      fail($sformatf("model: antenna %0d period %0d is not in the history (cycle %0d)", a, n, cycle));
      return;
    end
    si = round12(sample_i[a][slot]);
    sq = round12(sample_q[a][slot]);
  endfunction

  function automatic int weight_set_of(int tau);
    int s;
    s = symbol_of(tau);
    return s < 0 ? 0 : symbol_set[s];
  endfunction

  // The banks are read for every aligned time on the schedule of lag 0, so a beat takes
  // the new word when it would leave at lag 0 from the settle cycle on. The older words
  // are dropped once every beat that may use them has left at any lag.
  localparam int LAG_LIMIT = 31;

  function automatic void settle_weights(int bank, int index);
    if (weight_choices[bank][index] > 1 && cycle >= weight_settle[bank][index] + LAG_LIMIT + 4) begin
      weight_word[bank][index][0] = weight_word[bank][index][weight_choices[bank][index] - 1];
      weight_choices[bank][index] = 1;
    end
  endfunction

  // candidate words of a bank for beam b of aligned time tau: the first and the count
  function automatic void weight_candidates(int bank, int index, int tau, int beam, output int first,
                                            output int count);
    settle_weights(bank, index);
    count = weight_choices[bank][index];
    first = 0;
    if (count > 1 && align_cycle + 10 * (longint'(tau) + SCHEDULE_PERIODS) + beam >= weight_settle[bank][index]) begin
      first = count - 1;
      count = 1;
    end
  endfunction

  function automatic void lane_product(int si, int sq, bit [15:0] weight, output longint pi, output longint pq);
    longint wi;
    longint wq;
    wi = signed_field(weight[7:0], 8);
    wq = signed_field(weight[15:8], 8);
    pi = si * wi - sq * wq;
    pq = si * wq + sq * wi;
  endfunction

  // bank part of the own sum for one weight word
  function automatic void bank_part(int bank, int tau, bit [63:0] word, output longint part_i, output longint part_q);
    int si;
    int sq;
    longint pi;
    longint pq;
    part_i = 0;
    part_q = 0;
    for (int m = 0; m < 4; m++) begin
      aligned_sample(4 * bank + m, tau, si, sq);
      lane_product(si, sq, word[16 * m +: 16], pi, pq);
      part_i = part_i + pi;
      part_q = part_q + pq;
    end
  endfunction

  // returns the number of candidates
  function automatic int own_sums(int tau, int beam, output longint sum_i [9], output longint sum_q [9]);
    int set;
    int index;
    int count;
    int first [2];
    int choices [2];
    longint part_i [2][3];
    longint part_q [2][3];
    for (int k = 0; k < 9; k++) begin
      sum_i[k] = 0;
      sum_q[k] = 0;
    end
    if (tau < 0)
      return 1;
    set = weight_set_of(tau);
    index = set * 8 + beam;
    for (int bank = 0; bank < 2; bank++) begin
      weight_candidates(bank, index, tau, beam, first[bank], choices[bank]);
      if (!weight_known[bank][index])
        hazard($sformatf("weight word bank %0d set %0d beam %0d used before it was written", bank, set, beam));
      for (int c = 0; c < choices[bank]; c++)
        bank_part(bank, tau, weight_word[bank][index][first[bank] + c], part_i[bank][c], part_q[bank][c]);
    end
    count = 0;
    for (int c0 = 0; c0 < choices[0]; c0++)
      for (int c1 = 0; c1 < choices[1]; c1++) begin
        sum_i[count] = part_i[0][c0] + part_i[1][c1];
        sum_q[count] = part_q[0][c0] + part_q[1][c1];
        if (signed_field(sum_i[count], 23) != sum_i[count] || signed_field(sum_q[count], 23) != sum_q[count])
          fail($sformatf("model: own sum leaves 23 bits at aligned time %0d", tau));
        count = count + 1;
      end
    return count;
  endfunction

  // lane weight of antenna a in beam b at aligned time tau, when the word is settled
  function automatic bit weight_of(int a, int tau, int beam, output bit [15:0] weight);
    int index;
    int bank;
    int first;
    int count;
    index = weight_set_of(tau) * 8 + beam;
    bank = a / 4;
    weight_candidates(bank, index, tau, beam, first, count);
    weight = weight_word[bank][index][first][16 * (a % 4) +: 16];
    return count == 1 && weight_known[bank][index];
  endfunction

  // read-side skew of antenna a at aligned time tau
  function automatic int skew_at(int a, int tau);
    int s;
    s = symbol_of(tau);
    return s < 0 ? 0 : symbol_skew[s][a];
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite front end, on the edges of axil_clk

  function automatic bit core_reset_for(int edges);
    for (int i = 0; i < edges; i++)
      if (!core_reset_seen[i])
        return 0;
    return 1;
  endfunction

  function automatic void abort_access();
    if (access_busy && access_write && access_weight && access_addr[2])
      weight_uncertain(access_bank, access_index);
    if (access_busy && access_write && access_addr[11:2] == 10'h040 && access_addr[12] == 0) begin
      sticky_uncertain = sticky_uncertain | access_data[5:0];
      cascade_sat_uncertain = cascade_sat_uncertain | access_data[23:16];
    end
    access_busy = 0;
  endfunction

  function automatic void weight_uncertain(int bank, int index);
    weight_settle[bank][index] = FOREVER;
  endfunction

  function automatic void axil_edge(bit front_reset, bit clk_side_reset);
    bit write_taken;
    bit read_taken;

    // the front end is idle in reset and shows no response from before it
    if (front_reset) begin
      if (access_busy)
        abort_access();
      if (axil_reset_seen[1] && (awready || wready || arready || bvalid || rvalid))
        fail($sformatf("cycle %0d: AXI4-Lite ready or response high while axil_rst_n holds the front end", cycle));
      bvalid_previous = 0;
      rvalid_previous = 0;
      return;
    end

    if (core_reset_for(6) && (awready || arready))
      fail($sformatf("cycle %0d: AWREADY or ARREADY high while the clk domain is in reset", cycle));
    if (awready != wready)
      fail($sformatf("cycle %0d: AWREADY %0d and WREADY %0d differ", cycle, awready, wready));
    if ((awvalid && awready) != (wvalid && wready))
      fail($sformatf("cycle %0d: the write address and data are taken apart", cycle));
    if (access_busy && !rst_n)
      access_reset_hit = 1;
    if (access_busy && access_clk_side && core_reset_now_or_recent())
      access_reset_hit = 1;

    // responses
    if (bvalid && !(access_busy && access_write))
      fail($sformatf("cycle %0d: BVALID without a write in flight", cycle));
    if (rvalid && !(access_busy && !access_write))
      fail($sformatf("cycle %0d: RVALID without a read in flight", cycle));
    if (bvalid_previous && !bvalid)
      fail($sformatf("cycle %0d: BVALID fell before BREADY", cycle));
    if (rvalid_previous && !rvalid)
      fail($sformatf("cycle %0d: RVALID fell before RREADY", cycle));
    if ((bvalid && !bvalid_previous) || (rvalid && !rvalid_previous))
      response_rise = cycle;

    write_taken = awvalid && awready && wvalid && wready;
    read_taken = arvalid && arready;
    if ((write_taken || read_taken) && access_busy)
      fail($sformatf("cycle %0d: an access is taken while another is in flight", cycle));
    if (write_taken && read_taken)
      fail($sformatf("cycle %0d: a write and a read are taken together", cycle));
    if (read_taken && awvalid && wvalid && write_waiting_since <= read_waiting_since)
      fail($sformatf("cycle %0d: a read is taken ahead of a write presented with it", cycle));
    write_waiting_since = awvalid && wvalid ? (write_waiting_since == FOREVER ? cycle : write_waiting_since) : FOREVER;
    read_waiting_since = arvalid ? (read_waiting_since == FOREVER ? cycle : read_waiting_since) : FOREVER;

    if (access_busy && access_write && bvalid && bready) begin
      finish_write();
    end else if (access_busy && !access_write && rvalid && rready) begin
      finish_read();
    end else begin
      bvalid_previous = bvalid;
      rvalid_previous = rvalid;
      if (access_busy && access_write && bvalid)
        write_settle_start();
    end

    if (write_taken && !access_busy)
      start_write();
    else if (read_taken && !access_busy)
      start_read();
  endfunction

  function automatic bit core_reset_now_or_recent();
    return core_reset_seen[0] || core_reset_seen[1];
  endfunction

  function automatic void decode(bit [12:0] addr);
    access_addr = {addr[12:2], 2'b00};
    access_weight = addr[12];
    access_bank = addr[11];
    access_index = addr[10:3];
    access_clk_side = addr[12] || addr[11:8] != 0;
    access_symbol_reg = !addr[12] && addr[11:2] >= 10'h001 && addr[11:2] <= 10'h006;
    access_control = !addr[12] && addr[11:2] == 10'h001;
  endfunction

  function automatic void start_write();
    bit [31:0] data;
    bit combine_was;
    bit [7:0] loop_was;
    decode(awaddr);
    data = wdata;
    access_busy = 1;
    access_write = 1;
    access_data = data;
    access_start = cycle;
    access_reset_hit = !rst_n;
    response_rise = FOREVER;
    access_resp = 2'b00;
    bvalid_previous = 0;
    combine_was = reg_combine;
    loop_was = reg_loop;
    if (access_weight) begin
      if (!access_addr[2]) begin
        staging = data;
      end else begin
        write_weight(access_bank, access_index, {data, staging});
      end
    end else begin
      case (access_addr[11:0])
        12'h004: begin
          reg_combine = data[0];
          reg_loop = data[15:8];
        end
        12'h008: begin
          reg_kp = data[3:0];
          reg_ki = data[11:8];
        end
        12'h00C: begin
          reg_window_m1 = data[7:0];
          reg_seed = data[31:16];
        end
        12'h010: begin
          lag_before = reg_lag;
          lag_write_start = cycle;
          lag_write_rise = FOREVER;
          reg_lag = data[4:0];
        end
        12'h014: reg_skew_lo = data;
        12'h018: reg_skew_hi = data;
        12'h100: begin
          sticky = sticky & ~data[5:0];
          sticky_uncertain = sticky_uncertain & ~data[5:0];
          clear_bits = data[5:0];
          cascade_sat = cascade_sat & ~data[23:16];
          cascade_sat_uncertain = cascade_sat_uncertain & ~data[23:16];
          clear_sat_bits = data[23:16];
          clear_start = cycle;
          clear_end = FOREVER;
        end
        default: access_resp = 2'b10;
      endcase
    end
    if (access_symbol_reg) begin
      symbol_write_start = cycle;
      symbol_write_end = FOREVER;
    end
    if (access_control) begin
      if (combine_was && !reg_combine)
        combine_fall_end = FOREVER;
      if (!combine_was && reg_combine && combine_copy)
        hazard("COMBINE_EN set again before the next strobe");
      for (int a = 0; a < 8; a++) begin
        if (loop_was[a] && !reg_loop[a]) begin
          loop_fall_start[a] = cycle;
          loop_fall_end[a] = FOREVER;
        end
        if (!loop_was[a] && reg_loop[a] && loop_copy[a])
          hazard($sformatf("LOOP_EN of antenna %0d set again before the next strobe", a));
      end
    end
  endfunction

  function automatic void write_weight(int bank, int index, bit [63:0] word);
    int choices;
    settle_weights(bank, index);
    choices = weight_choices[bank][index];
    if (!weight_known[bank][index]) begin
      weight_word[bank][index][0] = word;
      weight_choices[bank][index] = 1;
      weight_known[bank][index] = 1;
      weight_settle[bank][index] = 0;
      return;
    end
    if (choices >= 3) begin
      weight_word[bank][index][0] = weight_word[bank][index][1];
      weight_word[bank][index][1] = weight_word[bank][index][2];
      choices = 2;
    end
    weight_word[bank][index][choices] = word;
    weight_choices[bank][index] = choices + 1;
    weight_settle[bank][index] = FOREVER;
  endfunction

  // BVALID has risen: beats that leave 16 cycles on at lag 0 use the new word
  function automatic void write_settle_start();
    if (access_weight && access_addr[2] && weight_settle[access_bank][access_index] == FOREVER && !access_reset_hit)
      weight_settle[access_bank][access_index] = response_rise + 16;
    if (access_symbol_reg && symbol_write_end == FOREVER)
      symbol_write_end = response_rise;
    if (access_control && combine_fall_end == FOREVER)
      combine_fall_end = response_rise + 16;
    if (access_control)
      for (int a = 0; a < 8; a++)
        if (loop_fall_end[a] == FOREVER)
          loop_fall_end[a] = response_rise + 16;
    if (access_addr == 13'h100 && clear_end == FOREVER)
      clear_end = response_rise;
  endfunction

  function automatic string response_text(bit okay_allowed, bit error_allowed);
    string text;
    text = "SLVERR";
    if (okay_allowed)
      text = error_allowed ? "OKAY or SLVERR" : "OKAY";
    return text;
  endfunction

  function automatic void finish_write();
    bit okay_allowed;
    bit error_allowed;
    write_settle_start();
    okay_allowed = access_resp == 2'b00;
    error_allowed = access_resp == 2'b10 || (access_clk_side && access_reset_hit);
    if (access_weight && access_addr[2] && access_reset_hit)
      weight_uncertain(access_bank, access_index);
    if (!((bresp == 2'b00 && okay_allowed) || (bresp == 2'b10 && error_allowed)))
      fail($sformatf("cycle %0d: write to 0x%03h answered %0d, expected %s", cycle, access_addr, bresp,
                     response_text(okay_allowed, error_allowed)));
    access_busy = 0;
    bvalid_previous = 0;
  endfunction

  function automatic void start_read();
    decode(araddr);
    access_busy = 1;
    access_write = 0;
    access_start = cycle;
    access_reset_hit = !rst_n;
    response_rise = FOREVER;
    rvalid_previous = 0;
  endfunction

  function automatic int history_slot(longint c);
    int slot;
    slot = int'(c % STATUS_DEPTH);
    if (slot < 0)
      slot = slot + STATUS_DEPTH;
    return slot;
  endfunction

  // each bit of the read STATUS took its value at some cycle of the window
  function automatic bit status_seen(bit [31:0] value, bit [31:0] loose, longint from, longint upto);
    bit [31:0] seen_one;
    bit [31:0] seen_zero;
    if (upto - from >= STATUS_DEPTH)
      from = upto - STATUS_DEPTH + 1;
    seen_one = loose;
    seen_zero = loose;
    for (longint c = from; c <= upto; c++) begin
      seen_one = seen_one | status_history[history_slot(c)];
      seen_zero = seen_zero | ~status_history[history_slot(c)];
    end
    return ((value & ~seen_one) == 0) && ((~value & ~seen_zero) == 0);
  endfunction

  // the read frequency was held at some cycle of the window
  function automatic bit frequency_seen(int a, bit [31:0] value, longint from, longint upto);
    if (upto - from >= STATUS_DEPTH)
      from = upto - STATUS_DEPTH + 1;
    for (longint c = from; c <= upto; c++)
      if (value == 32'(signed_field(freq_history[a][history_slot(c)], 24)))
        return 1;
    return 0;
  endfunction

  function automatic bit hold_near(longint from, longint upto);
    longint fall;
    fall = align_cycle + 10 * SCHEDULE_PERIODS;
    return upto >= fall - 64 && from <= fall + 64 + lag_copy;
  endfunction

  function automatic void finish_read();
    bit okay_allowed;
    bit error_allowed;
    bit data_ok;
    bit [31:0] expected;
    bit [31:0] loose;
    bit [31:0] half;
    longint from;
    int index;
    string what;
    okay_allowed = 1;
    error_allowed = access_clk_side && access_reset_hit;
    data_ok = 0;
    expected = 0;
    from = access_start - STATUS_LAG;
    what = "register";
    if (access_weight) begin
      // a settled word reads its newest value; a word cut by a reset reads any of its values
      settle_weights(access_bank, access_index);
      for (int c = 0; c < weight_choices[access_bank][access_index]; c++) begin
        half = access_addr[2] ? weight_word[access_bank][access_index][c][63:32]
                              : weight_word[access_bank][access_index][c][31:0];
        if (c == weight_choices[access_bank][access_index] - 1)
          expected = half;
        if (rdata == half && (weight_settle[access_bank][access_index] == FOREVER ||
                              c == weight_choices[access_bank][access_index] - 1))
          data_ok = 1;
      end
      if (!weight_known[access_bank][access_index])
        data_ok = 1;
      what = $sformatf("weight word %0d of bank %0d", access_index, access_bank);
    end else if (access_addr[11:0] == 12'h100) begin
      loose = {8'h0, cascade_sat_uncertain, 10'h0, sticky_uncertain};
      if (!aligned || hold_near(from, cycle))
        loose[9] = 1;
      data_ok = status_seen(rdata, loose, from, cycle);
      if (data_ok && sticky_uncertain != 0) begin
        sticky = (sticky & ~sticky_uncertain) | (rdata[5:0] & sticky_uncertain);
        sticky_uncertain = 0;
      end
      if (data_ok && cascade_sat_uncertain != 0) begin
        cascade_sat = (cascade_sat & ~cascade_sat_uncertain) | (rdata[23:16] & cascade_sat_uncertain);
        cascade_sat_uncertain = 0;
      end
      expected = status_word();
      what = "STATUS";
    end else if (access_addr[11:0] >= 12'h140 && access_addr[11:0] <= 12'h15C) begin
      index = (access_addr[11:0] - 12'h140) >> 2;
      data_ok = frequency_seen(index, rdata, from, cycle);
      expected = 32'(signed_field(nco_freq[index], 24));
      what = $sformatf("NCO_FREQ%0d", index);
    end else begin
      case (access_addr[11:0])
        12'h000: expected = 32'h5642_0108;
        12'h004: expected = {16'h0, reg_loop, 7'h0, reg_combine};
        12'h008: expected = {20'h0, reg_ki, 4'h0, reg_kp};
        12'h00C: expected = {reg_seed, 8'h0, reg_window_m1};
        12'h010: expected = {27'h0, reg_lag};
        12'h014: expected = reg_skew_lo;
        12'h018: expected = reg_skew_hi;
        default: begin
          okay_allowed = 0;
          error_allowed = 1;
          what = "unlisted";
        end
      endcase
      data_ok = rdata == expected;
    end
    if (!((okay_allowed && rresp == 2'b00 && data_ok) || (error_allowed && rresp == 2'b10 && rdata == 0)))
      fail($sformatf("cycle %0d: read of 0x%03h (%s) gave resp %0d data 0x%08h, expected %s with data 0x%08h",
                     cycle, access_addr, what, rresp, rdata, response_text(okay_allowed, error_allowed), expected));
    access_busy = 0;
    rvalid_previous = 0;
  endfunction

endmodule
