// APB3 slave with a toggle bridge to the core clock and the register bank.
module qff_apb #(
  parameter int N_CH = 8
) (
  input  logic                     pclk,
  input  logic                     bridge_pclk_rst_n,
  input  logic                     bridge_pclk_por_n,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [15:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     core_srst_n,
  input  logic                     bridge_clk_rst_n,
  input  logic                     scan_en,
  output logic [15:0]              delays,
  output logic [N_CH-1:0]          ch_start_req,
  output logic [N_CH-1:0]          ch_stop_req,
  output logic [7*N_CH-1:0]        ch_start_addr,
  input  logic [N_CH-1:0]          ch_running,
  input  logic [N_CH-1:0]          ch_done,
  input  logic [N_CH-1:0]          ch_armed,
  input  logic [16*N_CH-1:0]       ch_fires,
  output logic [N_CH-1:0]          mem_wave_req,
  output logic [(N_CH+1)/2-1:0]    mem_tl_req,
  output logic [7:0]               mem_addr,
  output logic                     mem_upper,
  output logic                     mem_write,
  output logic [31:0]              mem_wdata,
  input  logic                     mem_done,
  input  logic [31:0]              mem_rdata
);

  localparam int P = (N_CH + 1) / 2;

  logic        core_ready_q;
  logic        ack_toggle_q;
  logic [31:0] response_data_q;
  logic        response_error_q;

  // =========================================================================
  // PCLK SIDE
  // =========================================================================

  logic        ready_sync;
  logic        ack_sync;
  logic        request_toggle_q;
  logic [15:0] held_addr_q;
  logic [31:0] held_wdata_q;
  logic        held_write_q;
  logic        setup_phase;
  logic        response_arrived;

  assign setup_phase = apb_psel & ~apb_penable;

  // Core ready flag
  qff_sync u_ready_sync (
    .clk   (pclk),
    .rst_n (bridge_pclk_rst_n),
    .d     (core_ready_q),
    .q     (ready_sync)
  );

  // Acknowledge toggle
  qff_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (bridge_pclk_rst_n),
    .d     (ack_toggle_q),
    .q     (ack_sync)
  );

  // Held request fields
  always_ff @(posedge pclk) begin
    if (setup_phase) begin
      held_addr_q  <= apb_paddr;
      held_wdata_q <= apb_pwdata;
      held_write_q <= apb_pwrite;
    end
  end

  // Request toggle and response
  // PREADY and PSLVERR reset high, so an access phase during the slave's
  // reset ends at once with an error. A setup phase while the core is not
  // ready sends no request and leaves them high. The toggle is cleared only
  // while both resets are low: the core side takes it over after its own
  // reset, so a reset of one side never shows the other a toggle.
  assign response_arrived = ~apb_pready & (request_toggle_q ~^ ack_sync);

  always_ff @(posedge pclk or negedge bridge_pclk_por_n) begin
    if (!bridge_pclk_por_n) begin
      request_toggle_q <= 1'b0;
    end else if (setup_phase) begin
      request_toggle_q <= request_toggle_q ^ ready_sync;
    end
  end

  always_ff @(posedge pclk or negedge bridge_pclk_rst_n) begin
    if (!bridge_pclk_rst_n) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= '0;
    end else if (setup_phase) begin
      apb_pready  <= ~ready_sync;
      apb_pslverr <= ~ready_sync;
      apb_prdata  <= '0;
    end else if (response_arrived) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= response_error_q;
      apb_prdata  <= response_data_q;
    end
  end

  // =========================================================================
  // CLK SIDE BRIDGE
  // =========================================================================

  logic        request_sync;
  logic        request_seen_q;
  logic        request;
  logic        command_clk;
  logic        command_q;
  logic [15:0] command_addr_q;
  logic [31:0] command_wdata_q;
  logic        command_write_q;
  logic        mem_busy_q;
  logic        respond;

  // No reset, so it follows the toggle through a reset of the core side
  qff_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle_q),
    .q     (request_sync)
  );

  // A toggle is a request only while the core is ready. One that arrives
  // while it is not, or that was taken before a reset and not yet answered,
  // is answered with an error instead.
  assign request = core_ready_q & (request_sync ^ request_seen_q);

  // Command copy of the held fields, qualified by the request synchronizer
  qff_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_addr_q  <= held_addr_q;
    command_wdata_q <= held_wdata_q;
    command_write_q <= held_write_q;
  end

  // =========================================================================
  // ADDRESS DECODE
  // =========================================================================

  logic [3:0] channel_index;
  logic [3:0] window_index;
  logic [2:0] pair_index;
  logic [1:0] register_offset;
  logic       aligned;
  logic       register_space;
  logic       hit_id;
  logic       hit_delay;
  logic       hit_channel;
  logic       hit_timeline;
  logic       hit_waveform;
  logic       mapped;
  logic       read_only;
  logic [3:0] owner;
  logic       owner_running;
  logic       access_error;
  logic       to_memory;

  assign channel_index   = command_addr_q[7:4];
  assign window_index    = command_addr_q[14:11];
  assign pair_index      = command_addr_q[13:11];
  assign register_offset = command_addr_q[3:2];

  assign aligned        = command_addr_q[1:0] == 2'd0;
  assign register_space = aligned & (command_addr_q[15:9] == 7'd0);
  assign hit_id         = register_space & ~command_addr_q[8] & (command_addr_q[7:2] == 6'd0);
  assign hit_delay      = register_space & ~command_addr_q[8] & (command_addr_q[7:4] == 4'd1);
  assign hit_channel    = register_space & command_addr_q[8] & (channel_index < 4'(N_CH)) & (register_offset != 2'd3);
  assign hit_timeline   = aligned & (command_addr_q[15:14] == 2'b01) & (pair_index < 3'(P));
  assign hit_waveform   = aligned & command_addr_q[15] & (window_index < 4'(N_CH));

  assign mapped    = hit_id | hit_delay | hit_channel | hit_timeline | hit_waveform;
  assign read_only = hit_id | (hit_channel & (register_offset == 2'd2));

  // Timeline word w of pair p belongs to channel 2p + w[7]
  assign owner = command_addr_q[15] ? window_index : {pair_index, command_addr_q[10]};

  always_comb begin
    owner_running = 1'b0;
    for (int c = 0; c < N_CH; c++) begin
      if (owner == 4'(c)) begin
        owner_running = ch_running[c];
      end
    end
  end

  assign access_error = ~mapped
                      | (command_write_q & read_only)
                      | (command_write_q & (hit_timeline | hit_waveform) & owner_running);
  assign to_memory    = (hit_timeline | hit_waveform) & ~access_error;

  // =========================================================================
  // REGISTER READ
  // =========================================================================

  localparam logic [31:0] ID_VALUE = {16'h5146, 8'd0, 8'(N_CH)};

  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    if (hit_id) begin
      register_data = ID_VALUE;
    end
    for (int m = 0; m < 4; m++) begin
      if (hit_delay & (register_offset == 2'(m))) begin
        register_data[3:0] = delays[4*m +: 4];
      end
    end
    for (int c = 0; c < N_CH; c++) begin
      if (hit_channel & (channel_index == 4'(c))) begin
        case (register_offset)
          2'd0:    register_data[0]   = ch_running[c];
          2'd1:    register_data[6:0] = ch_start_addr[7*c +: 7];
          default: register_data      = {ch_fires[16*c +: 16], 13'd0, ch_armed[c], ch_done[c], ch_running[c]};
        endcase
      end
    end
  end

  // =========================================================================
  // BRIDGE STATE AND RESPONSE
  // =========================================================================

  // Register and refused accesses answer in the decode cycle, SRAM accesses
  // when the target reports done. While the core is not ready, every toggle
  // that has no answer yet is answered with an error.
  logic ready_wait_q;
  logic refuse;

  assign respond = (command_q & ~to_memory) | (mem_busy_q & mem_done);
  assign refuse  = ~core_ready_q & (request_sync ^ ack_toggle_q);

  // Bridge state: rst_n clears it at once, presetn at a clk edge through
  // the bridge reset's first stage. The ready flag rises two cycles after
  // the release, so a toggle sent before the release is refused.
  always_ff @(posedge clk or negedge bridge_clk_rst_n) begin
    if (!bridge_clk_rst_n) begin
      ready_wait_q <= 1'b0;
      core_ready_q <= 1'b0;
      command_q    <= 1'b0;
      mem_busy_q   <= 1'b0;
    end else begin
      ready_wait_q <= 1'b1;
      core_ready_q <= ready_wait_q;
      command_q    <= request;

      if (command_q & to_memory) begin
        mem_busy_q <= 1'b1;
      end else if (mem_done) begin
        mem_busy_q <= 1'b0;
      end
    end
  end

  // Acknowledge toggle and request copy. They have no reset and change only
  // at clk edges, so that neither reset moves what the pclk side reads.
  // While the core is not ready, both follow the request toggle, which
  // answers any open request with the refusal below.
  always_ff @(posedge clk) begin
    request_seen_q <= request_sync;
    ack_toggle_q   <= core_ready_q ? ack_toggle_q ^ respond : request_sync;
  end

  // Response, read by the pclk side once the acknowledge toggle has crossed.
  // Writes and refused accesses return zero.
  always_ff @(posedge clk) begin
    if (respond | refuse) begin
      response_error_q <= refuse | (command_q & access_error);
      response_data_q  <= (refuse | command_write_q) ? 32'd0 : register_data | mem_rdata;
    end
  end

  // =========================================================================
  // CHANNEL CONTROL AND SRAM REQUESTS
  // =========================================================================

  logic            register_write;
  logic [N_CH-1:0] run_write;
  logic [N_CH-1:0] start_write;
  logic [3:0]      delay_write;

  assign register_write = command_q & command_write_q & ~access_error;

  always_comb begin
    for (int c = 0; c < N_CH; c++) begin
      run_write[c]   = register_write & hit_channel & (channel_index == 4'(c)) & (register_offset == 2'd0);
      start_write[c] = register_write & hit_channel & (channel_index == 4'(c)) & (register_offset == 2'd1);
    end
    for (int m = 0; m < 4; m++) begin
      delay_write[m] = register_write & hit_delay & (register_offset == 2'(m));
    end
  end

  // Reset at clk edges, since a stop request reaches the SRAM enables
  always_ff @(posedge clk or negedge core_srst_n) begin
    if (!core_srst_n) begin
      ch_start_req <= '0;
      ch_stop_req  <= '0;
      mem_wave_req <= '0;
      mem_tl_req   <= '0;
    end else begin
      ch_start_req <= run_write & {N_CH{command_wdata_q[0]}} & ~ch_running;
      ch_stop_req  <= run_write & {N_CH{~command_wdata_q[0]}} & ch_running;
      for (int c = 0; c < N_CH; c++) begin
        mem_wave_req[c] <= command_q & to_memory & command_addr_q[15] & (window_index == 4'(c));
      end
      for (int p = 0; p < P; p++) begin
        mem_tl_req[p] <= command_q & to_memory & ~command_addr_q[15] & (pair_index == 3'(p));
      end
    end
  end

  // The command registers hold until the next request, which follows the acknowledge
  assign mem_addr  = command_addr_q[10:3];
  assign mem_upper = command_addr_q[2];
  assign mem_write = command_write_q;
  assign mem_wdata = command_wdata_q;

  // =========================================================================
  // CONFIGURATION REGISTERS
  // =========================================================================

  for (genvar m = 0; m < 4; m++) begin : g_delay
    logic       delay_clk;
    logic [3:0] delay_q;

    qff_clock_gate u_gate (
      .clk         (clk),
      .enable      (delay_write[m]),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        delay_q <= '0;
      end else begin
        delay_q <= command_wdata_q[3:0];
      end
    end

    assign delays[4*m +: 4] = delay_q;
  end

  for (genvar c = 0; c < N_CH; c++) begin : g_start
    logic       start_clk;
    logic [6:0] start_q;

    qff_clock_gate u_gate (
      .clk         (clk),
      .enable      (start_write[c]),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        start_q <= '0;
      end else begin
        start_q <= command_wdata_q[6:0];
      end
    end

    assign ch_start_addr[7*c +: 7] = start_q;
  end

endmodule
