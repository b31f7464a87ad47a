// Branch decision and prefetched first words of one channel.
module qff_decide (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  rx_vld,
  input  logic [31:0] rx_dat,
  input  logic        armed,           // registered, from the sequencer
  input  logic        row_load,        // next row moves to the current row
  input  logic [55:0] row_word0,       // selects and table of the next row
  input  logic [63:0] row_word1,       // alternatives of the next row
  input  logic [3:0]  prefetch_load,   // refill copy from the read register
  input  logic [63:0] read_data,
  output logic        fire,
  output logic [63:0] decision,
  output logic [7:0]  chosen_first,    // valid in the cycle after the decision
  output logic [7:0]  chosen_last,     // last word offset, at least 1
  output logic [31:0] row_first        // first word of each alternative
);

  // ROW DECODE
  logic [3:0]      next_required;
  logic [3:0][7:0] next_last;

  always_comb begin
    next_required = '0;
    for (int k = 0; k < 4; k++) begin
      if (row_word0[6*k+5]) begin
        next_required[row_word0[6*k+4 -: 2]] = 1'b1;
      end
    end
  end

  // An offset of zero plays as one, so every pulse has at least two words.
  for (genvar a = 0; a < 4; a++) begin : g_last
    logic [7:0] offset;
    assign offset = row_word1[16*a+15 -: 8];
    assign next_last[a] = {offset[7:1], offset[0] | (offset == 8'd0)};
  end

  // CURRENT ROW
  logic            row_clk;
  logic [23:0]     select_q;
  logic [31:0]     table_q;
  logic [3:0]      required_q;         // modules named by an enabled select
  logic [31:0]     first_q;
  logic [3:0][7:0] last_q;

  qff_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    select_q   <= row_word0[23:0];
    table_q    <= row_word0[55:24];
    required_q <= next_required;
    first_q    <= {row_word1[55:48], row_word1[39:32], row_word1[23:16], row_word1[7:0]};
    for (int a = 0; a < 4; a++) begin
      last_q[a] <= next_last[a];
    end
  end

  assign row_first = first_q;

  // PREFETCH WORDS
  wire  [3:0][63:0] prefetch;

  for (genvar a = 0; a < 4; a++) begin : g_prefetch
    logic        prefetch_clk;
    logic [63:0] word_q;

    qff_clock_gate u_prefetch_gate (
      .clk         (clk),
      .enable      (prefetch_load[a]),
      .test_enable (scan_en),
      .gated_clk   (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
      word_q <= read_data;
    end

    assign prefetch[a] = word_q;
  end

  // FIRE CONDITION AND LOOKUP
  logic [3:0] index;
  logic [1:0] alternative;

  assign fire = armed & (&(rx_vld | ~required_q));

  for (genvar k = 0; k < 4; k++) begin : g_select
    assign index[k] = select_q[6*k+5] & rx_dat[select_q[6*k+4 -: 5]];
  end

  assign alternative = table_q[2*index +: 2];

  // DECISION REGISTER
  // Loaded in every armed cycle, so the enable comes from a flop and not from
  // the result vector. No sample of the previous decision is due while the
  // channel is armed. The choice also goes to a 2-bit register, and the
  // sequencer reads the chosen pulse's first word and length through it one
  // cycle later, which keeps the choice off every path but the 64 word
  // multiplexers.
  logic [63:0] decision_q;
  logic [1:0]  alternative_q;

  always_ff @(posedge clk) begin
    if (armed) begin
      decision_q    <= prefetch[alternative];
      alternative_q <= alternative;
    end
  end

  assign decision     = decision_q;
  assign chosen_first = first_q[8*alternative_q +: 8];
  assign chosen_last  = last_q[alternative_q];

endmodule
