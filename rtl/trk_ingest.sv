// Window crop, rounding to 8 bits and live-line and capture writes.
module trk_ingest (
  input  logic        clk,
  input  logic        rst_n,

  // STREAM AND JOB
  input  logic [15:0] st2_i,
  input  logic [15:0] st2_q,
  input  logic        job_load,
  input  logic        job_track,
  input  logic        job_capture,
  input  logic        job_axis,
  input  logic [4:0]  job_aline,
  input  logic [3:0]  shift,

  // LIVE LINE
  output logic        live_we,
  output logic [6:0]  live_addr,
  output logic [15:0] live_data,     // {Q8, I8}

  // REFERENCE CAPTURE
  output logic        cap_we,
  output logic [2:0]  cap_bank,
  output logic [8:0]  cap_addr,
  output logic [31:0] cap_data
);

  // WINDOW
  logic       window_run;
  logic [6:0] window_bin;
  logic       take;
  logic [6:0] take_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_run <= 1'b0;
      window_bin <= 7'd0;
    end
    else if (job_load) begin
      window_run <= 1'b1;
      window_bin <= 7'd1;
    end
    else if (window_run) begin
      if (window_bin == 7'd95)
        window_run <= 1'b0;
      window_bin <= window_bin + 7'd1;
    end
  end

  assign take = job_load || window_run;
  assign take_bin = job_load ? 7'd0 : window_bin;

  // SHIFT
  // Round half up is the shifted value plus the last bit shifted out.
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               round_i;
  logic               round_q;

  assign sample_i = st2_i;
  assign sample_q = st2_q;
  assign round_i = shift != 4'd0 && st2_i[shift - 4'd1];
  assign round_q = shift != 4'd0 && st2_q[shift - 4'd1];

  logic               shifted_valid;
  logic [6:0]         shifted_bin;
  logic signed [15:0] shifted_i;
  logic signed [15:0] shifted_q;
  logic               shifted_round_i;
  logic               shifted_round_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shifted_valid <= 1'b0;
    else
      shifted_valid <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      shifted_bin <= take_bin;
      shifted_i <= sample_i >>> shift;
      shifted_q <= sample_q >>> shift;
      shifted_round_i <= round_i;
      shifted_round_q <= round_q;
    end
  end

  // ROUND AND SATURATE
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;
  logic [7:0]         byte_i;
  logic [7:0]         byte_q;

  assign rounded_i = 17'(shifted_i) + 17'({16'd0, shifted_round_i});
  assign rounded_q = 17'(shifted_q) + 17'({16'd0, shifted_round_q});

  always_comb begin
    if (rounded_i > 17'sd127)
      byte_i = 8'h7F;
    else if (rounded_i < -17'sd128)
      byte_i = 8'h80;
    else
      byte_i = rounded_i[7:0];
  end

  always_comb begin
    if (rounded_q > 17'sd127)
      byte_q = 8'h7F;
    else if (rounded_q < -17'sd128)
      byte_q = 8'h80;
    else
      byte_q = rounded_q[7:0];
  end

  // WRITES
  // A capture word pairs the bin in live_data with the odd bin after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_we <= 1'b0;
      cap_we <= 1'b0;
    end
    else begin
      live_we <= shifted_valid && job_track;
      cap_we <= shifted_valid && job_capture && shifted_bin[0];
    end
  end

  always_ff @(posedge clk) begin
    if (shifted_valid) begin
      live_addr <= shifted_bin;
      live_data <= {byte_q, byte_i};
    end
  end

  always_ff @(posedge clk) begin
    if (shifted_valid && job_capture && shifted_bin[0]) begin
      cap_bank <= job_aline[2:0];
      cap_addr <= {job_axis, job_aline[4:3], shifted_bin[6:1]};
      cap_data <= {byte_q, byte_i, live_data};
    end
  end

endmodule
