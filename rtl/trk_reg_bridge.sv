// Four-phase bridge from the register port to the pix_clk register file.
module trk_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  // REGISTER FILE
  output logic        acc_req,
  output logic        acc_we,
  output logic [7:0]  acc_addr,
  output logic [15:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [15:0] acc_rdata
);

  // RESETS
  // The reg side's handshake is cleared at once by either reset, so reg_ack
  // falls at once. The pix side is cleared at once only by pix_rst_n, which
  // clears the register file with it. It sees reg_rst_n through a synchronizer
  // of its own clock and drops its request and acknowledge on a pix_clk edge,
  // so the register file sees a whole access or none. The held request, the
  // held read data and reg_rdata are outside every asynchronous clear: they
  // change only on an edge of their own clock, and reg_rdata clears only once
  // reg_ack has fallen.
  logic link_rst_n;
  logic reg_side_rst_n;
  logic pix_side_rst_n;
  logic pix_link_up;

  assign link_rst_n = reg_rst_n & pix_rst_n;

  trk_reset_sync u_reset_reg (
    .clk       (reg_clk),
    .rst_in_n  (link_rst_n),
    .scan_en   (scan_en),
    .rst_out_n (reg_side_rst_n)
  );

  trk_reset_sync u_reset_pix (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .scan_en   (scan_en),
    .rst_out_n (pix_side_rst_n)
  );

  trk_sync u_link_sync (
    .clk   (pix_clk),
    .rst_n (pix_side_rst_n),
    .d     (reg_rst_n),
    .q     (pix_link_up)
  );

  // REG SIDE
  logic        req_level_q;
  logic        we_hold_q;
  logic [7:0]  addr_hold_q;
  logic [15:0] wdata_hold_q;
  logic        reg_ack_q;
  logic [15:0] reg_rdata_q;
  logic        ack_seen;
  logic        ack_level_q;
  logic [15:0] rdata_hold_q;

  trk_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_side_rst_n),
    .d     (ack_level_q),
    .q     (ack_seen)
  );

  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      req_level_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end
    else begin
      if (!req_level_q && !reg_ack_q && reg_req && !ack_seen)
        req_level_q <= 1'b1;
      else if (req_level_q && ack_seen) begin
        req_level_q <= 1'b0;
        reg_ack_q <= 1'b1;
      end
      else if (reg_ack_q && !reg_req)
        reg_ack_q <= 1'b0;
    end
  end

  // The request is held from its rise to the next request. reg_rdata clears
  // on each reg_clk edge at which the reg side is in reset.
  always_ff @(posedge reg_clk) begin
    if (!req_level_q && !reg_ack_q && reg_req && !ack_seen) begin
      we_hold_q <= reg_we;
      addr_hold_q <= reg_addr;
      wdata_hold_q <= reg_wdata;
    end
    if (!reg_side_rst_n)
      reg_rdata_q <= 16'd0;
    else if (req_level_q && ack_seen)
      reg_rdata_q <= rdata_hold_q;
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

  // PIX SIDE
  logic req_seen;
  logic acc_req_q;

  trk_sync u_req_sync (
    .clk   (pix_clk),
    .rst_n (pix_side_rst_n),
    .d     (req_level_q),
    .q     (req_seen)
  );

  always_ff @(posedge pix_clk or negedge pix_side_rst_n) begin
    if (!pix_side_rst_n) begin
      acc_req_q <= 1'b0;
      acc_we <= 1'b0;
      acc_addr <= 8'd0;
      acc_wdata <= 16'd0;
      ack_level_q <= 1'b0;
    end
    else if (!pix_link_up) begin
      acc_req_q <= 1'b0;
      ack_level_q <= 1'b0;
    end
    else begin
      if (!acc_req_q && !ack_level_q && req_seen && !acc_ack) begin
        acc_req_q <= 1'b1;
        acc_we <= we_hold_q;
        acc_addr <= addr_hold_q;
        acc_wdata <= wdata_hold_q;
      end
      else if (acc_req_q && acc_ack) begin
        acc_req_q <= 1'b0;
        ack_level_q <= 1'b1;
      end
      else if (ack_level_q && !req_seen) begin
        ack_level_q <= 1'b0;
      end
    end
  end

  // Read data held from the acknowledge to the next one
  always_ff @(posedge pix_clk) begin
    if (acc_req_q && acc_ack)
      rdata_hold_q <= acc_rdata;
  end

  assign acc_req = acc_req_q;

endmodule
