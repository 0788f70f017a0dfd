// Three register stages that carry the A-line stream to its output.
module trk_passthrough (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [3:0]  in_flags,

  // TAPS
  output logic [3:0]  st1_flags,
  output logic [15:0] st2_i,
  output logic [15:0] st2_q,

  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [3:0]  out_flags
);

  logic [35:0] st1;
  logic [35:0] st2;
  logic [35:0] st3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st1 <= 36'd0;
      st2 <= 36'd0;
      st3 <= 36'd0;
    end
    else begin
      st1 <= {in_flags, in_q, in_i};
      st2 <= st1;
      st3 <= st2;
    end
  end

  assign st1_flags = st1[35:32];
  assign st2_i = st2[15:0];
  assign st2_q = st2[31:16];

  assign out_i = st3[15:0];
  assign out_q = st3[31:16];
  assign out_flags = st3[35:32];

endmodule
