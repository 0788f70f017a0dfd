package trk_model_pkg;

  // SIZES
  localparam int Bins = 96;
  localparam int Alines = 32;
  localparam int SweepBins = 1024;
  localparam int WindowLast = 928;
  localparam int MaxLanes = 12;
  localparam int MaxHypotheses = 8 * MaxLanes;
  localparam int Passes = 8;
  localparam int PassCycles = 96;
  localparam int AlineCycles = Passes * PassCycles;
  localparam int JobCycles = 1000;
  localparam int LatencyBound = 1024;
  localparam int WindowSlack = 23;

  // REGISTER MAP
  localparam logic [7:0] RegId = 8'h00;
  localparam logic [7:0] RegCtrl = 8'h01;
  localparam logic [7:0] RegCmd = 8'h02;
  localparam logic [7:0] RegStatus = 8'h03;
  localparam logic [7:0] RegWindow = 8'h04;
  localparam logic [7:0] RegWindowNow = 8'h05;
  localparam logic [7:0] RegShift = 8'h06;
  localparam logic [7:0] RegThreshold = 8'h07;
  localparam logic [7:0] RegGainLat = 8'h08;
  localparam logic [7:0] RegGainAx = 8'h09;
  localparam logic [7:0] RegLimitX = 8'h0A;
  localparam logic [7:0] RegLimitY = 8'h0B;
  localparam logic [7:0] RegLimitZ = 8'h0C;
  localparam logic [7:0] RegOffsetX = 8'h10;
  localparam logic [7:0] RegOffsetY = 8'h11;
  localparam logic [7:0] RegOffsetZ = 8'h12;
  localparam logic [7:0] RegIntegX = 8'h13;
  localparam logic [7:0] RegIntegY = 8'h14;
  localparam logic [7:0] RegIntegZ = 8'h15;
  localparam logic [7:0] RegLastPeak = 8'h18;
  localparam logic [7:0] RegLastMagHi = 8'h19;
  localparam logic [7:0] RegLastMagLo = 8'h1A;
  localparam logic [7:0] RegLastPhase = 8'h1B;
  localparam logic [7:0] RegCntTracked = 8'h20;
  localparam logic [7:0] RegCntSent = 8'h21;
  localparam logic [7:0] RegCntBelow = 8'h22;
  localparam logic [7:0] RegCntAbandoned = 8'h23;
  localparam logic [7:0] RegCntOverrun = 8'h24;
  localparam logic [7:0] RegLanes = 8'h28;
  localparam logic [7:0] RegHypotheses = 8'h29;
  localparam logic [7:0] RegAlineCycles = 8'h2A;
  localparam logic [7:0] RegSumIndex = 8'h30;
  localparam logic [7:0] RegSumLo = 8'h31;
  localparam logic [7:0] RegSumHi = 8'h32;

  localparam logic [15:0] IdValue = 16'h5452;

  // STATUS BITS
  localparam int StPaused = 0;
  localparam int StRefValidX = 1;
  localparam int StRefValidY = 2;
  localparam int StArmedX = 3;
  localparam int StArmedY = 4;
  localparam int StCapturing = 5;
  localparam int StWindowPending = 6;
  localparam int StTracking = 7;
  localparam int StBusy = 8;
  localparam int StSumsValid = 9;
  localparam int StLimited = 10;

  // LOOPS
  localparam int LoopX = 0;
  localparam int LoopY = 1;
  localparam int LoopZ = 2;

  typedef struct packed {
    logic signed [7:0] q;
    logic signed [7:0] i;
  } bin_t;

  typedef struct packed {
    logic signed [31:0] im;
    logic signed [31:0] re;
  } sum_t;

  typedef enum int {
    KindNone,
    KindIgnored,
    KindTracked,
    KindCapture
  } kind_e;

  // What one sweep is to the tracker, decided at its sol
  typedef struct {
    kind_e kind;
    bit axis;
    int aline;        // A-line number n, or -1 without a job
    int window;       // applied window start
    bit job;          // the sweep holds a tracked or capture A-line
    bit last;         // n = 31
    bit abandoned;    // this sol ended a tracked or capture B-scan early
    bit overrun;      // this sol counted in CNT_OVERRUN
    bit window_applied;
    bit valid_cleared;
  } sweep_role_t;

  typedef struct {
    int hypothesis;
    int lateral;
    int axial;
    logic signed [15:0] i16;
    logic signed [15:0] q16;
    logic [31:0] mag;
    logic [15:0] z;
    int phi;
    int error_lateral;
    int error_axial;
    bit above;
  } peak_t;

  typedef struct {
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [15:0] z;
    int number;       // count of corrections made since reset
  } correction_t;

  // INGEST ROUNDING
  function automatic logic signed [7:0] round_sample(logic signed [15:0] value, int shift);
    logic signed [16:0] wide;
    logic signed [16:0] rounded;
    wide = 17'(value) + ((shift > 0) ? 17'(1 << (shift - 1)) : 17'sd0);
    rounded = wide >>> shift;
    if (rounded > 17'sd127) return 8'sd127;
    if (rounded < -17'sd128) return -8'sd128;
    return rounded[7:0];
  endfunction

  function automatic bin_t round_bin(logic signed [15:0] i, logic signed [15:0] q, int shift);
    bin_t result;
    result.i = round_sample(i, shift);
    result.q = round_sample(q, shift);
    return result;
  endfunction

  // HYPOTHESES
  function automatic int hypotheses(int lanes);
    return Passes * lanes;
  endfunction

  function automatic int lateral_shift(int h, int lanes);
    return (h % lanes) - lanes / 2;
  endfunction

  function automatic int axial_shift(int h, int lanes);
    return (h / lanes) - 4;
  endfunction

  function automatic int hypothesis_of(int lateral, int axial, int lanes);
    return (axial + 4) * lanes + lateral + lanes / 2;
  endfunction

  function automatic int distance(int h, int lanes);
    int l;
    int d;
    l = lateral_shift(h, lanes);
    d = axial_shift(h, lanes);
    return (l < 0 ? -l : l) + (d < 0 ? -d : d);
  endfunction

  // PEAK ARITHMETIC
  function automatic logic signed [15:0] round_sum(logic signed [31:0] value);
    logic signed [31:0] shifted;
    shifted = (value + 32'sd2048) >>> 12;
    return shifted[15:0];
  endfunction

  function automatic logic [31:0] magnitude(logic signed [15:0] i16, logic signed [15:0] q16);
    logic signed [31:0] ii;
    logic signed [31:0] qq;
    ii = 32'(i16) * 32'(i16);
    qq = 32'(q16) * 32'(q16);
    return 32'(ii) + 32'(qq);
  endfunction

  // Strict order: larger magnitude, then nearer (0, 0), then lower h
  function automatic bit beats(logic [31:0] mag_a, int h_a, logic [31:0] mag_b, int h_b, int lanes);
    if (mag_a != mag_b) return mag_a > mag_b;
    if (distance(h_a, lanes) != distance(h_b, lanes)) return distance(h_a, lanes) < distance(h_b, lanes);
    return h_a < h_b;
  endfunction

  // CORDIC PHASE
  function automatic int cordic_step_angle(int i);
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
      default: return 5;
    endcase
  endfunction

  function automatic logic [15:0] cordic_angle(logic signed [15:0] i16, logic signed [15:0] q16);
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_next;
    logic [15:0] z;
    x = 20'(i16);
    y = 20'(q16);
    z = 16'h0000;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 16'h8000;
    end
    for (int i = 0; i < 12; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + 16'(cordic_step_angle(i));
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - 16'(cordic_step_angle(i));
      end
      x = x_next;
    end
    return z;
  endfunction

  function automatic int phase_code(logic [15:0] z);
    logic [15:0] rounded;
    logic signed [7:0] code;
    rounded = z + 16'd128;
    code = rounded[15:8];
    return int'(code);
  endfunction

  function automatic peak_t peak_of(int h, sum_t sum, int lanes, int threshold);
    peak_t peak;
    peak.hypothesis = h;
    peak.lateral = lateral_shift(h, lanes);
    peak.axial = axial_shift(h, lanes);
    peak.i16 = round_sum(sum.re);
    peak.q16 = round_sum(sum.im);
    peak.mag = magnitude(peak.i16, peak.q16);
    peak.above = int'(peak.mag[31:16]) >= threshold;
    peak.z = cordic_angle(peak.i16, peak.q16);
    peak.phi = phase_code(peak.z);
    peak.error_axial = 256 * peak.axial + peak.phi;
    peak.error_lateral = 256 * peak.lateral;
    return peak;
  endfunction

  // LOOP FILTER
  function automatic int loop_term(int error, int gain);
    return (error * gain + 128) >>> 8;
  endfunction

  function automatic int clamp(int value, int limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  // Register images
  function automatic logic [15:0] peak_register(peak_t peak, bit axis, bit sent);
    logic [15:0] word;
    word = '0;
    word[3:0] = 4'(peak.lateral);
    word[7:4] = 4'(peak.axial);
    word[8] = axis;
    word[9] = sent;
    return word;
  endfunction

  function automatic int window_of(int written);
    return written > WindowLast ? WindowLast : written;
  endfunction

  // WHOLE-FUNCTION MODEL
  // Register state, sequencer rules, reference store, correlator, peak and
  // loop filter of one trk instance, stepped once per sweep and once per loop update.
  class trk_model;
    int lanes;

    // host registers
    bit pause_request;
    int window_written;
    bit window_pending;
    int window_now;
    int shift;
    int threshold;
    int gain_lat;
    int gain_ax;
    int limit[3];
    int sum_index;

    // sequencer
    bit ref_valid[2];
    bit armed[2];
    bit paused;
    kind_e kind;
    bit bscan_axis;
    int sweeps;
    bit complete;
    bit overrun_seen;
    bit sweep_job;
    bit tracked_aline_seen;

    // counters
    int cnt_tracked;
    int cnt_sent;
    int cnt_below;
    int cnt_abandoned;
    int cnt_overrun;

    // loops
    int integ[3];
    int offset[3];
    bit limited;      // a clamp has acted since the last clear

    // loop update waiting for its start
    bit update_pending;
    bit update_axis;
    int update_error_lateral;
    int update_error_axial;

    // last completed tracked B-scan
    peak_t last_peak;
    bit last_axis;
    bit last_sent;
    bit last_valid;

    // data
    bin_t reference[2][Alines][Bins];
    bin_t live[Alines][Bins];
    sum_t sums[MaxHypotheses];
    sum_t completed_sums[MaxHypotheses];
    bit sums_valid;

    function new(int lanes_count);
      lanes = lanes_count;
      for (int a = 0; a < 2; a++)
        for (int m = 0; m < Alines; m++)
          for (int k = 0; k < Bins; k++)
            reference[a][m][k] = '0;
      reset_pix();
    endfunction

    // RESET
    function void reset_pix();
      pause_request = 0;
      window_written = 0;
      window_pending = 0;
      window_now = 0;
      shift = 8;
      threshold = 1;
      gain_lat = 16'h2040;
      gain_ax = 16'h2040;
      for (int i = 0; i < 3; i++) begin
        limit[i] = 16'h4000;
        integ[i] = 0;
        offset[i] = 0;
      end
      sum_index = 0;
      limited = 0;
      update_pending = 0;
      update_axis = 0;
      update_error_lateral = 0;
      update_error_axial = 0;
      ref_valid = '{0, 0};
      armed = '{0, 0};
      paused = 0;
      kind = KindNone;
      bscan_axis = 0;
      sweeps = 0;
      complete = 0;
      overrun_seen = 0;
      sweep_job = 0;
      tracked_aline_seen = 0;
      cnt_tracked = 0;
      cnt_sent = 0;
      cnt_below = 0;
      cnt_abandoned = 0;
      cnt_overrun = 0;
      last_peak = '{default: 0};
      last_axis = 0;
      last_sent = 0;
      last_valid = 0;
      sums_valid = 0;
    endfunction

    // HOST WRITES
    function void write_register(logic [7:0] address, logic [15:0] data);
      case (address)
        RegCtrl: pause_request = data[0];
        RegCmd: begin
          if (data[0]) begin
            armed[0] = 1;
            ref_valid[0] = 0;
          end
          if (data[1]) begin
            armed[1] = 1;
            ref_valid[1] = 0;
          end
          if (data[2]) limited = 0;
        end
        RegWindow: begin
          window_written = window_of(int'(data[9:0]));
          window_pending = 1;
        end
        RegShift: shift = int'(data[3:0]);
        RegThreshold: threshold = int'(data);
        RegGainLat: gain_lat = int'(data);
        RegGainAx: gain_ax = int'(data);
        RegLimitX: limit[LoopX] = int'(data[14:0]);
        RegLimitY: limit[LoopY] = int'(data[14:0]);
        RegLimitZ: limit[LoopZ] = int'(data[14:0]);
        RegCntTracked: cnt_tracked = 0;
        RegCntSent: cnt_sent = 0;
        RegCntBelow: cnt_below = 0;
        RegCntAbandoned: cnt_abandoned = 0;
        RegCntOverrun: cnt_overrun = 0;
        RegSumIndex: sum_index = int'(data[7:0]);
        default: ;
      endcase
    endfunction

    function logic [15:0] status_word(bit busy);
      logic [15:0] word;
      word = '0;
      word[StPaused] = paused;
      word[StRefValidX] = ref_valid[0];
      word[StRefValidY] = ref_valid[1];
      word[StArmedX] = armed[0];
      word[StArmedY] = armed[1];
      word[StCapturing] = kind == KindCapture && !complete;
      word[StWindowPending] = window_pending;
      word[StTracking] = kind == KindTracked && !complete;
      word[StBusy] = busy;
      word[StSumsValid] = sums_valid;
      word[StLimited] = limited;
      return word;
    endfunction

    // Expected value of a register at rest; reads of the sums window are handled apart
    function logic [15:0] register_value(logic [7:0] address);
      case (address)
        RegId: return IdValue;
        RegCtrl: return {15'd0, pause_request};
        RegCmd: return 16'h0000;
        RegStatus: return status_word(0);
        RegWindow: return 16'(window_written);
        RegWindowNow: return 16'(window_now);
        RegShift: return 16'(shift);
        RegThreshold: return 16'(threshold);
        RegGainLat: return 16'(gain_lat);
        RegGainAx: return 16'(gain_ax);
        RegLimitX: return 16'(limit[LoopX]);
        RegLimitY: return 16'(limit[LoopY]);
        RegLimitZ: return 16'(limit[LoopZ]);
        RegOffsetX: return 16'(offset[LoopX]);
        RegOffsetY: return 16'(offset[LoopY]);
        RegOffsetZ: return 16'(offset[LoopZ]);
        RegIntegX: return 16'(integ[LoopX]);
        RegIntegY: return 16'(integ[LoopY]);
        RegIntegZ: return 16'(integ[LoopZ]);
        RegLastPeak: return last_valid ? peak_register(last_peak, last_axis, last_sent) : 16'h0000;
        RegLastMagHi: return last_valid ? last_peak.mag[31:16] : 16'h0000;
        RegLastMagLo: return last_valid ? last_peak.mag[15:0] : 16'h0000;
        RegLastPhase: return (last_valid && last_sent) ? 16'(last_peak.phi) : 16'h0000;
        RegCntTracked: return 16'(cnt_tracked);
        RegCntSent: return 16'(cnt_sent);
        RegCntBelow: return 16'(cnt_below);
        RegCntAbandoned: return 16'(cnt_abandoned);
        RegCntOverrun: return 16'(cnt_overrun);
        RegLanes: return 16'(lanes);
        RegHypotheses: return tracked_aline_seen ? 16'(hypotheses(lanes)) : 16'h0000;
        RegAlineCycles: return tracked_aline_seen ? 16'(AlineCycles) : 16'h0000;
        RegSumIndex: return 16'(sum_index);
        default: return 16'h0000;
      endcase
    endfunction

    // Word of the sums window, valid below 16 * lanes while sums_valid is set
    function logic [31:0] sums_word(int word);
      if (word[0]) return completed_sums[word / 2].im;
      return completed_sums[word / 2].re;
    endfunction

    // SEQUENCER
    // Called at every sol with the flags of bin 0; returns what the sweep is.
    function sweep_role_t start_sweep(bit sob, bit trk, bit axis);
      sweep_role_t role;
      bit had_job;
      bit active;
      role = '{kind: KindNone, axis: 0, aline: -1, window: window_now, job: 0, last: 0, abandoned: 0,
               overrun: 0, window_applied: 0, valid_cleared: 0};
      had_job = sweep_job;
      sweep_job = 0;
      active = kind == KindTracked || kind == KindCapture;

      // early end
      if (sob || !trk) begin
        if (active && !complete) begin
          cnt_abandoned++;
          role.abandoned = 1;
        end
        kind = KindNone;
        complete = 0;
      end

      if (sob) begin
        // window rule first
        if (window_pending && (!had_job || window_written >= window_now - WindowSlack)) begin
          window_pending = 0;
          role.window_applied = 1;
          if (window_written != window_now) begin
            ref_valid = '{0, 0};
            role.valid_cleared = 1;
          end
          window_now = window_written;
        end
        paused = pause_request;
        sweeps = 1;
        overrun_seen = 0;
        bscan_axis = axis;
        if (!trk) kind = KindNone;
        else if (armed[axis] && !window_pending) begin
          kind = KindCapture;
          armed[axis] = 0;
          ref_valid[axis] = 0;
        end else if (ref_valid[axis] && !paused) kind = KindTracked;
        else kind = KindIgnored;
      end else if (trk && kind != KindNone) begin
        sweeps++;
        if (sweeps > Alines && (kind == KindTracked || kind == KindCapture) && !overrun_seen) begin
          overrun_seen = 1;
          cnt_overrun++;
          role.overrun = 1;
        end
      end

      role.window = window_now;
      role.kind = kind;
      role.axis = bscan_axis;
      if ((kind == KindTracked || kind == KindCapture) && sweeps <= Alines) begin
        role.aline = sweeps - 1;
        role.job = 1;
        role.last = sweeps == Alines;
        sweep_job = 1;
        if (role.last) complete = 1;
        if (kind == KindTracked) tracked_aline_seen = 1;
      end
      return role;
    endfunction

    // Rounded window of the sweep's A-line; completes a capture or a tracked B-scan on its last A-line.
    // Returns 1 when a loop update follows.
    function bit take_aline(sweep_role_t role, bin_t window[Bins]);
      if (!role.job) return 0;
      if (role.kind == KindCapture) begin
        for (int k = 0; k < Bins; k++) reference[role.axis][role.aline][k] = window[k];
        if (role.last) ref_valid[role.axis] = 1;
        return 0;
      end
      for (int k = 0; k < Bins; k++) live[role.aline][k] = window[k];
      if (!role.last) return 0;
      return finish_bscan(role.axis);
    endfunction

    // CORRELATOR
    function sum_t partial_sum(bit axis, int n, int h);
      sum_t sum;
      int l;
      int d;
      int m;
      int re;
      int im;
      l = lateral_shift(h, lanes);
      d = axial_shift(h, lanes);
      m = n + l;
      re = 0;
      im = 0;
      if (m >= 0 && m < Alines) begin
        for (int k = 0; k < Bins; k++) begin
          if (k + d >= 0 && k + d < Bins) begin
            int li;
            int lq;
            int ri;
            int rq;
            li = int'(live[n][k].i);
            lq = int'(live[n][k].q);
            ri = int'(reference[axis][m][k + d].i);
            rq = int'(reference[axis][m][k + d].q);
            re += li * ri + lq * rq;
            im += lq * ri - li * rq;
          end
        end
      end
      sum.re = re;
      sum.im = im;
      return sum;
    endfunction

    function void correlate(bit axis);
      for (int h = 0; h < hypotheses(lanes); h++) begin
        sums[h] = '0;
        for (int n = 0; n < Alines; n++) begin
          sum_t part;
          part = partial_sum(axis, n, h);
          sums[h].re += part.re;
          sums[h].im += part.im;
        end
      end
    endfunction

    function peak_t find_peak();
      int best;
      logic [31:0] best_mag;
      best = 0;
      best_mag = magnitude(round_sum(sums[0].re), round_sum(sums[0].im));
      for (int h = 1; h < hypotheses(lanes); h++) begin
        logic [31:0] mag;
        mag = magnitude(round_sum(sums[h].re), round_sum(sums[h].im));
        if (beats(mag, h, best_mag, best, lanes)) begin
          best = h;
          best_mag = mag;
        end
      end
      return peak_of(best, sums[best], lanes, threshold);
    endfunction

    // LOOP FILTER
    function void loop_update(int loop, int error, int gain, int limit_value);
      int kp;
      int ki;
      int sum;
      kp = gain & 8'hFF;
      ki = (gain >> 8) & 8'hFF;
      sum = integ[loop] + loop_term(error, ki);
      integ[loop] = clamp(sum, limit_value);
      if (integ[loop] != sum) limited = 1;
      sum = integ[loop] + loop_term(error, kp);
      offset[loop] = clamp(sum, limit_value);
      if (offset[loop] != sum) limited = 1;
    endfunction

    function bit finish_bscan(bit axis);
      peak_t peak;
      correlate(axis);
      peak = find_peak();
      cnt_tracked++;
      for (int h = 0; h < hypotheses(lanes); h++) completed_sums[h] = sums[h];
      sums_valid = 1;
      last_peak = peak;
      last_axis = axis;
      last_valid = 1;
      last_sent = peak.above;
      if (!peak.above) begin
        cnt_below++;
        return 0;
      end
      cnt_sent++;
      update_pending = 1;
      update_axis = axis;
      update_error_lateral = peak.error_lateral;
      update_error_axial = peak.error_axial;
      return 1;
    endfunction

    // The update takes the gains and limits in force in the cycle it starts, so a write after that acts
    // from the next update.
    function void update_loops(output correction_t correction);
      int loop;
      correction = '{default: 0};
      if (!update_pending) return;
      update_pending = 0;
      loop = update_axis ? LoopY : LoopX;
      loop_update(loop, update_error_lateral, gain_lat, limit[loop]);
      loop_update(LoopZ, update_error_axial, gain_ax, limit[LoopZ]);
      correction.x = 16'(offset[LoopX]);
      correction.y = 16'(offset[LoopY]);
      correction.z = 16'(offset[LoopZ]);
      correction.number = cnt_sent;
    endfunction
  endclass

endpackage
