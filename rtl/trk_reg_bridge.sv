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
  // Either port reset clears both sides at once, so neither side can carry
  // on with half a transfer. Each side is released by its own clock.
  logic link_rst_n;
  logic reg_side_rst_n;
  logic pix_side_rst_n;

  assign link_rst_n = reg_rst_n & pix_rst_n;

  trk_reset_sync u_reset_reg (
    .clk       (reg_clk),
    .rst_in_n  (link_rst_n),
    .scan_en   (scan_en),
    .rst_out_n (reg_side_rst_n)
  );

  trk_reset_sync u_reset_pix (
    .clk       (pix_clk),
    .rst_in_n  (link_rst_n),
    .scan_en   (scan_en),
    .rst_out_n (pix_side_rst_n)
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
      we_hold_q <= 1'b0;
      addr_hold_q <= 8'd0;
      wdata_hold_q <= 16'd0;
      reg_ack_q <= 1'b0;
      reg_rdata_q <= 16'd0;
    end
    else begin
      if (!req_level_q && !reg_ack_q && reg_req && !ack_seen) begin
        req_level_q <= 1'b1;
        we_hold_q <= reg_we;
        addr_hold_q <= reg_addr;
        wdata_hold_q <= reg_wdata;
      end
      else if (req_level_q && ack_seen) begin
        req_level_q <= 1'b0;
        reg_ack_q <= 1'b1;
        reg_rdata_q <= rdata_hold_q;
      end
      else if (reg_ack_q && !reg_req) begin
        reg_ack_q <= 1'b0;
      end
    end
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
      rdata_hold_q <= 16'd0;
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
        rdata_hold_q <= acc_rdata;
      end
      else if (ack_level_q && !req_seen) begin
        ack_level_q <= 1'b0;
      end
    end
  end

  assign acc_req = acc_req_q;

endmodule
