`timescale 1ns/1ps
module xprop_tb;

  // PORTS
  logic        pix_clk = 0;
  logic        reg_clk = 0;
  logic        servo_clk = 0;
  logic        pix_rst_n = 1;
  logic        reg_rst_n = 1;
  logic        servo_rst_n = 1;
  logic [15:0] a_in_i = '0;
  logic [15:0] a_in_q = '0;
  logic [3:0]  a_in_flags = '0;
  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        servo_ack = 0;
  logic        scan_en = 0;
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

  trk dut (.*);

  always #6.1035 pix_clk = ~pix_clk;
  always #25.0 reg_clk = ~reg_clk;
  always #10.0 servo_clk = ~servo_clk;

  // OUTPUTS
  // Reduction XOR is X when any bit is X or Z.
  int failures = 0;
  bit [9:0] reported = '0;
  string label;

  task automatic expect_known(int index, string name, logic [15:0] value);
    if (^value === 1'bx) begin
      failures++;
      if (!reported[index]) $display("check-xprop: %s is %b at %0.3f ns", name, value, $realtime);
      reported[index] = 1;
    end
  endtask

  task automatic check_outputs();
    expect_known(0, "a_out_i", a_out_i);
    expect_known(1, "a_out_q", a_out_q);
    expect_known(2, "a_out_flags", 16'(a_out_flags));
    expect_known(3, "reg_ack", 16'(reg_ack));
    expect_known(4, "reg_rdata", reg_rdata);
    expect_known(5, "servo_req", 16'(servo_req));
    expect_known(6, "servo_x", servo_x);
    expect_known(7, "servo_y", servo_y);
    expect_known(8, "servo_z", servo_z);
    expect_known(9, "scan_out", 16'(scan_out));
  endtask

  // RESETS, THEN IDLE
  // All three resets are held for 200 ns, released apart, and the outputs are
  // watched on every edge of every clock for 2,000 pix_clk cycles.
  initial begin
    if (!$value$plusargs("design=%s", label)) label = "trk";
    #3.0;
    pix_rst_n = 0;
    reg_rst_n = 0;
    servo_rst_n = 0;
    #200.0;
    pix_rst_n = 1;
    #7.0;
    reg_rst_n = 1;
    #5.0;
    servo_rst_n = 1;
    fork
      forever @(pix_clk or reg_clk or servo_clk) #0.5 check_outputs();
      repeat (2000) @(posedge pix_clk);
    join_any
    if (failures == 0)
      $display("PASS check-xprop: %s, every output known over 2000 pix_clk cycles after the three resets", label);
    else
      $display("FAIL check-xprop: %s, %0d X or Z samples on the outputs after the three resets", label, failures);
    $finish;
  end

endmodule
