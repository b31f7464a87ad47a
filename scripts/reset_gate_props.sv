// Properties of the SRAM access enable of the core reset's clocked copy
// (qff_reset_clocked), proved with SymbiYosys (scripts/reset_gate.sby).
// The targets script gives the clear's paths into the SRAM inputs two clk
// cycles for setup; these properties are what makes that safe:
// - in the cycle in which rst_out_n falls, and in the cycle before it, the
//   access enable is low, so the SRAM edges that close those cycles start no
//   access while the clear travels;
// - while rst_out_n is low the enable is low.
// Outside test_mode only; test_mode holds the enable high by design.
module reset_gate_props (
  input logic clk,
  input logic rst_in_n,
  input logic test_mode
);

  logic rst_out_n;
  logic access_allow;

  qff_reset_clocked dut (
    .clk          (clk),
    .rst_in_n     (rst_in_n),
    .test_mode    (test_mode),
    .rst_out_n    (rst_out_n),
    .access_allow (access_allow)
  );

  logic past_valid = 1'b0;
  logic past_rst_out_n;
  logic past_allow;
  logic past_test_mode;

  always_ff @(posedge clk) begin
    past_valid     <= 1'b1;
    past_rst_out_n <= rst_out_n;
    past_allow     <= access_allow;
    past_test_mode <= test_mode;
  end

  // test_mode is a static pin of the functional mode
  always_comb assume (!test_mode);

  always_comb begin
    if (past_valid) begin
      if (!rst_out_n) begin
        assert (!access_allow);
      end
      if (past_rst_out_n && !rst_out_n) begin
        assert (!past_allow);
      end
    end
  end

endmodule
