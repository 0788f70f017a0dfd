`timescale 1ns/1ps
module scan_tb;

  localparam int Cycles = 2400;
  localparam int Chains = 8;
  localparam int Compared = 256;

  // PORTS
  logic        scan_clk = 0;
  logic [7:0]  scan_in = '0;
  wire  [15:0] a_out_i;
  wire  [15:0] a_out_q;
  wire  [3:0]  a_out_flags;
  wire         reg_ack;
  wire  [15:0] reg_rdata;
  wire         servo_req;
  wire  [15:0] servo_x;
  wire  [15:0] servo_y;
  wire  [15:0] servo_z;
  wire  [7:0]  scan_out;

  trk dut (
    .pix_clk(scan_clk), .pix_rst_n(1'b1), .a_in_i(16'd0), .a_in_q(16'd0), .a_in_flags(4'd0),
    .a_out_i(a_out_i), .a_out_q(a_out_q), .a_out_flags(a_out_flags),
    .reg_clk(scan_clk), .reg_rst_n(1'b1), .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'd0), .reg_wdata(16'd0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .servo_clk(scan_clk), .servo_rst_n(1'b1), .servo_req(servo_req), .servo_ack(1'b0),
    .servo_x(servo_x), .servo_y(servo_y), .servo_z(servo_z),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #20.0 scan_clk = ~scan_clk;

  // SHIFT
  // Each chain gets its own pseudo-random stream. The input is driven a quarter
  // period after the rising edge and the output sampled a quarter before it.
  logic [Chains-1:0] sent [Cycles];
  logic [Chains-1:0] seen [Cycles];
  logic [31:0] state [Chains];

  initial begin
    for (int k = 0; k < Chains; k++) state[k] = 32'h1357_9BDF ^ (32'(k + 1) * 32'h9E37_79B9);
    for (int t = 0; t < Cycles; t++) begin
      @(posedge scan_clk);
      #10.0;
      for (int k = 0; k < Chains; k++) begin
        state[k] = state[k] ^ (state[k] << 13);
        state[k] = state[k] ^ (state[k] >> 17);
        state[k] = state[k] ^ (state[k] << 5);
        scan_in[k] = state[k][0];
      end
      sent[t] = scan_in;
      #20.0;
      seen[t] = scan_out;
    end
    judge();
    $finish;
  end

  // ARRIVAL
  // A chain of length n shows at cycle t what was sent at t - n. The length is
  // the smallest n at which every later sample matches, in either polarity.
  task automatic judge();
    int total = 0;
    int broken = 0;
    int flops;
    if (!$value$plusargs("flops=%d", flops)) flops = -1;
    for (int k = 0; k < Chains; k++) begin
      int length = -1;
      bit inverted;
      for (int n = 1; n <= Cycles - Compared && length < 0; n++) begin
        bit same = 1;
        bit opposite = 1;
        for (int t = n; t < Cycles; t++) begin
          if (seen[t][k] !== sent[t - n][k]) same = 0;
          if (seen[t][k] !== ~sent[t - n][k]) opposite = 0;
          if (!same && !opposite) break;
        end
        if (same || opposite) begin
          length = n;
          inverted = opposite;
        end
      end
      if (length < 0) begin
        broken++;
        $display("check-scan: chain %0d, no pattern at scan_out[%0d] within %0d cycles", k, k, Cycles - Compared);
      end
      else begin
        total += length;
        if (inverted) $display("check-scan: chain %0d, length %0d, inverted", k, length);
        else $display("check-scan: chain %0d, length %0d", k, length);
      end
    end
    if (broken)
      $display("FAIL check-scan: %0d of %0d chains carry no pattern", broken, Chains);
    else if (total != flops)
      $display("FAIL check-scan: %0d chains shift, %0d cycles in all, but the netlist has %0d scan flops", Chains, total, flops);
    else
      $display("PASS check-scan: %0d chains shift, %0d cycles in all, one for each scan flop of the netlist", Chains, total);
  endtask

endmodule
