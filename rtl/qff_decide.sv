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

  // Selects and table are decoded here, in the row load cycle, so that the
  // decision cycle only sees AND-OR terms of flops.
  logic [3:0][31:0] next_mask;
  logic [3:0][15:0] next_hit;

  for (genvar k = 0; k < 4; k++) begin : g_mask
    assign next_mask[k] = {31'd0, row_word0[6*k+5]} << row_word0[6*k+4 -: 5];
  end

  for (genvar a = 0; a < 4; a++) begin : g_hit
    for (genvar i = 0; i < 16; i++) begin : g_entry
      assign next_hit[a][i] = (row_word0[24+2*i +: 2] == 2'(a));
    end
  end

  // An offset of zero plays as one, so every pulse has at least two words.
  for (genvar a = 0; a < 4; a++) begin : g_last
    logic [7:0] offset;
    assign offset = row_word1[16*a+15 -: 8];
    assign next_last[a] = {offset[7:1], offset[0] | (offset == 8'd0)};
  end

  // CURRENT ROW
  logic             row_clk;
  logic [3:0][31:0] mask_q;            // result bit of each enabled select
  logic [3:0][15:0] hit_q;             // table entries naming each alternative
  logic [3:0]       required_q;        // modules named by an enabled select
  logic [31:0]      first_q;
  logic [3:0][7:0]  last_q;

  qff_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    mask_q     <= next_mask;
    hit_q      <= next_hit;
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
  logic [3:0]  index;
  logic [3:0]  choice;                 // one-hot alternative
  logic [63:0] chosen_word;

  assign fire = armed & (&(rx_vld | ~required_q));

  for (genvar k = 0; k < 4; k++) begin : g_select
    assign index[k] = |(rx_dat & mask_q[k]);
  end

  for (genvar a = 0; a < 4; a++) begin : g_choice
    assign choice[a] = hit_q[a][index];
  end

  always_comb begin
    chosen_word = '0;
    for (int a = 0; a < 4; a++) begin
      chosen_word = chosen_word | ({64{choice[a]}} & prefetch[a]);
    end
  end

  // DECISION REGISTER
  // Loaded in every armed cycle, so the enable comes from a flop and not from
  // the result vector. No sample of the previous decision is due while the
  // channel is armed. The choice also goes to a one-hot register, and the
  // sequencer reads the chosen pulse's first word and length through it one
  // cycle later, which keeps the choice off every path but the 64 word
  // multiplexers.
  logic [63:0] decision_q;
  logic [3:0]  choice_q;

  always_ff @(posedge clk) begin
    if (armed) begin
      decision_q <= chosen_word;
      choice_q   <= choice;
    end
  end

  always_comb begin
    chosen_first = '0;
    chosen_last  = '0;
    for (int a = 0; a < 4; a++) begin
      chosen_first = chosen_first | ({8{choice_q[a]}} & first_q[8*a +: 8]);
      chosen_last  = chosen_last | ({8{choice_q[a]}} & last_q[a]);
    end
  end

  assign decision = decision_q;

endmodule
