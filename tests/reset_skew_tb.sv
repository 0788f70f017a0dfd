`timescale 1ns/100fs
module reset_skew_tb;

  localparam real PixHalf = 6.1035;
  localparam real ResetHold = 250.0;
  localparam real Lead = 0.3;             // reset assertion ahead of the decoding edge
  localparam real Probe = 0.001;
  localparam int  AccessLimit = 200;      // reg_clk cycles
  localparam int  Toggles = 6;
  localparam real Watchdog = 3_000_000.0;

  localparam logic [7:0] AddrId = 8'h00;
  localparam logic [7:0] AddrCtrl = 8'h01;
  localparam logic [7:0] AddrCmd = 8'h02;
  localparam logic [7:0] AddrStatus = 8'h03;
  localparam logic [7:0] AddrThreshold = 8'h07;
  localparam logic [7:0] AddrSumLo = 8'h31;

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

  // CLOCKS
  always #PixHalf pix_clk = ~pix_clk;

  initial begin
    #1.3;
    forever #25.0 reg_clk = ~reg_clk;
  end

  initial begin
    #4.7;
    forever #10.0 servo_clk = ~servo_clk;
  end

  // RESULTS
  int    failures = 0;
  int    seed = 1;
  string label;

  function automatic void note(string message);
    $display("check-reset-skew: %s", message);
  endfunction

  function automatic void fail(string message);
    failures++;
    note(message);
  endfunction

  // HOST
  // The host drops its request at once when reg_rst_n falls, as its own reset
  // would, and abandons the access.
  always @(negedge reg_rst_n) reg_req = 0;

  task automatic access(input logic we, input logic [7:0] addr, input logic [15:0] wdata,
                        output logic [15:0] data, output logic done);
    int cycles;

    done = 0;
    data = 'x;
    @(posedge reg_clk) #1.0;
    {reg_req, reg_we, reg_addr, reg_wdata} = {1'b1, we, addr, wdata};
    for (cycles = 0; cycles < AccessLimit && !reg_ack && reg_rst_n; cycles++)
      @(posedge reg_clk) #1.0;
    if (reg_ack && reg_rst_n) begin
      data = reg_rdata;
      reg_req = 0;
      for (cycles = 0; cycles < AccessLimit && reg_ack; cycles++)
        @(posedge reg_clk) #1.0;
      done = !reg_ack;
    end
    reg_req = 0;
  endtask

  task automatic read(input logic [7:0] addr, output logic [15:0] data);
    logic done;

    access(0, addr, 16'd0, data, done);
    if (!done) fail($sformatf("read of 0x%02h not acknowledged within %0d reg_clk cycles", addr, AccessLimit));
  endtask

  task automatic write(input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    logic done;

    access(1, addr, data, unused, done);
    if (!done) fail($sformatf("write of 0x%02h not acknowledged within %0d reg_clk cycles", addr, AccessLimit));
  endtask

  // SCANNER
  always @(posedge servo_clk or negedge servo_rst_n) begin
    if (!servo_rst_n)
      servo_ack <= 0;
    else
      servo_ack <= servo_req;
  end

  // BLOCK RESET
  task automatic reset_block();
    {pix_rst_n, reg_rst_n, servo_rst_n} = 3'b000;
    a_in_flags = '0;
    #ResetHold;
    pix_rst_n = 1;
    #7.0;
    reg_rst_n = 1;
    #5.0;
    servo_rst_n = 1;
    repeat (10) @(posedge reg_clk);
  endtask

  // REFERENCE CAPTURE
  task automatic sweeps(int count, bit sob, bit trk, bit axis);
    for (int sweep = 0; sweep < count; sweep++) begin
      for (int bin = 0; bin < 1024; bin++) begin
        @(negedge pix_clk);
        a_in_i = 16'(bin * 37);
        a_in_q = 16'(bin * 91);
        a_in_flags = bin == 0 ? {axis, trk, sob && sweep == 0, 1'b1} : 4'b0000;
      end
    end
    @(negedge pix_clk) a_in_flags = '0;
  endtask

  task automatic capture();
    logic [15:0] status;

    write(AddrCmd, 16'h0003);
    sweeps(32, 1, 1, 0);
    sweeps(32, 1, 1, 1);
    sweeps(1, 1, 0, 0);
    read(AddrStatus, status);
    note($sformatf("STATUS 0x%04h after capture", status));
  endtask

  // PAUSE
  // Paused and idle, the sums window is clocked only while a read uses it.
  task automatic pause();
    logic [15:0] status;

    write(AddrCtrl, 16'h0001);
    @(negedge pix_clk) a_in_flags = 4'b0011;
    @(negedge pix_clk) a_in_flags = 4'b0000;
    repeat (10) @(posedge pix_clk);
    read(AddrStatus, status);
    repeat (10) @(posedge pix_clk);
    if (!status[0] || dut.en_corr !== 1'b0)
      fail($sformatf("not paused with the sums window clock off (STATUS 0x%04h, en_corr %b)", status, dut.en_corr));
  endtask

  // SKEW EMULATION
  // The pix side of the bridge as {acc_req, acc_we, acc_addr, acc_wdata}
  function automatic logic [25:0] bridge_state();
    return {dut.u_reg_bridge.acc_req_q, dut.u_reg_bridge.acc_we, dut.u_reg_bridge.acc_addr,
            dut.u_reg_bridge.acc_wdata};
  endfunction

  function automatic string show(logic [25:0] state);
    return $sformatf("%b %b 0x%02h 0x%04h", state[25], state[24], state[23:16], state[15:0]);
  endfunction

  // Icarus evaluates the value of a force once, when it is executed, and takes
  // it only from a static variable.
  logic [25:0] forced;
  logic        seen_request;

  task automatic hold_bridge(input logic [25:0] state);
    forced = state;
    force dut.u_reg_bridge.acc_req_q = forced[25];
    force dut.u_reg_bridge.acc_we = forced[24];
    force dut.u_reg_bridge.acc_addr = forced[23:16];
    force dut.u_reg_bridge.acc_wdata = forced[15:0];
  endtask

  // reg_rst_n falls Lead before the pix_clk edge at which the register file
  // takes the access. Bits of the mask that the assertion cleared at once get
  // their old value back until just after that edge, as flops whose clear
  // arrives late would keep it, and are then given the cleared value. With
  // split set, the sequencer's win_request already sees the cleared bits at
  // that edge, as a shorter path from the same flops would. Nothing is forced
  // when the assertion clears nothing.
  task automatic cut_access(input string name, input logic we, input logic [7:0] addr,
                            input logic [15:0] wdata, input logic [25:0] mask, input bit split);
    logic [25:0] previous;
    logic [25:0] cleared;
    logic [25:0] held;
    logic [15:0] unused;
    logic        done;
    int          cycles;

    fork
      access(we, addr, wdata, unused, done);
      begin
        for (cycles = 0; cycles < 40 * AccessLimit; cycles++) begin
          @(negedge pix_clk) #(PixHalf - Lead);
          if (dut.acc_req && !dut.u_registers.ack_q && !dut.u_registers.window_wait_q && dut.en_peak)
            break;
        end
        if (cycles == 40 * AccessLimit) begin
          fail($sformatf("%s never reached the register file", name));
          reg_rst_n = 0;
        end
        else begin
          previous = bridge_state();
          reg_rst_n = 0;
          #Probe;
          cleared = bridge_state();
          held = (cleared & ~mask) | (previous & mask);
          note($sformatf("%s cut %0.3f ns before the decoding edge at %0.3f ns, pix side {req we addr wdata} %s before and %s after",
                         name, Lead, $realtime - Probe + Lead, show(previous), show(cleared)));
          if (held != cleared) begin
            hold_bridge(held);
            note($sformatf("%s held as %s up to the edge", name, show(held)));
            if (split) begin
              seen_request = cleared[25] && !cleared[24] && cleared[23:16] == AddrSumLo;
              force dut.u_sequencer.win_request = seen_request;
              note($sformatf("%s seen by the sequencer's en_corr_q with win_request %b", name, seen_request));
            end
            @(posedge pix_clk) #0.1;
            hold_bridge(cleared);
            release dut.u_reg_bridge.acc_req_q;
            release dut.u_reg_bridge.acc_we;
            release dut.u_reg_bridge.acc_addr;
            release dut.u_reg_bridge.acc_wdata;
            if (split) release dut.u_sequencer.win_request;
          end
        end
        #ResetHold;
        reg_rst_n = 1;
      end
    join
    repeat (10) @(posedge reg_clk);
  endtask

  // CUT ACCESSES
  // A THRESHOLD write whose address keeps bit 1 and loses bits 0 and 2 becomes
  // a CMD write, and data bits 1:0 then arm both captures.
  task automatic cut_threshold_write();
    logic [15:0] status_before;
    logic [15:0] status_after;
    logic [15:0] threshold_before;
    logic [15:0] threshold_after;

    reset_block();
    capture();
    read(AddrStatus, status_before);
    read(AddrThreshold, threshold_before);
    cut_access("THRESHOLD write of 0x0003", 1, AddrThreshold, 16'h0003, {1'b1, 1'b1, 8'h02, 16'h0003}, 0);
    read(AddrStatus, status_after);
    read(AddrThreshold, threshold_after);
    note($sformatf("after the cut STATUS 0x%04h (before 0x%04h), THRESHOLD 0x%04h (before 0x%04h)",
                   status_after, status_before, threshold_after, threshold_before));
    if (status_after[4:3] !== 2'b00)
      fail($sformatf("armed_x %b armed_y %b after a cut THRESHOLD write", status_after[3], status_after[4]));
    if (status_after[2:1] !== status_before[2:1])
      fail($sformatf("reference-valid bits %b, were %b", status_after[2:1], status_before[2:1]));
    if (threshold_after !== threshold_before && threshold_after !== 16'h0003)
      fail($sformatf("THRESHOLD 0x%04h is neither its old value nor the written one", threshold_after));
  endtask

  // A SUM_LO read that sets window_wait_q while the sums window clock stays
  // off for win_rd leaves the register file waiting for good.
  task automatic cut_window_read();
    logic [15:0] id;
    logic        done;

    reset_block();
    pause();
    cut_access("SUM_LO read", 0, AddrSumLo, 16'h0000, {1'b1, 1'b1, 8'hFF, 16'hFFFF}, 1);
    access(0, AddrId, 16'd0, id, done);
    if (!done)
      fail($sformatf("ID read after the cut SUM_LO read hangs for %0d reg_clk cycles (window_wait_q %b, win_rd %b)",
                     AccessLimit, dut.u_registers.window_wait_q, dut.u_registers.win_rd));
    else if (id !== 16'h5452)
      fail($sformatf("ID read after the cut SUM_LO read gives 0x%04h", id));
    else
      note("ID read after the cut SUM_LO read completes");
  endtask

  // CLEAR MONITOR
  // Between resets of the whole block, the pix-side flops of both links may
  // change only on a rising edge of pix_clk. A change is counted once for its
  // time step and reported once the step has settled.
  realtime pix_edge = -1.0;
  realtime bridge_seen = -1.0;
  realtime link_seen = -1.0;
  bit      watching = 0;
  int      bridge_changes = 0;
  int      link_changes = 0;

  always @(posedge pix_clk) pix_edge = $realtime;

  always @(dut.u_reg_bridge.acc_req_q or dut.u_reg_bridge.acc_we or dut.u_reg_bridge.acc_addr or
           dut.u_reg_bridge.acc_wdata or dut.u_reg_bridge.ack_level_q) begin
    if (watching && $realtime != pix_edge && $realtime != bridge_seen) begin
      bridge_seen = $realtime;
      bridge_changes++;
      if (bridge_changes <= 3) begin
        failures++;
        fork
          #Probe note($sformatf("bridge pix side {req we addr wdata} %s, ack_level_q %b at %0.3f ns, %0.3f ns after a pix_clk edge",
                                show(bridge_state()), dut.u_reg_bridge.ack_level_q, bridge_seen, bridge_seen - pix_edge));
        join_none
      end
    end
  end

  always @(dut.u_servo_link.pending_q or dut.u_servo_link.req_level_q or dut.u_servo_link.busy) begin
    if (watching && $realtime != pix_edge && $realtime != link_seen) begin
      link_seen = $realtime;
      link_changes++;
      if (link_changes <= 3) begin
        failures++;
        fork
          #Probe note($sformatf("servo link pending_q %b req_level_q %b busy %b at %0.3f ns, %0.3f ns after a pix_clk edge",
                                dut.u_servo_link.pending_q, dut.u_servo_link.req_level_q, dut.u_servo_link.busy,
                                link_seen, link_seen - pix_edge));
        join_none
      end
    end
  end

  // LONE LINK RESETS
  // A random instant inside a pix_clk cycle, at least 0.5 ns from both edges
  task automatic random_instant();
    repeat ($unsigned($random(seed)) % 3) @(posedge pix_clk);
    @(posedge pix_clk);
    #(0.5 + ($unsigned($random(seed)) % 11000) / 1000.0);
  endtask

  task automatic toggle_reg_reset();
    logic [15:0] unused;
    logic        done;
    int          covered = 0;

    reset_block();
    watching = 1;
    for (int toggle = 0; toggle < Toggles; toggle++) begin
      fork
        access(toggle % 2, AddrThreshold, 16'h0005, unused, done);
        begin
          wait (dut.u_reg_bridge.acc_req_q || dut.u_reg_bridge.ack_level_q);
          random_instant();
          if (dut.u_reg_bridge.acc_req_q || dut.u_reg_bridge.ack_level_q) covered++;
          reg_rst_n = 0;
          #(ResetHold + ($unsigned($random(seed)) % 50000) / 1000.0);
          reg_rst_n = 1;
        end
      join
      repeat (10) @(posedge reg_clk);
    end
    watching = 0;
    note($sformatf("reg_rst_n asserted alone %0d times, %0d with a request or acknowledge on the pix side, %0d changes off a pix_clk edge",
                   Toggles, covered, bridge_changes));
    if (covered < Toggles / 2)
      fail("too few reg_rst_n assertions met a busy bridge to judge it");
  endtask

  // The loop filter cannot finish an update without an A-line stream, so its
  // done pulse is forced for one pix_clk edge to give the link a correction.
  task automatic toggle_servo_reset();
    int covered = 0;

    reset_block();
    watching = 1;
    for (int toggle = 0; toggle < Toggles; toggle++) begin
      @(negedge pix_clk) force dut.u_servo_link.load = 1'b1;
      @(negedge pix_clk) release dut.u_servo_link.load;
      random_instant();
      if (dut.u_servo_link.busy) covered++;
      servo_rst_n = 0;
      #(ResetHold + ($unsigned($random(seed)) % 50000) / 1000.0);
      servo_rst_n = 1;
      repeat (20) @(posedge servo_clk);
    end
    watching = 0;
    note($sformatf("servo_rst_n asserted alone %0d times, %0d with the link busy, %0d changes off a pix_clk edge",
                   Toggles, covered, link_changes));
    if (covered < Toggles / 2)
      fail("too few servo_rst_n assertions met a busy link to judge it");
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("design=%s", label)) label = "trk";
    void'($value$plusargs("seed=%d", seed));
    cut_threshold_write();
    cut_window_read();
    toggle_reg_reset();
    toggle_servo_reset();
    if (failures == 0)
      $display("PASS check-reset-skew: %s, cut accesses and lone link resets leave the pix_clk domain whole", label);
    else
      $display("FAIL check-reset-skew: %s, %0d failures under reset skew", label, failures);
    $finish;
  end

  // A hung run must still end with a verdict.
  initial begin
    #Watchdog;
    $display("FAIL check-reset-skew: %s, no verdict after %0.0f ns", label, Watchdog);
    $finish;
  end

endmodule
