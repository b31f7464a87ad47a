// Reset synchronizer with asynchronous assertion and two-flop release.
module qff_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan bypass
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule

// Reset of the APB bridge's clk side: asserted asynchronously by the clk
// domain's own reset and at a clk edge by the APB reset, which enters the
// first stage as data, and released through both stages. test_mode bypasses
// it.
module qff_bridge_reset (
  input  logic clk,
  input  logic own_rst_n,
  input  logic other_rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= other_rst_n;
      stage2_q <= stage1_q;
    end
  end

  // Scan bypass
  assign rst_out_n = test_mode ? own_rst_n & other_rst_n : stage2_q;

endmodule

// Copy of a reset that asserts and releases at clock edges, for registers
// that reach SRAM inputs, and the SRAM access enable that goes with it. The
// enable is low in the cycle before the registers are cleared and while
// they are, so the SRAM edge at the end of the clear's first cycle starts no
// access and the clear has two cycles to reach the SRAM pins (timed by the
// targets script). test_mode bypasses both.
module qff_reset_clocked (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic access_allow
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  // Scan bypass
  assign rst_out_n    = test_mode ? rst_in_n : stage2_q;
  assign access_allow = test_mode ? 1'b1 : stage1_q & stage2_q;

endmodule
