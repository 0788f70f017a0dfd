// Hand-off of the three offsets to the scanner controller.
module trk_servo_link (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        servo_clk,
  input  logic        servo_rst_n,
  input  logic        scan_en,

  // LOOP FILTER
  input  logic        load,
  input  logic        hold,
  input  logic [15:0] offset_x,
  input  logic [15:0] offset_y,
  input  logic [15:0] offset_z,
  output logic        busy,

  // SCANNER PORT
  output logic        servo_req,
  input  logic        servo_ack,
  output logic [15:0] servo_x,
  output logic [15:0] servo_y,
  output logic [15:0] servo_z
);

  // RESETS
  // The servo side's handshake is cleared at once by either reset, so
  // servo_req falls at once. The pix side is cleared at once only by
  // pix_rst_n, which clears the loop filter and the sequencer with it. It sees
  // servo_rst_n through a synchronizer of its own clock and drops its waiting
  // correction and its request on a pix_clk edge. The held offsets and
  // servo_x/y/z are outside every asynchronous clear: they change only on an
  // edge of their own clock, and servo_x/y/z clear only once servo_req has
  // fallen.
  logic link_rst_n;
  logic pix_side_rst_n;
  logic servo_side_rst_n;
  logic pix_link_up;

  assign link_rst_n = servo_rst_n & pix_rst_n;

  trk_reset_sync u_reset_pix (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .scan_en   (scan_en),
    .rst_out_n (pix_side_rst_n)
  );

  trk_reset_sync u_reset_servo (
    .clk       (servo_clk),
    .rst_in_n  (link_rst_n),
    .scan_en   (scan_en),
    .rst_out_n (servo_side_rst_n)
  );

  trk_sync u_link_sync (
    .clk   (pix_clk),
    .rst_n (pix_side_rst_n),
    .d     (servo_rst_n),
    .q     (pix_link_up)
  );

  // PIX SIDE
  // The loop outputs are the newest correction. They are copied only while
  // the loop filter is idle, so a transfer never carries half an update.
  logic        pending_q;
  logic        req_level_q;
  logic [47:0] offsets_q;
  logic        ack_seen;
  logic        ack_level_q;
  logic        send;

  trk_sync u_ack_sync (
    .clk   (pix_clk),
    .rst_n (pix_side_rst_n),
    .d     (ack_level_q),
    .q     (ack_seen)
  );

  assign send = pending_q && !req_level_q && !ack_seen && !hold;

  always_ff @(posedge pix_clk or negedge pix_side_rst_n) begin
    if (!pix_side_rst_n) begin
      pending_q <= 1'b0;
      req_level_q <= 1'b0;
    end
    else if (!pix_link_up) begin
      pending_q <= 1'b0;
      req_level_q <= 1'b0;
    end
    else begin
      if (load)
        pending_q <= 1'b1;
      else if (send)
        pending_q <= 1'b0;
      if (send)
        req_level_q <= 1'b1;
      else if (req_level_q && ack_seen)
        req_level_q <= 1'b0;
    end
  end

  // Offsets held from the request's rise to the next request
  always_ff @(posedge pix_clk) begin
    if (send)
      offsets_q <= {offset_z, offset_y, offset_x};
  end

  assign busy = pending_q || req_level_q;

  // SERVO SIDE
  localparam logic [1:0] StateIdle = 2'd0;
  localparam logic [1:0] StateLoaded = 2'd1;
  localparam logic [1:0] StateOffer = 2'd2;
  localparam logic [1:0] StateAcked = 2'd3;

  logic [1:0]  state_q;
  logic        req_seen;
  logic        servo_req_q;
  logic [47:0] servo_offsets_q;

  trk_sync u_req_sync (
    .clk   (servo_clk),
    .rst_n (servo_side_rst_n),
    .d     (req_level_q),
    .q     (req_seen)
  );

  always_ff @(posedge servo_clk or negedge servo_side_rst_n) begin
    if (!servo_side_rst_n) begin
      state_q <= StateIdle;
      ack_level_q <= 1'b0;
      servo_req_q <= 1'b0;
    end
    else begin
      case (state_q)
        StateIdle: begin
          if (req_seen && !servo_ack)
            state_q <= StateLoaded;
        end
        StateLoaded: begin
          servo_req_q <= 1'b1;
          state_q <= StateOffer;
        end
        StateOffer: begin
          if (servo_ack) begin
            servo_req_q <= 1'b0;
            ack_level_q <= 1'b1;
            state_q <= StateAcked;
          end
        end
        default: begin
          if (!servo_ack && !req_seen) begin
            ack_level_q <= 1'b0;
            state_q <= StateIdle;
          end
        end
      endcase
    end
  end

  // servo_x/y/z clear on each servo_clk edge at which the servo side is in
  // reset.
  always_ff @(posedge servo_clk) begin
    if (!servo_side_rst_n)
      servo_offsets_q <= 48'd0;
    else if (state_q == StateIdle && req_seen && !servo_ack)
      servo_offsets_q <= offsets_q;
  end

  assign servo_req = servo_req_q;
  assign servo_x = servo_offsets_q[15:0];
  assign servo_y = servo_offsets_q[31:16];
  assign servo_z = servo_offsets_q[47:32];

endmodule
