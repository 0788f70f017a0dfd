// Sweep and B-scan state, window rule, job register and gate enables.
module trk_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  // STREAM
  input  logic [3:0] st1_flags,       // {axis, trk, sob, sol}

  // REGISTERS
  input  logic       pause_req,
  input  logic [9:0] window_written,
  input  logic       window_wr,
  input  logic       arm_x,
  input  logic       arm_y,

  // DATAPATH
  input  logic       cap_done,
  input  logic [4:0] cap_done_aline,
  input  logic       aline_done,
  input  logic       done_last,
  input  logic       dp_busy,

  // ACTIVITY OF THE PEAK REGION
  input  logic       peak_busy,
  input  logic       link_busy,
  input  logic       acc_req,
  input  logic       reg_busy,
  input  logic       win_request,
  input  logic       win_busy,

  // JOB REGISTER
  output logic       job_load,
  output logic       job_track,
  output logic       job_capture,
  output logic       job_axis,
  output logic [4:0] job_aline,
  output logic       job_bank,
  output logic       job_first,
  output logic       job_last,

  // STATE
  output logic [9:0] window_now,
  output logic       window_pending,
  output logic       paused,
  output logic       ref_valid_x,
  output logic       ref_valid_y,
  output logic       armed_x,
  output logic       armed_y,
  output logic       capturing,
  output logic       tracking,
  output logic       completed_bank,
  output logic       sums_valid,

  // COUNTER EVENTS
  output logic       ev_abandoned,
  output logic       ev_overrun,

  // GATE ENABLES
  output logic       en_ingest,
  output logic       en_banks,
  output logic       en_corr,
  output logic       en_peak
);

  localparam logic [1:0] KindNone = 2'd0;
  localparam logic [1:0] KindIgnored = 2'd1;
  localparam logic [1:0] KindTracked = 2'd2;
  localparam logic [1:0] KindCapture = 2'd3;

  localparam logic [10:0] WindowSlack = 11'd23;

  // FLAGS OF THE FIRST STAGE
  logic sol;
  logic sob;
  logic trk;
  logic axis;
  logic bscan_start;
  logic early_end;

  assign sol = st1_flags[0];
  assign sob = st1_flags[1];
  assign trk = st1_flags[2];
  assign axis = st1_flags[3];
  assign bscan_start = sol && sob;
  assign early_end = sol && (sob || !trk);

  // STATE REGISTERS
  logic [9:0] bin_q;
  logic [1:0] kind_q;
  logic       bscan_axis_q;
  logic [4:0] count_q;              // A-line number of the current sweep
  logic       complete_q;
  logic       overrun_seen_q;
  logic       sweep_job_q;          // the current sweep holds a job
  logic [9:0] window_now_q;
  logic       window_pending_q;
  logic       paused_q;
  logic [1:0] ref_valid_q;
  logic [1:0] armed_q;
  logic [1:0] cap_wait_q;           // last capture A-line loaded, its writes not done
  logic       completed_bank_q;
  logic       sums_valid_q;

  // BIN COUNTER
  logic [9:0] bin_next;

  always_comb begin
    if (sol)
      bin_next = 10'd0;
    else if (bin_q == 10'd1023)
      bin_next = bin_q;
    else
      bin_next = bin_q + 10'd1;
  end

  // WINDOW RULE
  logic       pending_now;
  logic       window_fits;
  logic       window_apply;
  logic       window_change;
  logic [9:0] window_next;
  logic       pending_next;

  assign pending_now = window_pending_q || window_wr;
  assign window_fits = {1'b0, window_written} + WindowSlack >= {1'b0, window_now_q};
  assign window_apply = bscan_start && pending_now && (!sweep_job_q || window_fits);
  assign window_change = window_apply && window_written != window_now_q;
  assign window_next = window_apply ? window_written : window_now_q;
  assign pending_next = pending_now && !window_apply;

  // B-SCAN DECISION
  logic       active_kind;
  logic       abandon;
  logic [1:0] valid_kept;
  logic       capture_start;
  logic       track_start;
  logic [1:0] start_mask;
  logic       next_sweep;
  logic       aline_job;
  logic       overrun;

  assign active_kind = kind_q == KindTracked || kind_q == KindCapture;
  assign abandon = early_end && active_kind && !complete_q;
  assign valid_kept = window_change ? 2'b00 : (ref_valid_q | cap_wait_q);
  assign capture_start = bscan_start && trk && armed_q[axis] && !pending_next;
  assign track_start = bscan_start && trk && !capture_start && valid_kept[axis] && !pause_req;
  assign start_mask = capture_start ? (axis ? 2'b10 : 2'b01) : 2'b00;
  assign next_sweep = sol && !sob && trk && active_kind;
  assign aline_job = next_sweep && !complete_q;
  assign overrun = next_sweep && complete_q && !overrun_seen_q;

  logic [1:0] kind_next;
  logic       axis_next;
  logic [4:0] count_next;
  logic       sweep_job_next;

  always_comb begin
    if (bscan_start) begin
      if (!trk)
        kind_next = KindNone;
      else if (capture_start)
        kind_next = KindCapture;
      else if (track_start)
        kind_next = KindTracked;
      else
        kind_next = KindIgnored;
    end
    else if (early_end)
      kind_next = KindNone;
    else
      kind_next = kind_q;
  end

  assign axis_next = bscan_start ? axis : bscan_axis_q;
  assign count_next = bscan_start ? 5'd0 : (aline_job ? count_q + 5'd1 : count_q);
  assign sweep_job_next = sol ? (capture_start || track_start || aline_job) : sweep_job_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_q <= 10'd1023;
      kind_q <= KindNone;
      bscan_axis_q <= 1'b0;
      count_q <= 5'd0;
      complete_q <= 1'b0;
      overrun_seen_q <= 1'b0;
      sweep_job_q <= 1'b0;
      window_now_q <= 10'd0;
      window_pending_q <= 1'b0;
      paused_q <= 1'b0;
    end
    else begin
      bin_q <= bin_next;
      kind_q <= kind_next;
      bscan_axis_q <= axis_next;
      count_q <= count_next;
      if (bscan_start || early_end)
        complete_q <= 1'b0;
      else if (aline_job)
        complete_q <= count_q == 5'd30;
      if (bscan_start)
        overrun_seen_q <= 1'b0;
      else if (overrun)
        overrun_seen_q <= 1'b1;
      sweep_job_q <= sweep_job_next;
      window_now_q <= window_next;
      window_pending_q <= pending_next;
      if (bscan_start)
        paused_q <= pause_req;
    end
  end

  // JOB REGISTER
  // A window at bin 0 loads in the sol cycle itself, so the hit uses the
  // window and job decided in this cycle.
  logic window_hit;
  logic load_next;
  logic last_next;

  assign window_hit = sol ? window_next == 10'd0 : bin_next == window_now_q;
  assign load_next = sweep_job_next && window_hit;
  assign last_next = count_next == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_load <= 1'b0;
      job_track <= 1'b0;
      job_capture <= 1'b0;
      job_axis <= 1'b0;
      job_aline <= 5'd0;
      job_bank <= 1'b0;
      job_first <= 1'b0;
      job_last <= 1'b0;
    end
    else begin
      job_load <= load_next;
      if (load_next) begin
        job_track <= kind_next == KindTracked;
        job_capture <= kind_next == KindCapture;
        job_axis <= axis_next;
        job_aline <= count_next;
        job_bank <= !completed_bank_q;
        job_first <= count_next == 5'd0;
        job_last <= last_next;
      end
    end
  end

  // REFERENCE STATE
  // A capture at a late window writes its last words after the next sob. Its
  // pending completion already counts as a valid reference there, and a window
  // change, a new capture or an arm of the axis cancels it.
  logic [1:0] arm;
  logic [1:0] job_axis_mask;
  logic       capture_end;
  logic [1:0] capture_set;
  logic [1:0] last_capture_load;

  assign arm = {arm_y, arm_x};
  assign job_axis_mask = job_axis ? 2'b10 : 2'b01;
  assign capture_end = cap_done && cap_done_aline == 5'd31 && job_capture;
  assign capture_set = capture_end && !window_change ? job_axis_mask & cap_wait_q & ~start_mask & ~arm : 2'b00;
  assign last_capture_load = load_next && kind_next == KindCapture && last_next ?
                             (axis_next ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid_q <= 2'b00;
      armed_q <= 2'b00;
      cap_wait_q <= 2'b00;
    end
    else begin
      ref_valid_q <= (window_change ? 2'b00 : ref_valid_q & ~arm & ~start_mask) | capture_set;
      armed_q <= (armed_q & ~start_mask) | arm;
      if (window_change)
        cap_wait_q <= 2'b00;
      else
        cap_wait_q <= (cap_wait_q & ~start_mask & ~arm & ~(capture_end ? job_axis_mask : 2'b00)) | last_capture_load;
    end
  end

  // COMPLETED BANK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed_bank_q <= 1'b0;
      sums_valid_q <= 1'b0;
    end
    else if (aline_done && done_last && job_track) begin
      completed_bank_q <= job_bank;
      sums_valid_q <= 1'b1;
    end
  end

  // COUNTER EVENTS
  // Each event waits one cycle in a first register, which opens the peak gate,
  // and reaches the counters from the second.
  logic [1:0] event_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= 2'b00;
      ev_abandoned <= 1'b0;
      ev_overrun <= 1'b0;
    end
    else begin
      event_q <= {overrun, abandon};
      ev_abandoned <= event_q[0];
      ev_overrun <= event_q[1];
    end
  end

  // GATE ENABLES
  // The regions stop only when tracking is paused and stays paused, and no
  // capture, job, peak search or hand-off is armed or in flight. The enables
  // stay on for one cycle after the last activity, so every pulse that ends
  // a job is seen.
  logic active;
  logic active_q;
  logic en_ingest_q;
  logic en_banks_q;
  logic en_corr_q;
  logic en_peak_q;

  assign active = !paused_q || !pause_req || armed_q != 2'b00 || kind_q == KindCapture ||
                  cap_wait_q != 2'b00 || dp_busy || peak_busy || link_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b1;
      en_ingest_q <= 1'b1;
      en_banks_q <= 1'b1;
      en_corr_q <= 1'b1;
      en_peak_q <= 1'b1;
    end
    else begin
      active_q <= active;
      en_ingest_q <= active || active_q;
      en_banks_q <= active || active_q;
      en_corr_q <= active || active_q || win_request || win_busy;
      en_peak_q <= active || active_q || acc_req || reg_busy || event_q != 2'b00;
    end
  end

  assign en_ingest = en_ingest_q;
  assign en_banks = en_banks_q;
  assign en_corr = en_corr_q;
  assign en_peak = en_peak_q;

  // OUTPUTS
  assign window_now = window_now_q;
  assign window_pending = window_pending_q;
  assign paused = paused_q;
  assign ref_valid_x = ref_valid_q[0] || cap_wait_q[0];
  assign ref_valid_y = ref_valid_q[1] || cap_wait_q[1];
  assign armed_x = armed_q[0];
  assign armed_y = armed_q[1];
  assign capturing = kind_q == KindCapture && !complete_q;
  assign tracking = kind_q == KindTracked && !complete_q;
  assign completed_bank = completed_bank_q;
  assign sums_valid = sums_valid_q;

endmodule
