// Read-modify-write of the lane sums into the two accumulation banks.
module trk_accumulator #(
  parameter int Lanes = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // JOB
  input  logic        job_load,
  input  logic        job_first,
  input  logic        job_last,
  input  logic        job_bank,
  input  logic        cap_done,

  // SUMS FROM THE CORRELATOR
  input  logic        sum_start,
  input  logic [2:0]  sum_pass,
  input  logic        sum_final,
  input  logic [23:0] sum_data,

  // HYPOTHESES
  output logic        hyp_valid,
  output logic [6:0]  hyp_index,
  output logic [31:0] hyp_re,
  output logic [31:0] hyp_im,
  output logic        hyp_final,
  output logic        aline_done,
  output logic        done_last,
  output logic [15:0] hypotheses,
  output logic        dp_busy,

  // SUMS WINDOW
  input  logic        win_rd,
  input  logic [7:0]  win_addr,
  input  logic        win_bank,
  output logic [31:0] win_data,
  output logic        win_valid
);

  localparam int Words = 2 * Lanes;

  // READ ISSUE
  // Word i of a pass is read three cycles before it reaches sum_data.
  logic       issue_run;
  logic [4:0] issue_left;
  logic [7:0] issue_next;
  logic       issue_final;
  logic       issue;
  logic [7:0] issue_addr;
  logic       issue_last;

  assign issue = sum_start || issue_run;
  assign issue_addr = sum_start ? 8'(sum_pass) * 8'(Words) : issue_next;
  assign issue_last = issue_run && issue_left == 5'd1 && issue_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_run <= 1'b0;
      issue_left <= 5'd0;
      issue_final <= 1'b0;
    end
    else if (sum_start) begin
      issue_run <= 1'b1;
      issue_left <= 5'(Words - 1);
      issue_final <= sum_final;
    end
    else if (issue_run) begin
      if (issue_left == 5'd1)
        issue_run <= 1'b0;
      issue_left <= issue_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      issue_next <= issue_addr + 8'd1;
  end

  // WORD PIPELINE
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic       stage1_last;
  logic       stage2_last;
  logic       stage3_last;
  logic [7:0] stage1_addr;
  logic [7:0] stage2_addr;
  logic [7:0] stage3_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage1_last <= 1'b0;
      stage2_last <= 1'b0;
      stage3_last <= 1'b0;
    end
    else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage1_last <= issue && issue_last;
      stage2_last <= stage1_last;
      stage3_last <= stage2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      stage1_addr <= issue_addr;
    if (stage1_valid)
      stage2_addr <= stage1_addr;
    if (stage2_valid)
      stage3_addr <= stage2_addr;
  end

  // BANKS
  logic [31:0] read_word [2];
  logic        write_en;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        window_bank1;
  logic        window_bank2;
  logic        window_bank3;

  for (genvar b = 0; b < 2; b++) begin : g_acc
    logic       update_here;
    logic       window_here;
    logic       bank_wr_n;
    logic       bank_rd_n;
    logic [7:0] bank_rd_addr;

    // A-line 0 of a B-scan writes without reading, so every B-scan starts from zero.
    assign update_here = issue && !job_first && job_bank == 1'(b);
    assign window_here = win_rd && win_bank == 1'(b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_wr_n <= 1'b1;
        bank_rd_n <= 1'b1;
      end
      else begin
        bank_wr_n <= !(stage3_valid && job_bank == 1'(b));
        bank_rd_n <= !(update_here || window_here);
      end
    end

    always_ff @(posedge clk) begin
      if (update_here)
        bank_rd_addr <= issue_addr;
      else if (window_here)
        bank_rd_addr <= win_addr;
    end

    logic [31:0] bank_dout;

    trk_sram_256x32 u_acc (
      .clk     (clk),
      .wr_n    (bank_wr_n),
      .wr_addr (write_addr),
      .wr_data (write_data),
      .rd_n    (bank_rd_n),
      .rd_addr (bank_rd_addr),
      .rd_data (bank_dout)
    );

    logic read_pending;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        read_pending <= 1'b0;
      else
        read_pending <= !bank_rd_n;
    end

    always_ff @(posedge clk) begin
      if (read_pending)
        read_word[b] <= bank_dout;
    end
  end

  // ADD AND WRITE
  logic [31:0] old_word;

  assign old_word = job_first ? 32'd0 : read_word[job_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_en <= 1'b0;
    else
      write_en <= stage3_valid;
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      write_addr <= stage3_addr;
      write_data <= old_word + {{8{sum_data[23]}}, sum_data};
    end
  end

  // A word read while its own update is still in the pipeline would return the
  // old sum. Words of one A-line are distinct, and A-lines are 1,001 cycles apart.
  logic update_clash;

  assign update_clash = stage1_valid && stage1_addr == issue_addr
                     || stage2_valid && stage2_addr == issue_addr
                     || stage3_valid && stage3_addr == issue_addr
                     || write_en && write_addr == issue_addr;

  always_ff @(posedge clk) begin
    if (issue)
      a_update_order: assert (!update_clash);
  end

  // HYPOTHESIS OUTPUT
  // A hypothesis is reported in the cycle its imaginary word goes to port 0.
  always_ff @(posedge clk) begin
    if (write_en && !write_addr[0])
      hyp_re <= write_data;
  end

  assign hyp_valid = write_en && write_addr[0];
  assign hyp_index = write_addr[7:1];
  assign hyp_im = write_data;
  assign hyp_final = job_last;
  assign done_last = job_last;

  logic write_last;
  logic [6:0] hyp_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b0;
      aline_done <= 1'b0;
      hyp_count <= 7'd0;
      hypotheses <= 16'd0;
    end
    else begin
      write_last <= stage3_valid && stage3_last;
      aline_done <= write_en && write_last;
      if (aline_done) begin
        hyp_count <= 7'd0;
        hypotheses <= 16'(hyp_count);
      end
      else if (hyp_valid) begin
        hyp_count <= hyp_count + 7'd1;
      end
    end
  end

  // JOB IN FLIGHT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dp_busy <= 1'b0;
    else if (job_load)
      dp_busy <= 1'b1;
    else if (aline_done || cap_done)
      dp_busy <= 1'b0;
  end

  // SUMS WINDOW
  logic window1;
  logic window2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window1 <= 1'b0;
      window2 <= 1'b0;
      win_valid <= 1'b0;
      window_bank1 <= 1'b0;
      window_bank2 <= 1'b0;
      window_bank3 <= 1'b0;
    end
    else begin
      window1 <= win_rd;
      window2 <= window1;
      win_valid <= window2;
      window_bank1 <= win_bank;
      window_bank2 <= window_bank1;
      window_bank3 <= window_bank2;
    end
  end

  assign win_data = read_word[window_bank3];

endmodule
