// Waveform playback and output stage of one channel.
module qff_playback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] sram_rdata,
  input  logic        read_play,       // the read register holds a playback word
  input  logic        fire,
  input  logic        halt,            // channel stopped by software this cycle
  input  logic [63:0] decision,
  output logic [63:0] read_data,
  output logic        smp_vld,
  output logic [31:0] smp_dat
);

  // READ REGISTER
  // Loaded in every cycle straight from the macro pins, because the read data
  // is valid for one cycle only and leaves about 1 ns at the slow corner.
  logic [63:0] read_q;

  always_ff @(posedge clk) begin
    read_q <= sram_rdata;
  end

  assign read_data = read_q;

  // SAMPLE-1 REGISTER
  logic [31:0] sample1_q;

  always_ff @(posedge clk) begin
    if (read_play) begin
      sample1_q <= read_q[63:32];
    end
  end

  // SOURCE FLAGS
  logic sample1_due_q;
  logic decision_low_due_q;
  logic decision_high_due_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample1_due_q       <= 1'b0;
      decision_low_due_q  <= 1'b0;
      decision_high_due_q <= 1'b0;
    end else begin
      sample1_due_q       <= read_play & ~halt;
      decision_low_due_q  <= fire & ~halt;
      decision_high_due_q <= decision_low_due_q & ~halt;
    end
  end

  // OUTPUT MULTIPLEXER
  logic        take_read;
  logic        take_sample1;
  logic        take_low;
  logic        take_high;
  logic [31:0] sample;

  assign take_read    = read_play & ~halt;
  assign take_sample1 = sample1_due_q & ~halt;
  assign take_low     = decision_low_due_q & ~halt;
  assign take_high    = decision_high_due_q & ~halt;

  assign sample = ({32{take_read}} & read_q[31:0])
                | ({32{take_sample1}} & sample1_q)
                | ({32{take_low}} & decision[31:0])
                | ({32{take_high}} & decision[63:32]);

  // OUTPUT REGISTER
  logic        valid_q;
  logic [31:0] sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q  <= 1'b0;
      sample_q <= '0;
    end else begin
      valid_q  <= take_read | take_sample1 | take_low | take_high;
      sample_q <= sample;
    end
  end

  assign smp_vld = valid_q;
  assign smp_dat = sample_q;

endmodule
