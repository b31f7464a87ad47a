// Channel pair sharing one timeline SRAM.
module qff_pair #(
  parameter int PAIR_CH = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    srst_n,   // asserted and released at clk edges
  input  logic                    sram_allow,
  input  logic                    scan_en,
  input  logic [4*PAIR_CH-1:0]    rx_vld,
  input  logic [32*PAIR_CH-1:0]   rx_dat,
  input  logic [PAIR_CH-1:0]      rx_tbase,
  input  logic [PAIR_CH-1:0]      ch_start_req,
  input  logic [PAIR_CH-1:0]      ch_stop_req,
  input  logic [7*PAIR_CH-1:0]    ch_start_addr,
  output logic [PAIR_CH-1:0]      ch_running,
  output logic [PAIR_CH-1:0]      ch_done,
  output logic [PAIR_CH-1:0]      ch_armed,
  output logic [16*PAIR_CH-1:0]   ch_fires,
  output logic [PAIR_CH-1:0]      smp_vld,
  output logic [32*PAIR_CH-1:0]   smp_dat,
  input  logic [PAIR_CH-1:0]      mem_wave_req,
  input  logic                    mem_tl_req,
  input  logic [7:0]              mem_addr,
  input  logic                    mem_upper,
  input  logic                    mem_write,
  input  logic [31:0]             mem_wdata,
  output logic                    mem_done,
  output logic [31:0]             mem_rdata
);

  // TIMELINE SLOT OWNER
  // Channel 0 owns the cycles with the counter at 0 and words 0 to 127,
  // channel 1 the others and words 128 to 255. The counter, the APB request
  // and the read tags reach the timeline SRAM's inputs, so they reset at clk
  // edges from srst_n.
  logic owner_q;

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      owner_q <= 1'b0;
    end else begin
      owner_q <= ~owner_q;
    end
  end

  // CHANNELS
  logic [1:0]         fetch_req;
  logic [1:0][6:0]    fetch_addr;
  logic [PAIR_CH-1:0] fetch_grant;
  logic [PAIR_CH-1:0] tl_valid;
  logic [63:0]        tl_data;
  logic [1:0]         wave_done;
  logic [1:0][31:0]   wave_rdata;

  for (genvar c = 0; c < PAIR_CH; c++) begin : g_channel
    qff_channel u_channel (
      .clk         (clk),
      .rst_n       (rst_n),
      .srst_n      (srst_n),
      .sram_allow  (sram_allow),
      .scan_en     (scan_en),
      .rx_vld      (rx_vld[4*c +: 4]),
      .rx_dat      (rx_dat[32*c +: 32]),
      .rx_tbase    (rx_tbase[c]),
      .start_req   (ch_start_req[c]),
      .stop_req    (ch_stop_req[c]),
      .start_addr  (ch_start_addr[7*c +: 7]),
      .running     (ch_running[c]),
      .done        (ch_done[c]),
      .armed       (ch_armed[c]),
      .fires       (ch_fires[16*c +: 16]),
      .smp_vld     (smp_vld[c]),
      .smp_dat     (smp_dat[32*c +: 32]),
      .fetch_req   (fetch_req[c]),
      .fetch_addr  (fetch_addr[c]),
      .fetch_grant (fetch_grant[c]),
      .tl_valid    (tl_valid[c]),
      .tl_data     (tl_data),
      .mem_req     (mem_wave_req[c]),
      .mem_addr    (mem_addr),
      .mem_upper   (mem_upper),
      .mem_write   (mem_write),
      .mem_wdata   (mem_wdata),
      .mem_done    (wave_done[c]),
      .mem_rdata   (wave_rdata[c])
    );
  end

  // The upper half of a single-channel pair has no fetch and is served to
  // software in the odd cycles.
  if (PAIR_CH == 1) begin : g_single
    assign fetch_req[1]  = 1'b0;
    assign fetch_addr[1] = '0;
    assign wave_done[1]  = 1'b0;
    assign wave_rdata[1] = '0;
  end

  // APB REQUEST
  logic       apb_pending_q;
  logic [3:0] apb_age_q;
  logic       apb_mine;
  logic       apb_aged;
  logic       owner_fetch;
  logic       grant_fetch;
  logic       grant_apb;

  assign apb_mine    = apb_pending_q & (mem_addr[7] == owner_q);
  assign apb_aged    = apb_mine & apb_age_q[3];
  assign owner_fetch = owner_q ? fetch_req[1] : fetch_req[0];
  assign grant_fetch = owner_fetch & ~apb_aged;
  assign grant_apb   = apb_mine & ~grant_fetch;

  for (genvar c = 0; c < PAIR_CH; c++) begin : g_grant
    assign fetch_grant[c] = grant_fetch & (owner_q == c);
  end

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      apb_pending_q <= 1'b0;
      apb_age_q     <= '0;
    end else if (mem_tl_req) begin
      apb_pending_q <= 1'b1;
      apb_age_q     <= '0;
    end else begin
      if (grant_apb) begin
        apb_pending_q <= 1'b0;
      end
      if (apb_pending_q & ~apb_age_q[3]) begin
        apb_age_q <= apb_age_q + 4'd1;
      end
    end
  end

  // TIMELINE SRAM
  logic [7:0]  tl_addr;
  logic [63:0] tl_mask;
  logic [63:0] tl_rdata;

  assign tl_addr = grant_fetch ? {owner_q, (owner_q ? fetch_addr[1] : fetch_addr[0])} : mem_addr;
  assign tl_mask = mem_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  qff_sram u_timeline (
    .clk      (clk),
    .enable   (grant_fetch | grant_apb),
    .allow    (sram_allow),
    .write    (grant_apb & mem_write),
    .addr     (tl_addr),
    .wdata    ({mem_wdata, mem_wdata}),
    .bit_mask (tl_mask),
    .rdata    (tl_rdata)
  );

  // TIMELINE READ REGISTER
  // Loaded in every cycle at the macro pins. The tags follow each read
  // through the macro cycle and the read register cycle. The owner needs no
  // tag flop, because two cycles after the read the counter is back at the
  // same value.
  logic [63:0] read_q;
  logic        macro_fetch_q;
  logic        macro_apb_q;
  logic        read_fetch_q;
  logic        read_apb_q;

  always_ff @(posedge clk) begin
    read_q <= tl_rdata;
  end

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      macro_fetch_q <= 1'b0;
      macro_apb_q   <= 1'b0;
      read_fetch_q  <= 1'b0;
      read_apb_q    <= 1'b0;
    end else begin
      macro_fetch_q <= grant_fetch;
      macro_apb_q   <= grant_apb;
      read_fetch_q  <= macro_fetch_q;
      read_apb_q    <= macro_apb_q;
    end
  end

  assign tl_data = read_q;

  for (genvar c = 0; c < PAIR_CH; c++) begin : g_valid
    assign tl_valid[c] = read_fetch_q & (owner_q == c);
  end

  // APB RESPONSE
  logic        tl_read_done;
  logic [31:0] tl_read_data;

  assign tl_read_done = read_apb_q & ~mem_write;
  assign tl_read_data = {32{tl_read_done}} & (mem_upper ? read_q[63:32] : read_q[31:0]);

  // Registered at the pair so that the bank's response register sees only the
  // OR over pairs. The command fields hold until the acknowledge, so the
  // extra cycle is hidden in the handshake.
  logic        done_q;
  logic [31:0] rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q  <= 1'b0;
      rdata_q <= '0;
    end else begin
      done_q  <= read_apb_q | wave_done[0] | wave_done[1];
      rdata_q <= tl_read_data | wave_rdata[0] | wave_rdata[1];
    end
  end

  assign mem_done  = done_q;
  assign mem_rdata = rdata_q;

endmodule
