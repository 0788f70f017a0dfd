module trk_tb;
  import trk_model_pkg::*;

  // PORTS
  logic pix_clk;
  logic pix_rst_n;
  logic signed [15:0] a_in_i;
  logic signed [15:0] a_in_q;
  logic [3:0] a_in_flags;
  wire signed [15:0] a_out_i;
  wire signed [15:0] a_out_q;
  wire [3:0] a_out_flags;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  wire reg_ack;
  wire [15:0] reg_rdata;
  logic servo_clk;
  logic servo_rst_n;
  wire servo_req;
  logic servo_ack;
  wire signed [15:0] servo_x;
  wire signed [15:0] servo_y;
  wire signed [15:0] servo_z;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  trk dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .a_in_i(a_in_i),
    .a_in_q(a_in_q),
    .a_in_flags(a_in_flags),
    .a_out_i(a_out_i),
    .a_out_q(a_out_q),
    .a_out_flags(a_out_flags),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .servo_clk(servo_clk),
    .servo_rst_n(servo_rst_n),
    .servo_req(servo_req),
    .servo_ack(servo_ack),
    .servo_x(servo_x),
    .servo_y(servo_y),
    .servo_z(servo_z),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CONSTANTS
  localparam real RegPeriod = 50.0;
  localparam real ServoPeriod = 20.0;
  localparam real MinReset = 200.0;
  localparam real Pi = 3.14159265358979;
  localparam int SceneX = 1;
  localparam int SceneY = 2;
  localparam int SceneOther = 3;
  localparam int SceneImage = 101;
  localparam int SceneNoise = 102;
  localparam int SceneJunk = 103;
  localparam int SourceImage = 0;
  localparam int SourceReference = 1;
  localparam int SourceLive = 2;
  localparam int SourceBlank = 3;
  localparam int SourceComb = 4;
  localparam int CombPeriod = 3;
  localparam int BelowStep = 118;       // z modulo 256, ten short of the rounding step of phi
  localparam int Amplitude = 24000;
  localparam int Noise = 150;
  localparam int Quiet = 1100;          // cycles after a last windowed bin until every result has landed
  localparam int ModelDelay = 6;        // edges after pix_rst_n rises before the sequencer is counted as running
  localparam int ResetLatency = 5;      // edges after pix_rst_n rises with a_out still 0
  localparam int HeldAck = 100;         // servo_clk cycles of a held servo_ack that outlast a register read
  localparam int UpdateBase = 794;      // cycles from a last windowed bin to its loop update, less two a lane
  localparam int LoadSlack = 64;        // cycles from the start of a loop update until its correction is in the link
  localparam int SafeFirstBin = 16;
  localparam int SafeLastBin = 930;
  localparam int MaxErrors = 25;

  // RUN SETTINGS
  string test_name;
  int seed;
  real pix_period;
  int lanes_expected;
  bit verbose;
  int errors;
  bit run_started = 0;
  trk_model model;

  // RANDOM NUMBERS
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic real random_turns();
    return real'(random_range(0, 1023)) / 1024.0 - 0.5;
  endfunction

  // REPORTS
  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors >= MaxErrors) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    if (verbose) $display("note %0.3f ns: %s", $realtime, text);
  endfunction

  // STREAM
  typedef struct {
    int tag;
    bit sob;
    bit trk;
    bit axis;
    int source;
    int scene;
    int aline;
    int lateral;
    int axial;
    real turns;
    int noise;
    int amplitude;
  } sweep_t;

  sweep_t sweep_queue[$];
  sweep_t sweep_now;
  int queued;
  int next_tag;
  int started_tag;
  int bin_now;
  longint pix_cycle;
  int image_count;
  logic signed [15:0] sweep_i[SweepBins];
  logic signed [15:0] sweep_q[SweepBins];
  logic [2:0] sweep_junk[SweepBins];
  sweep_role_t role_now;
  longint quiet_after;        // first cycle at which every result of the model is also in the design
  longint job_end;            // cycle by which every job so far has ended
  int released_edges;
  bit model_live = 0;
  bit stream_checks = 0;
  logic [35:0] in_history[3];

  // correction waiting for its last windowed bin, then for its loop update
  bit correction_armed;
  int correction_bin;
  bit update_due;
  longint update_cycle;
  longint correction_cycle;
  bit correction_mandatory;
  bit correction_optional;

  function automatic logic [31:0] hash(int a, int b, int c);
    logic [31:0] h;
    h = 32'(a) * 32'h9E3779B1 + 32'(b) * 32'h85EBCA77 + 32'(c) * 32'hC2B2AE3D + 32'(seed) * 32'h27D4EB2F;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB352D;
    h = h ^ (h >> 15);
    h = h * 32'h846CA68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic void speckle(int scene, int aline, int bin, int amplitude, output int i, output int q);
    logic [31:0] h;
    h = hash(scene, aline, bin);
    i = int'($signed(h[15:0])) * amplitude / 32768;
    q = int'($signed(h[31:16])) * amplitude / 32768;

    // A few full-scale bins drive the ingest rounding into saturation.
    if (h[23:16] == 8'hA5) begin
      i = h[0] ? 32767 : -32768;
      q = h[1] ? 32767 : -32768;
    end
  endfunction

  function automatic logic signed [15:0] saturate16(int value);
    if (value > 32767) return 16'sh7FFF;
    if (value < -32768) return -16'sh8000;
    return 16'(value);
  endfunction

  function automatic void comb_sample(int scene, int bin, real turns, int amplitude, output int i, output int q);
    int ri;
    int rq;
    speckle(scene, 0, bin, amplitude, ri, rq);
    i = int'(real'(ri) * $cos(2.0 * Pi * turns) - real'(rq) * $sin(2.0 * Pi * turns));
    q = int'(real'(ri) * $sin(2.0 * Pi * turns) + real'(rq) * $cos(2.0 * Pi * turns));
  endfunction

  function automatic void make_sweep(sweep_t s);
    real c;
    real sn;
    int i;
    int q;
    logic [31:0] h;
    c = $cos(2.0 * Pi * s.turns);
    sn = $sin(2.0 * Pi * s.turns);
    image_count++;
    for (int k = 0; k < SweepBins; k++) begin
      case (s.source)
        SourceReference: speckle(s.scene, s.aline, k, s.amplitude, i, q);
        SourceLive: begin
          int ri;
          int rq;
          speckle(s.scene, s.aline + s.lateral, k + s.axial, s.amplitude, ri, rq);
          h = hash(SceneNoise, s.tag, k);
          i = int'(real'(ri) * c - real'(rq) * sn);
          q = int'(real'(ri) * sn + real'(rq) * c);
          if (s.noise > 0) begin
            i += int'(h[15:0] % 16'(2 * s.noise + 1)) - s.noise;
            q += int'(h[31:16] % 16'(2 * s.noise + 1)) - s.noise;
          end
        end
        SourceBlank: begin
          i = 0;
          q = 0;
        end

        // One noiseless line in every third A-line
        SourceComb: begin
          i = 0;
          q = 0;
          if ((s.aline + s.lateral) % CombPeriod == 0) comb_sample(s.scene, k + s.axial, s.turns, s.amplitude, i, q);
        end
        default: begin
          h = hash(SceneImage, image_count, k);
          i = int'($signed(h[15:0]));
          q = int'($signed(h[31:16]));
        end
      endcase
      sweep_i[k] = saturate16(i);
      sweep_q[k] = saturate16(q);
      sweep_junk[k] = 3'(hash(SceneJunk, image_count, k));
    end
  endfunction

  // QUEUEING
  function automatic int push_sweep(bit sob, bit trk, bit axis, int source, int scene, int aline,
                                    int lateral, int axial, real turns);
    sweep_t s;
    s.tag = next_tag;
    s.sob = sob;
    s.trk = trk;
    s.axis = axis;
    s.source = source;
    s.scene = scene;
    s.aline = aline;
    s.lateral = lateral;
    s.axial = axial;
    s.turns = turns;
    s.noise = Noise;
    s.amplitude = Amplitude;
    sweep_queue.push_back(s);
    queued++;
    next_tag++;
    return s.tag;
  endfunction

  function automatic int push_bscan(int source, bit trk, bit axis, int scene, int lateral, int axial,
                                    real turns, int count);
    int first;
    first = next_tag;
    for (int n = 0; n < count; n++) void'(push_sweep(n == 0, trk, axis, source, scene, n, lateral, axial, turns));
    return first;
  endfunction

  function automatic int push_capture(bit axis, int scene, int count = Alines);
    return push_bscan(SourceReference, 1, axis, scene, 0, 0, 0.0, count);
  endfunction

  function automatic int push_track(bit axis, int scene, int lateral, int axial, real turns, int count = Alines);
    return push_bscan(SourceLive, 1, axis, scene, lateral, axial, turns, count);
  endfunction

  function automatic int push_blank(bit axis, int count = Alines);
    return push_bscan(SourceBlank, 1, axis, 0, 0, 0, 0.0, count);
  endfunction

  function automatic int push_imaging(int count);
    return push_bscan(SourceImage, 0, 0, 0, 0, 0, 0.0, count);
  endfunction

  function automatic int push_comb_capture(bit axis, int scene);
    return push_bscan(SourceComb, 1, axis, scene, 0, 0, 0.0, Alines);
  endfunction

  // A live comb shifted by lateral meets the reference comb at l = lateral and at l = lateral - CombPeriod.
  // For a lateral of 1 both meet in ten A-lines, so the two sums tie exactly.
  function automatic int push_comb_track(bit axis, int scene, int lateral, int axial, real turns);
    return push_bscan(SourceComb, 1, axis, scene, lateral, axial, turns, Alines);
  endfunction

  function automatic sweep_t filler();
    sweep_t s;
    s = '{tag: 0, sob: 0, trk: 0, axis: 0, source: SourceImage, scene: 0, aline: 0, lateral: 0, axial: 0,
          turns: 0.0, noise: 0, amplitude: 0};
    return s;
  endfunction

  // Random lateral and axial shifts that every lane count from 6 to 12 covers
  function automatic int random_lateral();
    return random_range(-3, 2);
  endfunction

  function automatic int random_axial();
    return random_range(-4, 3);
  endfunction

  // Peak angle z of a comb B-scan, as the model finds it
  function automatic logic [15:0] comb_angle(int scene, int lateral, int axial, real turns);
    int li;
    int lq;
    int ri;
    int rq;
    int lines;
    int re;
    int im;
    bin_t live;
    bin_t reference;
    lines = 0;
    for (int n = 0; n < Alines; n++)
      if ((n + lateral) % CombPeriod == 0 && n + lateral < Alines) lines++;

    re = 0;
    im = 0;
    for (int k = 0; k < Bins; k++) begin
      if (k + axial < 0 || k + axial >= Bins) continue;
      comb_sample(scene, model.window_now + k + axial, turns, Amplitude, li, lq);
      comb_sample(scene, model.window_now + k + axial, 0.0, Amplitude, ri, rq);
      live = round_bin(saturate16(li), saturate16(lq), model.shift);
      reference = round_bin(saturate16(ri), saturate16(rq), model.shift);
      re += int'(live.i) * int'(reference.i) + int'(live.q) * int'(reference.q);
      im += int'(live.q) * int'(reference.i) - int'(live.i) * int'(reference.q);
    end
    return cordic_angle(round_sum(32'(lines * re)), round_sum(32'(lines * im)));
  endfunction

  // Comb turns with z just below a step of phi
  function automatic real comb_turns(int scene, int lateral, int axial);
    int target;
    int z;
    real turns;
    target = 256 * random_range(1, 62) + BelowStep;
    turns = real'(target) / 65536.0;
    for (int tries = 0; tries < 8; tries++) begin
      z = int'(comb_angle(scene, lateral, axial, turns));
      if (z >= target - 4 && z <= target + 4) break;
      turns -= real'(z - target) / 65536.0;
    end
    return turns;
  endfunction

  // SWEEP START
  bit write_in_flight;        // a register write that a sol would race

  function automatic void begin_sweep();
    bin_t window[Bins];
    if (sweep_queue.size() > 0) begin
      sweep_now = sweep_queue.pop_front();
      queued--;
      started_tag = sweep_now.tag;
    end else sweep_now = filler();
    make_sweep(sweep_now);
    role_now = '{kind: KindNone, axis: 0, aline: -1, window: 0, job: 0, last: 0, abandoned: 0, overrun: 0,
                 window_applied: 0, valid_cleared: 0};
    if (pix_rst_n && released_edges > 0 && released_edges <= ModelDelay)
      fail("bench: a sol falls within the release of pix_rst_n");
    if (!model_live) return;
    if (write_in_flight) fail("bench: a register write is in flight at a sol");
    role_now = model.start_sweep(sweep_now.sob, sweep_now.trk, sweep_now.axis);
    if (role_now.abandoned) note("B-scan abandoned");
    if (role_now.window_applied) note($sformatf("window %0d applied", role_now.window));
    if (!role_now.job) return;
    job_end = pix_cycle + role_now.window + JobCycles + 100;
    for (int k = 0; k < Bins; k++)
      window[k] = round_bin(sweep_i[role_now.window + k], sweep_q[role_now.window + k], model.shift);
    if (model.take_aline(role_now, window)) begin
      correction_armed = 1;
      correction_bin = role_now.window + Bins - 1;
    end
    if (role_now.last || role_now.aline == 0)
      quiet_after = pix_cycle + role_now.window + Bins + Quiet;
    if (role_now.last && role_now.kind == KindCapture) note($sformatf("capture of axis %0d complete", role_now.axis));
    if (role_now.last && role_now.kind == KindTracked)
      note($sformatf("tracked B-scan of axis %0d complete, shift (%0d, %0d), peak (%0d, %0d), z %0d, phi %0d, mag %0d",
                     role_now.axis, sweep_now.lateral, sweep_now.axial, model.last_peak.lateral, model.last_peak.axial,
                     model.last_peak.z, model.last_peak.phi, model.last_peak.mag));
  endfunction

  // The loop filter takes its gains and limits in this cycle after the last windowed bin (measured on the RTL).
  function automatic int update_delay();
    return UpdateBase + 2 * model.lanes;
  endfunction

  // STREAM DRIVER AND PASS-THROUGH CHECK
  always @(posedge pix_clk) begin
    logic [35:0] sampled;
    logic [35:0] seen;
    correction_t value;
    sampled = {a_in_flags, a_in_q, a_in_i};
    seen = {a_out_flags, a_out_q, a_out_i};
    pix_cycle++;
    last_pix_edge = $realtime;
    if (pix_rst_n) released_edges++;
    else released_edges = 0;

    // a_out is 0 in reset and for five cycles after it: two of the synchronizer and three of the pipeline
    if (stream_checks) begin
      if (released_edges <= ResetLatency) begin
        if (seen !== '0) fail($sformatf("a_out is %h, expected 0 at %0d edges after pix_rst_n", seen, released_edges));
      end else if (seen !== in_history[2]) fail($sformatf("a_out is %h, expected %h", seen, in_history[2]));
    end
    in_history[2] = in_history[1];
    in_history[1] = in_history[0];
    in_history[0] = sampled;

    if (released_edges == ModelDelay) model_live = 1;
    if (!pix_rst_n) model_live = 0;

    if (bin_now == SweepBins - 1) begin
      bin_now = 0;
      begin_sweep();
    end else bin_now++;

    a_in_i <= sweep_i[bin_now];
    a_in_q <= sweep_q[bin_now];
    a_in_flags <= bin_now == 0 ? {sweep_now.axis, sweep_now.trk, sweep_now.sob, 1'b1} : {sweep_junk[bin_now], 1'b0};

    if (correction_armed && bin_now == correction_bin) begin
      correction_armed = 0;
      update_due = 1;
      corrections_made++;
      correction_cycle = pix_cycle;
      update_cycle = pix_cycle + update_delay();
      correction_mandatory = link_idle();
      correction_optional = !servo_rst_n;
    end

    // loop update
    if (update_due && pix_cycle == update_cycle) begin
      update_due = 0;
      model.update_loops(value);
      expect_correction(value, correction_cycle, correction_mandatory, correction_optional || !servo_rst_n);
    end
    check_deadlines();
  end

  // SCOREBOARD OF CORRECTIONS
  typedef struct {
    correction_t value;
    longint bin_cycle;
    longint made;             // cycle of its loop update
    bit mandatory;            // the link was idle, so the bound applies
    bit optional;             // a scanner link reset overlapped it
    bit consumed;
    bit dropped;
    bit overdue;
  } expectation_t;

  expectation_t expectations[$];
  int deadline_index;
  int corrections_made;
  int requests_seen;
  int corrections_checked;
  longint worst_latency;
  bit servo_checks = 0;
  bit request_open;
  correction_t request_value;

  function automatic string image_of(correction_t value);
    return $sformatf("(%0d, %0d, %0d)", value.x, value.y, value.z);
  endfunction

  function automatic bit link_idle();
    if (servo_req || servo_ack || !servo_rst_n) return 0;
    // A correction left over from a link reset counts only while it could still be sent.
    foreach (expectations[i])
      if (!expectations[i].consumed && !expectations[i].dropped &&
          !(expectations[i].optional && pix_cycle > expectations[i].bin_cycle + 2 * LatencyBound)) return 0;
    return 1;
  endfunction

  function automatic void expect_correction(correction_t value, longint bin_cycle, bit mandatory, bit optional);
    expectation_t e;
    e.value = value;
    e.bin_cycle = bin_cycle;
    e.made = pix_cycle;
    e.mandatory = mandatory;
    e.optional = optional;
    e.consumed = 0;
    e.dropped = 0;
    e.overdue = 0;
    expectations.push_back(e);
    if (e.mandatory) note($sformatf("correction %0d due: %s", corrections_made, image_of(value)));
    else note($sformatf("correction %0d due: %s, link busy", corrections_made, image_of(value)));
  endfunction

  function automatic void check_deadlines();
    while (deadline_index < expectations.size()) begin
      expectation_t e;
      e = expectations[deadline_index];
      if (e.consumed || e.dropped || e.optional || e.overdue || !e.mandatory) begin
        deadline_index++;
        continue;
      end
      if (pix_cycle > e.bin_cycle + LatencyBound + 1) begin
        fail($sformatf("correction %s not on the scanner port within %0d cycles of its last windowed bin",
                       image_of(e.value), LatencyBound));
        expectations[deadline_index].overdue = 1;
        deadline_index++;
        continue;
      end
      break;
    end
  endfunction

  function automatic void take_request(longint cycle, correction_t seen);
    int newest;
    int match;
    newest = -1;
    match = -1;
    requests_seen++;
    if (servo_ack) fail("servo_req raised while servo_ack is high");
    foreach (expectations[i])
      if (!expectations[i].consumed && !expectations[i].dropped && expectations[i].bin_cycle < cycle) newest = i;
    if (newest < 0) begin
      fail($sformatf("servo_req with offsets %s and no correction due", image_of(seen)));
      return;
    end

    // An older correction may still go out if the newest was not yet made.
    for (int i = newest; i >= 0; i--) begin
      if (expectations[i].consumed || expectations[i].dropped) continue;
      if (expectations[i].value.x == seen.x && expectations[i].value.y == seen.y && expectations[i].value.z == seen.z) begin
        match = i;
        break;
      end
      if (cycle - expectations[i].bin_cycle > LatencyBound) break;
    end
    if (match < 0) begin
      fail($sformatf("servo offsets %s, expected %s", image_of(seen), image_of(expectations[newest].value)));
      expectations[newest].consumed = 1;
      return;
    end
    expectations[match].consumed = 1;
    corrections_checked++;
    for (int i = 0; i < match; i++) begin
      if (expectations[i].consumed || expectations[i].dropped) continue;
      expectations[i].dropped = 1;
      if (expectations[i].mandatory && !expectations[i].optional && !expectations[i].overdue)
        fail($sformatf("correction %s was never sent", image_of(expectations[i].value)));
    end
    if (expectations[match].mandatory && !expectations[match].optional) begin
      longint latency;
      latency = cycle - expectations[match].bin_cycle;
      if (latency > worst_latency) worst_latency = latency;
      if (latency > LatencyBound && !expectations[match].overdue)
        fail($sformatf("correction latency %0d cycles, bound %0d", latency, LatencyBound));
    end
    note($sformatf("correction %s on the scanner port after %0d cycles", image_of(seen), cycle - expectations[match].bin_cycle));
  endfunction

  always @(posedge servo_req) begin
    longint cycle;
    cycle = pix_cycle;
    #0.001;
    if (servo_checks) begin
      request_value = '{x: servo_x, y: servo_y, z: servo_z, number: 0};
      request_open = 1;
      take_request(cycle, request_value);
    end
  end

  always @(negedge servo_req) if (servo_checks) note("servo_req fell");
  always @(servo_ack) if (servo_checks) note($sformatf("servo_ack %b", servo_ack));

  // LINK DATA AT A RESET
  real servo_changed;         // last change of servo_x/y/z
  real servo_hold_start;
  bit servo_hold;
  int servo_reset_edges;
  real reg_changed;           // last change of reg_rdata
  real reg_hold_start;
  bit reg_hold;
  int reg_reset_edges;

  always begin
    @(servo_x or servo_y or servo_z);
    servo_changed = $realtime;
  end

  always begin
    @(reg_rdata);
    reg_changed = $realtime;
  end

  always @(negedge servo_rst_n or negedge pix_rst_n) begin
    if (servo_checks && !servo_hold) begin
      servo_hold = 1;
      servo_hold_start = $realtime;
    end
  end

  // Offsets hold while servo_req is high and at a reset until the next edge, and read 0 from the second edge of a reset
  always @(posedge servo_clk) begin
    if (servo_hold && servo_changed >= servo_hold_start)
      fail("servo_x/y/z changed at a reset of the scanner link before the next servo_clk edge");
    servo_hold = 0;
    if (!servo_rst_n || !pix_rst_n) servo_reset_edges++;
    else servo_reset_edges = 0;
    if (servo_checks) begin
      if (!servo_rst_n || !pix_rst_n) begin
        if (servo_req !== 1'b0) fail("servo_req is not low during a reset of the scanner link");
        if (servo_reset_edges >= 2 && (servo_x !== '0 || servo_y !== '0 || servo_z !== '0))
          fail("servo_x/y/z are not 0 from the second servo_clk edge of a reset of the scanner link");
      end
      if (servo_req !== 1'b1) request_open = 0;
      else if (request_open && (servo_x !== request_value.x || servo_y !== request_value.y || servo_z !== request_value.z))
        fail("servo_x/y/z changed while servo_req is high");
    end
  end

  // SCANNER
  int ack_delay;
  int scanner_wait;

  always @(posedge servo_clk or negedge servo_rst_n) begin
    if (!servo_rst_n) begin
      servo_ack <= 0;
      scanner_wait <= 0;
    end else if (!servo_ack) begin
      if (servo_req === 1'b1) begin
        if (scanner_wait >= ack_delay) begin
          servo_ack <= 1;
          scanner_wait <= 0;
        end else scanner_wait <= scanner_wait + 1;
      end else scanner_wait <= 0;
    end else if (servo_req !== 1'b1) servo_ack <= 0;
  end

  // RESET EVENTS
  bit reg_cut;
  bit reg_checks = 0;
  bit bench_running = 0;

  always @(negedge pix_rst_n) begin
    if (bench_running) begin
      model.reset_pix();
      model_live = 0;
      correction_armed = 0;
      update_due = 0;
      role_now = '{kind: KindNone, axis: 0, aline: -1, window: 0, job: 0, last: 0, abandoned: 0, overrun: 0,
                   window_applied: 0, valid_cleared: 0};
      foreach (expectations[i]) if (!expectations[i].consumed) expectations[i].dropped = 1;
      note("pix_rst_n asserted");
    end
    reg_cut = 1;
    #0.001;
    if (stream_checks && {a_out_flags, a_out_q, a_out_i} !== '0) fail("a_out did not clear with pix_rst_n");
    if (reg_checks && reg_ack !== 1'b0) fail("reg_ack did not fall with pix_rst_n");
    if (servo_checks && servo_req !== 1'b0) fail("servo_req did not fall with pix_rst_n");
  end

  always @(negedge reg_rst_n) begin
    reg_cut = 1;
    #0.001;
    if (reg_checks && reg_ack !== 1'b0) fail("reg_ack did not fall with reg_rst_n");
  end

  // A correction already in the link is dropped, and one still in the loop filter may go out after the reset.
  always @(negedge servo_rst_n) begin
    foreach (expectations[i]) begin
      if (expectations[i].consumed || expectations[i].dropped) continue;
      if (pix_cycle > expectations[i].made + LoadSlack) expectations[i].dropped = 1;
      else expectations[i].optional = 1;
    end
    if (update_due) correction_optional = 1;
    #0.001;
    if (servo_checks && servo_req !== 1'b0) fail("servo_req did not fall with servo_rst_n");
  end

  always @(negedge reg_rst_n or negedge pix_rst_n) begin
    if (reg_checks && !reg_hold) begin
      reg_hold = 1;
      reg_hold_start = $realtime;
    end
  end

  // Read data holds at a reset until the next edge, and reads 0 from the second edge
  always @(posedge reg_clk) begin
    if (reg_hold && reg_changed >= reg_hold_start)
      fail("reg_rdata changed at a reset of the register bridge before the next reg_clk edge");
    reg_hold = 0;
    if (!reg_rst_n || !pix_rst_n) reg_reset_edges++;
    else reg_reset_edges = 0;
    if (reg_checks && (!reg_rst_n || !pix_rst_n)) begin
      if (reg_ack !== 1'b0) fail("reg_ack is not low during a reset of the register bridge");
      if (reg_reset_edges >= 2 && reg_rdata !== '0)
        fail("reg_rdata is not 0 from the second reg_clk edge of a reset of the register bridge");
    end
  end

  // Reset edges keep clear of every rising clock edge, because a tie is a race in zero-delay simulation.
  real last_pix_edge;
  real last_reg_edge;
  real last_servo_edge;

  always @(posedge reg_clk) last_reg_edge = $realtime;
  always @(posedge servo_clk) last_servo_edge = $realtime;

  function automatic bit near_edge(real last, real period);
    real phase;
    phase = $realtime - last;
    phase = phase - period * $floor(phase / period);
    return phase < 0.01 || period - phase < 0.01;
  endfunction

  task automatic dodge_edges();
    while (near_edge(last_pix_edge, pix_period) || near_edge(last_reg_edge, RegPeriod) ||
           near_edge(last_servo_edge, ServoPeriod)) #0.013;
  endtask

  task automatic pulse_resets(bit pix, bit regs, bit servo, real length = MinReset);
    note($sformatf("reset pulse pix %0d reg %0d servo %0d, %0.1f ns", pix, regs, servo, length));
    dodge_edges();
    if (pix) pix_rst_n = 0;
    if (regs) reg_rst_n = 0;
    if (servo) servo_rst_n = 0;
    #(length);
    dodge_edges();
    if (pix) pix_rst_n = 1;
    if (regs) reg_rst_n = 1;
    if (servo) servo_rst_n = 1;
  endtask

  // REGISTER PORT
  bit reg_lock;

  function automatic bit sequencer_register(logic [7:0] address);
    return address inside {RegCtrl, RegCmd, RegWindow, RegShift, RegThreshold, RegGainLat, RegGainAx,
                            RegLimitX, RegLimitY, RegLimitZ};
  endfunction

  function automatic bit state_register(logic [7:0] address);
    return address inside {RegStatus, RegWindowNow, RegOffsetX, RegOffsetY, RegOffsetZ, RegIntegX, RegIntegY,
                            RegIntegZ, RegLastPeak, RegLastMagHi, RegLastMagLo, RegLastPhase, RegCntTracked,
                            RegCntSent, RegCntBelow, RegCntAbandoned, RegCntOverrun, RegHypotheses,
                            RegAlineCycles};
  endfunction

  function automatic bit safe_bin();
    return bin_now >= SafeFirstBin && bin_now <= SafeLastBin;
  endfunction

  // Holds an access back until a sol cannot race it
  task automatic wait_safe(logic [7:0] address, bit we);
    if (!model_live) return;
    if (we && address == RegShift) begin
      while (!(safe_bin() && !role_now.job)) @(posedge pix_clk);
    end else if (we && address inside {RegThreshold, RegGainLat, RegGainAx, RegLimitX, RegLimitY, RegLimitZ}) begin
      while (!(safe_bin() && pix_cycle >= quiet_after && !(role_now.last && role_now.kind == KindTracked)))
        @(posedge pix_clk);
    end else if (sequencer_register(address) || (state_register(address) && !we) ||
                 (we && address inside {RegCntTracked, RegCntSent, RegCntBelow, RegCntAbandoned, RegCntOverrun})) begin
      while (!safe_bin()) @(posedge pix_clk);
    end
  endtask

  // One process drives the port, so the access sequence is compiled once.
  int host_asked;
  int host_done;
  bit host_we;
  bit host_timed;
  logic [7:0] host_address;
  logic [15:0] host_data;
  logic [15:0] host_rdata;
  bit host_ok;
  bit host_check;
  logic [15:0] host_expected;
  logic [15:0] host_mask;
  string host_where;

  initial begin
    int waited;
    logic [15:0] held;
    host_asked = 0;
    host_done = 0;
    forever begin
      wait (host_asked != host_done);
      host_ok = 0;
      host_rdata = '0;
      if (host_timed) wait_safe(host_address, host_we);
      @(posedge reg_clk);
      reg_cut = 0;
      reg_req <= 1;
      reg_we <= host_we;
      reg_addr <= host_address;
      reg_wdata <= host_data;
      write_in_flight = host_we && sequencer_register(host_address) && host_timed;
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && !reg_cut && waited < 400);
      if (reg_cut) begin
        reg_req <= 0;
        if (host_check) fail($sformatf("%s: read of address %h was cut", host_where, host_address));
      end else if (reg_ack !== 1'b1) begin
        fail($sformatf("no reg_ack for an access of address %h (write %0d)", host_address, host_we));
        reg_req <= 0;
      end else begin
        host_rdata = reg_rdata;
        held = reg_rdata;
        if (host_we && host_rdata !== 16'h0000) fail($sformatf("reg_rdata is %h on a write, expected 0", host_rdata));
        if (host_we) model.write_register(host_address, host_data);
        if (!host_we && host_address == RegSumHi) model.sum_index = (model.sum_index + 1) % 256;
        if (host_check && (host_rdata & host_mask) !== (host_expected & host_mask))
          fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", host_where, host_address, host_rdata,
                         host_expected, host_mask));
        reg_req <= 0;
        write_in_flight = 0;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
          if (reg_ack === 1'b1 && reg_rdata !== held) fail("reg_rdata changed while reg_ack is high");
        end while (reg_ack !== 1'b0 && !reg_cut && waited < 400);
        if (reg_ack !== 1'b0 && !reg_cut) fail("reg_ack did not fall after reg_req fell");
        host_ok = 1;
      end
      write_in_flight = 0;
      host_done++;
    end
  end

  task automatic reg_access(bit we, logic [7:0] address, logic [15:0] data, output logic [15:0] rdata, output bit ok,
                            input bit timed = 1);
    while (reg_lock) @(posedge reg_clk);
    reg_lock = 1;
    host_we = we;
    host_address = address;
    host_data = data;
    host_timed = timed;
    host_check = 0;
    host_asked++;
    wait (host_done == host_asked);
    rdata = host_rdata;
    ok = host_ok;
    reg_lock = 0;
  endtask

  task automatic reg_write(logic [7:0] address, logic [15:0] data);
    logic [15:0] rdata;
    bit ok;
    reg_access(1, address, data, rdata, ok);
    if (!ok && reg_cut) fail($sformatf("write of %h to address %h was cut", data, address));
  endtask

  task automatic reg_read(logic [7:0] address, output logic [15:0] data);
    bit ok;
    reg_access(0, address, 16'h0000, data, ok);
    if (!ok && reg_cut) fail($sformatf("read of address %h was cut", address));
  endtask

  task automatic expect_reg(logic [7:0] address, logic [15:0] expected, string where, logic [15:0] mask = 16'hFFFF);
    while (reg_lock) @(posedge reg_clk);
    reg_lock = 1;
    host_we = 0;
    host_address = address;
    host_data = '0;
    host_timed = 1;
    host_check = 1;
    host_expected = expected;
    host_mask = mask;
    host_where = where;
    host_asked++;
    wait (host_done == host_asked);
    reg_lock = 0;
  endtask

  // STATUS bits that are settled at this point of the stream
  function automatic logic [15:0] status_mask();
    logic [15:0] mask;
    mask = 16'hFFFF;
    mask[StBusy] = 0;
    if (!(role_now.job && role_now.aline >= 1 && role_now.aline <= Alines - 2) &&
        !((model.kind == KindNone || model.kind == KindIgnored) && pix_cycle >= quiet_after)) begin
      mask[StCapturing] = 0;
      mask[StTracking] = 0;
    end
    return mask;
  endfunction

  // STATUS.busy where it cannot be in doubt: in the passes of a middle A-line, while the scanner holds a correction
  // unanswered for longer than a register read takes, or long after the last job and hand-off
  function automatic bit busy_expected(output bit known);
    known = 0;
    if (role_now.job && role_now.aline >= 1 && role_now.aline <= Alines - 2 && bin_now >= role_now.window + 8 &&
        bin_now <= role_now.window + 540) begin
      known = 1;
      return 1;
    end
    if (servo_rst_n && servo_req === 1'b1 && servo_ack === 1'b0 && ack_delay - scanner_wait > HeldAck) begin
      known = 1;
      return 1;
    end
    if ((model.kind == KindNone || model.kind == KindIgnored) && pix_cycle > job_end && pix_cycle >= quiet_after &&
        servo_req === 1'b0 && servo_ack === 1'b0 && link_idle()) begin
      known = 1;
      return 0;
    end
    return 0;
  endfunction

  task automatic expect_status(string where);
    logic [15:0] data;
    logic [15:0] mask;
    logic [15:0] expected;
    bit known;
    bit busy;
    wait_quiet();
    while (!safe_bin()) @(posedge pix_clk);
    mask = status_mask();
    busy = busy_expected(known);
    mask[StBusy] = known;
    expected = model.status_word(busy);
    reg_read(RegStatus, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS reads %h, expected %h (mask %h)", where, data, expected, mask));
  endtask

  task automatic wait_quiet();
    while (pix_cycle < quiet_after) @(posedge pix_clk);
  endtask

  // Every register with a predictable value, once all results have landed
  task automatic check_registers(string where);
    logic [7:0] listed[$];
    wait_quiet();
    listed = '{RegId, RegCtrl, RegCmd, RegWindow, RegWindowNow, RegShift, RegThreshold, RegGainLat, RegGainAx,
               RegLimitX, RegLimitY, RegLimitZ, RegOffsetX, RegOffsetY, RegOffsetZ, RegIntegX, RegIntegY,
               RegIntegZ, RegLastPeak, RegLastMagHi, RegLastMagLo, RegLastPhase, RegCntTracked, RegCntSent,
               RegCntBelow, RegCntAbandoned, RegCntOverrun, RegLanes, RegHypotheses, RegAlineCycles,
               RegSumIndex};
    foreach (listed[i]) expect_reg(listed[i], model.register_value(listed[i]), where);
    expect_status(where);
  endtask

  task automatic check_loops(string where);
    wait_quiet();
    for (int a = 0; a < 6; a++) expect_reg(RegOffsetX + 8'(a), model.register_value(RegOffsetX + 8'(a)), where);
  endtask

  // Reads every hypothesis sum of the completed bank through the sums window
  task automatic check_sums(string where);
    logic [15:0] low;
    logic [15:0] high;
    logic [31:0] expected;
    int wrong;
    wait_quiet();
    if (!model.sums_valid) fail($sformatf("bench: %s: no sums to read", where));
    reg_write(RegSumIndex, 16'h0000);
    wrong = 0;
    for (int w = 0; w < 2 * hypotheses(model.lanes); w++) begin
      reg_read(RegSumLo, low);
      reg_read(RegSumHi, high);
      expected = model.sums_word(w);
      if ({high, low} !== expected) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s: sums word %0d (hypothesis %0d, l %0d, d %0d, %s) reads %h, expected %h", where, w, w / 2,
                         lateral_shift(w / 2, model.lanes), axial_shift(w / 2, model.lanes), w[0] ? "imaginary" : "real",
                         {high, low}, expected));
      end
    end
    if (wrong > 4) fail($sformatf("%s: %0d sums words wrong in all", where, wrong));
    note($sformatf("%s: %0d sums words read", where, 2 * hypotheses(model.lanes)));
  endtask

  // WAITING
  task automatic wait_sweep(int tag, int bin = 0);
    while (!(started_tag > tag || (started_tag == tag && bin_now >= bin))) @(posedge pix_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge pix_clk);
  endtask

  task automatic wait_stream_done();
    while (queued > 0) @(posedge pix_clk);
    wait_sweep(next_tag - 1, SweepBins - 1);
    wait_cycles(2 * SweepBins);
  endtask

  task automatic wait_requests(int count);
    longint limit;
    limit = pix_cycle + 40 * SweepBins * Alines;
    while (requests_seen < count && pix_cycle < limit) @(posedge pix_clk);
    if (requests_seen < count) fail($sformatf("waited in vain for servo_req number %0d", count));
  endtask

  task automatic wait_made(int count);
    while (corrections_made < count) @(posedge pix_clk);
  endtask

  // COMMON STEPS
  task automatic set_window(int start);
    reg_write(RegWindow, 16'(start));
    wait_sweep(push_imaging(1), 8);
    expect_reg(RegWindowNow, 16'(window_of(start)), "window applied at the next sob");
  endtask

  task automatic arm(bit x, bit y);
    reg_write(RegCmd, {14'd0, y, x});
  endtask

  function automatic int scene_of(bit axis);
    return axis ? SceneY : SceneX;
  endfunction

  // Bridge usable again: the first access after a reset, in its first reg_clk cycle
  task automatic access_after_reset(string where);
    expect_reg(RegId, IdValue, $sformatf("%s: first access after reset", where));
  endtask

  // A write that a reset may cut; the register is then read back to learn whether it was done
  task automatic settle_cut_write(logic [7:0] address, logic [15:0] data, logic [15:0] previous, string where);
    logic [15:0] now;
    reg_read(address, now);
    if (now === data) model.write_register(address, data);
    else if (now !== previous && now !== model.register_value(address))
      fail($sformatf("%s: register %h reads %h after a cut write of %h (before %h)", where, address, now, data, previous));
  endtask

  // A correction on offer at the scanner port, with a negative x offset so that a clear to 0 shows
  function automatic void expect_offer(string where);
    if (servo_req !== 1'b1 || servo_ack !== 1'b0 || servo_x >= 0)
      fail($sformatf("bench: %s: servo_req %b, servo_ack %b, servo_x %0d, expected a negative x offset on offer", where,
                     servo_req, servo_ack, servo_x));
  endfunction

  // A write that lands three to seven cycles after the given step of the coming loop update
  task automatic write_in_update(int step, logic [7:0] address, logic [15:0] data);
    logic [15:0] rdata;
    bit ok;
    wait (update_due);
    wait (pix_cycle >= update_cycle + step - 1);
    reg_access(1, address, data, rdata, ok, 0);
    if (!ok) fail($sformatf("write of %h to address %h in a loop update was cut", data, address));
  endtask

  // TESTS

  // Captures of both axes, then x, imaging, y, imaging, ... back to back
  task automatic test_workload();
    int start;
    int lateral;
    int bscans;
    int tag;
    logic [15:0] lanes;
    logic [15:0] hypotheses_read;
    logic [15:0] cycles_read;
    if (!$value$plusargs("bscans=%d", bscans)) bscans = 8;
    start = random_range(0, WindowLast);
    set_window(start);
    arm(1, 1);
    void'(push_capture(0, SceneX));
    void'(push_capture(1, SceneY));
    for (int b = 0; b < bscans; b++) begin
      bit axis;
      axis = b[0];
      lateral = b == 2 ? random_range(1, 2) : random_lateral();
      tag = push_track(axis, scene_of(axis), lateral, random_axial(), random_turns());
      void'(push_imaging(2));
      wait_sweep(tag, 0);
      if (b > 0) check_registers($sformatf("after tracked B-scan %0d", b - 1));

      // loop settings that reach the clamps
      case (b)
        2: begin
          reg_write(RegLimitX, 16'd20);
          reg_write(RegLimitZ, 16'd30);
          reg_write(RegGainAx, 16'h60C0);
        end
        4: begin
          reg_write(RegLimitX, 16'h4000);
          reg_write(RegGainLat, 16'h10FF);
          reg_write(RegLimitZ, 16'd700);
        end
        6: begin
          reg_write(RegGainLat, 16'h2040);
          reg_write(RegGainAx, 16'h2040);
          reg_write(RegLimitZ, 16'h4000);
        end
        default: ;
      endcase
    end
    wait_stream_done();
    check_registers("after the last tracked B-scan");

    // FIGURES
    reg_read(RegLanes, lanes);
    reg_read(RegHypotheses, hypotheses_read);
    reg_read(RegAlineCycles, cycles_read);
    if (int'(hypotheses_read) != hypotheses(model.lanes))
      fail($sformatf("HYPOTHESES reads %0d, expected %0d", hypotheses_read, hypotheses(model.lanes)));
    if (int'(cycles_read) != AlineCycles) fail($sformatf("ALINE_CYCLES reads %0d, expected %0d", cycles_read, AlineCycles));
    if (corrections_checked != bscans) fail($sformatf("%0d corrections checked, expected %0d", corrections_checked, bscans));
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE hypotheses %0d", hypotheses_read);
    $display("FIGURE aline_cycles %0d", cycles_read);
    $display("FIGURE correction_latency %0d", worst_latency);
  endtask

  // Tracking paused with the stream running
  task automatic test_paused();
    int tag;
    set_window(random_range(0, WindowLast));
    reg_write(RegCtrl, 16'h0001);
    arm(1, 0);
    tag = push_capture(0, SceneX);
    void'(push_imaging(1));
    wait_sweep(tag + 5, 100);
    expect_status("capture while paused");
    for (int b = 0; b < 4; b++) begin
      bit axis;
      axis = b[0];
      tag = push_track(axis, scene_of(axis), random_lateral(), random_axial(), random_turns());
      void'(push_imaging(2));
      wait_sweep(tag + 3, 200);
      expect_status($sformatf("paused B-scan %0d", b));
      if (b == 2) check_registers("while paused");
    end
    wait_stream_done();
    if (requests_seen != 0 || corrections_made != 0) fail("a correction was made while paused");
  endtask

  // Each reset alone in mid-traffic
  task automatic test_reset_traffic();
    int tag;
    int count;
    logic [15:0] previous;
    logic [15:0] rdata;
    bit ok;

    // non-default settings, reference and a first correction
    reg_write(RegShift, 16'd7);
    reg_write(RegThreshold, 16'd2);
    reg_write(RegGainLat, 16'h3050);
    reg_write(RegGainAx, 16'h1830);
    reg_write(RegLimitX, 16'h2000);
    reg_write(RegLimitY, 16'h1000);
    reg_write(RegLimitZ, 16'h3000);
    reg_write(RegSumIndex, 16'd5);
    set_window(300);
    arm(1, 0);
    void'(push_capture(0, SceneX));
    void'(push_imaging(1));
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());

    // reg_rst_n alone, cutting a write, in a tracked B-scan
    wait_sweep(tag + 10, 200);
    previous = model.register_value(RegGainAx);
    fork
      reg_access(1, RegGainAx, 16'h2222, rdata, ok);
      begin
        wait (reg_req === 1'b1);
        #(2 * RegPeriod + 7.0);
        pulse_resets(0, 1, 0, 300.0);
      end
    join
    access_after_reset("reg_rst_n alone");
    if (!ok) settle_cut_write(RegGainAx, 16'h2222, previous, "reg_rst_n alone");
    check_registers("reg_rst_n alone keeps the registers");
    wait_requests(1);

    // servo_rst_n alone in a hand-off, with the next correction waiting in the link
    tag = push_track(0, SceneX, -3, random_axial(), random_turns());
    wait_sweep(tag, 0);
    ack_delay = 1_000_000;
    wait_requests(2);
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    wait_sweep(tag + Alines - 1, 0);
    wait_quiet();
    expect_offer("servo_rst_n alone");
    count = requests_seen;
    pulse_resets(0, 0, 1, 300.0);
    access_after_reset("servo_rst_n alone");
    if (requests_seen != count) fail("servo_req rose after servo_rst_n dropped the waiting correction");
    ack_delay = 1;
    check_loops("servo_rst_n alone keeps the loop filter");
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    wait_requests(3);
    check_registers("correction after servo_rst_n");

    // pix_rst_n alone in a tracked B-scan
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    wait_sweep(tag + 15, 500);
    pulse_resets(1, 0, 0, 300.0);
    access_after_reset("pix_rst_n alone");
    check_registers("pix_rst_n alone restores the defaults");

    // pix_rst_n alone in a register access
    wait_sweep(tag + 20, 100);
    fork
      reg_access(1, RegThreshold, 16'h0033, rdata, ok);
      begin
        wait (reg_req === 1'b1);
        #(3 * RegPeriod + 11.0);
        pulse_resets(1, 0, 0);
      end
    join
    access_after_reset("pix_rst_n in an access");
    expect_reg(RegThreshold, model.register_value(RegThreshold), "pix_rst_n in an access");

    // pix_rst_n alone in a hand-off
    set_window(300);
    arm(1, 0);
    void'(push_capture(0, SceneX));
    void'(push_imaging(1));
    ack_delay = 300;
    tag = push_track(0, SceneX, random_range(-3, -1), random_axial(), random_turns());
    count = requests_seen;
    wait_requests(count + 1);
    #(4 * ServoPeriod + 5.0);
    expect_offer("pix_rst_n in a hand-off");
    pulse_resets(1, 0, 0);
    ack_delay = 1;
    access_after_reset("pix_rst_n in a hand-off");
    wait_cycles(3 * SweepBins);
    if (requests_seen != count + 1) fail("servo_req rose after pix_rst_n cut a hand-off");
    check_registers("pix_rst_n in a hand-off");

    // tracking again from cleared loops
    set_window(300);
    arm(1, 0);
    void'(push_capture(0, SceneX));
    void'(push_imaging(1));
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    wait_requests(count + 2);
  endtask

  task automatic randomize_registers();
    reg_write(RegShift, 16'(random_range(6, 9)));
    reg_write(RegThreshold, 16'(random_range(1, 3)));
    reg_write(RegGainLat, 16'(random_range(0, 65535)));
    reg_write(RegGainAx, 16'(random_range(0, 65535)));
    reg_write(RegLimitX, 16'(random_range(200, 32767)));
    reg_write(RegLimitY, 16'(random_range(200, 32767)));
    reg_write(RegLimitZ, 16'(random_range(200, 32767)));
    reg_write(RegSumIndex, 16'(random_range(0, 255)));
  endtask

  // Waits for a random point of a sweep from which a pix_rst_n of minimum length ends clear of the next sol
  task automatic random_reset_point();
    int target;
    target = random_range(40, 700);
    while (bin_now != target) @(posedge pix_clk);
    #(pix_period * real'(random_range(1, 99)) / 100.0);
  endtask

  // Resets at their minimum length, alone and together, from a random state
  task automatic test_reset_min();
    int tag;
    int sent;
    bit combination[4][3];
    combination = '{'{1, 0, 0}, '{1, 1, 1}, '{1, 1, 0}, '{1, 0, 1}};
    randomize_registers();
    set_window(random_range(0, WindowLast));
    arm(1, 1);
    void'(push_capture(0, SceneX));
    void'(push_capture(1, SceneY));
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    void'(push_imaging(1));
    wait_sweep(tag + Alines, 0);
    wait_quiet();
    sent = requests_seen;

    // bridge and link resets keep the registers and the loop filter
    random_reset_point();
    pulse_resets(0, 1, 0);
    access_after_reset("reg_rst_n at minimum length");
    check_registers("reg_rst_n at minimum length");
    random_reset_point();
    pulse_resets(0, 0, 1);
    access_after_reset("servo_rst_n at minimum length");
    check_registers("servo_rst_n at minimum length");
    random_reset_point();
    pulse_resets(0, 1, 1);
    access_after_reset("reg_rst_n and servo_rst_n together");
    check_registers("reg_rst_n and servo_rst_n together");
    tag = push_track(1, SceneY, random_lateral(), random_axial(), random_turns());
    void'(push_imaging(1));
    wait_sweep(tag + Alines, 0);
    wait_quiet();
    check_registers("loop filter after the link resets");

    // pix_rst_n alone and with the others
    for (int c = 0; c < 4; c++) begin
      random_reset_point();
      pulse_resets(combination[c][0], combination[c][1], combination[c][2]);
      access_after_reset($sformatf("resets %0d%0d%0d at minimum length", combination[c][0], combination[c][1],
                                   combination[c][2]));
      check_registers($sformatf("resets %0d%0d%0d at minimum length", combination[c][0], combination[c][1],
                                combination[c][2]));
      if (c == 0) randomize_registers();
    end

    // tracking works again
    randomize_registers();
    set_window(random_range(0, WindowLast));
    arm(1, 0);
    void'(push_capture(0, SceneX));
    void'(push_imaging(1));
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    void'(push_imaging(1));
    wait_sweep(tag + Alines, 0);
  endtask

  // A reset started in each reg_clk cycle of a register access
  task automatic test_reset_access();
    logic [15:0] previous;
    logic [15:0] value;
    logic [15:0] rdata;
    bit ok;
    bit pix;
    bit regs;
    string where;
    for (int kind = 0; kind < 3; kind++) begin
      pix = kind != 0;
      regs = kind != 1;
      for (int k = -1; k <= 11; k++) begin
        where = $sformatf("reset pix %0d reg %0d at cycle %0d of an access", pix, regs, k);
        while (!(bin_now >= 64 && bin_now <= 500)) @(posedge pix_clk);
        previous = model.register_value(RegThreshold);
        value = 16'(random_range(2, 65535));
        fork
          reg_access(1, RegThreshold, value, rdata, ok);
          begin
            if (k < 0) wait (reg_lock == 1);
            else begin
              wait (reg_req === 1'b1);
              #(real'(k) * RegPeriod + real'((k * 23 + kind * 7) % 50));
            end
            pulse_resets(pix, regs, 0);
          end
        join
        access_after_reset(where);
        if (!ok && !pix) settle_cut_write(RegThreshold, value, previous, where);
        expect_reg(RegThreshold, model.register_value(RegThreshold), where);
        if (k < 0 && !ok) fail($sformatf("%s: a request held through the reset was not taken", where));
      end
    end

    // read data on offer at the reset
    for (int kind = 0; kind < 2; kind++) begin
      pix = kind == 0;
      regs = kind == 1;
      where = $sformatf("reset pix %0d reg %0d with reg_ack high", pix, regs);
      while (!(bin_now >= 64 && bin_now <= 500)) @(posedge pix_clk);
      fork
        reg_access(0, RegId, 16'h0000, rdata, ok);
        begin
          wait (reg_ack === 1'b1);
          #(RegPeriod / 4.0);
          if (reg_ack !== 1'b1 || reg_rdata !== IdValue) fail($sformatf("bench: %s: no read data on offer", where));
          pulse_resets(pix, regs, 0);
        end
      join
      access_after_reset(where);
    end
    check_registers("after the access resets");
  endtask

  // A reset started in each servo_clk cycle around a hand-off
  task automatic test_reset_handoff();
    int positions;
    int tag;
    int made;
    longint latency;
    if (!$value$plusargs("positions=%d", positions)) positions = 10;
    set_window(300);
    arm(1, 0);
    void'(push_capture(0, SceneX));
    void'(push_imaging(1));
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    wait_requests(1);
    latency = worst_latency;
    if (latency == 0) latency = 880;

    // servo_rst_n alone, the next B-scan queued behind each reset
    made = corrections_made;
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    for (int p = 0; p < positions; p++) begin
      wait_made(made + 1);
      made = corrections_made;
      if (p < positions - 1) tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
      #(real'(latency) * pix_period + real'(p - 3) * ServoPeriod + real'((p * 7) % 20));
      pulse_resets(0, 0, 1);
      access_after_reset($sformatf("servo_rst_n at hand-off position %0d", p));
      check_loops($sformatf("servo_rst_n at hand-off position %0d", p));
    end

    // pix_rst_n alone
    for (int p = 0; p < positions; p++) begin
      made = corrections_made;
      if (p > 0) set_window(300);
      arm(1, 0);
      void'(push_capture(0, SceneX));
      void'(push_imaging(1));
      tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
      wait_made(made + 1);
      #(real'(latency) * pix_period + real'(p - 3) * ServoPeriod + real'((p * 11) % 20));
      pulse_resets(1, 0, 0);
      access_after_reset($sformatf("pix_rst_n at hand-off position %0d", p));
      check_registers($sformatf("pix_rst_n at hand-off position %0d", p));
    end
  endtask

  // Window starts 0, 161 and 928, and starts written in a B-scan
  task automatic test_window();
    int tag;
    int tag_y;

    // start 0, long B-scan
    set_window(0);
    arm(1, 0);
    void'(push_capture(0, SceneX));
    void'(push_imaging(1));
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns(), Alines + 1);
    void'(push_imaging(1));
    wait_sweep(tag + Alines + 1, 100);
    check_registers("long B-scan at start 0");

    // start 161, then raised by more than 160 in a B-scan
    reg_write(RegWindow, 16'd161);
    tag = push_imaging(1);
    wait_sweep(tag, 100);
    expect_reg(RegWindowNow, 16'd161, "start 161 applied");
    expect_status("start 161 applied, x reference cleared");
    arm(1, 1);
    void'(push_capture(0, SceneX));
    void'(push_capture(1, SceneY));
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns(), Alines + 2);
    tag_y = push_track(1, SceneY, random_lateral(), random_axial(), random_turns());
    wait_sweep(tag + 12, 400);
    reg_write(RegWindow, 16'd928);
    expect_reg(RegWindow, 16'd928, "raised start written");
    expect_status("raised start pending");
    wait_sweep(tag_y + 2, 100);
    expect_reg(RegWindowNow, 16'd928, "raised start applied at the next sob");
    expect_status("raised start applied, references cleared");

    // start 928, then lowered by more than 160 in an x B-scan that a y B-scan follows
    arm(1, 1);
    void'(push_capture(0, SceneX, Alines + 1));
    void'(push_capture(1, SceneY));
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns(), Alines + 1);
    void'(push_imaging(1));
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    tag_y = push_track(1, SceneY, random_lateral(), random_axial(), random_turns());
    void'(push_imaging(1));
    void'(push_imaging(1));
    wait_sweep(tag + 12, 300);
    reg_write(RegWindow, 16'd600);
    wait_sweep(tag_y + 3, 100);
    expect_reg(RegWindow, 16'd600, "lowered start written");
    expect_reg(RegWindowNow, 16'd928, "lowered start still pending in the y B-scan");
    expect_status("lowered start pending");
    wait_stream_done();
    expect_reg(RegWindowNow, 16'd600, "lowered start applied after an imaging sweep");
    expect_status("lowered start applied, references cleared");

    // start 600 lowered by 24 stays pending behind a tracked sweep, lowered by 23 it is applied
    arm(1, 1);
    void'(push_capture(0, SceneX));
    void'(push_capture(1, SceneY));
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    tag_y = push_track(1, SceneY, random_lateral(), random_axial(), random_turns());
    wait_sweep(tag + 12, 300);
    reg_write(RegWindow, 16'd576);
    wait_sweep(tag_y + 3, 100);
    expect_reg(RegWindowNow, 16'd600, "start lowered by 24 still pending");

    // an armed capture waits while the start is pending
    arm(1, 0);
    tag = push_capture(0, SceneX);
    void'(push_imaging(1));
    wait_sweep(tag + 3, 100);
    expect_status("capture held back by a pending start");
    tag = push_capture(0, SceneX);
    wait_sweep(tag + 3, 100);
    expect_reg(RegWindowNow, 16'd576, "start lowered by 24 applied after an imaging sweep");
    expect_status("capture once the start is applied");
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    tag_y = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    wait_sweep(tag + 12, 300);
    reg_write(RegWindow, 16'd553);
    wait_sweep(tag_y + 3, 100);
    expect_reg(RegWindowNow, 16'd553, "start lowered by 23 applied at the next sob");
    expect_status("start lowered by 23 applied, references cleared");
  endtask

  // Tracking without a reference, captures while paused, and captures armed twice
  task automatic test_capture();
    int tag;
    reg_write(RegShift, 16'd6);
    set_window(random_range(0, WindowLast));

    // no reference yet
    void'(push_track(0, SceneX, random_lateral(), random_axial(), random_turns()));
    tag = push_track(1, SceneY, random_lateral(), random_axial(), random_turns());
    wait_sweep(tag + 5, 100);
    expect_status("tracking before any capture");

    // capture of x; y stays unreferenced
    arm(1, 0);
    tag = push_capture(0, SceneX);
    wait_sweep(tag + 10, 100);
    expect_status("capture in progress");
    void'(push_imaging(1));
    void'(push_track(0, SceneX, random_lateral(), random_axial(), random_turns()));
    tag = push_track(1, SceneY, random_lateral(), random_axial(), random_turns());
    wait_sweep(tag + 4, 100);
    reg_write(RegCtrl, 16'h0001);

    // capture while paused, then tracking against the new reference
    arm(1, 0);
    tag = push_capture(0, SceneOther);
    wait_sweep(tag + 10, 100);
    expect_status("capture while paused");
    reg_write(RegCtrl, 16'h0000);
    void'(push_imaging(1));
    tag = push_track(0, SceneOther, random_lateral(), random_axial(), random_turns());
    wait_sweep(tag + 5, 100);
    expect_status("tracking after resume");

    // armed twice, armed again in the capture, then the second capture cut short
    arm(1, 0);
    arm(1, 0);
    tag = push_capture(0, SceneX);
    wait_sweep(tag + 12, 100);
    arm(1, 0);
    expect_status("armed again in a capture");
    void'(push_imaging(1));
    wait_sweep(tag + Alines, 200);
    expect_status("first capture complete, second armed");
    tag = push_capture(0, SceneX, 10);
    void'(push_imaging(1));
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    wait_sweep(tag + 5, 100);
    expect_status("abandoned capture leaves no reference");
    expect_reg(RegCntAbandoned, model.register_value(RegCntAbandoned), "abandoned capture counted");

    // armed again while the capture's last words are pending, then a tracked B-scan without a reference
    set_window(400);
    arm(1, 0);
    tag = push_capture(0, SceneX);
    void'(push_track(0, SceneX, random_lateral(), random_axial(), random_turns()));
    wait_sweep(tag + Alines - 1, 400);
    wait_cycles(45);
    arm(1, 0);
    expect_reg(RegStatus, model.status_word(0), "armed again after the last window opened", status_mask());
    reg_write(RegWindow, 16'd360);
    wait_sweep(tag + Alines + 5, 100);
    expect_status("tracked B-scan after the late arm");
  endtask

  // Pause written in a pass, in the peak and loop phase and in a hand-off, and resume in a B-scan
  task automatic test_pause();
    int t1;
    int t2;
    int t3;
    int t4;
    int t5;
    int t6;
    int t7;
    int t8;
    int count;
    reg_write(RegShift, 16'd9);
    set_window(0);
    arm(1, 1);
    void'(push_capture(0, SceneX));
    void'(push_capture(1, SceneY));
    t1 = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    t2 = push_track(1, SceneY, random_lateral(), random_axial(), random_turns());
    t3 = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    t4 = push_track(1, SceneY, random_lateral(), random_axial(), random_turns());

    // in a pass of the last A-line
    wait_sweep(t1 + Alines - 1, 400);
    reg_write(RegCtrl, 16'h0001);
    wait_sweep(t2 + 2, 100);
    expect_status("paused from the next sob");
    wait_sweep(t2 + 10, 100);
    reg_write(RegCtrl, 16'h0000);

    // in the peak, CORDIC and loop phase
    wait_sweep(t3 + Alines - 1, 880);
    reg_write(RegCtrl, 16'h0001);
    t5 = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    t6 = push_track(1, SceneY, random_lateral(), random_axial(), random_turns());
    wait_sweep(t4 + 10, 100);
    expect_status("paused after a write in the loop phase");
    reg_write(RegCtrl, 16'h0000);

    // in a hand-off held by a slow scanner
    wait_sweep(t5 + 20, 100);
    ack_delay = 1500;
    count = requests_seen;
    wait_requests(count + 1);
    #(3 * ServoPeriod);
    reg_write(RegCtrl, 16'h0001);
    t7 = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    t8 = push_track(1, SceneY, random_lateral(), random_axial(), random_turns());
    wait_sweep(t6 + 10, 100);
    ack_delay = 1;
    wait_sweep(t7 + 5, 100);
    expect_status("paused after a write in a hand-off");
    reg_write(RegCtrl, 16'h0000);

    // set and cleared between two sobs
    wait_sweep(t8 + 10, 100);
    reg_write(RegCtrl, 16'h0001);
    reg_write(RegCtrl, 16'h0000);
    void'(push_imaging(1));
  endtask

  // One tracked B-scan at a chosen shift, checked once its update has landed
  task automatic track_checked(bit axis, int lateral, int axial, string where);
    int tag;
    tag = push_track(axis, scene_of(axis), lateral, axial, random_turns());
    wait_sweep(tag + Alines - 1, 0);
    expect_status(where);
    check_loops(where);
  endtask

  // Integrator and output of a loop strictly inside its limit, so no clamp acted on them
  function automatic bit inside_limit(int loop);
    return model.integ[loop] > -model.limit[loop] && model.integ[loop] < model.limit[loop] &&
           model.offset[loop] > -model.limit[loop] && model.offset[loop] < model.limit[loop];
  endfunction

  // STATUS.limited: set by a clamp on each loop, not by a sum exactly at the limit, held until CMD[2] or pix_rst_n
  task automatic check_limited();
    int tag;

    // x integrator clamps at +LIMIT, and with kp = 0 the output sits exactly on it
    reg_write(RegGainLat, 16'hFF00);
    reg_write(RegLimitX, 16'd300);
    track_checked(0, 2, random_axial(), "x integrator clamped");
    if (!model.limited || model.integ[LoopX] != 300 || model.offset[LoopX] != 300 || !inside_limit(LoopZ))
      fail("bench: the x integrator alone did not clamp at +300");

    // held across a y update without a clamp, a pause and writes of bit 2 elsewhere, then cleared while paused
    reg_write(RegGainLat, 16'h0000);
    track_checked(1, random_lateral(), random_axial(), "held across a y update");
    if (!inside_limit(LoopY) || !inside_limit(LoopZ)) fail("bench: the y update clamped");
    reg_write(RegCtrl, 16'h0001);
    tag = push_imaging(1);
    wait_sweep(tag, 50);
    reg_write(RegStatus, 16'hFFFF);
    reg_write(RegCtrl, 16'h0005);
    expect_status("held while paused");
    reg_write(RegCmd, 16'h0004);
    expect_status("cleared while paused");
    reg_write(RegCtrl, 16'h0000);

    // y output alone clamps, at -LIMIT
    reg_write(RegGainLat, 16'h00FF);
    reg_write(RegLimitY, 16'd300);
    if (model.integ[LoopY] < -300 || model.integ[LoopY] > 300) fail("bench: the y integrator would clamp");
    track_checked(1, -3, random_axial(), "y output clamped");
    if (!model.limited || model.offset[LoopY] != -300 || !inside_limit(LoopZ))
      fail("bench: the y output alone did not clamp at -300");

    // z integrator clamps at -LIMIT in an x update whose own sums sit exactly at +LIMIT
    reg_write(RegCmd, 16'h0004);
    reg_write(RegGainLat, 16'h0000);
    reg_write(RegGainAx, 16'hFF00);
    reg_write(RegLimitZ, 16'd300);
    track_checked(0, random_lateral(), -3, "z integrator clamped");
    if (!model.limited || model.integ[LoopZ] != -300 || model.offset[LoopZ] != -300 || model.offset[LoopX] != 300)
      fail("bench: the z integrator alone did not clamp at -300");

    // sums exactly at +LIMIT (x) and -LIMIT (z) leave it clear
    reg_write(RegCmd, 16'h0004);
    reg_write(RegGainAx, 16'h0000);
    expect_status("cleared");
    track_checked(0, random_lateral(), random_axial(), "sums exactly at +LIMIT and -LIMIT");
    if (model.limited || model.offset[LoopX] != 300 || model.offset[LoopZ] != -300)
      fail("bench: the x and z sums were not exactly at their limits");

    // set again, kept through the bridge and link resets, cleared by pix_rst_n
    reg_write(RegGainLat, 16'h00FF);
    track_checked(1, -3, random_axial(), "y output clamped again");
    if (!model.limited) fail("bench: the y output did not clamp again");
    random_reset_point();
    pulse_resets(0, 1, 1);
    access_after_reset("reg_rst_n and servo_rst_n with limited set");
    expect_status("limited kept through reg_rst_n and servo_rst_n");
    random_reset_point();
    pulse_resets(1, 0, 0);
    access_after_reset("pix_rst_n with limited set");
    check_registers("limited cleared by pix_rst_n");
  endtask

  // Blank and weak B-scans, short and long B-scans, and a slow scanner
  task automatic test_limits();
    int tag;
    int made;
    set_window(random_range(0, WindowLast));
    arm(1, 1);
    void'(push_capture(0, SceneX));
    void'(push_capture(1, SceneY));
    void'(push_imaging(1));

    // blank x B-scan, then y below a raised threshold
    void'(push_blank(0));
    tag = push_track(1, SceneY, random_lateral(), random_axial(), random_turns());
    void'(push_imaging(1));
    wait_sweep(tag, 100);
    check_registers("blank B-scan");
    wait_sweep(tag + 5, 100);
    reg_write(RegThreshold, 16'hFFFF);
    wait_sweep(tag + Alines, 100);
    check_registers("B-scan below the threshold");
    reg_write(RegThreshold, 16'h0001);

    // short x B-scan ended by a y sob, then a long x B-scan
    void'(push_track(0, SceneX, random_lateral(), random_axial(), random_turns(), 20));
    void'(push_track(1, SceneY, random_lateral(), random_axial(), random_turns()));
    tag = push_track(0, SceneX, random_lateral(), random_axial(), random_turns(), Alines + 2);
    wait_sweep(tag, 100);
    check_registers("short B-scan");

    // a slow scanner holds the long B-scan's correction while two more are made
    wait_sweep(tag + 20, 100);
    ack_delay = 1_000_000;
    made = corrections_made;
    void'(push_track(1, SceneY, random_lateral(), random_axial(), random_turns()));
    void'(push_track(0, SceneX, random_lateral(), random_axial(), random_turns()));
    wait_made(made + 3);
    wait_cycles(Quiet);
    expect_status("correction held by a slow scanner");
    ack_delay = 0;
    check_registers("slow scanner");
    ack_delay = 1;

    check_limited();

    // short capture of y, long capture of x
    arm(0, 1);
    void'(push_capture(1, SceneY, 10));
    void'(push_imaging(1));
    arm(1, 0);
    void'(push_capture(0, SceneX, Alines + 1));
    void'(push_imaging(1));
    reg_write(RegGainLat, 16'h0102);
    tag = push_track(0, SceneX, -1, -3, random_turns());
    void'(push_track(1, SceneY, random_lateral(), random_axial(), random_turns()));
    check_update_settings(tag);
  endtask

  // A gain or limit written during a loop update acts from the next update
  task automatic check_update_settings(int tag);
    // GAIN_LAT between the integral and proportional steps of loop x
    wait_sweep(tag + Alines - 1, 0);
    if (!model.update_pending || model.update_error_lateral != -256 || model.update_error_axial >= -640)
      fail("bench: the GAIN_LAT B-scan makes no update at l = -1, d = -3");
    else write_in_update(0, RegGainLat, 16'hF0FF);
    check_loops("GAIN_LAT written in an update of loop x");

    // LIMIT_Z between the integral and proportional steps of loop z, both clamped by the old limit
    reg_write(RegLimitZ, 16'd435);
    reg_write(RegGainAx, 16'hFF10);
    tag = push_track(0, SceneX, random_lateral(), -3, random_turns());
    wait_sweep(tag + Alines - 1, 0);
    if (!model.update_pending || model.update_error_axial >= -640)
      fail("bench: the LIMIT_Z B-scan makes no update at d = -3");
    else write_in_update(30, RegLimitZ, 16'd24980);
    check_loops("LIMIT_Z written in an update of loop z");
    if (model.integ[LoopZ] != -435 || model.offset[LoopZ] != -435) fail("bench: loop z did not clamp at -435");
  endtask

  // Register access rules
  task automatic check_register_access();
    logic [7:0] writable[$];
    logic [15:0] defaults[$];
    logic [7:0] readable[$];
    logic [7:0] unlisted[$];
    writable = '{RegCtrl, RegWindow, RegShift, RegThreshold, RegGainLat, RegGainAx, RegLimitX, RegLimitY, RegLimitZ,
                 RegSumIndex};
    defaults = '{16'h0000, 16'h0000, 16'h0008, 16'h0001, 16'h2040, 16'h2040, 16'h4000, 16'h4000, 16'h4000,
                 16'h0000};
    foreach (writable[i]) begin
      reg_write(writable[i], 16'hFFFF);
      expect_reg(writable[i], model.register_value(writable[i]), "all ones written");
      reg_write(writable[i], 16'h0000);
      expect_reg(writable[i], model.register_value(writable[i]), "zero written");
      // WINDOW gets a value within its field, to stay clear of how a wider value would be limited
      if (writable[i] == RegWindow) reg_write(writable[i], 16'(random_range(0, 1023)));
      else reg_write(writable[i], 16'(next_random()));
      expect_reg(writable[i], model.register_value(writable[i]), "random value written");
      reg_write(writable[i], defaults[i]);
    end
    reg_write(RegWindow, 16'd929);
    expect_reg(RegWindow, 16'd928, "start 929 written as 928");
    reg_write(RegWindow, 16'd0);

    // read-only registers and CMD
    readable = '{RegId, RegStatus, RegWindowNow, RegOffsetX, RegOffsetY, RegOffsetZ, RegIntegX, RegIntegY, RegIntegZ,
                 RegLastPeak, RegLastMagHi, RegLastMagLo, RegLastPhase, RegLanes, RegHypotheses, RegAlineCycles,
                 RegSumLo, RegSumHi};
    foreach (readable[i]) reg_write(readable[i], 16'hFFFF);
    reg_write(RegCmd, 16'hFFFC);
    check_registers("writes to read-only registers");

    // unlisted addresses
    unlisted = '{8'h0D, 8'h0E, 8'h0F, 8'h16, 8'h17, 8'h1C, 8'h1F, 8'h25, 8'h27, 8'h2B, 8'h2F, 8'h33, 8'h40, 8'h7F,
                 8'h80, 8'hC5, 8'hFF};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 16'hFFFF);
      expect_reg(unlisted[i], 16'h0000, "unlisted address");
    end
    check_registers("writes to unlisted addresses");
  endtask

  // Every hypothesis sum of three x B-scans in a row and of a fourth after a gap, then reads and a short capture while paused
  task automatic test_sums();
    int t1;
    int t2;
    int t3;
    int tag;
    logic [15:0] data;
    check_register_access();
    set_window(random_range(0, WindowLast));
    arm(1, 0);
    void'(push_capture(0, SceneX));
    void'(push_imaging(1));
    t1 = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    t2 = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    t3 = push_track(0, SceneX, random_lateral(), random_axial(), random_turns());
    void'(push_imaging(1));
    wait_sweep(t2, 0);
    check_sums("first B-scan");
    wait_sweep(t3, 0);
    check_sums("second B-scan");
    wait_stream_done();
    check_sums("third B-scan");

    // A fourth B-scan, read with no job behind it, covers the other accumulation bank.
    void'(push_track(0, SceneX, random_lateral(), random_axial(), random_turns()));
    void'(push_imaging(1));
    wait_stream_done();
    check_sums("fourth B-scan, stream idle");

    // paused
    reg_write(RegCtrl, 16'h0001);
    tag = push_imaging(1);
    wait_sweep(tag, 50);
    check_sums("while paused");
    arm(0, 1);
    void'(push_capture(1, SceneY, 8));
    tag = push_imaging(1);
    wait_sweep(tag, 50);
    expect_status("short capture while paused");
    expect_reg(RegCntAbandoned, model.register_value(RegCntAbandoned), "short capture while paused");

    // counters cleared by a write
    for (int c = 0; c < 5; c++) begin
      reg_write(RegCntTracked + 8'(c), 16'(next_random()));
      expect_reg(RegCntTracked + 8'(c), 16'h0000, "counter cleared by a write");
    end

    // SUM_INDEX wraps
    reg_write(RegSumIndex, 16'd255);
    reg_read(RegSumLo, data);
    reg_read(RegSumHi, data);
    expect_reg(RegSumIndex, 16'h0000, "SUM_INDEX wraps at 256");
  endtask

  // Comb stimulus check
  function automatic void expect_tie(int axial);
    sum_t near;
    sum_t far;
    near = model.completed_sums[hypothesis_of(1, axial, model.lanes)];
    far = model.completed_sums[hypothesis_of(1 - CombPeriod, axial, model.lanes)];
    if (near != far) fail($sformatf("bench: the comb gave no tie at axial shift %0d", axial));
    if (model.last_peak.lateral != 1 || model.last_peak.axial != axial)
      fail($sformatf("bench: the comb's peak is (%0d, %0d), not (1, %0d)", model.last_peak.lateral,
                     model.last_peak.axial, axial));
  endfunction

  // Exact ties of two lateral shifts at each axial shift, at window start 128, with phases just below a step of phi
  task automatic test_ties();
    int tag;
    int axial[7];
    axial = '{0, -3, 3, -1, 1, -2, 2};
    set_window(128);
    arm(1, 0);
    void'(push_comb_capture(0, SceneX));
    for (int b = 0; b < 7; b++) begin
      tag = push_comb_track(0, SceneX, 1, axial[b], comb_turns(SceneX, 1, axial[b]));
      wait_sweep(tag, 0);
      if (b > 0) begin
        check_registers($sformatf("tie at axial shift %0d", axial[b - 1]));
        expect_tie(axial[b - 1]);
      end
    end
    wait_stream_done();
    check_registers($sformatf("tie at axial shift %0d", axial[6]));
    expect_tie(axial[6]);
    if (model.cnt_sent != 7) fail($sformatf("bench: %0d of the 7 tied B-scans sent a correction", model.cnt_sent));
  endtask

  // MAIN
  initial begin
    real pix_phase;
    real reg_phase;
    real servo_phase;
    longint watchdog;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", pix_period)) pix_period = 12.207;
    if (!$value$plusargs("lanes=%d", lanes_expected)) lanes_expected = 0;
    verbose = $test$plusargs("verbose");
    random_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;

    // defaults of every bench variable
    errors = 0;
    queued = 0;
    next_tag = 1;
    started_tag = 0;
    bin_now = SweepBins - 1;
    pix_cycle = 0;
    image_count = 0;
    quiet_after = 0;
    job_end = 0;
    released_edges = 0;
    model_live = 0;
    stream_checks = 0;
    in_history = '{default: '0};
    correction_armed = 0;
    correction_bin = 0;
    update_due = 0;
    update_cycle = 0;
    correction_cycle = 0;
    correction_mandatory = 0;
    correction_optional = 0;
    write_in_flight = 0;
    deadline_index = 0;
    corrections_made = 0;
    requests_seen = 0;
    corrections_checked = 0;
    worst_latency = 0;
    servo_checks = 0;
    request_open = 0;
    request_value = '{default: 0};
    ack_delay = 1;
    reg_cut = 0;
    reg_checks = 0;
    bench_running = 0;
    servo_changed = -1.0;
    servo_hold_start = 0.0;
    servo_hold = 0;
    servo_reset_edges = 0;
    reg_changed = -1.0;
    reg_hold_start = 0.0;
    reg_hold = 0;
    reg_reset_edges = 0;
    reg_lock = 0;
    last_pix_edge = 0.0;
    last_reg_edge = 0.0;
    last_servo_edge = 0.0;
    sweep_now = filler();
    role_now = '{kind: KindNone, axis: 0, aline: -1, window: 0, job: 0, last: 0, abandoned: 0, overrun: 0,
                 window_applied: 0, valid_cleared: 0};
    for (int k = 0; k < SweepBins; k++) begin
      sweep_i[k] = '0;
      sweep_q[k] = '0;
      sweep_junk[k] = '0;
    end
    model = new(8);

    pix_clk = 0;
    reg_clk = 0;
    servo_clk = 0;
    pix_rst_n = 1;
    reg_rst_n = 1;
    servo_rst_n = 1;
    a_in_i = '0;
    a_in_q = '0;
    a_in_flags = '0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    servo_ack = 0;
    scan_en = 0;
    scan_in = '0;

    // Unrelated clock phases, different for every seed
    pix_phase = pix_period * real'(random_range(1, 999)) / 1000.0;
    reg_phase = RegPeriod * real'(random_range(1, 999)) / 1000.0;
    servo_phase = ServoPeriod * real'(random_range(1, 999)) / 1000.0;
    fork
      begin
        #(pix_phase);
        forever #(pix_period / 2.0) pix_clk = ~pix_clk;
      end
      begin
        #(reg_phase);
        forever #(RegPeriod / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(servo_phase);
        forever #(ServoPeriod / 2.0) servo_clk = ~servo_clk;
      end
    join_none

    case (test_name)
      "workload": watchdog = 8_000_000;
      "reset_handoff": watchdog = 30_000_000;
      default: watchdog = 12_000_000;
    endcase
    fork
      begin
        #(real'(watchdog));
        fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // All three resets together at their minimum length; nothing is judged before they act
    #1.0;
    pix_rst_n = 0;
    reg_rst_n = 0;
    servo_rst_n = 0;
    #0.001;
    stream_checks = 1;
    reg_checks = 1;
    servo_checks = 1;
    bench_running = 1;
    #(MinReset - 0.001);
    pix_rst_n = 1;
    reg_rst_n = 1;
    servo_rst_n = 1;
    while (!model_live) @(posedge pix_clk);

    start_run();
    run_started = 1;
  end

  // Each run in a process of its own
  initial begin
    wait (run_started);
    if (!(test_name inside {"workload", "paused", "reset_traffic", "reset_min", "reset_access", "reset_handoff",
                            "window", "capture", "pause", "limits", "sums", "ties"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "paused") begin
      test_paused();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_traffic") begin
      test_reset_traffic();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_min") begin
      test_reset_min();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_access") begin
      test_reset_access();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_handoff") begin
      test_reset_handoff();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "window") begin
      test_window();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "capture") begin
      test_capture();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "pause") begin
      test_pause();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "limits") begin
      test_limits();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "sums") begin
      test_sums();
      finish_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ties") begin
      test_ties();
      finish_run();
    end
  end

  task automatic start_run();
    logic [15:0] lanes;
    $display("run %s, seed %0d, pix_clk %0.3f ns", test_name, seed, pix_period);
    reg_read(RegLanes, lanes);
    if (lanes < 6 || lanes > MaxLanes) fail($sformatf("LANES reads %0d, outside 6 to %0d", lanes, MaxLanes));
    else model.lanes = int'(lanes);
    if (lanes_expected != 0 && int'(lanes) != lanes_expected)
      fail($sformatf("LANES reads %0d, the build has %0d", lanes, lanes_expected));
    check_registers("defaults after reset");
  endtask

  task automatic finish_run();
    wait_stream_done();
    foreach (expectations[i])
      if (!expectations[i].consumed && !expectations[i].dropped && !expectations[i].optional && !expectations[i].overdue &&
          expectations[i].mandatory)
        fail($sformatf("correction %s never reached the scanner port", image_of(expectations[i].value)));
    check_registers("end of run");
    $display("run %s: %0d corrections made, %0d checked at the scanner port, worst latency %0d cycles, %0d errors",
             test_name, corrections_made, corrections_checked, worst_latency, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
