// Register file, status counters and the sums window.
module trk_registers #(
  parameter int Lanes = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS FROM THE BRIDGE
  input  logic        acc_req,
  input  logic        acc_we,
  input  logic [7:0]  acc_addr,
  input  logic [15:0] acc_wdata,
  output logic        acc_ack,
  output logic [15:0] acc_rdata,
  output logic        reg_busy,
  output logic        win_request,

  // SETTINGS
  output logic        pause_req,
  output logic [9:0]  window_written,
  output logic        window_wr,
  output logic        arm_x,
  output logic        arm_y,
  output logic [3:0]  shift,
  output logic [15:0] threshold,
  output logic [15:0] gain_lat,
  output logic [15:0] gain_ax,
  output logic [14:0] limit_x,
  output logic [14:0] limit_y,
  output logic [14:0] limit_z,

  // STATUS
  input  logic        paused,
  input  logic        ref_valid_x,
  input  logic        ref_valid_y,
  input  logic        armed_x,
  input  logic        armed_y,
  input  logic        capturing,
  input  logic        window_pending,
  input  logic        tracking,
  input  logic        busy,
  input  logic        sums_valid,
  input  logic [9:0]  window_now,
  input  logic        completed_bank,

  // LOOPS AND PEAK
  input  logic        clamping,
  input  logic [15:0] offset_x,
  input  logic [15:0] offset_y,
  input  logic [15:0] offset_z,
  input  logic [15:0] integ_x,
  input  logic [15:0] integ_y,
  input  logic [15:0] integ_z,
  input  logic [15:0] last_peak,
  input  logic [31:0] last_mag,
  input  logic [15:0] last_phase,

  // COUNTER EVENTS
  input  logic        ev_tracked,
  input  logic        ev_sent,
  input  logic        ev_below,
  input  logic        ev_abandoned,
  input  logic        ev_overrun,

  // DATAPATH COUNTERS
  input  logic [15:0] hypotheses,
  input  logic [15:0] aline_cycles,

  // SUMS WINDOW
  output logic        win_rd,
  output logic [7:0]  win_addr,
  output logic        win_bank,
  input  logic [31:0] win_data,
  input  logic        win_valid
);

  // MAP
  localparam logic [7:0] AddrId = 8'h00;
  localparam logic [7:0] AddrCtrl = 8'h01;
  localparam logic [7:0] AddrCmd = 8'h02;
  localparam logic [7:0] AddrStatus = 8'h03;
  localparam logic [7:0] AddrWindow = 8'h04;
  localparam logic [7:0] AddrWindowNow = 8'h05;
  localparam logic [7:0] AddrShift = 8'h06;
  localparam logic [7:0] AddrThreshold = 8'h07;
  localparam logic [7:0] AddrGainLat = 8'h08;
  localparam logic [7:0] AddrGainAx = 8'h09;
  localparam logic [7:0] AddrLimitX = 8'h0A;
  localparam logic [7:0] AddrLimitY = 8'h0B;
  localparam logic [7:0] AddrLimitZ = 8'h0C;
  localparam logic [7:0] AddrOffsetX = 8'h10;
  localparam logic [7:0] AddrOffsetY = 8'h11;
  localparam logic [7:0] AddrOffsetZ = 8'h12;
  localparam logic [7:0] AddrIntegX = 8'h13;
  localparam logic [7:0] AddrIntegY = 8'h14;
  localparam logic [7:0] AddrIntegZ = 8'h15;
  localparam logic [7:0] AddrLastPeak = 8'h18;
  localparam logic [7:0] AddrLastMagHi = 8'h19;
  localparam logic [7:0] AddrLastMagLo = 8'h1A;
  localparam logic [7:0] AddrLastPhase = 8'h1B;
  localparam logic [7:0] AddrCntTracked = 8'h20;
  localparam logic [7:0] AddrCntSent = 8'h21;
  localparam logic [7:0] AddrCntBelow = 8'h22;
  localparam logic [7:0] AddrCntAbandoned = 8'h23;
  localparam logic [7:0] AddrCntOverrun = 8'h24;
  localparam logic [7:0] AddrLanes = 8'h28;
  localparam logic [7:0] AddrHypotheses = 8'h29;
  localparam logic [7:0] AddrAlineCycles = 8'h2A;
  localparam logic [7:0] AddrSumIndex = 8'h30;
  localparam logic [7:0] AddrSumLo = 8'h31;
  localparam logic [7:0] AddrSumHi = 8'h32;

  localparam logic [15:0] IdValue = 16'h5452;
  localparam logic [9:0] WindowLast = 10'd928;

  // ACCESS CONTROL
  // A SUM_LO read waits for the window word. Every other access takes one cycle.
  logic ack_q;
  logic window_wait_q;
  logic start;
  logic write;
  logic read;
  logic sum_read;

  assign start = acc_req && !ack_q && !window_wait_q;
  assign write = start && acc_we;
  assign read = start && !acc_we;
  assign sum_read = read && acc_addr == AddrSumLo;
  assign win_request = acc_req && !acc_we && acc_addr == AddrSumLo;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      window_wait_q <= 1'b0;
      win_rd <= 1'b0;
    end
    else begin
      win_rd <= sum_read;
      if (sum_read)
        window_wait_q <= 1'b1;
      else if (win_valid)
        window_wait_q <= 1'b0;
      if (!acc_req)
        ack_q <= 1'b0;
      else if ((start && !sum_read) || (window_wait_q && win_valid))
        ack_q <= 1'b1;
    end
  end

  // SETTINGS
  logic [9:0] window_value;

  assign window_value = acc_wdata[9:0] > WindowLast ? WindowLast : acc_wdata[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause_req <= 1'b0;
      window_written <= 10'd0;
      shift <= 4'd8;
      threshold <= 16'h0001;
      gain_lat <= 16'h2040;
      gain_ax <= 16'h2040;
      limit_x <= 15'h4000;
      limit_y <= 15'h4000;
      limit_z <= 15'h4000;
    end
    else if (write) begin
      case (acc_addr)
        AddrCtrl:      pause_req <= acc_wdata[0];
        AddrWindow:    window_written <= window_value;
        AddrShift:     shift <= acc_wdata[3:0];
        AddrThreshold: threshold <= acc_wdata;
        AddrGainLat:   gain_lat <= acc_wdata;
        AddrGainAx:    gain_ax <= acc_wdata;
        AddrLimitX:    limit_x <= acc_wdata[14:0];
        AddrLimitY:    limit_y <= acc_wdata[14:0];
        AddrLimitZ:    limit_z <= acc_wdata[14:0];
        default: ;
      endcase
    end
  end

  // COMMAND PULSES
  logic cmd_write;

  assign cmd_write = write && acc_addr == AddrCmd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_wr <= 1'b0;
      arm_x <= 1'b0;
      arm_y <= 1'b0;
    end
    else begin
      window_wr <= write && acc_addr == AddrWindow;
      arm_x <= cmd_write && acc_wdata[0];
      arm_y <= cmd_write && acc_wdata[1];
    end
  end

  // LIMITED FLAG
  // A clamp in the same cycle as a CMD[2] clear leaves the flag set, unlike a
  // counter and its clearing write. The order cannot be seen at the ports, so
  // an assertion checks that the cycle after every clamp reads the flag set.
  logic limited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      limited <= 1'b0;
    else if (clamping)
      limited <= 1'b1;
    else if (cmd_write && acc_wdata[2])
      limited <= 1'b0;
  end

  // Icarus, which the four-state check runs, has no concurrent assertions.
`ifndef __ICARUS__
  a_set_wins: assert property (@(posedge clk) disable iff (!rst_n) clamping |=> limited);
`endif

  // COUNTERS
  // A write clears a counter and wins over an event in the same cycle.
  logic [15:0] cnt_tracked;
  logic [15:0] cnt_sent;
  logic [15:0] cnt_below;
  logic [15:0] cnt_abandoned;
  logic [15:0] cnt_overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_tracked <= 16'd0;
      cnt_sent <= 16'd0;
      cnt_below <= 16'd0;
      cnt_abandoned <= 16'd0;
      cnt_overrun <= 16'd0;
    end
    else begin
      if (write && acc_addr == AddrCntTracked)
        cnt_tracked <= 16'd0;
      else if (ev_tracked)
        cnt_tracked <= cnt_tracked + 16'd1;
      if (write && acc_addr == AddrCntSent)
        cnt_sent <= 16'd0;
      else if (ev_sent)
        cnt_sent <= cnt_sent + 16'd1;
      if (write && acc_addr == AddrCntBelow)
        cnt_below <= 16'd0;
      else if (ev_below)
        cnt_below <= cnt_below + 16'd1;
      if (write && acc_addr == AddrCntAbandoned)
        cnt_abandoned <= 16'd0;
      else if (ev_abandoned)
        cnt_abandoned <= cnt_abandoned + 16'd1;
      if (write && acc_addr == AddrCntOverrun)
        cnt_overrun <= 16'd0;
      else if (ev_overrun)
        cnt_overrun <= cnt_overrun + 16'd1;
    end
  end

  // SUMS WINDOW
  logic [7:0]  sum_index;
  logic [15:0] sum_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_index <= 8'd0;
      sum_high <= 16'd0;
      win_addr <= 8'd0;
      win_bank <= 1'b0;
    end
    else begin
      if (write && acc_addr == AddrSumIndex)
        sum_index <= acc_wdata[7:0];
      else if (read && acc_addr == AddrSumHi)
        sum_index <= sum_index + 8'd1;
      if (sum_read) begin
        win_addr <= sum_index;
        win_bank <= completed_bank;
      end
      if (window_wait_q && win_valid)
        sum_high <= win_data[31:16];
    end
  end

  // READ DATA
  logic [15:0] status;
  logic [15:0] read_value;

  assign status = {5'd0, limited, sums_valid, busy, tracking, window_pending, capturing,
                   armed_y, armed_x, ref_valid_y, ref_valid_x, paused};

  always_comb begin
    case (acc_addr)
      AddrId:           read_value = IdValue;
      AddrCtrl:         read_value = {15'd0, pause_req};
      AddrStatus:       read_value = status;
      AddrWindow:       read_value = {6'd0, window_written};
      AddrWindowNow:    read_value = {6'd0, window_now};
      AddrShift:        read_value = {12'd0, shift};
      AddrThreshold:    read_value = threshold;
      AddrGainLat:      read_value = gain_lat;
      AddrGainAx:       read_value = gain_ax;
      AddrLimitX:       read_value = {1'b0, limit_x};
      AddrLimitY:       read_value = {1'b0, limit_y};
      AddrLimitZ:       read_value = {1'b0, limit_z};
      AddrOffsetX:      read_value = offset_x;
      AddrOffsetY:      read_value = offset_y;
      AddrOffsetZ:      read_value = offset_z;
      AddrIntegX:       read_value = integ_x;
      AddrIntegY:       read_value = integ_y;
      AddrIntegZ:       read_value = integ_z;
      AddrLastPeak:     read_value = last_peak;
      AddrLastMagHi:    read_value = last_mag[31:16];
      AddrLastMagLo:    read_value = last_mag[15:0];
      AddrLastPhase:    read_value = last_phase;
      AddrCntTracked:   read_value = cnt_tracked;
      AddrCntSent:      read_value = cnt_sent;
      AddrCntBelow:     read_value = cnt_below;
      AddrCntAbandoned: read_value = cnt_abandoned;
      AddrCntOverrun:   read_value = cnt_overrun;
      AddrLanes:        read_value = 16'(Lanes);
      AddrHypotheses:   read_value = hypotheses;
      AddrAlineCycles:  read_value = aline_cycles;
      AddrSumIndex:     read_value = {8'd0, sum_index};
      AddrSumHi:        read_value = sum_high;
      default:          read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acc_rdata <= 16'd0;
    else if (window_wait_q && win_valid)
      acc_rdata <= win_data[15:0];
    else if (start)
      acc_rdata <= acc_we ? 16'd0 : read_value;
  end

  assign acc_ack = ack_q;
  assign reg_busy = ack_q || window_wait_q || win_rd;

endmodule
