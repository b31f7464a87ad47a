// Receive register rank of every channel for the aligned vector and timebase start.
module qff_broadcast #(
  parameter int N_CH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           aligned_vld,
  input  logic [31:0]          aligned_dat,
  input  logic                 tbase_q,
  output logic [4*N_CH-1:0]    rx_vld,
  output logic [32*N_CH-1:0]   rx_dat,
  output logic [N_CH-1:0]      rx_tbase
);

  logic [N_CH-1:0][4:0] flags_q;    // timebase start and four valids
  logic [32*N_CH-1:0]   data_q;

  // One rank per channel, placed in that channel's datapath. The blocks are
  // kept because synthesis would otherwise merge the identical copies.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else begin
      flags_q <= {N_CH{tbase_q, aligned_vld}};
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    data_q <= {N_CH{aligned_dat}};
  end

  for (genvar c = 0; c < N_CH; c++) begin : g_channel
    assign rx_vld[4*c +: 4] = flags_q[c][3:0];
    assign rx_tbase[c]      = flags_q[c][4];
  end

  assign rx_dat = data_q;

endmodule
