// Live line, pass sequencer, rotator and lanes of the correlator.
module trk_correlator #(
  parameter int Lanes = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // JOB
  input  logic                job_load,
  input  logic                job_track,
  input  logic [4:0]          job_aline,

  // LIVE LINE WRITES
  input  logic                live_we,
  input  logic [6:0]          live_addr,
  input  logic [15:0]         live_data,

  // BANK READS
  output logic                rd_lower_en,
  output logic [5:0]          rd_lower_word,
  output logic                rd_upper_en,
  output logic [5:0]          rd_upper_word,
  input  logic [255:0]        rd_data,

  // SUMS TO THE ACCUMULATOR
  output logic                sum_start,     // first word at sum_data three cycles later
  output logic [2:0]          sum_pass,
  output logic                sum_final,
  output logic [23:0]         sum_data,

  output logic [15:0]         aline_cycles
);

  localparam int Half = Lanes / 2;
  localparam int Upper = Lanes > 8 ? Lanes - 8 : 0;
  localparam int PassStart = 96;             // pass cycle 0, counted from job_load

  // Passes run in the axial order +1, +2, +3, 0, -4, -3, -2, -1. A pass then
  // never needs a reference bin in its first two cycles while the pass before
  // it still needs one in its last two, so the one bank slot at each seam
  // serves only one of them. Lanes above 8 depend on this.
  function automatic logic signed [3:0] pass_shift(input logic [2:0] order);
    case (order)
      3'd0:    pass_shift = 4'sd1;
      3'd1:    pass_shift = 4'sd2;
      3'd2:    pass_shift = 4'sd3;
      3'd3:    pass_shift = 4'sd0;
      3'd4:    pass_shift = -4'sd4;
      3'd5:    pass_shift = -4'sd3;
      3'd6:    pass_shift = -4'sd2;
      default: pass_shift = -4'sd1;
    endcase
  endfunction

  // JOB START
  logic       lead_run;
  logic [6:0] lead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_run <= 1'b0;
      lead <= 7'd0;
    end
    else if (job_load && job_track) begin
      lead_run <= 1'b1;
      lead <= 7'd1;
    end
    else if (lead_run) begin
      if (lead == 7'(PassStart - 2))
        lead_run <= 1'b0;
      lead <= lead + 7'd1;
    end
  end

  logic slot_begin;
  logic pass_begin;

  assign slot_begin = lead_run && lead == 7'(PassStart - 8);
  assign pass_begin = lead_run && lead == 7'(PassStart - 2);

  // BANK SLOTS
  // A slot loads one word into every lower lane, two cycles after its read.
  // Slot s of a pass feeds pass cycles 2s and 2s+1, and slot 47 doubles as
  // slot -1 of the next pass, which supplies the kept bin for its cycle 0.
  logic       slot_run;
  logic       slot_phase;
  logic       slot_pre;
  logic [2:0] slot_order;
  logic [5:0] slot_index;
  logic       slot_issue;

  assign slot_issue = slot_run && !slot_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_run <= 1'b0;
      slot_phase <= 1'b0;
      slot_pre <= 1'b0;
      slot_order <= 3'd0;
      slot_index <= 6'd0;
    end
    else if (slot_begin) begin
      slot_run <= 1'b1;
      slot_phase <= 1'b0;
      slot_pre <= 1'b1;
      slot_order <= 3'd7;
      slot_index <= 6'd47;
    end
    else if (slot_run) begin
      slot_phase <= !slot_phase;
      if (slot_issue) begin
        if (slot_index == 6'd47) begin
          slot_index <= 6'd0;
          slot_order <= slot_order + 3'd1;
          slot_pre <= 1'b0;
          if (slot_order == 3'd7 && !slot_pre)
            slot_run <= 1'b0;
        end
        else begin
          slot_index <= slot_index + 6'd1;
        end
      end
    end
  end

  // slot word
  logic signed [3:0] shift_now;
  logic signed [3:0] shift_next;
  logic signed [7:0] word_now;
  logic signed [7:0] word_next;
  logic              now_ok;
  logic              next_ok;

  assign shift_now = pass_shift(slot_order);
  assign shift_next = pass_shift(slot_order + 3'd1);
  assign word_now = 8'(signed'({2'b00, slot_index})) + ((8'(shift_now) + 8'sd1) >>> 1);
  assign word_next = ((8'(shift_next) + 8'sd1) >>> 1) - 8'sd1;
  assign now_ok = !slot_pre && word_now >= 8'sd0 && word_now <= 8'sd47;
  assign next_ok = slot_index == 6'd47 && (slot_pre || slot_order != 3'd7) && word_next >= 8'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_lower_en <= 1'b0;
    else
      rd_lower_en <= slot_issue && (now_ok || next_ok);
  end

  always_ff @(posedge clk) begin
    if (slot_issue)
      rd_lower_word <= now_ok ? word_now[5:0] : word_next[5:0];
  end

  // slot to word load, four cycles
  logic [3:0] slot_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_delay <= 4'd0;
    else
      slot_delay <= {slot_delay[2:0], slot_issue};
  end

  // PASS COUNTER
  // Runs one cycle ahead of the lane operands and addresses the live line.
  logic       pass_run;
  logic [2:0] pass_order;
  logic [6:0] pass_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_run <= 1'b0;
      pass_order <= 3'd0;
      pass_bin <= 7'd0;
    end
    else if (pass_begin) begin
      pass_run <= 1'b1;
      pass_order <= 3'd0;
      pass_bin <= 7'd0;
    end
    else if (pass_run) begin
      if (pass_bin == 7'd95) begin
        pass_bin <= 7'd0;
        pass_order <= pass_order + 3'd1;
        if (pass_order == 3'd7)
          pass_run <= 1'b0;
      end
      else begin
        pass_bin <= pass_bin + 7'd1;
      end
    end
  end

  // LIVE LINE
  logic [15:0] live_line [96];
  logic [15:0] live_bus;

  always_ff @(posedge clk) begin
    if (live_we)
      live_line[live_addr] <= live_data;
  end

  always_ff @(posedge clk) begin
    if (pass_run)
      live_bus <= live_line[pass_bin];
  end

  // LANE CONTROLS
  logic signed [3:0] pass_now;
  logic signed [8:0] ref_bin;

  assign pass_now = pass_shift(pass_order);
  assign ref_bin = 9'(signed'({2'b00, pass_bin})) + 9'(pass_now);

  // operand stage
  logic       use_valid;
  logic       use_ok;
  logic       use_kept;
  logic       use_upper;
  logic       use_last;
  logic [2:0] use_pass;
  logic       use_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_valid <= 1'b0;
      use_ok <= 1'b0;
      use_kept <= 1'b0;
      use_upper <= 1'b0;
      use_last <= 1'b0;
      use_pass <= 3'd0;
      use_final <= 1'b0;
    end
    else begin
      use_valid <= pass_run;
      use_ok <= pass_run && ref_bin >= 9'sd0 && ref_bin <= 9'sd95;
      use_kept <= !pass_bin[0] && pass_now[0];
      use_upper <= pass_bin[0] && !pass_now[0];
      use_last <= pass_run && pass_bin == 7'd95;
      use_pass <= 3'(pass_now + 4'sd4);
      use_final <= pass_order == 3'd7;
    end
  end

  logic use_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      use_first <= 1'b0;
    else
      use_first <= pass_run && pass_bin == 7'd0;
  end

  // product stage
  logic       product_valid;
  logic       product_first;
  logic       product_last;
  logic [2:0] product_pass;
  logic       product_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_pass <= 3'd0;
      product_final <= 1'b0;
    end
    else begin
      product_valid <= use_valid;
      product_first <= use_first;
      product_last <= use_last;
      product_pass <= use_pass;
      product_final <= use_final;
    end
  end

  // accumulate stage
  logic acc_valid;
  logic acc_first;
  logic acc_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_first <= 1'b0;
      acc_last <= 1'b0;
    end
    else begin
      acc_valid <= product_valid;
      acc_first <= product_first;
      acc_last <= product_last;
    end
  end

  // upper lanes
  // Lane j from 8 up shares a bank with lane j-8 and takes its other read slot,
  // so they run the same controls and live bins one cycle later.
  logic late_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      late_last <= 1'b0;
    else
      late_last <= acc_last;
  end

  if (Upper > 0) begin : g_late
    logic        late_load;
    logic        late_kept;
    logic        late_upper;
    logic        late_ok;
    logic        late_use;
    logic        late_product;
    logic        late_acc;
    logic        late_first;
    logic [15:0] late_live;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late_load <= 1'b0;
        late_kept <= 1'b0;
        late_upper <= 1'b0;
        late_ok <= 1'b0;
        late_use <= 1'b0;
        late_product <= 1'b0;
        late_acc <= 1'b0;
        late_first <= 1'b0;
      end
      else begin
        late_load <= slot_delay[3];
        late_kept <= use_kept;
        late_upper <= use_upper;
        late_ok <= use_ok;
        late_use <= use_valid;
        late_product <= product_valid;
        late_acc <= acc_valid;
        late_first <= acc_first;
      end
    end

    always_ff @(posedge clk) begin
      if (use_valid)
        late_live <= live_bus;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_upper_en <= 1'b0;
    else
      rd_upper_en <= Upper > 0 && rd_lower_en;
  end

  always_ff @(posedge clk) begin
    if (rd_lower_en)
      rd_upper_word <= rd_lower_word;
  end

  // HOLD CHAIN
  // Shifting starts once the upper lanes have loaded their hold registers.
  logic [4:0] chain_count;
  logic       chain_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      chain_count <= 5'd0;
    else if (late_last)
      chain_count <= 5'(2 * Lanes - 1);
    else if (chain_count != 5'd0)
      chain_count <= chain_count - 5'd1;
  end

  assign chain_shift = chain_count != 5'd0;

  assign sum_start = product_last;
  assign sum_pass = product_pass;
  assign sum_final = product_final;

  // ROTATOR
  // Lane j reads reference A-line n + j - Half from bank (n + j - Half) mod 8.
  logic signed [6:0] first_line;

  assign first_line = 7'(signed'({2'b00, job_aline})) - 7'(Half);

  logic [24*(Lanes+1)-1:0] chain_link;

  assign chain_link[24*Lanes +: 24] = 24'd0;

  for (genvar j = 0; j < Lanes; j++) begin : g_lane
    logic signed [6:0] line;
    logic [2:0]        bank;
    logic              line_ok;

    assign line = first_line + 7'(j);
    assign bank = line[2:0];
    assign line_ok = line >= 7'sd0 && line <= 7'sd31;

    if (j < 8) begin : g_lower
      trk_lane u_lane (
        .clk          (clk),
        .word_load    (slot_delay[3]),
        .ref_word     (rd_data[32*bank +: 32]),
        .bin_kept     (use_kept),
        .bin_upper    (use_upper),
        .bin_ok       (use_ok && line_ok),
        .operand_load (use_valid),
        .live_bin     (live_bus),
        .product_load (product_valid),
        .acc_load     (acc_valid),
        .acc_first    (acc_first),
        .acc_last     (acc_last),
        .chain_shift  (chain_shift),
        .chain_in     (chain_link[24*(j+1) +: 24]),
        .chain_out    (chain_link[24*j +: 24])
      );
    end
    else begin : g_upper
      trk_lane u_lane (
        .clk          (clk),
        .word_load    (g_late.late_load),
        .ref_word     (rd_data[32*bank +: 32]),
        .bin_kept     (g_late.late_kept),
        .bin_upper    (g_late.late_upper),
        .bin_ok       (g_late.late_ok && line_ok),
        .operand_load (g_late.late_use),
        .live_bin     (g_late.late_live),
        .product_load (g_late.late_product),
        .acc_load     (g_late.late_acc),
        .acc_first    (g_late.late_first),
        .acc_last     (late_last),
        .chain_shift  (chain_shift),
        .chain_in     (chain_link[24*(j+1) +: 24]),
        .chain_out    (chain_link[24*j +: 24])
      );
    end
  end

  assign sum_data = chain_link[23:0];

  // CYCLE COUNTER
  logic [9:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 10'd0;
      aline_cycles <= 16'd0;
    end
    else begin
      if (pass_begin)
        cycle_count <= 10'd0;
      else if (use_valid)
        cycle_count <= cycle_count + 10'd1;
      if (product_last && product_final)
        aline_cycles <= 16'(cycle_count);
    end
  end

endmodule
