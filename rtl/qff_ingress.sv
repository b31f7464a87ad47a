// Result input registers, per-module delay lines and the aligned register.
module qff_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  res_vld,
  input  logic [31:0] res_dat,
  input  logic        tbase_start,
  input  logic [15:0] delays,       // module m at [4m+3:4m]
  output logic [3:0]  aligned_vld,
  output logic [31:0] aligned_dat,
  output logic        tbase_q
);

  // Stage 0 of each line is the input register at the pins
  logic [15:0]      valid_line_q [4];
  logic [15:0][7:0] data_line_q  [4];

  // INPUT REGISTERS AND DELAY LINES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        valid_line_q[m] <= '0;
      end
      tbase_q <= 1'b0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        valid_line_q[m] <= {valid_line_q[m][14:0], res_vld[m]};
      end
      tbase_q <= tbase_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      data_line_q[m] <= {data_line_q[m][14:0], res_dat[8*m +: 8]};
    end
  end

  // TAP SELECT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_vld <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        aligned_vld[m] <= valid_line_q[m][delays[4*m +: 4]];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      aligned_dat[8*m +: 8] <= data_line_q[m][delays[4*m +: 4]];
    end
  end

endmodule
