// Shifts a pseudo-random pattern through every scan chain of the gate-level netlist.
`timescale 1ns/1ps

module qff_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam real HALF_PERIOD = 20.0;  // both clocks at 40 ns

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  naivasha_qff dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .tbase_start (1'b0),
    .res_vld     (4'd0),
    .res_dat     (32'd0),
    .smp_vld     (),
    .smp_dat     (),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) pclk = ~pclk;

  // CHAIN LENGTHS AND PATTERN
  int          length [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][2 * MAX_LENGTH];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          shifts;
  int          seed;
  int          value;
  int          failed;

  function automatic logic [31:0] next_lfsr(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    shifts = 0;
    for (int k = 0; k < CHAINS; k++) begin
      value = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", k), value));
      if (value < 1 || value > MAX_LENGTH) begin
        $display("FAIL chain %0d: no valid +length%0d", k, k);
        $finish;
      end
      length[k] = value;
      shifts = (2 * length[k] > shifts) ? 2 * length[k] : shifts;
      lfsr[k] = 32'h9e37_79b9 ^ (seed * 32'h0101_0101) ^ (k * 32'h1357_9bdf);
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end

    // SHIFT
    // Bit s enters each chain on clock edge s + 1 and must appear at scan_out
    // after exactly length more edges. Outputs are sampled at the falling edge.
    for (int k = 0; k < CHAINS; k++) begin
      sent[k][0] = lfsr[k][0];
      scan_in[k] = lfsr[k][0];
    end
    for (int s = 1; s <= shifts; s++) begin
      @(posedge clk);
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (s >= length[k] && s - length[k] < length[k] + 1) begin
          if (scan_out[k] !== sent[k][s - length[k]]) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) first_mismatch[k] = s;
          end
        end
        lfsr[k] = next_lfsr(lfsr[k]);
        sent[k][s] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
      end
    end

    // RESULT
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0) begin
        $display("ok   chain %0d: %0d flops, %0d bits out after exactly %0d shifts", k, length[k],
                 length[k] + 1, length[k]);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d", k, length[k],
                 mismatches[k], length[k] + 1, first_mismatch[k]);
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
