// Proportional-integral loops for the x, y and z offsets.
module trk_loop_filter (
  input  logic        clk,
  input  logic        rst_n,

  // UPDATE REQUEST
  input  logic        start,
  input  logic        axis,
  input  logic [11:0] error_lat,
  input  logic [11:0] error_ax,

  // SETTINGS
  input  logic [15:0] gain_lat,        // {ki, kp}
  input  logic [15:0] gain_ax,
  input  logic [14:0] limit_x,
  input  logic [14:0] limit_y,
  input  logic [14:0] limit_z,

  // STATE
  output logic        done,
  output logic        busy,
  output logic        clamping,        // a clamp acts in this step
  output logic [15:0] offset_x,
  output logic [15:0] offset_y,
  output logic [15:0] offset_z,
  output logic [15:0] integ_x,
  output logic [15:0] integ_y,
  output logic [15:0] integ_z
);

  localparam logic [1:0] LoopX = 2'd0;
  localparam logic [1:0] LoopY = 2'd1;
  localparam logic [1:0] LoopZ = 2'd2;

  // CONTROL
  // Each loop takes the integral term first and the proportional term second,
  // through one multiplier and one adder.
  localparam logic [2:0] StateIdle = 3'd0;
  localparam logic [2:0] StateMultiply = 3'd1;
  localparam logic [2:0] StateTerm = 3'd2;
  localparam logic [2:0] StateIntegrate = 3'd3;
  localparam logic [2:0] StateOutput = 3'd4;
  localparam logic [2:0] StateDone = 3'd5;

  logic [2:0]  state_q;
  logic [2:0]  bit_q;
  logic        proportional_q;
  logic [1:0]  loop_q;
  logic [11:0] error_q;
  logic [11:0] error_ax_q;
  logic [7:0]  gain_q;
  logic [7:0]  kp_lat_q;
  logic [15:0] gain_ax_q;
  logic [14:0] limit_lat_q;
  logic [14:0] limit_z_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= StateIdle;
      bit_q <= 3'd0;
      proportional_q <= 1'b0;
      loop_q <= LoopX;
    end
    else begin
      case (state_q)
        StateIdle: begin
          if (start) begin
            state_q <= StateMultiply;
            loop_q <= axis ? LoopY : LoopX;
            proportional_q <= 1'b0;
            bit_q <= 3'd0;
          end
        end
        StateMultiply: begin
          if (bit_q == 3'd7)
            state_q <= StateTerm;
          bit_q <= bit_q + 3'd1;
        end
        StateTerm: begin
          state_q <= proportional_q ? StateOutput : StateIntegrate;
        end
        StateIntegrate: begin
          state_q <= StateMultiply;
          proportional_q <= 1'b1;
        end
        StateOutput: begin
          proportional_q <= 1'b0;
          if (loop_q == LoopZ)
            state_q <= StateDone;
          else begin
            state_q <= StateMultiply;
            loop_q <= LoopZ;
          end
        end
        default: begin
          state_q <= StateIdle;
        end
      endcase
    end
  end

  // OPERANDS AND SETTINGS
  // The z error waits while the lateral loop runs. The gains and limits are
  // taken in the same cycle as the errors, the last idle cycle, so a register
  // write during an update acts from the next update on.
  always_ff @(posedge clk) begin
    if (state_q == StateIdle) begin
      error_q <= error_lat;
      error_ax_q <= error_ax;
      gain_q <= gain_lat[15:8];
      kp_lat_q <= gain_lat[7:0];
      gain_ax_q <= gain_ax;
      limit_lat_q <= axis ? limit_y : limit_x;
      limit_z_q <= limit_z;
    end
    else if (state_q == StateIntegrate) begin
      gain_q <= loop_q == LoopZ ? gain_ax_q[7:0] : kp_lat_q;
    end
    else if (state_q == StateOutput) begin
      error_q <= error_ax_q;
      gain_q <= gain_ax_q[15:8];
    end
    else if (state_q == StateMultiply) begin
      gain_q <= {gain_q[6:0], 1'b0};
    end
  end

  // SHIFT-ADD PRODUCT
  logic signed [19:0] product_q;
  logic signed [19:0] error_wide;

  assign error_wide = {{8{error_q[11]}}, error_q};

  always_ff @(posedge clk) begin
    if (state_q == StateMultiply)
      product_q <= (product_q <<< 1) + (gain_q[7] ? error_wide : 20'sd0);
    else
      product_q <= 20'sd0;
  end

  // TERM
  // (e * g + 128) >>> 8 is bits 19:8 plus bit 7.
  logic signed [11:0] term_q;

  always_ff @(posedge clk) begin
    if (state_q == StateTerm)
      term_q <= product_q[19:8] + {11'd0, product_q[7]};
  end

  // INTEGRATOR AND OUTPUT
  logic [15:0]        integ_q [3];
  logic [15:0]        offset_q [3];
  logic signed [15:0] integ_now;
  logic [14:0]        limit;
  logic signed [16:0] sum;
  logic signed [16:0] high;
  logic               over_limit;
  logic               under_limit;
  logic [15:0]        clamped;
  logic               integrate_step;
  logic               output_step;

  assign integ_now = integ_q[loop_q];
  assign sum = {integ_now[15], integ_now} + {{5{term_q[11]}}, term_q};

  // One clamp serves both steps. Its two comparisons also drive STATUS.limited.
  assign high = {2'b00, limit};
  assign over_limit = sum > high;
  assign under_limit = sum < -high;
  assign clamped = over_limit ? high[15:0] : under_limit ? 16'(-high) : sum[15:0];

  assign integrate_step = state_q == StateIntegrate;
  assign output_step = state_q == StateOutput;
  assign clamping = (integrate_step || output_step) && (over_limit || under_limit);

  assign limit = loop_q == LoopZ ? limit_z_q : limit_lat_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int loop = 0; loop < 3; loop++) begin
        integ_q[loop] <= 16'd0;
        offset_q[loop] <= 16'd0;
      end
    end
    else if (integrate_step)
      integ_q[loop_q] <= clamped;
    else if (output_step)
      offset_q[loop_q] <= clamped;
  end

  // OUTPUTS
  assign done = state_q == StateDone;
  assign busy = state_q != StateIdle;
  assign offset_x = offset_q[LoopX];
  assign offset_y = offset_q[LoopY];
  assign offset_z = offset_q[LoopZ];
  assign integ_x = integ_q[LoopX];
  assign integ_y = integ_q[LoopY];
  assign integ_z = integ_q[LoopZ];

endmodule
