// One output channel with its waveform SRAM.
module qff_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,          // asserted and released at clk edges
  input  logic        sram_allow,      // SRAM accesses allowed
  input  logic        scan_en,

  // receive register
  input  logic [3:0]  rx_vld,
  input  logic [31:0] rx_dat,
  input  logic        rx_tbase,

  // control and status
  input  logic        start_req,
  input  logic        stop_req,
  input  logic [6:0]  start_addr,
  output logic        running,
  output logic        done,
  output logic        armed,
  output logic [15:0] fires,

  // sample stream
  output logic        smp_vld,
  output logic [31:0] smp_dat,

  // timeline fetch
  output logic        fetch_req,
  output logic [6:0]  fetch_addr,
  input  logic        fetch_grant,
  input  logic        tl_valid,
  input  logic [63:0] tl_data,

  // APB access to the waveform SRAM
  input  logic        mem_req,
  input  logic [7:0]  mem_addr,
  input  logic        mem_upper,
  input  logic        mem_write,
  input  logic [31:0] mem_wdata,
  output logic        mem_done,
  output logic [31:0] mem_rdata
);

  logic        fire;
  logic [63:0] decision;
  logic [7:0]  chosen_first;
  logic [7:0]  chosen_last;
  logic [31:0] row_first;
  logic        row_load;
  logic [55:0] row_word0;
  logic [63:0] row_word1;
  logic [3:0]  prefetch_load;
  logic        read_play;
  logic        halt;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [63:0] sram_rdata;
  logic [63:0] read_data;

  // DECISION
  qff_decide u_decide (
    .clk           (clk),
    .scan_en       (scan_en),
    .rx_vld        (rx_vld),
    .rx_dat        (rx_dat),
    .armed         (armed),
    .row_load      (row_load),
    .row_word0     (row_word0),
    .row_word1     (row_word1),
    .prefetch_load (prefetch_load),
    .read_data     (read_data),
    .fire          (fire),
    .decision      (decision),
    .chosen_first  (chosen_first),
    .chosen_last   (chosen_last),
    .row_first     (row_first)
  );

  // SEQUENCER
  qff_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .srst_n        (srst_n),
    .scan_en       (scan_en),
    .rx_tbase      (rx_tbase),
    .start_req     (start_req),
    .stop_req      (stop_req),
    .start_addr    (start_addr),
    .running       (running),
    .done          (done),
    .armed         (armed),
    .fires         (fires),
    .halt          (halt),
    .fetch_req     (fetch_req),
    .fetch_addr    (fetch_addr),
    .fetch_grant   (fetch_grant),
    .tl_valid      (tl_valid),
    .tl_data       (tl_data),
    .fire          (fire),
    .chosen_first  (chosen_first),
    .chosen_last   (chosen_last),
    .row_first     (row_first),
    .row_load      (row_load),
    .row_word0     (row_word0),
    .row_word1     (row_word1),
    .prefetch_load (prefetch_load),
    .read_play     (read_play),
    .sram_enable   (sram_enable),
    .sram_write    (sram_write),
    .sram_addr     (sram_addr),
    .mem_req       (mem_req),
    .mem_addr      (mem_addr),
    .mem_write     (mem_write),
    .mem_done      (mem_done)
  );

  // WAVEFORM SRAM
  // Software writes one 32-bit half of a word through the bit mask.
  logic [63:0] bit_mask;

  assign bit_mask = mem_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  qff_sram u_wave (
    .clk      (clk),
    .enable   (sram_enable),
    .allow    (sram_allow),
    .write    (sram_write),
    .addr     (sram_addr),
    .wdata    ({mem_wdata, mem_wdata}),
    .bit_mask (bit_mask),
    .rdata    (sram_rdata)
  );

  // PLAYBACK
  qff_playback u_playback (
    .clk        (clk),
    .rst_n      (rst_n),
    .sram_rdata (sram_rdata),
    .read_play  (read_play),
    .fire       (fire),
    .halt       (halt),
    .decision   (decision),
    .read_data  (read_data),
    .smp_vld    (smp_vld),
    .smp_dat    (smp_dat)
  );

  // APB READ DATA
  logic mem_read_done;

  assign mem_read_done = mem_done & ~mem_write;
  assign mem_rdata     = {32{mem_read_done}} & (mem_upper ? read_data[63:32] : read_data[31:0]);

endmodule
