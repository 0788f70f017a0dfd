// Colborne-TRK motion tracker, top level.
module trk #(
  parameter int Lanes = 6
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic [15:0] a_in_i,
  input  logic [15:0] a_in_q,
  input  logic [3:0]  a_in_flags,
  output logic [15:0] a_out_i,
  output logic [15:0] a_out_q,
  output logic [3:0]  a_out_flags,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        servo_clk,
  input  logic        servo_rst_n,
  output logic        servo_req,
  input  logic        servo_ack,
  output logic [15:0] servo_x,
  output logic [15:0] servo_y,
  output logic [15:0] servo_z,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // PIX RESET
  logic rst_n;

  trk_reset_sync u_reset_pix (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .scan_en   (scan_en),
    .rst_out_n (rst_n)
  );

  // PASS-THROUGH
  logic [3:0]  st1_flags;
  logic [15:0] st2_i;
  logic [15:0] st2_q;

  trk_passthrough u_passthrough (
    .clk       (pix_clk),
    .rst_n     (rst_n),
    .in_i      (a_in_i),
    .in_q      (a_in_q),
    .in_flags  (a_in_flags),
    .st1_flags (st1_flags),
    .st2_i     (st2_i),
    .st2_q     (st2_q),
    .out_i     (a_out_i),
    .out_q     (a_out_q),
    .out_flags (a_out_flags)
  );

  // SEQUENCER
  logic       job_load;
  logic       job_track;
  logic       job_capture;
  logic       job_axis;
  logic [4:0] job_aline;
  logic       job_bank;
  logic       job_first;
  logic       job_last;

  logic [9:0] window_now;
  logic       window_pending;
  logic       paused;
  logic       ref_valid_x;
  logic       ref_valid_y;
  logic       armed_x;
  logic       armed_y;
  logic       capturing;
  logic       tracking;
  logic       completed_bank;
  logic       sums_valid;
  logic       ev_abandoned;
  logic       ev_overrun;

  logic       en_ingest;
  logic       en_banks;
  logic       en_corr;
  logic       en_peak;

  logic        pause_req;
  logic [9:0]  window_written;
  logic        window_wr;
  logic        arm_x;
  logic        arm_y;
  logic [3:0]  shift;
  logic [15:0] threshold;
  logic [15:0] gain_lat;
  logic [15:0] gain_ax;
  logic [14:0] limit_x;
  logic [14:0] limit_y;
  logic [14:0] limit_z;

  logic        cap_done;
  logic [4:0]  cap_done_aline;
  logic        aline_done;
  logic        done_last;
  logic        dp_busy;
  logic        peak_busy;
  logic        link_busy;
  logic        acc_req;
  logic        reg_busy;
  logic        win_request;

  trk_sequencer u_sequencer (
    .clk            (pix_clk),
    .rst_n          (rst_n),
    .st1_flags      (st1_flags),
    .pause_req      (pause_req),
    .window_written (window_written),
    .window_wr      (window_wr),
    .arm_x          (arm_x),
    .arm_y          (arm_y),
    .cap_done       (cap_done),
    .cap_done_aline (cap_done_aline),
    .aline_done     (aline_done),
    .done_last      (done_last),
    .dp_busy        (dp_busy),
    .peak_busy      (peak_busy),
    .link_busy      (link_busy),
    .acc_req        (acc_req),
    .reg_busy       (reg_busy),
    .win_request    (win_request),
    .win_busy       (reg_busy),
    .job_load       (job_load),
    .job_track      (job_track),
    .job_capture    (job_capture),
    .job_axis       (job_axis),
    .job_aline      (job_aline),
    .job_bank       (job_bank),
    .job_first      (job_first),
    .job_last       (job_last),
    .window_now     (window_now),
    .window_pending (window_pending),
    .paused         (paused),
    .ref_valid_x    (ref_valid_x),
    .ref_valid_y    (ref_valid_y),
    .armed_x        (armed_x),
    .armed_y        (armed_y),
    .capturing      (capturing),
    .tracking       (tracking),
    .completed_bank (completed_bank),
    .sums_valid     (sums_valid),
    .ev_abandoned   (ev_abandoned),
    .ev_overrun     (ev_overrun),
    .en_ingest      (en_ingest),
    .en_banks       (en_banks),
    .en_corr        (en_corr),
    .en_peak        (en_peak)
  );

  // REGIONAL CLOCK GATES
  logic clk_ingest;
  logic clk_banks;
  logic clk_corr;
  logic clk_peak;

  trk_clock_gate u_cg_ingest (
    .clk         (pix_clk),
    .enable      (en_ingest),
    .test_enable (scan_en),
    .gated_clk   (clk_ingest)
  );

  trk_clock_gate u_cg_banks (
    .clk         (pix_clk),
    .enable      (en_banks),
    .test_enable (scan_en),
    .gated_clk   (clk_banks)
  );

  trk_clock_gate u_cg_corr (
    .clk         (pix_clk),
    .enable      (en_corr),
    .test_enable (scan_en),
    .gated_clk   (clk_corr)
  );

  trk_clock_gate u_cg_peak (
    .clk         (pix_clk),
    .enable      (en_peak),
    .test_enable (scan_en),
    .gated_clk   (clk_peak)
  );

  // INGEST
  logic        live_we;
  logic [6:0]  live_addr;
  logic [15:0] live_data;
  logic        cap_we;
  logic [2:0]  cap_bank;
  logic [8:0]  cap_addr;
  logic [31:0] cap_data;

  trk_ingest u_ingest (
    .clk         (clk_ingest),
    .rst_n       (rst_n),
    .st2_i       (st2_i),
    .st2_q       (st2_q),
    .job_load    (job_load),
    .job_track   (job_track),
    .job_capture (job_capture),
    .job_axis    (job_axis),
    .job_aline   (job_aline),
    .shift       (shift),
    .live_we     (live_we),
    .live_addr   (live_addr),
    .live_data   (live_data),
    .cap_we      (cap_we),
    .cap_bank    (cap_bank),
    .cap_addr    (cap_addr),
    .cap_data    (cap_data)
  );

  // REFERENCE BANKS
  logic         rd_lower_en;
  logic [5:0]   rd_lower_word;
  logic         rd_upper_en;
  logic [5:0]   rd_upper_word;
  logic [255:0] rd_data;

  trk_ref_banks #(
    .Lanes (Lanes)
  ) u_ref_banks (
    .clk            (clk_banks),
    .rst_n          (rst_n),
    .cap_we         (cap_we),
    .cap_bank       (cap_bank),
    .cap_addr       (cap_addr),
    .cap_data       (cap_data),
    .cap_done       (cap_done),
    .cap_done_aline (cap_done_aline),
    .job_axis       (job_axis),
    .job_aline      (job_aline),
    .rd_lower_en    (rd_lower_en),
    .rd_lower_word  (rd_lower_word),
    .rd_upper_en    (rd_upper_en),
    .rd_upper_word  (rd_upper_word),
    .rd_data        (rd_data)
  );

  // CORRELATOR
  logic        sum_start;
  logic [2:0]  sum_pass;
  logic        sum_final;
  logic [23:0] sum_data;
  logic [15:0] aline_cycles;

  trk_correlator #(
    .Lanes (Lanes)
  ) u_correlator (
    .clk           (clk_corr),
    .rst_n         (rst_n),
    .job_load      (job_load),
    .job_track     (job_track),
    .job_aline     (job_aline),
    .live_we       (live_we),
    .live_addr     (live_addr),
    .live_data     (live_data),
    .rd_lower_en   (rd_lower_en),
    .rd_lower_word (rd_lower_word),
    .rd_upper_en   (rd_upper_en),
    .rd_upper_word (rd_upper_word),
    .rd_data       (rd_data),
    .sum_start     (sum_start),
    .sum_pass      (sum_pass),
    .sum_final     (sum_final),
    .sum_data      (sum_data),
    .aline_cycles  (aline_cycles)
  );

  // ACCUMULATOR
  logic        hyp_valid;
  logic [6:0]  hyp_index;
  logic [31:0] hyp_re;
  logic [31:0] hyp_im;
  logic        hyp_final;
  logic [15:0] hypotheses;
  logic        win_rd;
  logic [7:0]  win_addr;
  logic        win_bank;
  logic [31:0] win_data;
  logic        win_valid;

  trk_accumulator #(
    .Lanes (Lanes)
  ) u_accumulator (
    .clk        (clk_corr),
    .rst_n      (rst_n),
    .job_load   (job_load),
    .job_first  (job_first),
    .job_last   (job_last),
    .job_bank   (job_bank),
    .cap_done   (cap_done),
    .sum_start  (sum_start),
    .sum_pass   (sum_pass),
    .sum_final  (sum_final),
    .sum_data   (sum_data),
    .hyp_valid  (hyp_valid),
    .hyp_index  (hyp_index),
    .hyp_re     (hyp_re),
    .hyp_im     (hyp_im),
    .hyp_final  (hyp_final),
    .aline_done (aline_done),
    .done_last  (done_last),
    .hypotheses (hypotheses),
    .dp_busy    (dp_busy),
    .win_rd     (win_rd),
    .win_addr   (win_addr),
    .win_bank   (win_bank),
    .win_data   (win_data),
    .win_valid  (win_valid)
  );

  // PEAK
  logic        lf_start;
  logic        lf_axis;
  logic [11:0] lf_error_lat;
  logic [11:0] lf_error_ax;
  logic        lf_done;
  logic        lf_busy;
  logic        lf_clamping;
  logic [15:0] last_peak;
  logic [31:0] last_mag;
  logic [15:0] last_phase;
  logic        ev_tracked;
  logic        ev_sent;
  logic        ev_below;

  trk_peak #(
    .Lanes (Lanes)
  ) u_peak (
    .clk          (clk_peak),
    .rst_n        (rst_n),
    .hyp_valid    (hyp_valid),
    .hyp_index    (hyp_index),
    .hyp_re       (hyp_re),
    .hyp_im       (hyp_im),
    .hyp_final    (hyp_final),
    .aline_done   (aline_done),
    .done_last    (done_last),
    .job_track    (job_track),
    .job_axis     (job_axis),
    .threshold    (threshold),
    .lf_start     (lf_start),
    .lf_axis      (lf_axis),
    .lf_error_lat (lf_error_lat),
    .lf_error_ax  (lf_error_ax),
    .lf_done      (lf_done),
    .last_peak    (last_peak),
    .last_mag     (last_mag),
    .last_phase   (last_phase),
    .ev_tracked   (ev_tracked),
    .ev_sent      (ev_sent),
    .ev_below     (ev_below),
    .busy         (peak_busy)
  );

  // LOOP FILTER
  logic [15:0] offset_x;
  logic [15:0] offset_y;
  logic [15:0] offset_z;
  logic [15:0] integ_x;
  logic [15:0] integ_y;
  logic [15:0] integ_z;

  trk_loop_filter u_loop_filter (
    .clk       (clk_peak),
    .rst_n     (rst_n),
    .start     (lf_start),
    .axis      (lf_axis),
    .error_lat (lf_error_lat),
    .error_ax  (lf_error_ax),
    .gain_lat  (gain_lat),
    .gain_ax   (gain_ax),
    .limit_x   (limit_x),
    .limit_y   (limit_y),
    .limit_z   (limit_z),
    .done      (lf_done),
    .busy      (lf_busy),
    .clamping  (lf_clamping),
    .offset_x  (offset_x),
    .offset_y  (offset_y),
    .offset_z  (offset_z),
    .integ_x   (integ_x),
    .integ_y   (integ_y),
    .integ_z   (integ_z)
  );

  // REGISTERS
  logic        acc_we;
  logic [7:0]  acc_addr;
  logic [15:0] acc_wdata;
  logic        acc_ack;
  logic [15:0] acc_rdata;
  logic        status_busy;

  assign status_busy = dp_busy || peak_busy || link_busy;

  trk_registers #(
    .Lanes (Lanes)
  ) u_registers (
    .clk            (clk_peak),
    .rst_n          (rst_n),
    .acc_req        (acc_req),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_ack        (acc_ack),
    .acc_rdata      (acc_rdata),
    .reg_busy       (reg_busy),
    .win_request    (win_request),
    .pause_req      (pause_req),
    .window_written (window_written),
    .window_wr      (window_wr),
    .arm_x          (arm_x),
    .arm_y          (arm_y),
    .shift          (shift),
    .threshold      (threshold),
    .gain_lat       (gain_lat),
    .gain_ax        (gain_ax),
    .limit_x        (limit_x),
    .limit_y        (limit_y),
    .limit_z        (limit_z),
    .paused         (paused),
    .ref_valid_x    (ref_valid_x),
    .ref_valid_y    (ref_valid_y),
    .armed_x        (armed_x),
    .armed_y        (armed_y),
    .capturing      (capturing),
    .window_pending (window_pending),
    .tracking       (tracking),
    .busy           (status_busy),
    .sums_valid     (sums_valid),
    .window_now     (window_now),
    .completed_bank (completed_bank),
    .clamping       (lf_clamping),
    .offset_x       (offset_x),
    .offset_y       (offset_y),
    .offset_z       (offset_z),
    .integ_x        (integ_x),
    .integ_y        (integ_y),
    .integ_z        (integ_z),
    .last_peak      (last_peak),
    .last_mag       (last_mag),
    .last_phase     (last_phase),
    .ev_tracked     (ev_tracked),
    .ev_sent        (ev_sent),
    .ev_below       (ev_below),
    .ev_abandoned   (ev_abandoned),
    .ev_overrun     (ev_overrun),
    .hypotheses     (hypotheses),
    .aline_cycles   (aline_cycles),
    .win_rd         (win_rd),
    .win_addr       (win_addr),
    .win_bank       (win_bank),
    .win_data       (win_data),
    .win_valid      (win_valid)
  );

  // REGISTER BRIDGE
  trk_reg_bridge u_reg_bridge (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .scan_en   (scan_en),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .acc_req   (acc_req),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_ack   (acc_ack),
    .acc_rdata (acc_rdata)
  );

  // SCANNER LINK
  trk_servo_link u_servo_link (
    .pix_clk     (pix_clk),
    .pix_rst_n   (pix_rst_n),
    .servo_clk   (servo_clk),
    .servo_rst_n (servo_rst_n),
    .scan_en     (scan_en),
    .load        (lf_done),
    .hold        (lf_busy),
    .offset_x    (offset_x),
    .offset_y    (offset_y),
    .offset_z    (offset_z),
    .busy        (link_busy),
    .servo_req   (servo_req),
    .servo_ack   (servo_ack),
    .servo_x     (servo_x),
    .servo_y     (servo_y),
    .servo_z     (servo_z)
  );

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = 8'd0;

endmodule
