// Peak search over the final B-scan sums, CORDIC phase and axial error.
module trk_peak #(
  parameter int Lanes = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // HYPOTHESES
  input  logic        hyp_valid,
  input  logic [6:0]  hyp_index,
  input  logic [31:0] hyp_re,
  input  logic [31:0] hyp_im,
  input  logic        hyp_final,
  input  logic        aline_done,
  input  logic        done_last,
  input  logic        job_track,
  input  logic        job_axis,
  input  logic [15:0] threshold,

  // LOOP FILTER
  output logic        lf_start,
  output logic        lf_axis,
  output logic [11:0] lf_error_lat,
  output logic [11:0] lf_error_ax,
  input  logic        lf_done,

  // RESULTS
  output logic [15:0] last_peak,
  output logic [31:0] last_mag,
  output logic [15:0] last_phase,
  output logic        ev_tracked,
  output logic        ev_sent,
  output logic        ev_below,
  output logic        busy
);

  // HYPOTHESIS GEOMETRY
  function automatic logic [2:0] pass_of(input logic [6:0] index);
    logic [2:0] pass;
    pass = 3'd0;
    for (int k = 1; k < 8; k++) begin
      if (index >= 7'(k * Lanes))
        pass = 3'(k);
    end
    return pass;
  endfunction

  function automatic logic signed [4:0] lateral_of(input logic [6:0] index);
    logic [6:0] lane;
    lane = index - 7'(int'(pass_of(index)) * Lanes);
    return {1'b0, lane[3:0]} - 5'(Lanes / 2);
  endfunction

  function automatic logic signed [4:0] axial_of(input logic [6:0] index);
    return {2'b00, pass_of(index)} - 5'sd4;
  endfunction

  function automatic logic [3:0] distance_of(input logic [6:0] index);
    logic signed [4:0] lateral;
    logic signed [4:0] axial;
    logic [4:0]        lateral_abs;
    logic [4:0]        axial_abs;
    lateral = lateral_of(index);
    axial = axial_of(index);
    lateral_abs = lateral < 0 ? 5'(-lateral) : 5'(lateral);
    axial_abs = axial < 0 ? 5'(-axial) : 5'(axial);
    return 4'(lateral_abs + axial_abs);
  endfunction

  function automatic logic [15:0] step_angle(input logic [3:0] step);
    case (step)
      4'd0:    return 16'd8192;
      4'd1:    return 16'd4836;
      4'd2:    return 16'd2555;
      4'd3:    return 16'd1297;
      4'd4:    return 16'd651;
      4'd5:    return 16'd326;
      4'd6:    return 16'd163;
      4'd7:    return 16'd81;
      4'd8:    return 16'd41;
      4'd9:    return 16'd20;
      4'd10:   return 16'd10;
      default: return 16'd5;
    endcase
  endfunction

  // ROUNDING
  // The sum rounded to 16 bits is bits 27:12 plus bit 11. Its absolute value
  // comes from the same increment with both terms inverted for a negative sum.
  logic        take;
  logic        s1_valid;
  logic        s1_second;
  logic [14:0] s1_abs_i;
  logic [14:0] s1_abs_q;
  logic        s1_sign_i;
  logic        s1_sign_q;
  logic [6:0]  s1_index;

  assign take = hyp_valid && hyp_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_second <= 1'b0;
    end
    else begin
      s1_valid <= take;
      s1_second <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s1_abs_i <= 15'((hyp_re[27:12] ^ {16{hyp_re[31]}}) + {15'd0, hyp_re[11] ^ hyp_re[31]});
      s1_abs_q <= 15'((hyp_im[27:12] ^ {16{hyp_im[31]}}) + {15'd0, hyp_im[11] ^ hyp_im[31]});
      s1_sign_i <= hyp_re[31];
      s1_sign_q <= hyp_im[31];
      s1_index <= hyp_index;
    end
  end

  // One squarer serves I in the first cycle and Q in the second. The
  // accumulator writes two words for each hypothesis, so hypotheses arrive at
  // least two cycles apart.
  always_ff @(posedge clk) begin
    if (take)
      a_hypothesis_spacing: assert (!s1_valid);
  end

  // PARTIAL PRODUCTS
  logic [14:0] operand;
  logic        s2_first;
  logic        s2_second;
  logic [13:0] s2_high;
  logic [14:0] s2_cross;
  logic [15:0] s2_low;

  assign operand = s1_second ? s1_abs_q : s1_abs_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_first <= 1'b0;
      s2_second <= 1'b0;
    end
    else begin
      s2_first <= s1_valid;
      s2_second <= s1_second;
    end
  end

  always_ff @(posedge clk) begin
    s2_high <= operand[14:8] * operand[14:8];
    s2_cross <= operand[14:8] * operand[7:0];
    s2_low <= operand[7:0] * operand[7:0];
  end

  // SQUARE
  logic        s3_first;
  logic        s3_second;
  logic [29:0] s3_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_first <= 1'b0;
      s3_second <= 1'b0;
    end
    else begin
      s3_first <= s2_first;
      s3_second <= s2_second;
    end
  end

  always_ff @(posedge clk) begin
    s3_square <= {s2_high, 16'd0} + {6'd0, s2_cross, 9'd0} + {14'd0, s2_low};
  end

  // SQUARED MAGNITUDE
  logic        s4_valid;
  logic [31:0] s4_mag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_second;
  end

  always_ff @(posedge clk) begin
    s4_mag <= (s3_first ? 32'd0 : s4_mag) + {2'b00, s3_square};
  end

  // HYPOTHESIS DETAILS
  // Two copies cover the five cycles from rounding to the comparison.
  logic [14:0] side2_abs_i;
  logic [14:0] side2_abs_q;
  logic        side2_sign_i;
  logic        side2_sign_q;
  logic [6:0]  side2_index;
  logic [14:0] side3_abs_i;
  logic [14:0] side3_abs_q;
  logic        side3_sign_i;
  logic        side3_sign_q;
  logic [6:0]  side3_index;
  logic [3:0]  side3_distance;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      side2_abs_i <= s1_abs_i;
      side2_abs_q <= s1_abs_q;
      side2_sign_i <= s1_sign_i;
      side2_sign_q <= s1_sign_q;
      side2_index <= s1_index;
    end
    if (s3_first) begin
      side3_abs_i <= side2_abs_i;
      side3_abs_q <= side2_abs_q;
      side3_sign_i <= side2_sign_i;
      side3_sign_q <= side2_sign_q;
      side3_index <= side2_index;
      side3_distance <= distance_of(side2_index);
    end
  end

  // RUNNING MAXIMUM
  // Larger magnitude wins, then smaller |l| + |d|, then lower h. Indices are
  // distinct, so the key never ties and the order of arrival does not matter.
  logic        best_valid;
  logic [31:0] best_mag;
  logic [3:0]  best_distance;
  logic [6:0]  best_index;
  logic [14:0] best_abs_i;
  logic [14:0] best_abs_q;
  logic        best_sign_i;
  logic        best_sign_q;
  logic        beats;
  logic        finish;

  assign beats = !best_valid || s4_mag > best_mag ||
                 (s4_mag == best_mag && {side3_distance, side3_index} < {best_distance, best_index});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      best_valid <= 1'b0;
    else if (finish)
      best_valid <= 1'b0;
    else if (s4_valid)
      best_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (s4_valid && beats) begin
      best_mag <= s4_mag;
      best_distance <= side3_distance;
      best_index <= side3_index;
      best_abs_i <= side3_abs_i;
      best_abs_q <= side3_abs_q;
      best_sign_i <= side3_sign_i;
      best_sign_q <= side3_sign_q;
    end
  end

  // CONTROL
  localparam logic [2:0] StateIdle = 3'd0;
  localparam logic [2:0] StateDrain = 3'd1;
  localparam logic [2:0] StateRotate = 3'd2;
  localparam logic [2:0] StateDecide = 3'd3;
  localparam logic [2:0] StateLoop = 3'd4;
  localparam logic [2:0] StateFinish = 3'd5;

  logic [2:0] state_q;
  logic [3:0] step_q;
  logic       axis_q;
  logic       pipe_empty;
  logic       above;

  assign pipe_empty = !s1_valid && !s1_second && !s2_first && !s2_second && !s3_first && !s3_second && !s4_valid;
  assign above = best_mag[31:16] >= threshold;
  assign finish = state_q == StateFinish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= StateIdle;
      step_q <= 4'd0;
      axis_q <= 1'b0;
    end
    else begin
      case (state_q)
        StateIdle: begin
          if (aline_done && done_last && job_track) begin
            state_q <= StateDrain;
            axis_q <= job_axis;
          end
        end
        StateDrain: begin
          if (pipe_empty) begin
            state_q <= StateRotate;
            step_q <= 4'd0;
          end
        end
        StateRotate: begin
          if (step_q == 4'd11)
            state_q <= StateDecide;
          step_q <= step_q + 4'd1;
        end
        StateDecide: begin
          state_q <= above ? StateLoop : StateFinish;
        end
        StateLoop: begin
          if (lf_done)
            state_q <= StateFinish;
        end
        default: begin
          state_q <= StateIdle;
        end
      endcase
    end
  end

  // CORDIC
  logic signed [19:0] cordic_x;
  logic signed [19:0] cordic_y;
  logic [15:0]        cordic_z;
  logic               negative_i;
  logic               flip_q;
  logic signed [19:0] shifted_x;
  logic signed [19:0] shifted_y;

  assign negative_i = best_sign_i && best_abs_i != 15'd0;
  assign flip_q = negative_i ^ best_sign_q;
  assign shifted_x = cordic_x >>> step_q;
  assign shifted_y = cordic_y >>> step_q;

  always_ff @(posedge clk) begin
    if (state_q == StateDrain) begin
      cordic_x <= {5'd0, best_abs_i};
      cordic_y <= flip_q ? -{5'd0, best_abs_q} : {5'd0, best_abs_q};
      cordic_z <= negative_i ? 16'h8000 : 16'h0000;
    end
    else if (state_q == StateRotate) begin
      if (!cordic_y[19]) begin
        cordic_x <= cordic_x + shifted_y;
        cordic_y <= cordic_y - shifted_x;
        cordic_z <= cordic_z + step_angle(step_q);
      end
      else begin
        cordic_x <= cordic_x - shifted_y;
        cordic_y <= cordic_y + shifted_x;
        cordic_z <= cordic_z - step_angle(step_q);
      end
    end
  end

  // ERRORS
  logic [3:0] best_lateral;
  logic [3:0] best_axial;
  logic [7:0] phase;

  assign best_lateral = 4'(lateral_of(best_index));
  assign best_axial = 4'(axial_of(best_index));
  assign phase = cordic_z[15:8] + {7'd0, cordic_z[7]};

  assign lf_start = state_q == StateDecide && above;
  assign lf_axis = axis_q;
  assign lf_error_lat = {best_lateral, 8'd0};
  assign lf_error_ax = {best_axial, 8'd0} + {{4{phase[7]}}, phase};

  // RESULTS
  logic        sent_q;
  logic [7:0]  phase_q;
  logic [15:0] last_peak_q;
  logic [31:0] last_mag_q;
  logic [15:0] last_phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
      phase_q <= 8'd0;
    end
    else if (state_q == StateDecide) begin
      sent_q <= above;
      phase_q <= phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_peak_q <= 16'd0;
      last_mag_q <= 32'd0;
      last_phase_q <= 16'd0;
    end
    else if (finish) begin
      last_peak_q <= {6'd0, sent_q, axis_q, best_axial, best_lateral};
      last_mag_q <= best_mag;
      last_phase_q <= sent_q ? {{8{phase_q[7]}}, phase_q} : 16'd0;
    end
  end

  assign last_peak = last_peak_q;
  assign last_mag = last_mag_q;
  assign last_phase = last_phase_q;
  assign ev_tracked = finish;
  assign ev_sent = finish && sent_q;
  assign ev_below = finish && !sent_q;
  assign busy = state_q != StateIdle;

endmodule
