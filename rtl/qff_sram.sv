// Single-port 256x64 SRAM macro with bit mask.
module qff_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        allow,           // low while the core reset clears the SRAM's drivers
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] bit_mask,
  output logic [63:0] rdata
);

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable & allow),
    .A_WEN       (write),
    .A_REN       (enable & allow & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
