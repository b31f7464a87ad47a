// Measurement feedforward fabric: result ingress, broadcast, channel pairs and APB bank. The channel count is the build's define QFF_N_CH: 7 without it (the released block), 8 for the derivative naivasha_qff_ch8; it stays on one line so that the netlist's source lines do not move.
module naivasha_qff #(
  parameter int N_CH = `ifdef QFF_N_CH `QFF_N_CH `else 7 `endif
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tbase_start,
  input  logic [3:0]         res_vld,
  input  logic [31:0]        res_dat,
  output logic [N_CH-1:0]    smp_vld,
  output logic [32*N_CH-1:0] smp_dat,
  input  logic               pclk,
  input  logic               presetn,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [15:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  localparam int P = (N_CH + 1) / 2;

  // Chains are stitched in the flow
  assign scan_out = '0;

  // =========================================================================
  // RESETS
  // =========================================================================

  logic core_rst_n;
  logic core_srst_n;
  logic sram_allow;
  logic bridge_clk_rst_n;
  logic bridge_pclk_rst_n;
  logic bridge_pclk_por_n;

  qff_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // The core reset again, asserted and released at clk edges, for the
  // registers that reach SRAM inputs, and the SRAM access enable
  qff_reset_clocked u_core_srst (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_srst_n),
    .access_allow (sram_allow)
  );

  // Each side of the bridge is reset by its own domain's reset at once and
  // by the other domain's reset only at its own clock's edges: presetn
  // through the clk side's first stage, rst_n through the core's ready flag
  qff_bridge_reset u_bridge_clk_reset (
    .clk         (clk),
    .own_rst_n   (rst_n),
    .other_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_out_n   (bridge_clk_rst_n)
  );

  qff_reset_sync u_bridge_pclk_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (bridge_pclk_rst_n)
  );

  // The slave's request toggle is cleared only while both resets are low
  qff_reset_sync u_bridge_pclk_por (
    .clk       (pclk),
    .rst_in_n  (rst_n | presetn),
    .test_mode (test_mode),
    .rst_out_n (bridge_pclk_por_n)
  );

  // =========================================================================
  // INGRESS AND BROADCAST
  // =========================================================================

  logic [15:0]        delays;
  logic [3:0]         aligned_vld;
  logic [31:0]        aligned_dat;
  logic               tbase_q;
  logic [4*N_CH-1:0]  rx_vld;
  logic [32*N_CH-1:0] rx_dat;
  logic [N_CH-1:0]    rx_tbase;

  qff_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .res_vld     (res_vld),
    .res_dat     (res_dat),
    .tbase_start (tbase_start),
    .delays      (delays),
    .aligned_vld (aligned_vld),
    .aligned_dat (aligned_dat),
    .tbase_q     (tbase_q)
  );

  qff_broadcast #(
    .N_CH (N_CH)
  ) u_broadcast (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .aligned_vld (aligned_vld),
    .aligned_dat (aligned_dat),
    .tbase_q     (tbase_q),
    .rx_vld      (rx_vld),
    .rx_dat      (rx_dat),
    .rx_tbase    (rx_tbase)
  );

  // =========================================================================
  // APB REGISTER BANK
  // =========================================================================

  logic [N_CH-1:0]    ch_start_req;
  logic [N_CH-1:0]    ch_stop_req;
  logic [7*N_CH-1:0]  ch_start_addr;
  logic [N_CH-1:0]    ch_running;
  logic [N_CH-1:0]    ch_done;
  logic [N_CH-1:0]    ch_armed;
  logic [16*N_CH-1:0] ch_fires;
  logic [N_CH-1:0]    mem_wave_req;
  logic [P-1:0]       mem_tl_req;
  logic [7:0]         mem_addr;
  logic               mem_upper;
  logic               mem_write;
  logic [31:0]        mem_wdata;
  logic               mem_done;
  logic [31:0]        mem_rdata;

  qff_apb #(
    .N_CH (N_CH)
  ) u_apb (
    .pclk              (pclk),
    .bridge_pclk_rst_n (bridge_pclk_rst_n),
    .bridge_pclk_por_n (bridge_pclk_por_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .core_srst_n       (core_srst_n),
    .bridge_clk_rst_n  (bridge_clk_rst_n),
    .scan_en           (scan_en),
    .delays            (delays),
    .ch_start_req      (ch_start_req),
    .ch_stop_req       (ch_stop_req),
    .ch_start_addr     (ch_start_addr),
    .ch_running        (ch_running),
    .ch_done           (ch_done),
    .ch_armed          (ch_armed),
    .ch_fires          (ch_fires),
    .mem_wave_req      (mem_wave_req),
    .mem_tl_req        (mem_tl_req),
    .mem_addr          (mem_addr),
    .mem_upper         (mem_upper),
    .mem_write         (mem_write),
    .mem_wdata         (mem_wdata),
    .mem_done          (mem_done),
    .mem_rdata         (mem_rdata)
  );

  // =========================================================================
  // CHANNEL PAIRS
  // =========================================================================

  logic [P-1:0]  pair_mem_done;
  logic [31:0]   pair_mem_rdata [P];

  for (genvar p = 0; p < P; p++) begin : g_pair
    localparam int PAIR_CH = (2 * p + 1 < N_CH) ? 2 : 1;
    localparam int BASE    = 2 * p;

    qff_pair #(
      .PAIR_CH (PAIR_CH)
    ) u_pair (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .srst_n        (core_srst_n),
      .sram_allow    (sram_allow),
      .scan_en       (scan_en),
      .rx_vld        (rx_vld[4*BASE +: 4*PAIR_CH]),
      .rx_dat        (rx_dat[32*BASE +: 32*PAIR_CH]),
      .rx_tbase      (rx_tbase[BASE +: PAIR_CH]),
      .ch_start_req  (ch_start_req[BASE +: PAIR_CH]),
      .ch_stop_req   (ch_stop_req[BASE +: PAIR_CH]),
      .ch_start_addr (ch_start_addr[7*BASE +: 7*PAIR_CH]),
      .ch_running    (ch_running[BASE +: PAIR_CH]),
      .ch_done       (ch_done[BASE +: PAIR_CH]),
      .ch_armed      (ch_armed[BASE +: PAIR_CH]),
      .ch_fires      (ch_fires[16*BASE +: 16*PAIR_CH]),
      .smp_vld       (smp_vld[BASE +: PAIR_CH]),
      .smp_dat       (smp_dat[32*BASE +: 32*PAIR_CH]),
      .mem_wave_req  (mem_wave_req[BASE +: PAIR_CH]),
      .mem_tl_req    (mem_tl_req[p]),
      .mem_addr      (mem_addr),
      .mem_upper     (mem_upper),
      .mem_write     (mem_write),
      .mem_wdata     (mem_wdata),
      .mem_done      (pair_mem_done[p]),
      .mem_rdata     (pair_mem_rdata[p])
    );
  end

  // Read data is zero from every pair that is not done
  always_comb begin
    mem_rdata = '0;
    for (int p = 0; p < P; p++) begin
      mem_rdata = mem_rdata | pair_mem_rdata[p];
    end
  end

  assign mem_done = |pair_mem_done;

endmodule
