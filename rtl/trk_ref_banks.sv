// Eight reference banks with their read addresses, read registers and write pipeline.
module trk_ref_banks #(
  parameter int Lanes = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // CAPTURE WRITES
  input  logic         cap_we,
  input  logic [2:0]   cap_bank,
  input  logic [8:0]   cap_addr,
  input  logic [31:0]  cap_data,
  output logic         cap_done,
  output logic [4:0]   cap_done_aline,

  // LANE READS
  input  logic         job_axis,
  input  logic [4:0]   job_aline,
  input  logic         rd_lower_en,
  input  logic [5:0]   rd_lower_word,
  input  logic         rd_upper_en,
  input  logic [5:0]   rd_upper_word,
  output logic [255:0] rd_data       // bank b in bits 32b+31 to 32b
);

  localparam int Half = Lanes / 2;
  localparam int Lower = Lanes < 8 ? Lanes : 8;

  // WRITE PIPELINE
  logic        wr_en;
  logic [2:0]  wr_bank;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wr_en <= 1'b0;
    else
      wr_en <= cap_we;
  end

  always_ff @(posedge clk) begin
    if (cap_we) begin
      wr_bank <= cap_bank;
      wr_addr <= cap_addr;
      wr_data <= cap_data;
    end
  end

  // The last word of an A-line is word 47 of its bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_done <= 1'b0;
      cap_done_aline <= 5'd0;
    end
    else begin
      cap_done <= wr_en && wr_addr[5:0] == 6'd47;
      if (wr_en)
        cap_done_aline <= {wr_addr[7:6], wr_bank};
    end
  end

  // BANKS
  logic signed [6:0] first_line;

  assign first_line = 7'(signed'({2'b00, job_aline})) - 7'(Half);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    // lanes served by this bank
    logic [2:0]        lower_lane;
    logic signed [6:0] lower_line;
    logic signed [6:0] upper_line;
    logic              lower_ok;
    logic              upper_ok;

    assign lower_lane = 3'(b) - first_line[2:0];
    assign lower_line = first_line + 7'({4'd0, lower_lane});
    assign upper_line = lower_line + 7'sd8;
    assign lower_ok = 32'(lower_lane) < Lower && lower_line >= 7'sd0 && lower_line <= 7'sd31;
    assign upper_ok = 32'(lower_lane) + 8 < Lanes && upper_line <= 7'sd31;

    // macro inputs
    logic       bank_wr_n;
    logic       bank_rd_n;
    logic [8:0] bank_rd_addr;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_wr_n <= 1'b1;
        bank_rd_n <= 1'b1;
      end
      else begin
        bank_wr_n <= !(cap_we && cap_bank == 3'(b));
        bank_rd_n <= !(rd_lower_en && lower_ok || rd_upper_en && upper_ok);
      end
    end

    always_ff @(posedge clk) begin
      if (rd_lower_en && lower_ok)
        bank_rd_addr <= {job_axis, lower_line[4:3], rd_lower_word};
      else if (rd_upper_en && upper_ok)
        bank_rd_addr <= {job_axis, upper_line[4:3], rd_upper_word};
    end

    logic [31:0] bank_dout;

    trk_sram_512x32 u_bank (
      .clk     (clk),
      .wr_n    (bank_wr_n),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_n    (bank_rd_n),
      .rd_addr (bank_rd_addr),
      .rd_data (bank_dout)
    );

    // read register
    // The data leave the macro after the falling edge, so this register must
    // sit next to the dout1 pins.
    logic read_pending;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        read_pending <= 1'b0;
      else
        read_pending <= !bank_rd_n;
    end

    always_ff @(posedge clk) begin
      if (read_pending)
        rd_data[32*b +: 32] <= bank_dout;
    end
  end

endmodule
