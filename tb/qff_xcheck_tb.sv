// Four-state check that no control output of the fabric is unknown once reset has acted.
`timescale 1ns/1ps
module qff_xcheck_tb;

  localparam int N_CH = `ifdef QFF_N_CH `QFF_N_CH `else 7 `endif;

  // CLOCKS AND PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;                         // unknown until the reset asserts
  logic presetn;
  logic tbase_start = 1'b0;
  logic [3:0] res_vld = '0;
  logic [31:0] res_dat = '0;
  logic [N_CH-1:0] smp_vld;
  logic [32*N_CH-1:0] smp_dat;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  always #3.5 clk = ~clk;

  initial begin
    #1.7;
    forever #10.0 pclk = ~pclk;
  end

  naivasha_qff dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tbase_start (tbase_start),
    .res_vld     (res_vld),
    .res_dat     (res_dat),
    .smp_vld     (smp_vld),
    .smp_dat     (smp_dat),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // CHECKS
  bit checking = 1'b0;
  int errors = 0;
  int samples = 0;

  function automatic void flag(string text);
    errors++;
    if (errors <= 20)
      $display("XCHECK unknown at %0t ns: %s", $realtime, text);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(smp_vld))
        flag($sformatf("smp_vld %b", smp_vld));
      for (int ch = 0; ch < N_CH; ch++) begin
        if (smp_vld[ch] === 1'b0 && $isunknown(smp_dat[32*ch +: 32]))
          flag($sformatf("smp_dat of idle channel %0d %h", ch, smp_dat[32*ch +: 32]));
        if (smp_vld[ch] === 1'b1)
          samples++;
      end
      if ($isunknown(scan_out))
        flag($sformatf("scan_out %b", scan_out));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown(apb_pready))
        flag($sformatf("apb_pready %b", apb_pready));
      if ($isunknown(apb_pslverr))
        flag($sformatf("apb_pslverr %b", apb_pslverr));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata))
        flag($sformatf("apb_prdata %h", apb_prdata));
    end
  end

  // APB TRANSFER
  task automatic apb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 40) begin
        $display("XCHECK FAIL: APB access at %h never completed", addr);
        $finish;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_transfer(1'b1, addr, wdata, rdata, error);
    if (error !== 1'b0)
      flag($sformatf("write at %h ended with PSLVERR %b", addr, error));
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] rdata);
    logic error;
    apb_transfer(1'b0, addr, 32'd0, rdata, error);
    if (error !== 1'b0)
      flag($sformatf("read at %h ended with PSLVERR %b", addr, error));
  endtask

  task automatic write_word(input logic [15:0] base, input int word, input logic [63:0] value);
    apb_write(base + 16'(8 * word), value[31:0]);
    apb_write(base + 16'(8 * word + 4), value[63:32]);
  endtask

  // STIMULUS
  // Channels 0 and 6 run WAIT, PLAY, a branch row with no select and STOP.
  logic [31:0] rdata;
  logic [15:0] timeline_base;
  int channel;

  initial begin
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    @(negedge clk);
    checking = 1'b1;
    #60;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (8) @(posedge pclk);

    apb_read(16'h0000, rdata);
    if (rdata !== {16'h5146, 8'h00, 8'(N_CH)})
      flag($sformatf("ID reads %h", rdata));
    apb_write(16'h0010, 32'd2);

    for (int k = 0; k < 2; k++) begin
      channel = (k == 0) ? 0 : 6;
      timeline_base = 16'h4000 + 16'(channel / 2) * 16'h0800 + 16'((channel % 2) * 1024);
      for (int w = 0; w < 4; w++)
        write_word(16'h8000 + 16'(channel) * 16'h0800, w, {8'(w), 24'h0a0b0c + 24'(channel), 8'(w), 24'h010203});
      write_word(timeline_base, 0, {2'b10, 30'd0, 32'd1600});
      write_word(timeline_base, 1, {2'b01, 46'd0, 8'd1, 8'd0});
      write_word(timeline_base, 2, {2'b11, 62'd0});
      write_word(timeline_base, 3, {8'd1, 8'd2, 8'd1, 8'd2, 8'd1, 8'd0, 8'd1, 8'd2});
      write_word(timeline_base, 4, 64'd0);
      apb_write(16'h0104 + 16'(channel) * 16'h10, 32'd0);
    end
    apb_write(16'h0100, 32'd1);
    apb_write(16'h0160, 32'd1);

    repeat (200) @(posedge clk);
    res_vld = 4'b0101;
    res_dat = 32'h5a5a_c3c3;
    repeat (1700) @(posedge clk);

    apb_read(16'h0108, rdata);
    if (rdata[1] !== 1'b1)
      flag($sformatf("channel 0 status %h, expected DONE", rdata));
    apb_read(16'h0168, rdata);
    if (rdata[1] !== 1'b1)
      flag($sformatf("channel 6 status %h, expected DONE", rdata));
    apb_read(16'h8008, rdata);
    apb_read(16'h4008, rdata);
    repeat (20) @(posedge clk);

    if (samples == 0)
      flag("no sample was played");
    if (errors == 0)
      $display("XCHECK PASS: %0d samples, no unknown control output", samples);
    else
      $display("XCHECK FAIL: %0d findings", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
