`timescale 1ns/1ps
`ifndef QFF_N_CH
`define QFF_N_CH 7
`endif
// Self-checking top-level testbench of the feedforward fabric.
module naivasha_qff_tb;
  import qff_model_pkg::*;

  // The channel count is the build's define QFF_N_CH, as for the design
  // (7 when no define is given).
  localparam int N_CH = `QFF_N_CH;
  localparam int PAIRS = (N_CH + 1) / 2;
  localparam real RESET_NS = 60.0;

  // DECODED APB ADDRESSES
  localparam int DEC_ERROR = 0;
  localparam int DEC_ID = 1;
  localparam int DEC_DELAY = 2;
  localparam int DEC_CTRL = 3;
  localparam int DEC_START = 4;
  localparam int DEC_STATUS = 5;
  localparam int DEC_TIMELINE = 6;
  localparam int DEC_WAVE = 7;

  // CLOCKS AND PORTS
  real clk_period = 7.0;
  real pclk_period = 19.97;
  real pclk_phase = 3.333;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic tbase_start = 0;
  logic [3:0] res_vld = 0;
  logic [31:0] res_dat = 0;
  logic [N_CH-1:0] smp_vld;
  logic [32*N_CH-1:0] smp_dat;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [15:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  naivasha_qff dut (
    .clk(clk),
    .rst_n(rst_n),
    .tbase_start(tbase_start),
    .res_vld(res_vld),
    .res_dat(res_dat),
    .smp_vld(smp_vld),
    .smp_dat(smp_dat),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int unsigned seed = 1;
  bit [63:0] random_state;
  int bench_errors = 0;
  int printed = 0;
  qff_scoreboard sb;
  bit checking = 0;
  bit bridge_settled = 0;              // no reset is near, so every access must complete normally
  real apb_free_at = -1.0;
  int longest_access = 0;
  int last_waits = 0;                  // wait states of the last access phase
  int reset_errors = 0;
  longint samples_seen = 0;
  real pready_rise = 0.0;

  // traffic on the result links
  int traffic_percent = 0;
  bit [3:0] traffic_modules = 4'hf;
  bit vector_request = 0;
  bit [3:0] vector_valids = 0;
  bit [31:0] vector_data = 0;
  longint vector_cycle = 0;
  bit tbase_request = 0;
  longint tbase_cycle = 0;

  // sample statistics
  bit measuring = 0;
  longint first_sample [N_CH];
  longint last_sample [N_CH];
  longint sample_count [N_CH];

  // memory words whose last write met a reset
  bit wave_maybe [N_CH][256][2];
  bit [31:0] wave_other [N_CH][256][2];
  bit timeline_maybe [PAIRS][256][2];
  bit [31:0] timeline_other [PAIRS][256][2];

  bit [63:0] program_words [128];

  function automatic void fail(string text);
    bench_errors++;
    if (printed < 40) begin
      $display("BENCH FAIL %0t: %s", $realtime, text);
      printed++;
    end
  endfunction

  function automatic bit [31:0] rand32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // CLOCK GENERATION
  initial begin
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(pclk_phase);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // SCOREBOARD HOOKS
  always @(posedge clk) begin
    if (sb != null)
      sb.clock_edge($realtime, !rst_n, res_vld, res_dat, tbase_start);
  end

  always @(negedge clk) begin
    if (sb != null && checking)
      sb.check_samples(!rst_n, {{(MAX_CH-N_CH){1'b0}}, smp_vld}, {{(32*(MAX_CH-N_CH)){1'b0}}, smp_dat});
    for (int ch = 0; ch < N_CH; ch++)
      samples_seen += smp_vld[ch];
    if (measuring) begin
      for (int ch = 0; ch < N_CH; ch++) begin
        if (smp_vld[ch]) begin
          if (first_sample[ch] < 0)
            first_sample[ch] = sb.cycle;
          last_sample[ch] = sb.cycle;
          sample_count[ch]++;
        end
      end
    end
  end

  always @(posedge rst_n) begin
    if (sb != null)
      sb.reset_released(sb.cycle);
  end

  always @(negedge rst_n or negedge presetn) begin
    if (sb != null && sb.write_open) begin
      sb.write_optional = 1;
      if (sb.write_until > $realtime)
        sb.write_until = $realtime;
    end
  end

  always @(posedge apb_pready) begin
    pready_rise = $realtime;
    if (sb != null && sb.write_open && $realtime >= sb.write_from && $realtime < sb.write_until)
      sb.write_until = $realtime;
  end

  // RESULT LINKS AND TIMEBASE START
  // The port values of the last PORT_HISTORY cycles are kept by cycle, for checks that predict
  // a decision from the results.
  localparam int PORT_HISTORY = 64;
  bit [3:0] port_vld_seen [PORT_HISTORY];
  bit [31:0] port_dat_seen [PORT_HISTORY];

  always @(negedge clk) begin
    for (int m = 0; m < 4; m++)
      res_vld[m] = traffic_modules[m] && (rand_range(0, 99) < traffic_percent);
    res_dat = rand32();
    if (vector_request) begin
      res_vld = vector_valids;
      res_dat = vector_data;
      vector_request = 0;
      vector_cycle = sb.cycle;
    end
    tbase_start = tbase_request;
    if (tbase_request)
      tbase_cycle = sb.cycle;
    tbase_request = 0;
    if (sb != null) begin
      port_vld_seen[int'(sb.cycle % PORT_HISTORY)] = res_vld;
      port_dat_seen[int'(sb.cycle % PORT_HISTORY)] = res_dat;
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // A channel still at its start WAIT must wait at least 64 cycles past the new timebase start.
  task automatic pulse_tbase();
    bit [63:0] entry;
    for (int ch = 0; ch < N_CH; ch++) begin
      entry = sb.mem.timeline[ch / 2][(ch % 2) * 128 + sb.hyps[0].ch_start[ch]];
      if (sb.hyps[0].running[ch] && sb.hyps[0].head[ch] == sb.hyps[0].ch_start[ch] && entry[31:0] < 64)
        fail($sformatf("channel %0d: tbase_start while its start WAIT waits for %0d, less than 64 cycles on", ch, entry[31:0]));
    end
    @(posedge clk);
    tbase_request = 1;
    cycles(2);
  endtask

  task automatic send_vector(bit [3:0] valids, bit [31:0] data);
    @(posedge clk);
    vector_valids = valids;
    vector_data = data;
    vector_request = 1;
    cycles(2);
  endtask

  // APB ADDRESS MAP
  function automatic void decode(input bit [15:0] addr, output int kind, output int index, output int word, output bit upper);
    kind = DEC_ERROR;
    index = 0;
    word = int'(addr[10:3]);
    upper = addr[2];
    if (addr[1:0] != 0)
      return;
    if (addr == 16'h0000) begin
      kind = DEC_ID;
    end else if (addr >= 16'h0010 && addr <= 16'h001c) begin
      kind = DEC_DELAY;
      index = (addr - 16'h0010) >> 2;
    end else if (addr >= 16'h0100 && addr < 16'h0100 + 16 * N_CH) begin
      index = (addr - 16'h0100) >> 4;
      case (addr[3:0])
        4'h0: kind = DEC_CTRL;
        4'h4: kind = DEC_START;
        4'h8: kind = DEC_STATUS;
        default: kind = DEC_ERROR;
      endcase
    end else if (addr >= 16'h4000 && addr < 16'h4000 + 16'h0800 * PAIRS) begin
      kind = DEC_TIMELINE;
      index = (addr - 16'h4000) >> 11;
    end else if (addr >= 16'h8000 && 32'(addr) < 32'h8000 + 32'h0800 * N_CH) begin
      kind = DEC_WAVE;
      index = (addr - 16'h8000) >> 11;
    end
  endfunction

  function automatic bit [15:0] timeline_addr(int ch, int word, bit upper);
    return 16'h4000 + 16'(ch / 2) * 16'h0800 + 16'((ch % 2) * 128 + word) * 8 + (upper ? 16'd4 : 16'd0);
  endfunction

  function automatic bit [15:0] wave_addr(int ch, int word, bit upper);
    return 16'h8000 + 16'(ch) * 16'h0800 + 16'(word) * 8 + (upper ? 16'd4 : 16'd0);
  endfunction

  function automatic bit [15:0] ctrl_addr(int ch);
    return 16'h0100 + 16'(ch) * 16'h10;
  endfunction

  // APB BUS CYCLE
  task automatic apb_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit opens_write,
                            output bit [31:0] rdata, output bit error, output real setup_time, output real ready_time,
                            output int waits);
    if ($realtime != apb_free_at) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : rand32();
    @(posedge pclk);
    setup_time = $realtime;
    if (opens_write)
      sb.write_from = setup_time;
    #1;
    apb_penable = 1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready)
        break;
      waits++;
    end
    ready_time = (pready_rise > setup_time) ? pready_rise : setup_time;
    rdata = apb_prdata;
    error = apb_pslverr;
    if (opens_write && sb.write_until > $realtime)
      sb.write_until = $realtime;
    last_waits = waits;
    if (waits + 1 > longest_access)
      longest_access = waits + 1;
    access_bound: assert (waits + 1 <= 16)
      else fail($sformatf("APB access at %04h took %0d pclk cycles after its setup phase", addr, waits + 1));
    @(posedge pclk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_free_at = $realtime;
  endtask

  // CHECKED ACCESS
  // With lenient set, a reset may be near: PSLVERR is then allowed, never a wrong result.
  task automatic apb_op(input bit write, input bit [15:0] addr, input bit [31:0] data, input bit lenient,
                        output bit [31:0] rdata, output bit error);
    int kind;
    int index;
    int word;
    bit upper;
    bit expect_error;
    bit opens_write;
    int owner;
    int owner_run;
    real setup_time;
    real ready_time;
    int waits;
    bit [63:0] stored;
    bit [31:0] stored_half;
    bit starts;

    decode(addr, kind, index, word, upper);
    expect_error = kind == DEC_ERROR || (write && (kind == DEC_ID || kind == DEC_STATUS));
    opens_write = write && (kind == DEC_DELAY || kind == DEC_CTRL || kind == DEC_START);
    starts = write && kind == DEC_CTRL && data[0] && !sb.hyps[0].running[index];
    if (opens_write)
      sb.open_write(kind == DEC_DELAY ? WRITE_DELAY : (kind == DEC_CTRL ? WRITE_RUN : WRITE_START), index, data);
    apb_access(write, addr, data, opens_write, rdata, error, setup_time, ready_time, waits);
    if (starts && !error)
      check_started_timeline(index);

    if (bridge_settled && !lenient && waits < 1)
      fail($sformatf("APB access at %04h had no wait state", addr));
    if ((error || write) && rdata != 0)
      fail($sformatf("APB %s at %04h: PRDATA %08h, expected 0", write ? "write" : "read", addr, rdata));
    if (expect_error && !error)
      fail($sformatf("APB %s at %04h: expected PSLVERR", write ? "write" : "read", addr));
    if (expect_error)
      return;

    if (error && lenient) begin
      reset_errors++;
      if (opens_write)
        sb.write_optional = 1;
      if (write && kind == DEC_WAVE) begin
        wave_maybe[index][word][upper] = 1;
        wave_other[index][word][upper] = data;
      end
      if (write && kind == DEC_TIMELINE) begin
        timeline_maybe[index][word][upper] = 1;
        timeline_other[index][word][upper] = data;
      end
      return;
    end

    case (kind)
      DEC_ID, DEC_DELAY, DEC_CTRL, DEC_START, DEC_STATUS: begin
        if (error)
          fail($sformatf("APB %s at %04h: unexpected PSLVERR", write ? "write" : "read", addr));
        else if (!write && !sb.register_read(addr, rdata, setup_time, ready_time))
          fail($sformatf("APB read at %04h: %08h is no value of the register during the access (model %08h at cycle %0d)",
                         addr, rdata, model_register(addr), sb.cycle));
      end
      default: begin
        if (kind == DEC_WAVE) begin
          owner = index;
          stored = sb.mem.wave[index][word];
        end else begin
          owner = 2 * index + word / 128;
          stored = sb.mem.timeline[index][word];
        end
        stored_half = upper ? stored[63:32] : stored[31:0];
        if (write) begin
          owner_run = (owner < N_CH) ? sb.owner_state(owner, setup_time, ready_time) : 0;
          if (owner_run == 1 && !error)
            fail($sformatf("APB write at %04h to a running channel's memory ended without PSLVERR", addr));
          if (owner_run == 0 && error)
            fail($sformatf("APB write at %04h to a stopped channel's memory ended with PSLVERR", addr));
          if (!error)
            store_half(kind, index, word, upper, data);
        end else if (error) begin
          fail($sformatf("APB read at %04h: unexpected PSLVERR", addr));
        end else begin
          check_memory_read(kind, index, word, upper, rdata, stored_half, addr);
        end
      end
    endcase
  endtask

  function automatic void store_half(int kind, int index, int word, bit upper, bit [31:0] data);
    if (kind == DEC_WAVE) begin
      if (upper)
        sb.mem.wave[index][word][63:32] = data;
      else
        sb.mem.wave[index][word][31:0] = data;
      sb.mem.wave_known[index][word] = 1;
      wave_maybe[index][word][upper] = 0;
    end else begin
      if (upper)
        sb.mem.timeline[index][word][63:32] = data;
      else
        sb.mem.timeline[index][word][31:0] = data;
      sb.mem.timeline_known[index][word] = 1;
      timeline_maybe[index][word][upper] = 0;
    end
  endfunction

  function automatic void check_memory_read(int kind, int index, int word, bit upper, bit [31:0] seen, bit [31:0] stored_half, bit [15:0] addr);
    bit maybe;
    bit [31:0] other;
    bit known;
    maybe = (kind == DEC_WAVE) ? wave_maybe[index][word][upper] : timeline_maybe[index][word][upper];
    other = (kind == DEC_WAVE) ? wave_other[index][word][upper] : timeline_other[index][word][upper];
    known = (kind == DEC_WAVE) ? sb.mem.wave_known[index][word] : sb.mem.timeline_known[index][word];
    if (maybe && seen == other) begin
      store_half(kind, index, word, upper, seen);
      return;
    end
    if (maybe)
      store_half(kind, index, word, upper, stored_half);
    if (known && seen != stored_half)
      fail($sformatf("APB read at %04h: %08h, expected %08h", addr, seen, stored_half));
  endfunction

  function automatic bit [31:0] model_register(bit [15:0] addr);
    int ch;
    if (addr == 0)
      return {16'h5146, 8'h00, 8'(N_CH)};
    if (addr < 16'h0100)
      return {28'b0, sb.hyps[0].delay[(addr - 16'h10) >> 2]};
    ch = (addr - 16'h0100) >> 4;
    case (addr[3:0])
      4'h0: return {31'b0, sb.hyps[0].running[ch]};
      4'h4: return {25'b0, sb.hyps[0].ch_start[ch]};
      default: return sb.hyps[0].status_history[ch][int'(sb.cycle % HISTORY)];
    endcase
  endfunction

  // APB SERVER
  // Tests queue their accesses here, so the bus cycle is elaborated once.
  typedef struct {
    bit write;
    bit [15:0] addr;
    bit [31:0] data;
    bit lenient;
  } apb_request;

  apb_request request_queue [$];
  int request_count = 0;
  int reply_count = 0;
  bit [31:0] reply_data;
  bit reply_error;
  int reply_waits;
  event request_posted;
  event reply_posted;

  initial begin
    apb_request request;
    bit [31:0] rdata;
    bit error;
    forever begin
      while (request_queue.size() == 0)
        @(request_posted);
      request = request_queue.pop_front();
      apb_op(request.write, request.addr, request.data, request.lenient, rdata, error);
      reply_data = rdata;
      reply_error = error;
      reply_waits = last_waits;
      reply_count++;
      ->reply_posted;
    end
  end

  task automatic apb_call(input bit write, input bit [15:0] addr, input bit [31:0] data, input bit lenient,
                          output bit [31:0] rdata, output bit error);
    int ticket;
    apb_request request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.lenient = lenient;
    request_count++;
    ticket = request_count;
    request_queue.push_back(request);
    ->request_posted;
    while (reply_count != ticket)
      @(reply_posted);
    rdata = reply_data;
    error = reply_error;
  endtask

  task automatic apb_write(bit [15:0] addr, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    apb_call(1, addr, data, 0, rdata, error);
  endtask

  task automatic apb_read(bit [15:0] addr);
    bit [31:0] rdata;
    bit error;
    apb_call(0, addr, 0, 0, rdata, error);
  endtask

  task automatic apb_read_value(input bit [15:0] addr, output bit [31:0] rdata);
    bit error;
    apb_call(0, addr, 0, 0, rdata, error);
  endtask

  // MEMORY LOADING
  task automatic write_timeline(int ch, int word, bit [63:0] value);
    apb_write(timeline_addr(ch, word, 0), value[31:0]);
    apb_write(timeline_addr(ch, word, 1), value[63:32]);
  endtask

  task automatic write_wave(int ch, int word, bit [63:0] value);
    apb_write(wave_addr(ch, word, 0), value[31:0]);
    apb_write(wave_addr(ch, word, 1), value[63:32]);
  endtask

  task automatic fill_wave(int ch, int words);
    for (int w = 0; w < words; w++)
      write_wave(ch, w, {rand32(), rand32()});
  endtask

  // ENTRY FORMATS
  function automatic bit [63:0] entry_wait(bit [31:0] time_value);
    return {2'b10, 30'b0, time_value};
  endfunction

  function automatic bit [63:0] entry_play(int first, int offset);
    return {2'b01, 46'b0, 8'(offset), 8'(first)};
  endfunction

  function automatic bit [63:0] entry_stop();
    return 64'b0;
  endfunction

  // TIMELINE RULES
  // The six rules of the specification, read from the timeline as written and walked in execution
  // order from its start word. A row counts as one entry, with the fewest samples among the
  // alternatives that its table can choose, which is the chosen one for a row with no select.
  // Spacing counts only pulses, never the time that a WAIT may add. Rule 1 holds by the entry
  // format, since an offset of 0 plays as two words. A WAIT is expired when its time is at or
  // below the latest time waited for so far, which starts as the start WAIT's, so a loop's second
  // turn finds every WAIT expired.
  localparam int RULE_SPACING = 2;
  localparam int RULE_BETWEEN = 3;
  localparam int RULE_START = 4;
  localparam int RULE_STRETCH = 5;
  localparam int RULE_EXPIRED = 6;
  localparam int RULE_UNWRITTEN = 7;
  localparam int ENTRY_WEIGHT = 4;     // samples that one entry of a stretch may use
  localparam int STRETCH_SLACK = 5 * ENTRY_WEIGHT;
  localparam int START_SLACK = 6 * ENTRY_WEIGHT;     // for a stretch from the entry after the start WAIT
  localparam int ROW_SLACK = 4 * ENTRY_WEIGHT;       // for a stretch that ends at a branch row

  int timelines_checked = 0;

  function automatic int pulse_words(bit [7:0] offset);
    return (offset == 0) ? 2 : int'(offset) + 1;
  endfunction

  function automatic int row_fewest_samples(bit [63:0] row_word, bit [63:0] alt_word);
    bit [3:0] enables;
    int fewest;
    int choice;
    for (int k = 0; k < 4; k++)
      enables[k] = row_word[6*k+5];
    fewest = 1 << 20;
    for (int i = 0; i < 16; i++) begin
      if ((4'(i) & ~enables) != 0)
        continue;
      choice = int'(row_word[24 + 2*i +: 2]);
      if (2 * pulse_words(alt_word[16*choice+8 +: 8]) < fewest)
        fewest = 2 * pulse_words(alt_word[16*choice+8 +: 8]);
    end
    return fewest;
  endfunction

  function automatic int entry_samples(bit [63:0] words [128], int word);
    bit [63:0] entry;
    entry = words[word];
    if (entry[63:62] == KIND_PLAY)
      return 2 * pulse_words(entry[15:8]);
    if (entry[63:62] == KIND_BRANCH)
      return row_fewest_samples(entry, words[(word + 1) % 128]);
    return 0;
  endfunction

  // Returns the first rule in walk order that the timeline from word first breaks, or 0 when it
  // keeps all of them. Rules set in waived are not checked.
  // The stretch excess is 4 x entries minus the samples of all but the last entry: at most 20, 24
  // for a stretch from the entry after the start WAIT and 16 for one that ends at a row. The walk
  // keeps the largest sum of 4 - samples over the stretches that begin after the first entry and
  // end at the entry before, and the sum from the first entry, so each entry closes its worst
  // stretches at those sums plus 4. A timeline that loops is walked for two
  // turns, and a turn may not add to the sum.
  function automatic int timeline_break(bit [63:0] words [128], bit known [128], int first, bit [31:0] start_floor,
                                        bit [7:0] waived, output string text);
    int order [$];
    int seen_at [128];
    int loop_from;
    int turn;
    int word;
    bit [63:0] entry;
    int samples;
    int excess;
    int start_excess;
    int worst_from;
    int worst_limit;
    int stretch_from;
    int stretch_samples;
    int since_row;
    int gap;
    int loop_excess;
    bit [31:0] waited;
    int expired;

    text = "";
    entry = words[first];
    if (!known[first] || entry[63:62] != KIND_WAIT) begin
      text = $sformatf("the first entry, word %0d, is no WAIT", first);
      return RULE_START;
    end
    if (entry[31:0] < start_floor) begin
      text = $sformatf("the start WAIT at word %0d waits for %0d, earlier than %0d", first, entry[31:0], start_floor);
      return RULE_START;
    end
    waited = entry[31:0];

    // execution order
    foreach (seen_at[w])
      seen_at[w] = -1;
    loop_from = -1;
    word = (first + 1) % 128;
    forever begin
      if (seen_at[word] >= 0) begin
        loop_from = seen_at[word];
        break;
      end
      entry = words[word];
      if (!known[word] || (entry[63:62] == KIND_BRANCH && !known[(word + 1) % 128])) begin
        text = $sformatf("the timeline runs into word %0d, which was never written", known[word] ? (word + 1) % 128 : word);
        return RULE_UNWRITTEN;
      end
      seen_at[word] = order.size();
      order.push_back(word);
      if (entry[63:62] == KIND_STOP)
        break;
      word = (word + ((entry[63:62] == KIND_BRANCH) ? 2 : 1)) % 128;
    end
    turn = order.size();
    if (loop_from >= 0)
      for (int i = loop_from; i < turn; i++)
        order.push_back(order[i]);

    // spacing, entries between rows, stretches and expired WAITs in one pass
    excess = 0;
    start_excess = 0;
    worst_from = -1;
    worst_limit = 0;
    expired = 0;
    stretch_from = 1;
    since_row = -1;
    gap = 0;
    loop_excess = 0;
    foreach (order[i]) begin
      entry = words[order[i]];
      samples = entry_samples(words, order[i]);
      if (entry[63:62] == KIND_BRANCH) begin
        if (since_row > 3 && !waived[RULE_BETWEEN]) begin
          text = $sformatf("%0d PLAY or WAIT entries stand before the row at word %0d", since_row, order[i]);
          return RULE_BETWEEN;
        end
        if (since_row >= 0 && gap < 16 && !waived[RULE_SPACING]) begin
          text = $sformatf("the row at word %0d can fire %0d cycles after the row before it", order[i], gap);
          return RULE_SPACING;
        end
        since_row = 0;
        gap = samples;
      end else if (since_row >= 0) begin
        since_row++;
        gap += samples;
      end

      if (i < turn) begin
        if (start_excess + ENTRY_WEIGHT > ((entry[63:62] == KIND_BRANCH) ? ROW_SLACK : START_SLACK)) begin
          worst_from = 0;
          worst_limit = (entry[63:62] == KIND_BRANCH) ? ROW_SLACK : START_SLACK;
        end
        start_excess += ENTRY_WEIGHT - samples;
      end
      if (i > 0 && excess + ENTRY_WEIGHT > ((entry[63:62] == KIND_BRANCH) ? ROW_SLACK : STRETCH_SLACK)) begin
        worst_from = stretch_from;
        worst_limit = (entry[63:62] == KIND_BRANCH) ? ROW_SLACK : STRETCH_SLACK;
      end
      if (worst_from >= 0 && !waived[RULE_STRETCH]) begin
        stretch_samples = 0;
        for (int k = worst_from; k < i; k++)
          stretch_samples += entry_samples(words, order[k]);
        text = $sformatf("the stretch from word %0d to word %0d has %0d entries for %0d samples before its last entry, over its bound of %0d%s",
                         order[worst_from], order[i], i - worst_from + 1, stretch_samples, worst_limit / ENTRY_WEIGHT,
                         (entry[63:62] == KIND_BRANCH) ? " for a stretch that ends at a row" : "");
        return RULE_STRETCH;
      end
      worst_from = -1;
      if (i > 0) begin
        excess += ENTRY_WEIGHT - samples;
        if (excess <= 0) begin
          excess = 0;
          stretch_from = i + 1;
        end
      end
      if (loop_from >= 0 && i >= loop_from && i < turn)
        loop_excess += ENTRY_WEIGHT - samples;

      if (entry[63:62] != KIND_WAIT)
        expired = 0;
      else if (entry[31:0] <= waited)
        expired++;
      else begin
        expired = 0;
        waited = entry[31:0];
      end
      if (expired > 3 && !waived[RULE_EXPIRED]) begin
        text = $sformatf("the WAITs at words %0d to %0d are %0d expired WAITs in a row",
                         order[i - expired + 1], order[i], expired);
        return RULE_EXPIRED;
      end
    end
    if (loop_from >= 0 && loop_excess > 0 && !waived[RULE_STRETCH]) begin
      text = $sformatf("each turn of the loop from word %0d adds %0d quarters of an entry", order[loop_from], loop_excess);
      return RULE_STRETCH;
    end
    return 0;
  endfunction

  // Checked when a start takes effect, against the timebase at the end of the access.
  function automatic void check_started_timeline(int ch);
    bit [63:0] words [128];
    bit known [128];
    string text;
    int rule;
    for (int w = 0; w < 128; w++) begin
      words[w] = sb.mem.timeline[ch / 2][(ch % 2) * 128 + w];
      known[w] = sb.mem.timeline_known[ch / 2][(ch % 2) * 128 + w];
    end
    rule = timeline_break(words, known, sb.hyps[0].ch_start[ch], model_timebase() + 64, 0, text);
    if (rule == RULE_UNWRITTEN)
      fail($sformatf("channel %0d: the timeline from word %0d is not fully written: %s",
                     ch, sb.hyps[0].ch_start[ch], text));
    else if (rule != 0)
      fail($sformatf("channel %0d: the timeline from word %0d breaks timeline rule %0d: %s",
                     ch, sb.hyps[0].ch_start[ch], rule, text));
    timelines_checked++;
  endfunction

  // random branch row: selects from enable_mask, alternatives of the given length in words
  // A length of one word is written as offset 0, which plays as two words.
  function automatic void random_row(input bit [3:0] enable_mask, input int words_low, input int words_high, input int wave_words,
                                     output bit [63:0] row_word, output bit [63:0] alt_word);
    int words;
    row_word = {2'b11, 62'b0};
    for (int k = 0; k < 4; k++) begin
      row_word[6*k +: 5] = 5'(rand32());
      row_word[6*k+5] = enable_mask[k];
    end
    for (int i = 0; i < 16; i++)
      row_word[24 + 2*i +: 2] = 2'(rand32());
    alt_word = 0;
    for (int a = 0; a < 4; a++) begin
      words = rand_range(words_low, words_high);
      alt_word[16*a +: 8] = 8'(rand_range(0, wave_words - ((words < 2) ? 2 : words)));
      alt_word[16*a+8 +: 8] = 8'(words - 1);
    end
  endfunction

  // CHANNEL CONTROL
  function automatic bit [31:0] model_timebase();
    bit [31:0] latest;
    latest = 0;
    foreach (sb.hyps[h])
      if (sb.hyps[h].timebase > latest)
        latest = sb.hyps[h].timebase;
    return latest;
  endfunction

  // Start channels with a WAIT placed at their first word, far enough ahead for fetch and refill.
  task automatic start_channels(bit [N_CH-1:0] mask, int first_word);
    bit [31:0] start_time;
    start_time = model_timebase() + 200 + 100 * $countones(mask);
    for (int ch = 0; ch < N_CH; ch++) begin
      if (mask[ch]) begin
        write_timeline(ch, first_word, entry_wait(start_time));
        apb_write(ctrl_addr(ch) + 4, first_word);
      end
    end
    for (int ch = 0; ch < N_CH; ch++)
      if (mask[ch])
        apb_write(ctrl_addr(ch), 1);
  endtask

  task automatic stop_channels(bit [N_CH-1:0] mask);
    for (int ch = 0; ch < N_CH; ch++)
      if (mask[ch])
        apb_write(ctrl_addr(ch), 0);
  endtask

  function automatic bit model_armed(int ch);
    return sb.hyps[0].status_history[ch][int'(sb.cycle % HISTORY)][2];
  endfunction

  function automatic bit model_running(int ch);
    return sb.hyps[0].running[ch];
  endfunction

  task automatic wait_stopped(bit [N_CH-1:0] mask, int limit);
    bit busy;
    repeat (limit) begin
      busy = 0;
      for (int ch = 0; ch < N_CH; ch++)
        busy |= mask[ch] && model_running(ch);
      if (!busy)
        return;
      cycles(1);
    end
    fail("channels did not reach their STOP in time");
  endtask

  // RESETS
  task automatic core_reset_pulse(real hold_ns);
    rst_n = 0;
    bridge_settled = 0;
    #(hold_ns);
    @(negedge clk);
    rst_n = 1;
  endtask

  task automatic bus_reset_pulse(real hold_ns);
    presetn = 0;
    bridge_settled = 0;
    #(hold_ns);
    @(negedge pclk);
    presetn = 1;
  endtask

  task automatic both_reset_pulse(real hold_ns);
    rst_n = 0;
    presetn = 0;
    bridge_settled = 0;
    #(hold_ns);
    fork
      begin
        @(negedge clk);
        rst_n = 1;
      end
      begin
        @(negedge pclk);
        presetn = 1;
      end
    join
  endtask

  // Accesses from the first pclk cycle after a reset, until one completes normally.
  task automatic access_after_reset(bit [15:0] addr, real bound_time);
    bit [31:0] rdata;
    bit error;
    real begin_time;
    for (int attempt = 0; attempt < 12; attempt++) begin
      begin_time = $realtime;
      apb_call(0, addr, 0, 1, rdata, error);
      if (error && begin_time >= bound_time)
        fail($sformatf("APB read at %04h started %0.1f ns after the reset bound and ended with PSLVERR", addr, begin_time - bound_time));
      if (!error) begin
        bridge_settled = 1;
        return;
      end
    end
    fail("APB access still ends with PSLVERR long after the reset");
  endtask

  task automatic settle_after_core_reset();
    real bound_time;
    bound_time = $realtime + 3.0 * clk_period + 3.0 * pclk_period;
    access_after_reset(16'h0000, bound_time);
  endtask

  task automatic settle_after_bus_reset();
    real bound_time;
    bound_time = $realtime + 3.0 * pclk_period;
    access_after_reset(16'h0000, bound_time);
  endtask

  task automatic bring_up();
    rst_n = 0;
    presetn = 0;
    #(100.0);
    fork
      begin
        @(negedge clk);
        rst_n = 1;
      end
      begin
        @(negedge pclk);
        presetn = 1;
      end
    join
    checking = 1;
    settle_after_core_reset();
    check_identity();
    pulse_tbase();
  endtask

  task automatic check_identity();
    bit [31:0] id;
    apb_read_value(16'h0000, id);
    if (id[7:0] != N_CH)
      fail($sformatf("ID gives %0d channels, the testbench is built for %0d", id[7:0], N_CH));
  endtask

  task automatic load_program_file(string path);
    for (int w = 0; w < 128; w++)
      program_words[w] = 64'h0bad_0bad_0bad_0bad;
    $readmemh(path, program_words);
    for (int w = 0; w < 128; w++)
      if (program_words[w] == 64'h0bad_0bad_0bad_0bad)
        fail($sformatf("%s: word %0d is missing", path, w));
  endtask

  function automatic void clear_measure();
    for (int ch = 0; ch < N_CH; ch++) begin
      first_sample[ch] = -1;
      last_sample[ch] = -1;
      sample_count[ch] = 0;
    end
  endfunction

  // WORKLOAD
  // Every channel loops over one program, with its selects rotated by four bits per channel.
  // Each channel starts as soon as it is loaded, so the others load while it plays.
  task automatic test_workload();
    bit [63:0] entry;
    longint latency;
    longint worst_latency;
    longint spacing;
    int duty;
    int worst_duty;
    bit all_armed;

    load_program_file("tests/cases/workload_timeline.hex");
    traffic_percent = 100;
    for (int ch = 0; ch < N_CH; ch++) begin
      fill_wave(ch, 32);
      for (int w = 0; w < 127; w++) begin
        entry = program_words[w];
        if (entry[63:62] == KIND_BRANCH && w % 2 == 0 && w < 126)
          for (int k = 0; k < 4; k++)
            entry[6*k +: 5] = 5'(entry[6*k +: 5] + 4 * ch);
        write_timeline(ch, w, entry);
      end
      start_channels(1 << ch, 127);
    end

    // latency of one vector, once every channel waits at a branch
    traffic_percent = 0;
    repeat (2000) begin
      all_armed = 1;
      for (int ch = 0; ch < N_CH; ch++)
        all_armed &= model_armed(ch);
      if (all_armed)
        break;
      cycles(1);
    end
    if (!all_armed)
      fail("channels never armed at a branch");
    cycles(5);
    clear_measure();
    measuring = 1;
    send_vector(4'hf, rand32());
    cycles(20);
    worst_latency = 0;
    for (int ch = 0; ch < N_CH; ch++) begin
      latency = first_sample[ch] - vector_cycle;
      if (first_sample[ch] < 0 || latency != 5)
        fail($sformatf("channel %0d: first sample %0d cycles after the result, expected 5", ch, latency));
      if (latency > worst_latency)
        worst_latency = latency;
    end
    $display("FIGURE branch_latency_cycles %0d", worst_latency);

    // sustained stream
    clear_measure();
    traffic_percent = 100;
    cycles(20000);
    for (int ch = 0; ch < N_CH; ch += 3)
      apb_read(ctrl_addr(ch) + 8);
    traffic_percent = 0;
    cycles(40);
    measuring = 0;
    worst_duty = 100;
    for (int ch = 0; ch < N_CH; ch++) begin
      duty = int'(sample_count[ch] * 100 / (last_sample[ch] - first_sample[ch] + 1));
      if (duty < worst_duty)
        worst_duty = duty;
    end
    $display("FIGURE stream_duty_pct %0d", worst_duty);
    if (worst_duty != 100)
      fail($sformatf("sample stream duty %0d%%, expected 100%%", worst_duty));
    spacing = 0;
    for (int ch = 0; ch < N_CH; ch++)
      if (sb.hyps[0].fire_gap_min[ch] > spacing)
        spacing = sb.hyps[0].fire_gap_min[ch];
    $display("FIGURE branch_interval_cycles %0d", spacing);
    if (spacing != 16)
      fail($sformatf("shortest branch spacing %0d cycles, expected 16", spacing));
    stop_channels({N_CH{1'b1}});
    for (int ch = 0; ch < N_CH; ch++)
      apb_read(ctrl_addr(ch) + 8);
  endtask

  // DELAYS
  // Rows name bits of every module, so the alignment of all four streams decides each branch.
  task automatic load_branch_program(int ch, int rows, int words_low, int words_high, int wave_words, bit loop_back);
    bit [63:0] row_word;
    bit [63:0] alt_word;
    int w;
    w = 1;
    for (int r = 0; r < rows; r++) begin
      random_row(4'(rand32()) | 4'b0001, words_low, words_high, wave_words, row_word, alt_word);
      write_timeline(ch, w, row_word);
      write_timeline(ch, w + 1, alt_word);
      w += 2;
    end
    write_timeline(ch, w, entry_stop());
  endtask

  task automatic test_delays();
    bit [N_CH-1:0] mask;
    int module_index;
    mask = 8'b0010_0101;
    for (int ch = 0; ch < N_CH; ch++) begin
      if (mask[ch]) begin
        fill_wave(ch, 24);
        load_branch_program(ch, 60, 16, 16, 24, 0);
      end
    end
    start_channels(mask, 0);
    cycles(200);

    // every delay on every module, written while the links are quiet
    for (int step = 0; step < 16; step++) begin
      traffic_percent = 0;
      cycles(20);
      for (int m = 0; m < 4; m++)
        apb_write(16'h0010 + 16'(4 * m), (step + 5 * m) % 16);
      for (int m = 0; m < 4; m++)
        apb_read(16'h0010 + 16'(4 * m));
      traffic_percent = 35;
      cycles(110);
    end

    // delay changes while results flow
    traffic_percent = 40;
    for (int change = 0; change < 24; change++) begin
      module_index = rand_range(0, 3);
      apb_write(16'h0010 + 16'(4 * module_index), rand_range(0, 15));
      cycles(rand_range(5, 40));
    end
    traffic_percent = 0;
    cycles(40);
    for (int ch = 0; ch < N_CH; ch++)
      if (mask[ch])
        apb_read(ctrl_addr(ch) + 8);
    stop_channels(mask);
  endtask

  // MULTI-WORD ALTERNATIVES WITH REFILLS AND APB READS OF THE SAME SRAM
  function automatic bit any_running(bit [N_CH-1:0] mask);
    for (int ch = 0; ch < N_CH; ch++)
      if (mask[ch] && sb.hyps[0].running[ch])
        return 1;
    return 0;
  endfunction

  task automatic test_r1();
    bit [N_CH-1:0] mask;
    bit [63:0] row_word;
    bit [63:0] alt_word;
    int w;
    int ch;
    mask = '1;
    for (ch = 0; ch < N_CH; ch++) begin
      if (!mask[ch])
        continue;
      fill_wave(ch, 40);
      w = 1;
      for (int r = 0; r < 40; r++) begin
        random_row(4'(rand32()), 1, 8, 40, row_word, alt_word);
        write_timeline(ch, w, row_word);
        write_timeline(ch, w + 1, alt_word);
        w += 2;
        // a short alternative is followed by a PLAY, so decisions stay 16 cycles apart
        write_timeline(ch, w, entry_play(rand_range(0, 32), rand_range(5, 7)));
        w++;
      end
      write_timeline(ch, w, entry_stop());
    end
    start_channels(mask, 0);
    traffic_percent = 60;
    while (any_running(mask)) begin
      ch = rand_range(0, N_CH - 1);
      apb_read(wave_addr(ch, rand_range(0, 39), rand32() % 2));
      if (rand_range(0, 7) == 0)
        apb_read(ctrl_addr(ch) + 8);
    end
    traffic_percent = 0;
    cycles(20);
    for (ch = 0; ch < N_CH; ch++)
      apb_read(ctrl_addr(ch) + 8);
    fetch_bound_reads((seed / 2) % 2, 10);
  endtask

  // TIMELINE READS AGAINST A FETCHING CHANNEL
  // A busy half loops over runs of three expired WAITs and a six-word PLAY, as dense as the stretch
  // rule allows, so its channel fetches four words in a row once every 12 cycles. A read of that
  // half that meets such a burst is served only once it has waited 8 cycles, while a read of an
  // idle half takes its next slot, which is more than two pclk cycles sooner. The loop passes the
  // start WAIT as an expired WAIT, so it counts as the first of a run.
  task automatic fetch_bound_reads(int parity, int reads);
    bit [N_CH-1:0] busy;
    int busy_fastest [PAIRS];
    int busy_slowest [PAIRS];
    int idle_fastest [PAIRS];
    int busy_channel;
    int idle_channel;
    int first;

    busy = 0;
    for (int ch = parity; ch < N_CH; ch += 2)
      busy[ch] = 1;
    first = rand_range(0, 127);
    for (int ch = 0; ch < N_CH; ch++) begin
      if (!busy[ch])
        continue;
      fill_wave(ch, 12);
      for (int i = 1; i < 128; i++) begin
        if (i % 4 == 3)
          write_timeline(ch, (first + i) % 128, entry_play(rand_range(0, 4), 7));
        else
          write_timeline(ch, (first + i) % 128, entry_wait(0));
      end
    end

    // The start WAIT holds every channel until all start cycles that the model allows have merged.
    start_channels(busy, first);
    cycles(220 + 100 * $countones(busy));

    for (int p = 0; p < PAIRS; p++) begin
      busy_fastest[p] = 1000;
      busy_slowest[p] = 0;
      idle_fastest[p] = 1000;
    end
    for (int k = 0; k < reads; k++) begin
      for (int p = 0; p < PAIRS; p++) begin
        busy_channel = 2 * p + parity;
        idle_channel = 2 * p + 1 - parity;
        if (busy_channel < N_CH) begin
          apb_read(timeline_addr(busy_channel, rand_range(0, 127), rand32() % 2));
          if (reply_waits < busy_fastest[p])
            busy_fastest[p] = reply_waits;
          if (reply_waits > busy_slowest[p])
            busy_slowest[p] = reply_waits;
          cycles(rand_range(0, 10));
          apb_read(timeline_addr(idle_channel, rand_range(0, 127), rand32() % 2));
          if (reply_waits < idle_fastest[p])
            idle_fastest[p] = reply_waits;
          cycles(rand_range(0, 10));
        end
      end
    end
    stop_channels(busy);

    for (int p = 0; p < PAIRS && 2 * p + parity < N_CH; p++) begin
      $display("pair %0d: timeline reads %0d to %0d wait states with channel %0d fetching, fastest %0d with channel %0d idle",
               p, busy_fastest[p], busy_slowest[p], 2 * p + parity, idle_fastest[p], 2 * p + 1 - parity);
      if (busy_slowest[p] < idle_fastest[p] + 2)
        fail($sformatf("pair %0d: no read of the fetching channel's half waited for it (%0d wait states at most, the idle half %0d)",
                       p, busy_slowest[p], idle_fastest[p]));
    end
  endtask

  // MINIMUM-LENGTH PULSES ON BOTH CHANNELS OF ONE PAIR
  task automatic test_r5();
    int ch;
    int word;
    bit [63:0] entry;
    load_program_file("tests/cases/r5_timeline.hex");
    for (ch = 0; ch < 2; ch++) begin
      fill_wave(ch, 32);
      for (int w = 0; w < 128; w++) begin
        entry = program_words[w];
        if (ch == 1 && entry[63:62] == KIND_BRANCH && w % 5 == 0)
          for (int k = 0; k < 4; k++)
            entry[6*k +: 5] = 5'(entry[6*k +: 5] + 9);
        write_timeline(ch, w, entry);
      end
    end
    fill_wave(2, 4);
    pulse_tbase();
    apb_write(ctrl_addr(0) + 4, 127);
    apb_write(ctrl_addr(1) + 4, 127);
    apb_write(ctrl_addr(0), 1);
    apb_write(ctrl_addr(1), 1);
    traffic_percent = 100;
    cycles(400);
    for (int access = 0; access < 40; access++) begin
      ch = rand_range(0, 1);
      word = rand_range(0, 127);
      case (rand_range(0, 5))
        0: apb_read(timeline_addr(ch, word, rand32() % 2));
        1: apb_read(wave_addr(ch, rand_range(0, 31), rand32() % 2));
        2: apb_write(timeline_addr(ch, word, rand32() % 2), rand32());
        3: apb_write(wave_addr(ch, rand_range(0, 31), rand32() % 2), rand32());
        4: apb_read(ctrl_addr(ch) + 8);
        default: apb_read(timeline_addr(2, rand_range(0, 3), rand32() % 2));
      endcase
    end
    traffic_percent = 0;
    cycles(30);
    stop_channels(2'b11);
    apb_read(ctrl_addr(0) + 8);
    apb_read(ctrl_addr(1) + 8);
  endtask

  // RESULTS WHILE NOT ARMED
  task automatic test_notwaiting();
    bit [63:0] row_word;
    bit [63:0] alt_word;
    bit [3:0] enables;
    int w;
    bit [31:0] wait_time;
    for (int ch = 0; ch < N_CH; ch++) begin
      fill_wave(ch, 24);
      w = 1;
      wait_time = model_timebase() + 600;
      for (int r = 0; r < 18; r++) begin
        case (rand_range(0, 5))
          0: enables = 4'b0000;
          1: enables = 4'b0001 << rand_range(0, 3);
          default: enables = 4'(rand32());
        endcase
        random_row(enables, 8, 10, 24, row_word, alt_word);
        write_timeline(ch, w, row_word);
        write_timeline(ch, w + 1, alt_word);
        w += 2;
        case (rand_range(0, 3))
          0: begin
            write_timeline(ch, w, entry_play(rand_range(0, 20), rand_range(1, 3)));
            w++;
          end
          1: begin
            wait_time += 150;
            write_timeline(ch, w, entry_wait(wait_time));
            w++;
          end
          2: begin
            write_timeline(ch, w, entry_play(rand_range(0, 20), 0));
            write_timeline(ch, w + 1, entry_wait(wait_time + 40));
            w += 2;
          end
          default: ;
        endcase
      end
      write_timeline(ch, w, entry_stop());
    end
    start_channels({N_CH{1'b1}}, 0);
    for (int phase = 0; phase < 60; phase++) begin
      traffic_percent = rand_range(0, 3) * 10;
      traffic_modules = 4'(rand32());
      cycles(rand_range(10, 60));
      if (phase % 6 == 0)
        apb_read(ctrl_addr(rand_range(0, N_CH - 1)) + 8);
    end
    traffic_modules = 4'hf;
    traffic_percent = 50;
    wait_stopped({N_CH{1'b1}}, 4000);
    traffic_percent = 0;
    for (int ch = 0; ch < N_CH; ch++) begin
      apb_read(ctrl_addr(ch));
      apb_read(ctrl_addr(ch) + 8);
    end
    high_bit_waits(16);
    long_plays_and_stops(8);
  endtask

  // LONG PULSES AND STOPS IN MID-PULSE
  // Two PLAY entries of up to 63 words each, then RUN = 0 at a random point, so a stop lands on
  // playback reads, on sample-1 cycles and after the STOP in turn.
  task automatic long_plays_and_stops(int rounds);
    bit [31:0] near_time;
    int offset;

    for (int ch = 0; ch < N_CH; ch++) begin
      for (int w = 24; w < 64; w++)
        write_wave(ch, w, {rand32(), rand32()});
      write_timeline(ch, 110, entry_wait(0));
      write_timeline(ch, 113, entry_stop());
      apb_write(ctrl_addr(ch) + 4, 110);
    end

    for (int round = 0; round < rounds; round++) begin
      near_time = model_timebase() + 300 + 100 * N_CH;
      for (int ch = 0; ch < N_CH; ch++) begin
        apb_write(timeline_addr(ch, 110, 0), near_time);
        offset = rand_range(1, 62);
        write_timeline(ch, 111, entry_play(rand_range(0, 63 - offset), offset));
        offset = rand_range(1, 62);
        write_timeline(ch, 112, entry_play(rand_range(0, 63 - offset), offset));
      end
      for (int ch = 0; ch < N_CH; ch++)
        apb_write(ctrl_addr(ch), 1);
      while (model_timebase() < near_time)
        cycles(1);
      cycles(rand_range(10, 260));
      stop_channels({N_CH{1'b1}});
      for (int ch = 0; ch < N_CH; ch++)
        apb_read(ctrl_addr(ch) + 8);
    end
  endtask

  // WAIT TIMES WITH ONE HIGH BIT
  // Each channel holds at a WAIT of 2^b plus a near time, which it could only pass with bit b lost.
  // From the queue, an ordinary WAIT stands in front of it, so it reaches the head from a queue place.
  task automatic high_bit_waits(int rounds);
    bit [31:0] near_time;
    int bit_index;
    bit from_queue;

    for (int ch = 0; ch < N_CH; ch++) begin
      write_timeline(ch, 100, entry_wait(0));
      write_timeline(ch, 101, entry_wait(0));
      write_timeline(ch, 102, entry_play(rand_range(0, 20), 1));
      write_timeline(ch, 103, entry_stop());
    end

    for (int round = 0; round < rounds; round++) begin
      from_queue = (round + seed / 2) % 2 == 0;
      near_time = model_timebase() + 300 + 100 * N_CH;
      for (int ch = 0; ch < N_CH; ch++) begin
        bit_index = 16 + (ch + round) % 16;
        apb_write(timeline_addr(ch, 100, 0), near_time);
        apb_write(timeline_addr(ch, 101, 0), (32'd1 << bit_index) + near_time + 40);
        apb_write(ctrl_addr(ch) + 4, from_queue ? 100 : 101);
      end
      for (int ch = 0; ch < N_CH; ch++)
        apb_write(ctrl_addr(ch), 1);
      while (model_timebase() < near_time + 120)
        cycles(10);
      for (int ch = 0; ch < N_CH; ch++)
        apb_read(ctrl_addr(ch) + 8);
      stop_channels({N_CH{1'b1}});
    end
  endtask

  // PSLVERR CASES AND CHANNEL CONTROL
  task automatic test_apberr();
    bit [15:0] unmapped [$];
    bit [15:0] unaligned [$];
    bit [31:0] rdata;
    bit error;
    bit [63:0] row_word;
    bit [63:0] alt_word;

    unmapped = {16'h0004, 16'h0008, 16'h000c, 16'h0020, 16'h00fc, 16'h010c, 16'h011c, 16'h0100 + 16'h10 * N_CH,
                 16'h0200, 16'h1000, 16'h3ffc, 16'h4000 + 16'h0800 * PAIRS, 16'h7ffc,
                 16'h8000 + 16'h0800 * N_CH, 16'hfffc};
    unaligned = {16'h0001, 16'h0002, 16'h0013, 16'h0101, 16'h0106, 16'h4001, 16'h4006, 16'h8003, 16'h8805};

    // configuration to compare against afterwards
    for (int m = 0; m < 4; m++)
      apb_write(16'h0010 + 16'(4 * m), 4'(3 * m + 2));
    for (int ch = 0; ch < N_CH; ch++)
      apb_write(ctrl_addr(ch) + 4, 7'(ch * 9 + 1));
    fill_wave(1, 12);
    fill_wave(2, 12);
    write_timeline(0, 5, {rand32(), rand32()});
    write_timeline(3, 6, {rand32(), rand32()});

    foreach (unmapped[k]) begin
      apb_call(0, unmapped[k], 0, 0, rdata, error);
      apb_call(1, unmapped[k], rand32(), 0, rdata, error);
    end
    foreach (unaligned[k]) begin
      apb_call(0, unaligned[k], 0, 0, rdata, error);
      apb_call(1, unaligned[k], rand32(), 0, rdata, error);
    end
    apb_call(1, 16'h0000, 32'hffff_ffff, 0, rdata, error);
    for (int ch = 0; ch < N_CH; ch++)
      apb_call(1, ctrl_addr(ch) + 8, 32'hffff_ffff, 0, rdata, error);
    apb_read(16'h0000);
    for (int m = 0; m < 4; m++)
      apb_read(16'h0010 + 16'(4 * m));
    for (int ch = 0; ch < N_CH; ch++) begin
      apb_read(ctrl_addr(ch));
      apb_read(ctrl_addr(ch) + 4);
      apb_read(ctrl_addr(ch) + 8);
    end
    for (int w = 0; w < 12; w++) begin
      apb_read(wave_addr(1, w, 0));
      apb_read(wave_addr(2, w, 1));
    end
    apb_read(timeline_addr(0, 5, 0));
    apb_read(timeline_addr(3, 6, 1));

    // channel 1 runs a branch program that ends with STOP; channel 0 shares its timeline SRAM
    for (int m = 0; m < 4; m++)
      apb_write(16'h0010 + 16'(4 * m), 0);
    write_wave(1, 12, {rand32(), rand32()});
    for (int r = 0; r < 6; r++) begin
      random_row(4'b0011, 8, 8, 12, row_word, alt_word);
      write_timeline(1, 21 + 2 * r, row_word);
      write_timeline(1, 22 + 2 * r, alt_word);
    end
    write_timeline(1, 33, entry_play(2, 3));
    write_timeline(1, 34, entry_stop());
    start_channels(8'b0000_0010, 20);
    apb_write(ctrl_addr(1), 1);
    cycles(10);
    apb_read(ctrl_addr(1));
    apb_read(ctrl_addr(1) + 8);
    apb_write(wave_addr(1, 3, 0), 32'h1234_5678);
    apb_write(wave_addr(1, 3, 1), 32'h9abc_def0);
    apb_write(timeline_addr(1, 40, 0), 32'h1111_2222);
    apb_write(timeline_addr(1, 21, 1), 32'h3333_4444);
    apb_write(timeline_addr(0, 40, 0), 32'h5555_6666);
    apb_read(timeline_addr(0, 40, 0));
    apb_read(timeline_addr(1, 21, 1));
    apb_read(wave_addr(1, 3, 0));
    apb_read(wave_addr(1, 3, 1));
    apb_write(wave_addr(0, 3, 0), 32'h0f0f_0f0f);
    apb_read(wave_addr(0, 3, 0));

    // three decisions, then RUN = 1 again, which must not restart the channel
    cycles(200);
    for (int d = 0; d < 3; d++) begin
      cycles(30);
      send_vector(4'hf, rand32());
    end
    cycles(30);
    apb_read(ctrl_addr(1) + 8);
    apb_write(ctrl_addr(1), 1);
    apb_read(ctrl_addr(1) + 8);
    for (int d = 0; d < 3; d++) begin
      send_vector(4'hf, rand32());
      cycles(30);
    end
    wait_stopped(8'b0000_0010, 600);
    cycles(4);
    apb_read(ctrl_addr(1));
    apb_read(ctrl_addr(1) + 8);
    apb_write(wave_addr(1, 3, 0), 32'h1234_5678);
    apb_read(wave_addr(1, 3, 0));

    // restart clears DONE and the count; RUN = 0 stops at once and leaves DONE at 0
    start_channels(8'b0000_0010, 20);
    apb_read(ctrl_addr(1) + 8);
    cycles(200);
    traffic_percent = 100;
    cycles(37);
    apb_write(ctrl_addr(1), 0);
    traffic_percent = 0;
    apb_read(ctrl_addr(1));
    apb_read(ctrl_addr(1) + 8);
    cycles(30);
    apb_read(ctrl_addr(1) + 8);
    apb_write(ctrl_addr(1), 0);
    apb_read(ctrl_addr(1) + 8);

    // reads of a timeline half while its channel fetches in every slot
    fetch_bound_reads(0, 10);
    fetch_bound_reads(1, 10);

    // reads of every waveform SRAM while its channel is armed at a row
    armed_wave_reads(2, 4);
  endtask

  // WAVEFORM READS OF CHANNELS ARMED AT A ROW
  // Every channel runs a start WAIT, one row whose only select names a module that shows no valid,
  // and STOP, so it stays armed at the row with no playback once the row's four first words are
  // refilled. By the slot schedule a read of its waveform SRAM then takes the next cycle, as on a
  // stopped channel, while a refill that went on would hold it until it has waited 8 cycles, 2 to
  // 3 pclk cycles more. Reads of each waveform SRAM while every channel is stopped set the bound:
  // their slowest, with one wait state more for the clock crossing.
  task automatic armed_wave_reads(int stopped_reads, int armed_reads);
    bit [63:0] row_word;
    bit [63:0] alt_word;
    bit all_armed;
    int first;
    int stopped_fastest;
    int stopped_slowest;
    int armed_fastest [N_CH];
    int armed_slowest [N_CH];
    string text;

    traffic_percent = 0;
    stopped_fastest = 1000;
    stopped_slowest = 0;
    for (int k = 0; k < stopped_reads; k++) begin
      for (int ch = 0; ch < N_CH; ch++) begin
        apb_read(wave_addr(ch, rand_range(0, 11), rand32() % 2));
        if (reply_waits < stopped_fastest)
          stopped_fastest = reply_waits;
        if (reply_waits > stopped_slowest)
          stopped_slowest = reply_waits;
        cycles(rand_range(0, 6));
      end
    end

    first = rand_range(0, 124);
    for (int ch = 0; ch < N_CH; ch++) begin
      random_row(4'b0001, 2, 2, 12, row_word, alt_word);
      write_timeline(ch, first + 1, row_word);
      write_timeline(ch, first + 2, alt_word);
      write_timeline(ch, first + 3, entry_stop());
    end
    start_channels({N_CH{1'b1}}, first);
    repeat (3000) begin
      all_armed = 1;
      for (int ch = 0; ch < N_CH; ch++)
        all_armed &= model_armed(ch);
      if (all_armed)
        break;
      cycles(1);
    end
    for (int ch = 0; ch < N_CH; ch++)
      if (!model_armed(ch))
        fail($sformatf("channel %0d never armed at its row", ch));
    cycles(20);

    for (int ch = 0; ch < N_CH; ch++) begin
      armed_fastest[ch] = 1000;
      armed_slowest[ch] = 0;
    end
    for (int k = 0; k < armed_reads; k++) begin
      for (int ch = 0; ch < N_CH; ch++) begin
        apb_read(wave_addr(ch, rand_range(0, 11), rand32() % 2));
        if (reply_waits < armed_fastest[ch])
          armed_fastest[ch] = reply_waits;
        if (reply_waits > armed_slowest[ch])
          armed_slowest[ch] = reply_waits;
        cycles(rand_range(0, 6));
      end
    end
    for (int ch = 0; ch < N_CH; ch++) begin
      if (!model_armed(ch))
        fail($sformatf("channel %0d left its row during the waveform reads", ch));
      apb_read(ctrl_addr(ch) + 8);
    end
    stop_channels({N_CH{1'b1}});

    text = "";
    for (int ch = 0; ch < N_CH; ch++)
      text = {text, $sformatf(" %0d:%0d-%0d", ch, armed_fastest[ch], armed_slowest[ch])};
    $display("waveform reads armed at a row, wait states by channel%s; %0d to %0d with every channel stopped",
             text, stopped_fastest, stopped_slowest);
    for (int ch = 0; ch < N_CH; ch++)
      if (armed_slowest[ch] > stopped_slowest + 1)
        fail($sformatf("channel %0d: a waveform read took %0d wait states while armed at a refilled row, a stopped channel's at most %0d",
                       ch, armed_slowest[ch], stopped_slowest));
  endtask

  // RESETS
  task automatic busy_channels(bit [N_CH-1:0] mask);
    for (int ch = 0; ch < N_CH; ch++) begin
      if (mask[ch]) begin
        fill_wave(ch, 16);
        load_branch_program(ch, 30, 8, 8, 16, 0);
      end
    end
    start_channels(mask, 0);
  endtask

  task automatic expect_cleared();
    for (int m = 0; m < 4; m++)
      apb_read(16'h0010 + 16'(4 * m));
    for (int ch = 0; ch < N_CH; ch++) begin
      apb_read(ctrl_addr(ch));
      apb_read(ctrl_addr(ch) + 4);
      apb_read(ctrl_addr(ch) + 8);
    end
  endtask

  // A register write is swept against the reset, one half clock cycle later each time.
  task automatic sweep_reset(int kind, int target);
    bit [31:0] rdata;
    bit error;
    bit [15:0] addr;
    bit [31:0] data;
    real offset;
    real start_time;
    for (int step = 0; step < 52; step++) begin
      addr = (target == 0) ? 16'h0014 : wave_addr(7, step % 8, step % 2);
      data = (target == 0) ? 32'(1 + step % 15) : rand32();
      offset = 0.3 + step * clk_period / 2.0;
      cycles(2);
      fork
        begin
          apb_call(1, addr, data, 1, rdata, error);
        end
        begin
          @(posedge apb_psel);
          #(offset);
          case (kind)
            0: core_reset_pulse(RESET_NS);
            1: bus_reset_pulse(RESET_NS);
            default: both_reset_pulse(RESET_NS);
          endcase
        end
      join
      if (kind == 1)
        settle_after_bus_reset();
      else
        settle_after_core_reset();
      apb_read(addr);
      if (kind != 1 && target == 0)
        expect_cleared_delay(addr);
      cycles(6);
      apb_read(addr);
    end
  endtask

  task automatic expect_cleared_delay(bit [15:0] addr);
    bit [31:0] rdata;
    apb_read_value(addr, rdata);
    if (rdata != 0)
      fail($sformatf("register %04h reads %08h after the core reset, expected 0", addr, rdata));
  endtask

  // A completed write must not be repeated by either reset alone.
  task automatic no_repeat(int kind, int extra_accesses);
    bit [31:0] rdata;
    apb_write(16'h0010, 5);
    for (int k = 0; k < extra_accesses; k++)
      apb_read(16'h0000);
    if (kind == 0) begin
      core_reset_pulse(RESET_NS);
      settle_after_core_reset();
    end else begin
      bus_reset_pulse(RESET_NS);
      settle_after_bus_reset();
      apb_write(16'h0010, 9);
    end
    for (int k = 0; k < 6; k++) begin
      apb_read_value(16'h0010, rdata);
      if (rdata != ((kind == 0) ? 0 : 9))
        fail($sformatf("DELAY_0 reads %0d after a %s reset and %0d more accesses", rdata, (kind == 0) ? "core" : "bus", extra_accesses));
      cycles(7 * k);
    end
  endtask

  task automatic test_resets();
    bit [31:0] rdata;
    bit error;
    real hold;

    fill_wave(7, 8);
    busy_channels('1);
    traffic_percent = 50;
    cycles(600 + rand_range(0, 60));

    // bus reset alone in mid-traffic leaves configuration and samples alone
    hold = RESET_NS + rand_range(0, 3) * 0.25;
    bus_reset_pulse(hold);
    settle_after_bus_reset();
    cycles(rand_range(20, 60));
    for (int ch = 0; ch < N_CH; ch++)
      apb_read(ctrl_addr(ch) + 8);
    apb_read(16'h0010);

    // core reset alone in mid-traffic
    cycles(rand_range(0, 40));
    core_reset_pulse(RESET_NS);
    settle_after_core_reset();
    expect_cleared();
    apb_read(wave_addr(0, 3, 1));
    apb_read(timeline_addr(1, 2, 0));

    // an access while the core is held in reset ends at once
    rst_n = 0;
    bridge_settled = 0;
    #(pclk_period * 1.5);
    begin
      real setup_time;
      real ready_time;
      int waits;
      apb_access(0, 16'h0000, 0, 0, rdata, error, setup_time, ready_time, waits);
      if (!error || waits != 0 || rdata != 0)
        fail($sformatf("access during the core reset: PSLVERR %0b after %0d wait states, PRDATA %08h", error, waits, rdata));
      apb_access(1, 16'h0010, 3, 0, rdata, error, setup_time, ready_time, waits);
      if (!error || waits != 0)
        fail("write during the core reset did not end at once with PSLVERR");
    end
    @(negedge clk);
    rst_n = 1;
    settle_after_core_reset();
    apb_read(16'h0010);

    // both together in mid-traffic, then results and timebase start in the first cycles after release
    pulse_tbase();
    busy_channels(8'b1100_0000);
    traffic_percent = 50;
    cycles(150);
    rst_n = 0;
    presetn = 0;
    bridge_settled = 0;
    #(RESET_NS);
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    @(posedge clk);
    tbase_request = 1;
    traffic_percent = 100;
    cycles(2);
    traffic_percent = 0;
    settle_after_core_reset();
    expect_cleared();

    // the timebase must still count from the reset, which the WAIT shows when it leaves
    write_timeline(4, 0, entry_wait(model_timebase() + 400));
    write_timeline(4, 1, entry_play(0, 3));
    write_timeline(4, 2, entry_stop());
    apb_write(ctrl_addr(4), 1);
    wait_stopped(8'b0001_0000, 600);

    // completed writes are never repeated
    no_repeat(0, 0);
    no_repeat(0, 1);
    no_repeat(1, 0);
    no_repeat(1, 1);

    // the reset swept over every cycle of a transfer
    pulse_tbase();
    for (int kind = 0; kind < 3; kind++) begin
      sweep_reset(kind, 0);
      sweep_reset(kind, 1);
    end
    traffic_percent = 0;
  endtask

  // LATE BRANCH ROW
  // Every channel runs its start WAIT, one to three expired WAITs, a row of two-word alternatives
  // with no select, two expired WAITs, a six-word PLAY, a row of four-word alternatives with no
  // select and STOP. The second row is fetched while the start WAIT's followers drain and must
  // fire 16 cycles after the first, so the three pulses show as one run of 24 samples. The run is
  // checked here against the written waveform words as well as by the model.
  // The explicit check follows one run of late_length[ch] samples per channel from cycle
  // late_from[ch], and the cycle before and after it. With late_once set, only the first break of
  // each run is reported.
  localparam int LATE_SAMPLES = 24;
  localparam int RUN_MAX = 32;         // longest run that the explicit check follows

  string late_label = "late branch";
  bit late_once = 0;
  bit late_watch [N_CH];
  int late_length [N_CH];
  longint late_from [N_CH];
  bit [31:0] late_expect [N_CH][RUN_MAX];
  int late_seen [N_CH];
  bit late_broken [N_CH];

  always @(negedge clk) begin
    longint offset;
    for (int ch = 0; ch < N_CH; ch++) begin
      if (!late_watch[ch])
        continue;
      offset = sb.cycle - late_from[ch];
      if (offset == -1 || offset == late_length[ch]) begin
        late_quiet: assert (!smp_vld[ch])
          else begin
            if (!late_once || !late_broken[ch])
              fail($sformatf("%s, channel %0d: a sample in cycle %0d, next to the run of %0d from cycle %0d",
                             late_label, ch, sb.cycle, late_length[ch], late_from[ch]));
            late_broken[ch] = 1;
          end
        late_seen[ch]++;
      end else if (offset >= 0 && offset < late_length[ch]) begin
        late_run: assert (smp_vld[ch] && smp_dat[32*ch +: 32] == late_expect[ch][offset])
          else begin
            if (!late_once || !late_broken[ch])
              fail($sformatf("%s, channel %0d, cycle %0d (sample %0d of the run from cycle %0d): vld %0b dat %08h, expected vld 1 dat %08h",
                             late_label, ch, sb.cycle, offset, late_from[ch], smp_vld[ch], smp_dat[32*ch +: 32], late_expect[ch][offset]));
            late_broken[ch] = 1;
          end
        late_seen[ch]++;
      end
    end
  end

  function automatic bit [31:0] wave_sample(bit [63:0] word, int half);
    return half ? word[63:32] : word[31:0];
  endfunction

  task automatic test_latebranch();
    bit [63:0] wave [N_CH][32];
    int first_word [N_CH][3];
    bit [31:0] expect_run [N_CH][3][LATE_SAMPLES];
    bit [63:0] row_word;
    bit [63:0] alt_word;
    bit [63:0] entries [$];
    bit [31:0] start_time [N_CH];
    bit [31:0] base_time;
    int choice;
    int first;
    int n;
    int rounds [$];
    int round;
    int variant;
    int parity;
    int broken;

    late_label = "late branch";
    late_once = 0;

    // waveforms kept here for the explicit check
    for (int ch = 0; ch < N_CH; ch++) begin
      for (int w = 0; w < 32; w++) begin
        wave[ch][w] = {rand32(), rand32()};
        write_wave(ch, w, wave[ch][w]);
      end
    end
    for (int m = 0; m < 4; m++)
      apb_write(16'h0010 + 16'(4 * m), rand_range(0, 15));

    // three timelines per channel, with one to three WAITs after the start WAIT
    for (int ch = 0; ch < N_CH; ch++) begin
      for (int v = 0; v < 3; v++) begin
        first_word[ch][v] = 12 + 40 * v + rand_range(0, 28);
        entries = {};
        for (int k = 0; k <= v; k++)
          entries.push_back(entry_wait(0));
        n = 0;

        random_row(4'b0000, 2, 2, 32, row_word, alt_word);
        choice = int'(row_word[25:24]);
        entries.push_back(row_word);
        entries.push_back(alt_word);
        for (int w = 0; w < 4; w++)
          expect_run[ch][v][n++] = wave_sample(wave[ch][alt_word[16*choice +: 8] + w / 2], w % 2);

        entries.push_back(entry_wait(0));
        entries.push_back(entry_wait(0));
        first = rand_range(0, 26);
        entries.push_back(entry_play(first, 5));
        for (int w = 0; w < 12; w++)
          expect_run[ch][v][n++] = wave_sample(wave[ch][first + w / 2], w % 2);

        random_row(4'b0000, 4, 4, 32, row_word, alt_word);
        choice = int'(row_word[25:24]);
        entries.push_back(row_word);
        entries.push_back(alt_word);
        for (int w = 0; w < 8; w++)
          expect_run[ch][v][n++] = wave_sample(wave[ch][alt_word[16*choice +: 8] + w / 2], w % 2);
        entries.push_back(entry_stop());

        foreach (entries[i])
          write_timeline(ch, (first_word[ch][v] + 1 + i) % 128, entries[i]);
      end
    end

    // each variant with the start WAIT leaving in both parities of the slot counter
    for (int r = 0; r < 6; r++)
      rounds.insert(rand_range(0, r), r);
    foreach (rounds[i]) begin
      round = rounds[i];
      variant = round % 3;
      parity = round / 3;
      base_time = (model_timebase() + 200 + 80 * N_CH) & ~32'd1;
      for (int ch = 0; ch < N_CH; ch++) begin
        start_time[ch] = base_time + 2 * rand_range(0, 12) + parity;
        write_timeline(ch, first_word[ch][variant], entry_wait(start_time[ch]));
        apb_write(ctrl_addr(ch) + 4, first_word[ch][variant]);
      end
      traffic_percent = rand_range(0, 100);
      for (int ch = 0; ch < N_CH; ch++) begin
        cycles(rand_range(0, 5));
        apb_write(ctrl_addr(ch), 1);
      end

      // The start WAIT leaves in cycle tbase_cycle + 3 + T and the first row fires after its followers.
      for (int ch = 0; ch < N_CH; ch++) begin
        late_from[ch] = tbase_cycle + 3 + longint'(start_time[ch]) + variant + 1 + 3;
        late_length[ch] = LATE_SAMPLES;
        for (int k = 0; k < LATE_SAMPLES; k++)
          late_expect[ch][k] = expect_run[ch][variant][k];
        late_seen[ch] = 0;
        late_broken[ch] = 0;
        late_watch[ch] = 1;
      end
      wait_stopped({N_CH{1'b1}}, 3000);
      cycles(4);
      for (int ch = 0; ch < N_CH; ch++) begin
        late_watch[ch] = 0;
        if (late_seen[ch] != LATE_SAMPLES + 2)
          fail($sformatf("late branch, channel %0d: %0d of the %0d cycles around the run were checked",
                         ch, late_seen[ch], LATE_SAMPLES + 2));
      end
      for (int ch = 0; ch < N_CH; ch++)
        apb_read(ctrl_addr(ch) + 8);
      broken = 0;
      for (int ch = 0; ch < N_CH; ch++)
        broken += late_broken[ch];
      $display("latebranch: %0d WAITs after the start WAIT, start WAIT times of parity %0d, run of %0d samples broken on %0d of %0d channels",
               variant + 1, parity, LATE_SAMPLES, broken, N_CH);
    end
    traffic_percent = 0;
    scouted_rows();
  endtask

  // SCOUTED ROW BEHIND AN AGED READ
  // Every channel runs its start WAIT, a four-word PLAY, five two-word PLAYs and three rows, each
  // followed by a six-word PLAY, then STOP. Scout reads during the start WAIT find the first row.
  // Once the WAIT and the four-word PLAY leave, the first row's marker fills the queue again, and
  // the next PLAY and the second row are scouted. A read of the channel's timeline half that
  // reaches the pair as the start WAIT leaves has aged when the second row's word 0 arrives and
  // takes the slot of its word 1, which is then read as the entry behind the four-word PLAY
  // leaves the head. The in-order fetch must still take the second row's word 0 as its marker.
  // Each channel's read is sent a swept number of cycles before its start WAIT's time, since a
  // read reaches the pair 7 to 10 cycles after it is sent, by the phase of pclk.
  localparam int SCOUT_TRIALS = 16;
  localparam int SCOUT_LEAD_LOW = 7;
  localparam int SCOUT_LEADS = 4;
  localparam int SCOUT_SPACING = 48;

  task automatic scouted_rows();
    bit [63:0] row_word;
    bit [63:0] alt_word;
    bit [63:0] entries [$];
    int first_word [N_CH];
    bit [31:0] start_time [N_CH];
    bit [31:0] base_time;
    int lead;

    // timelines
    for (int ch = 0; ch < N_CH; ch++) begin
      entries = {};
      entries.push_back(entry_play(rand_range(0, 28), 3));
      repeat (5)
        entries.push_back(entry_play(rand_range(0, 30), rand_range(0, 1)));
      repeat (3) begin
        random_row(4'(rand32()), 2, 4, 32, row_word, alt_word);
        entries.push_back(row_word);
        entries.push_back(alt_word);
        entries.push_back(entry_play(rand_range(0, 26), 5));
      end
      entries.push_back(entry_stop());
      first_word[ch] = rand_range(0, 127);
      foreach (entries[i])
        write_timeline(ch, (first_word[ch] + 1 + i) % 128, entries[i]);
      apb_write(timeline_addr(ch, first_word[ch], 1), 32'h8000_0000);
      apb_write(ctrl_addr(ch) + 4, first_word[ch]);
    end

    // trials, with start WAIT times of both parities and at several phases of pclk
    traffic_percent = 100;
    for (int trial = 0; trial < SCOUT_TRIALS; trial++) begin
      base_time = model_timebase() + 100 + 40 * N_CH;
      for (int ch = 0; ch < N_CH; ch++) begin
        start_time[ch] = base_time + SCOUT_SPACING * ch + rand_range(0, 3);
        apb_write(timeline_addr(ch, first_word[ch], 0), start_time[ch]);
      end
      for (int ch = 0; ch < N_CH; ch++)
        apb_write(ctrl_addr(ch), 1);

      for (int ch = 0; ch < N_CH; ch++) begin
        lead = SCOUT_LEAD_LOW + (trial + ch) % SCOUT_LEADS;
        while (model_timebase() + lead < start_time[ch])
          cycles(1);
        apb_read(timeline_addr(ch, rand_range(0, 127), rand32() % 2));
      end
      wait_stopped({N_CH{1'b1}}, 2000);
      for (int ch = 0; ch < N_CH; ch++)
        apb_read(ctrl_addr(ch) + 8);
    end
    traffic_percent = 0;
  endtask

  // BOUND TIMELINES
  // Entries after a start WAIT at the bounds of the timeline rules: a part without rows, rows with
  // zero to three entries between them, another part without rows, then STOP. Expired WAITs come
  // in runs of up to three, as often as the stretch rule allows. The excess is the largest sum of
  // 4 - samples over the stretches that end at the last entry, and is kept at 20 at most, so that
  // any entry, STOP included, may follow with an excess of 24 at most.
  localparam int FOLLOW_SLACK = STRETCH_SLACK - ENTRY_WEIGHT;
  localparam int EXPIRED_RUN = 3;

  typedef struct {
    int excess;
    int expired;
  } plan_bounds;

  function automatic int excess_after(int excess, int samples);
    return (excess + ENTRY_WEIGHT - samples > 0) ? excess + ENTRY_WEIGHT - samples : 0;
  endfunction

  // expired WAITs that may follow under both rules
  function automatic int wait_room(plan_bounds bounds);
    int room;
    room = (FOLLOW_SLACK - bounds.excess) / ENTRY_WEIGHT;
    if (room > EXPIRED_RUN - bounds.expired)
      room = EXPIRED_RUN - bounds.expired;
    return (room > 0) ? room : 0;
  endfunction

  function automatic bit [63:0] bound_play(int words, int wave_words);
    return entry_play(rand_range(0, wave_words - words), (words == 2 && rand_range(0, 3) == 0) ? 0 : words - 1);
  endfunction

  function automatic int bound_play_words(int wave_words);
    return (rand_range(0, 1) == 0) ? 2 : rand_range(3, (wave_words < 32) ? wave_words : 32);
  endfunction

  function automatic void push_play(inout bit [63:0] plan [$], inout plan_bounds bounds, input int words,
                                    input int wave_words);
    plan.push_back(bound_play(words, wave_words));
    bounds.excess = excess_after(bounds.excess, 2 * words);
    bounds.expired = 0;
  endfunction

  function automatic void push_wait(inout bit [63:0] plan [$], inout plan_bounds bounds, input bit [31:0] time_value);
    plan.push_back(entry_wait(time_value));
    bounds.excess = excess_after(bounds.excess, 0);
    bounds.expired++;
  endfunction

  // A PLAY long enough to bring the excess under the row bound
  function automatic void row_room(inout bit [63:0] plan [$], inout plan_bounds bounds, input int wave_words);
    int words;
    if (bounds.excess + ENTRY_WEIGHT <= ROW_SLACK)
      return;
    words = (bounds.excess + 2 * ENTRY_WEIGHT - ROW_SLACK + 1) / 2;
    if (words < 2)
      words = 2;
    push_play(plan, bounds, words, wave_words);
  endfunction

  function automatic void push_row(inout bit [63:0] plan [$], inout plan_bounds bounds, input bit [63:0] row_word,
                                   input bit [63:0] alt_word);
    plan.push_back(row_word);
    plan.push_back(alt_word);
    bounds.excess = excess_after(bounds.excess, row_fewest_samples(row_word, alt_word));
    bounds.expired = 0;
  endfunction

  function automatic void free_entries(inout bit [63:0] plan [$], inout plan_bounds bounds, input int budget,
                                       input int wave_words);
    int run;
    while (budget > 0) begin
      run = wait_room(bounds);
      if (run > budget)
        run = budget;
      if (run > 0 && rand_range(0, 9) < 6) begin
        if (rand_range(0, 3) == 0)
          run = rand_range(1, run);
        repeat (run)
          push_wait(plan, bounds, (rand_range(0, 1) == 0) ? 0 : rand_range(0, 63));
        budget -= run;
      end else begin
        push_play(plan, bounds, bound_play_words(wave_words), wave_words);
        budget--;
      end
    end
  endfunction

  function automatic void bound_timeline(int room, int wave_words, output bit [63:0] plan [$]);
    plan_bounds bounds;
    int rows;
    int between [$];
    int gap;
    int need;
    int words;
    int words_low;
    int words_high;
    bit [3:0] enables;
    bit [63:0] row_word;
    bit [63:0] alt_word;

    plan = {};
    bounds = '{0, 0};
    free_entries(plan, bounds, rand_range(0, room / 3), wave_words);

    // rows, 16 cycles apart by the pulses between them
    rows = rand_range(0, (room - 1 - plan.size()) / 6);
    if (rows > 10)
      rows = 10;
    for (int r = 0; r < rows; r++)
      between.push_back(rand_range(0, 3));
    gap = 0;
    for (int r = 0; r < rows; r++) begin
      if (r > 0) begin
        need = 16 - gap;
        for (int k = 0; k < between[r]; k++) begin
          if (k == between[r] - 1 && need > 0) begin
            words = (need + 1) / 2;
            if (words < 2)
              words = 2;
            if (rand_range(0, 2) == 0)
              words += rand_range(0, 8);
            push_play(plan, bounds, words, wave_words);
            need -= 2 * words;
          end else if (rand_range(0, 1) == 0 && wait_room(bounds) > 0) begin
            push_wait(plan, bounds, 0);
          end else begin
            words = bound_play_words(wave_words);
            push_play(plan, bounds, words, wave_words);
            need -= 2 * words;
          end
        end
      end

      // A row followed at once by another plays 16 samples at least.
      if (r + 1 < rows && between[r + 1] == 0) begin
        words_low = 8;
        words_high = rand_range(8, 12);
      end else if (rand_range(0, 1) == 0) begin
        words_low = 1;
        words_high = 2;
      end else begin
        words_low = 1;
        words_high = 12;
      end
      enables = (rand_range(0, 2) == 0) ? 4'b0000 : 4'(rand32());
      random_row(enables, words_low, words_high, wave_words, row_word, alt_word);
      if (r == 0)
        row_room(plan, bounds, wave_words);
      push_row(plan, bounds, row_word, alt_word);
      gap = row_fewest_samples(row_word, alt_word);
    end

    free_entries(plan, bounds, room - 1 - plan.size(), wave_words);
    plan.push_back(entry_stop());
  endfunction

  // EDGE TIMELINES
  // Two-word PLAYs, three expired WAITs and more two-word PLAYs, then runs of expired WAITs
  // between two-word PLAYs up to the stretch bound, fill the queue behind the start WAIT, so the
  // next row is fetched only while they leave. The first row has two- or three-word alternatives,
  // and a second row follows 16 cycles later.
  function automatic void edge_timeline(int leading, int trailing, int wave_words, output bit [63:0] plan [$]);
    bit [63:0] row_word;
    bit [63:0] alt_word;
    plan_bounds bounds;
    int words;

    plan = {};
    bounds = '{0, 0};
    repeat (leading)
      push_play(plan, bounds, 2, wave_words);
    repeat (EXPIRED_RUN)
      push_wait(plan, bounds, 0);
    repeat (trailing)
      push_play(plan, bounds, 2, wave_words);
    while (bounds.excess + ENTRY_WEIGHT < ROW_SLACK) begin
      if (wait_room(bounds) > 0)
        push_wait(plan, bounds, 0);
      else
        push_play(plan, bounds, 2, wave_words);
    end
    row_room(plan, bounds, wave_words);

    words = 2 + (leading + trailing) % 2;
    random_row(4'b0000, words, words, wave_words, row_word, alt_word);
    push_row(plan, bounds, row_word, alt_word);
    repeat (3)
      push_play(plan, bounds, 2, wave_words);
    random_row(4'b0000, 2, 2, wave_words, row_word, alt_word);
    push_row(plan, bounds, row_word, alt_word);
    push_play(plan, bounds, 8, wave_words);
    plan.push_back(entry_stop());
  endfunction

  // RULE CASES
  // Timelines that break the stretch rule or the expired WAIT rule. The checker must refuse each of
  // them for one of the rules that it names; none is played. The report also names the rule that
  // refuses the timeline once the first is waived.
  function automatic void expect_refused(bit [63:0] plan [$], bit [7:0] accepted, string name);
    bit [63:0] words [128];
    bit known [128];
    string text;
    string other_text;
    string expected;
    int rule;
    int other;

    foreach (known[w])
      known[w] = 0;
    words[0] = entry_wait(1000);
    known[0] = 1;
    foreach (plan[i]) begin
      words[1 + i] = plan[i];
      known[1 + i] = 1;
    end

    rule = timeline_break(words, known, 0, 64, 0, text);
    if (rule == 0 || !accepted[rule]) begin
      expected = "";
      for (int r = 1; r < 8; r++)
        if (accepted[r])
          expected = {expected, (expected == "") ? "" : " or ", $sformatf("%0d", r)};
      fail($sformatf("rule check: %s is %s, expected a refusal by rule %s", name,
                     (rule == 0) ? "taken as legal" : $sformatf("refused by rule %0d (%s)", rule, text), expected));
      return;
    end
    other = timeline_break(words, known, 0, 64, 8'(1 << rule), other_text);
    $display("rule check: %s refused by rule %0d: %s; %s", name, rule, text,
             (other == 0) ? "no other rule refuses it" : $sformatf("rule %0d as well: %s", other, other_text));
  endfunction

  // The checker must take each of these timelines as legal.
  function automatic void expect_accepted(bit [63:0] plan [$], string name);
    bit [63:0] words [128];
    bit known [128];
    string text;
    int rule;

    foreach (known[w])
      known[w] = 0;
    words[0] = entry_wait(1000);
    known[0] = 1;
    foreach (plan[i]) begin
      words[1 + i] = plan[i];
      known[1 + i] = 1;
    end

    rule = timeline_break(words, known, 0, 64, 0, text);
    if (rule != 0)
      fail($sformatf("rule check: %s is refused by rule %0d (%s), expected to be taken as legal", name, rule, text));
    else
      $display("rule check: %s taken as legal", name);
  endfunction

  // A row with no select (every table entry alternative 0) and four two-word alternatives
  function automatic void plain_row(output bit [63:0] row_word, output bit [63:0] alt_word);
    row_word = {2'b11, 62'b0};
    alt_word = 0;
    for (int a = 0; a < 4; a++) begin
      alt_word[16*a +: 8] = 8'(2 * a);
      alt_word[16*a+8 +: 8] = 8'd1;
    end
  endfunction

  // Timeline A of the scoutrow run after its start WAIT: two two-word PLAYs, three WAITs that
  // pass at once, a row, a WAIT, a six-word PLAY, a WAIT, a second row and STOP. Timeline A'
  // (shortened) leaves out the second PLAY.
  function automatic void scoutrow_plan(input bit shortened, input bit [63:0] play_first, input bit [63:0] play_second,
                                        input bit [63:0] play_long, input bit [63:0] row_word [2],
                                        input bit [63:0] alt_word [2], output bit [63:0] plan [$]);
    plan = {};
    plan.push_back(play_first);
    if (!shortened)
      plan.push_back(play_second);
    repeat (3)
      plan.push_back(entry_wait(0));
    plan.push_back(row_word[0]);
    plan.push_back(alt_word[0]);
    plan.push_back(entry_wait(0));
    plan.push_back(play_long);
    plan.push_back(entry_wait(0));
    plan.push_back(row_word[1]);
    plan.push_back(alt_word[1]);
    plan.push_back(entry_stop());
  endfunction

  // Timelines A and A' of the scoutrow run, which keep every rule: the stretch from the entry
  // after the start WAIT to the first row is at the bound of a stretch that ends at a row.
  // Timeline B has the same rows behind a WAIT, a two-word PLAY and three WAITs: that stretch has
  // six entries for four samples, over the bound of a stretch that ends at a row, which holds
  // wherever the stretch begins.
  function automatic void scoutrow_rule_cases();
    bit [63:0] plan [$];
    bit [63:0] row_word [2];
    bit [63:0] alt_word [2];

    plain_row(row_word[0], alt_word[0]);
    plain_row(row_word[1], alt_word[1]);
    scoutrow_plan(0, entry_play(0, 1), entry_play(2, 1), entry_play(4, 5), row_word, alt_word, plan);
    expect_accepted(plan, "scoutrow timeline A");
    scoutrow_plan(1, entry_play(0, 1), entry_play(2, 1), entry_play(4, 5), row_word, alt_word, plan);
    expect_accepted(plan, "scoutrow timeline A'");

    plan = {};
    plan.push_back(entry_wait(0));
    plan.push_back(entry_play(0, 1));
    repeat (3)
      plan.push_back(entry_wait(0));
    plan.push_back(row_word[0]);
    plan.push_back(alt_word[0]);
    plan.push_back(entry_wait(0));
    plan.push_back(entry_play(4, 2));
    plan.push_back(entry_play(8, 3));
    plan.push_back(row_word[1]);
    plan.push_back(alt_word[1]);
    plan.push_back(entry_stop());
    expect_refused(plan, 8'(1 << RULE_STRETCH), "scoutrow timeline B, a WAIT, a PLAY and three WAITs before its first row");
  endfunction

  task automatic check_rule_cases();
    bit [63:0] plan [$];
    bit [63:0] row_word;
    bit [63:0] alt_word;
    bit [7:0] either;

    either = 0;
    either[RULE_STRETCH] = 1;
    either[RULE_EXPIRED] = 1;

    plan = {};
    repeat (8)
      plan.push_back(entry_wait(0));
    plan.push_back(entry_play(0, 1));
    plan.push_back(entry_stop());
    expect_refused(plan, either, "eight expired WAITs, a two-word PLAY and STOP");

    plan = {};
    random_row(4'(rand32()), 8, 8, 32, row_word, alt_word);
    plan.push_back(row_word);
    plan.push_back(alt_word);
    repeat (10)
      plan.push_back(entry_wait(0));
    plan.push_back(entry_play(0, 1));
    plan.push_back(entry_stop());
    expect_refused(plan, either, "a row of eight-word alternatives, ten expired WAITs and a PLAY");

    plan = {};
    for (int p = 0; p < 9; p++) begin
      plan.push_back(entry_play(0, 1));
      if (p < 8)
        repeat (3)
          plan.push_back(entry_wait(0));
    end
    plan.push_back(entry_stop());
    expect_refused(plan, either, "nine two-word PLAYs with three expired WAITs between each");

    plan = {};
    plan.push_back(entry_play(0, 1));
    repeat (6)
      plan.push_back(entry_wait(0));
    plan.push_back(entry_play(2, 1));
    plan.push_back(entry_stop());
    expect_refused(plan, either, "a two-word PLAY, six expired WAITs and a two-word PLAY");

    plan = {};
    plan.push_back(entry_play(0, 1));
    repeat (6)
      plan.push_back(entry_wait(0));
    random_row(4'b0000, 3, 3, 32, row_word, alt_word);
    plan.push_back(row_word);
    plan.push_back(alt_word);
    repeat (3)
      plan.push_back(entry_play(4, 1));
    random_row(4'b0000, 2, 2, 32, row_word, alt_word);
    plan.push_back(row_word);
    plan.push_back(alt_word);
    plan.push_back(entry_play(8, 7));
    plan.push_back(entry_stop());
    expect_refused(plan, either, "a two-word PLAY, six expired WAITs and a row of three-word alternatives");

    // The stretch rule allows this one, so only the expired WAIT rule refuses it.
    plan = {};
    plan.push_back(entry_play(0, 1));
    repeat (5)
      plan.push_back(entry_wait(0));
    random_row(4'b0000, 3, 3, 32, row_word, alt_word);
    plan.push_back(row_word);
    plan.push_back(alt_word);
    repeat (3)
      plan.push_back(entry_play(4, 1));
    random_row(4'b0000, 2, 2, 32, row_word, alt_word);
    plan.push_back(row_word);
    plan.push_back(alt_word);
    plan.push_back(entry_play(8, 7));
    plan.push_back(entry_stop());
    expect_refused(plan, 8'(1 << RULE_EXPIRED), "a two-word PLAY, five expired WAITs and a row of three-word alternatives");

    // Only the bound of a stretch that ends at a row refuses this one.
    plan = {};
    repeat (3)
      plan.push_back(entry_wait(0));
    plan.push_back(entry_play(0, 1));
    repeat (2)
      plan.push_back(entry_wait(0));
    random_row(4'b0000, 2, 2, 32, row_word, alt_word);
    plan.push_back(row_word);
    plan.push_back(alt_word);
    repeat (3)
      plan.push_back(entry_play(4, 1));
    random_row(4'b0000, 2, 2, 32, row_word, alt_word);
    plan.push_back(row_word);
    plan.push_back(alt_word);
    plan.push_back(entry_play(8, 7));
    plan.push_back(entry_stop());
    expect_refused(plan, 8'(1 << RULE_STRETCH), "three expired WAITs, a PLAY, two WAITs, a row, three PLAYs and a row");

    scoutrow_rule_cases();
  endtask

  // FETCH RATE AT THE RULES' BOUNDS
  // Every channel plays bound timelines while reads of its own timeline half follow each other,
  // so fetch meets reads that have aged. The first two rounds give each channel an edge timeline.
  // Random timelines follow, reloaded every other round; the rounds in between restart the same
  // ones, and one of them stops a channel in mid-timeline.
  task automatic test_fetchrate();
    localparam int WAVE_WORDS = 48;
    bit [63:0] plan [$];
    int first_word [N_CH];
    bit [31:0] base_time;
    int idle_waits;
    int reads;
    int slow_reads;
    int timelines;
    int victim;
    longint halt_at;
    int ch;

    check_rule_cases();
    for (ch = 0; ch < N_CH; ch++)
      fill_wave(ch, WAVE_WORDS);

    // reads of halves whose channels are stopped, for reference
    idle_waits = 1000;
    for (int k = 0; k < 8; k++) begin
      apb_read(timeline_addr(rand_range(0, N_CH - 1), rand_range(0, 127), rand32() % 2));
      if (reply_waits < idle_waits)
        idle_waits = reply_waits;
    end

    traffic_percent = 100;
    reads = 0;
    slow_reads = 0;
    timelines = 0;
    for (int round = 0; round < 8; round++) begin
      if (round < 2 || round % 2 == 0) begin
        for (ch = 0; ch < N_CH; ch++) begin
          if (round < 2)
            edge_timeline((ch + round) % 3, (ch + 2 * round) % 4, WAVE_WORDS, plan);
          else
            bound_timeline(rand_range(24, 80), WAVE_WORDS, plan);
          first_word[ch] = rand_range(0, 127);
          foreach (plan[i])
            write_timeline(ch, (first_word[ch] + 1 + i) % 128, plan[i]);
          apb_write(timeline_addr(ch, first_word[ch], 1), 32'h8000_0000);
          apb_write(ctrl_addr(ch) + 4, first_word[ch]);
        end
      end
      base_time = model_timebase() + 100 + 40 * N_CH;
      for (ch = 0; ch < N_CH; ch++)
        apb_write(timeline_addr(ch, first_word[ch], 0), base_time + rand_range(0, 40));
      for (ch = 0; ch < N_CH; ch++)
        apb_write(ctrl_addr(ch), 1);
      timelines += N_CH;

      victim = (round > 2 && round % 3 == 2) ? rand_range(0, N_CH - 1) : -1;
      halt_at = sb.cycle + 60 + rand_range(0, 300);
      while (any_running({N_CH{1'b1}})) begin
        ch = rand_range(0, N_CH - 1);
        for (int k = 0; k < N_CH && !sb.hyps[0].running[ch]; k++)
          ch = (ch + 1) % N_CH;
        apb_read(timeline_addr(ch, rand_range(0, 127), rand32() % 2));
        reads++;
        if (reply_waits >= idle_waits + 2)
          slow_reads++;
        if (victim >= 0 && sb.cycle >= halt_at) begin
          apb_write(ctrl_addr(victim), 0);
          victim = -1;
        end
      end
      for (ch = 0; ch < N_CH; ch++)
        apb_read(ctrl_addr(ch) + 8);
    end
    traffic_percent = 0;
    $display("fetchrate: %0d timelines, %0d reads of running channels' halves, %0d of them at least 2 wait states over the %0d of an idle half",
             timelines, reads, slow_reads, idle_waits);
    if (slow_reads == 0)
      fail("fetchrate: no read of a running channel's half waited longer than a read of an idle half");
  endtask

  // SCOUTED ROWS BEHIND PASSING WAITS
  // Every channel runs timeline A: its start WAIT at T, two two-word PLAYs, three WAITs that pass
  // at once, a row of two-word alternatives, a WAIT, a six-word PLAY, a WAIT, a second such row
  // and STOP; or timeline A', without the second PLAY. By the execution rules the pulses show as
  // one run of 28 samples in the cycles in which the timebase is T + 4 to T + 31, with the rows
  // deciding at T + 10 and T + 26 (in A', 24 samples to T + 27, rows at T + 6 and T + 22). The
  // run is checked here against the written waveform words as well as by the model. Each
  // timeline plays with start WAIT times of both parities, since the pair's timeline SRAM serves
  // its two channels in alternate cycles, and with and without back-to-back reads of each
  // channel's own timeline half around its run, so that fetch meets aged reads. Its rows have no
  // select, or random selects while every module is valid in every cycle, so that each row fires
  // in its first armed cycle.
  localparam int SCOUTROW_ROUNDS = 8;
  localparam int SCOUTROW_SPACING = 56;    // cycles between channels' start WAIT times in rounds with reads
  localparam int SCOUTROW_LEAD = 10;       // reads of a channel's half start this many cycles before its T
  localparam int SCOUTROW_TAIL = 28;       // and are sent until this many cycles after it

  bit [63:0] scout_wave [N_CH][32];
  bit [3:0] scout_delay [4];
  longint scout_decide [N_CH][2];          // cycle in which row r fires by the execution rules, -1 when none
  int scout_offset [N_CH][2];              // place of the row's first sample in the run
  bit [63:0] scout_row [N_CH][2];
  bit [63:0] scout_alt [N_CH][2];

  initial
    foreach (scout_decide[ch, r])
      scout_decide[ch][r] = -1;

  // A row's samples are expected from the cycle t in which it fires by the execution rules, with
  // the table index from the receive register of that cycle, which holds module m's result from
  // port cycle t - 3 - DELAY_m.
  always @(negedge clk) begin
    bit [3:0] index;
    bit [1:0] choice;
    bit [63:0] row_word;
    bit [63:0] alt_word;
    int bit_index;
    int module_index;
    int slot;
    for (int ch = 0; ch < N_CH; ch++) begin
      for (int r = 0; r < 2; r++) begin
        if (!late_watch[ch] || scout_decide[ch][r] != sb.cycle)
          continue;
        row_word = scout_row[ch][r];
        alt_word = scout_alt[ch][r];
        index = 0;
        for (int k = 0; k < 4; k++) begin
          if (!row_word[6*k+5])
            continue;
          bit_index = int'(row_word[6*k +: 5]);
          module_index = bit_index / 8;
          slot = int'((sb.cycle - 3 - longint'(scout_delay[module_index])) % PORT_HISTORY);
          if (!port_vld_seen[slot][module_index])
            fail($sformatf("scoutrow, channel %0d: row %0d cannot fire in cycle %0d, module %0d shows no valid",
                           ch, r + 1, sb.cycle, module_index));
          index[k] = port_dat_seen[slot][bit_index];
        end
        choice = row_word[24 + 2 * int'(index) +: 2];
        for (int k = 0; k < 4; k++)
          late_expect[ch][scout_offset[ch][r] + k] = wave_sample(scout_wave[ch][int'(alt_word[16*choice +: 8]) + k / 2], k % 2);
        scout_decide[ch][r] = -1;
      end
    end
  end

  task automatic test_scoutrow();
    bit [63:0] plan [$];
    bit [63:0] row_word [2];
    bit [63:0] alt_word [2];
    int play_word [3];
    int first_word [N_CH][4];
    bit [63:0] rows [N_CH][4][2];
    bit [63:0] alts [N_CH][4][2];
    bit [31:0] expect_run [N_CH][4][RUN_MAX];
    int run_length [2];
    int row_offset [2][2];
    bit [31:0] start_time [N_CH];
    bit [31:0] base_time;
    int origin;
    int rounds [$];
    int round;
    int shortened;
    int parity;
    bit reads_on;
    bit selects;
    int copy;
    int n;
    int broken;
    int idle_waits;
    int reads;
    int slow_reads;
    string timeline_name;
    string reads_name;
    string selects_name;

    late_label = "scoutrow";
    late_once = 1;
    scoutrow_rule_cases();

    // waveforms kept here for the explicit check
    for (int ch = 0; ch < N_CH; ch++) begin
      for (int w = 0; w < 32; w++) begin
        scout_wave[ch][w] = {rand32(), rand32()};
        write_wave(ch, w, scout_wave[ch][w]);
      end
    end
    for (int m = 0; m < 4; m++) begin
      scout_delay[m] = 4'(rand_range(0, 15));
      apb_write(16'h0010 + 16'(4 * m), scout_delay[m]);
    end

    // Four timelines per channel, each in its own 32 words of the half: copy 2 * shortened + selects.
    origin = rand_range(0, 127);
    for (int ch = 0; ch < N_CH; ch++) begin
      for (copy = 0; copy < 4; copy++) begin
        shortened = copy / 2;
        selects = copy % 2;
        for (int r = 0; r < 2; r++) begin
          random_row(selects ? 4'(rand_range(1, 15)) : 4'b0000, 2, 2, 32, row_word[r], alt_word[r]);
          rows[ch][copy][r] = row_word[r];
          alts[ch][copy][r] = alt_word[r];
        end
        play_word[0] = rand_range(0, 30);
        play_word[1] = rand_range(0, 30);
        play_word[2] = rand_range(0, 26);
        scoutrow_plan(shortened, entry_play(play_word[0], 1), entry_play(play_word[1], 1), entry_play(play_word[2], 5),
                      row_word, alt_word, plan);
        first_word[ch][copy] = (origin + 32 * copy + rand_range(0, 18)) % 128;
        foreach (plan[i])
          write_timeline(ch, (first_word[ch][copy] + 1 + i) % 128, plan[i]);

        // the run: PLAY, PLAY (not in A'), row 1, PLAY, row 2; the rows' samples are set as they fire
        n = 0;
        for (int k = 0; k < 4; k++)
          expect_run[ch][copy][n++] = wave_sample(scout_wave[ch][play_word[0] + k / 2], k % 2);
        if (!shortened)
          for (int k = 0; k < 4; k++)
            expect_run[ch][copy][n++] = wave_sample(scout_wave[ch][play_word[1] + k / 2], k % 2);
        row_offset[shortened][0] = n;
        for (int k = 0; k < 4; k++)
          expect_run[ch][copy][n++] = 0;
        for (int k = 0; k < 12; k++)
          expect_run[ch][copy][n++] = wave_sample(scout_wave[ch][play_word[2] + k / 2], k % 2);
        row_offset[shortened][1] = n;
        for (int k = 0; k < 4; k++)
          expect_run[ch][copy][n++] = 0;
        run_length[shortened] = n;
      end
    end

    // reads of halves whose channels are stopped, for reference
    idle_waits = 1000;
    for (int k = 0; k < 8; k++) begin
      apb_read(timeline_addr(rand_range(0, N_CH - 1), rand_range(0, 127), rand32() % 2));
      if (reply_waits < idle_waits)
        idle_waits = reply_waits;
    end
    reads = 0;
    slow_reads = 0;

    // each timeline with start WAIT times of both parities, with reads and without
    for (int r = 0; r < SCOUTROW_ROUNDS; r++)
      rounds.insert(rand_range(0, r), r);
    foreach (rounds[i]) begin
      round = rounds[i];
      shortened = round % 2;
      parity = (round / 2) % 2;
      reads_on = round / 4;
      selects = parity ^ reads_on;
      copy = 2 * shortened + selects;
      base_time = (model_timebase() + 200 + 80 * N_CH) & ~32'd1;
      for (int ch = 0; ch < N_CH; ch++) begin
        if (reads_on)
          start_time[ch] = base_time + SCOUTROW_SPACING * ch + 2 * rand_range(0, 3) + parity;
        else
          start_time[ch] = base_time + 2 * rand_range(0, 12) + parity;
        write_timeline(ch, first_word[ch][copy], entry_wait(start_time[ch]));
        apb_write(ctrl_addr(ch) + 4, first_word[ch][copy]);
      end
      traffic_percent = selects ? 100 : rand_range(0, 100);
      for (int ch = 0; ch < N_CH; ch++) begin
        cycles(rand_range(0, 5));
        apb_write(ctrl_addr(ch), 1);
      end

      // The start WAIT leaves in cycle tbase_cycle + 3 + T and the first PLAY in the next one.
      for (int ch = 0; ch < N_CH; ch++) begin
        late_from[ch] = tbase_cycle + 3 + longint'(start_time[ch]) + 4;
        late_length[ch] = run_length[shortened];
        for (int k = 0; k < run_length[shortened]; k++)
          late_expect[ch][k] = expect_run[ch][copy][k];
        for (int r = 0; r < 2; r++) begin
          scout_row[ch][r] = rows[ch][copy][r];
          scout_alt[ch][r] = alts[ch][copy][r];
          scout_offset[ch][r] = row_offset[shortened][r];
          scout_decide[ch][r] = late_from[ch] + row_offset[shortened][r] - 2;
        end
        late_seen[ch] = 0;
        late_broken[ch] = 0;
        late_watch[ch] = 1;
      end

      if (reads_on) begin
        for (int ch = 0; ch < N_CH; ch++) begin
          while (model_timebase() + SCOUTROW_LEAD < start_time[ch])
            cycles(1);
          while (model_timebase() < start_time[ch] + SCOUTROW_TAIL) begin
            apb_read(timeline_addr(ch, rand_range(0, 127), rand32() % 2));
            reads++;
            if (reply_waits >= idle_waits + 2)
              slow_reads++;
          end
        end
      end
      wait_stopped({N_CH{1'b1}}, 3000);
      cycles(4);
      for (int ch = 0; ch < N_CH; ch++) begin
        late_watch[ch] = 0;
        scout_decide[ch][0] = -1;
        scout_decide[ch][1] = -1;
        if (late_seen[ch] != late_length[ch] + 2)
          fail($sformatf("scoutrow, channel %0d: %0d of the %0d cycles around the run were checked",
                         ch, late_seen[ch], late_length[ch] + 2));
      end
      for (int ch = 0; ch < N_CH; ch++)
        apb_read(ctrl_addr(ch) + 8);
      broken = 0;
      for (int ch = 0; ch < N_CH; ch++)
        broken += late_broken[ch];
      timeline_name = "A";
      if (shortened)
        timeline_name = "A'";
      reads_name = "off";
      if (reads_on)
        reads_name = "on";
      selects_name = "without";
      if (selects)
        selects_name = "with";
      $display("scoutrow: timeline %s, parity %0d, reads %s, run of %0d samples broken on %0d of %0d channels (rows %s selects)",
               timeline_name, parity, reads_name, run_length[shortened], broken, N_CH, selects_name);
      if (broken != 0)
        fail($sformatf("scoutrow: timeline %s, parity %0d, reads %s: the run broke on %0d channels",
                       timeline_name, parity, reads_name, broken));
    end
    traffic_percent = 0;
    late_label = "late branch";
    late_once = 0;
    $display("scoutrow: %0d reads of running channels' halves, %0d of them at least 2 wait states over the %0d of an idle half",
             reads, slow_reads, idle_waits);
    if (slow_reads == 0)
      fail("scoutrow: no read of a running channel's half waited longer than a read of an idle half");
  endtask

  // WATCHDOG
  int parts = 0;

  initial begin
    wait (parts > 0);
    #(3.0e6 * parts);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  // TEST SEQUENCE
  // A run may name several tests joined by '+', which keeps the bench within its run count.
  // Each later test starts from both resets, as the first does.
  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "delays": test_delays();
      "r1": test_r1();
      "r5": test_r5();
      "notwaiting": test_notwaiting();
      "apberr": test_apberr();
      "resets": test_resets();
      "latebranch": test_latebranch();
      "fetchrate": test_fetchrate();
      "scoutrow": test_scoutrow();
      default: fail($sformatf("unknown test %s", name));
    endcase
    cycles(30);
    if (name == "resets")
      $display("resets: %0d accesses ended with PSLVERR around a reset", reset_errors);
  endtask

  task automatic restart_between_tests();
    traffic_percent = 0;
    traffic_modules = 4'hf;
    stop_channels({N_CH{1'b1}});
    cycles(10);
    both_reset_pulse(RESET_NS + 40.0);
    settle_after_core_reset();
    check_identity();
    pulse_tbase();
  endtask

  // MAIN
  initial begin
    real period;
    int decisions;
    string names [$];
    int from;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == "+") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    parts = names.size();
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0001_0000_01b3);
    void'(rand32());
    pclk_period = 19.9 + 0.01 * rand_range(0, 19);
    pclk_phase = 1.0 + 0.001 * rand_range(0, 9000) + 0.0003;
    sb = new(N_CH);
    $display("test %s seed %0d clk %0.3f ns pclk %0.3f ns", test_name, seed, clk_period, pclk_period);

    bring_up();
    foreach (names[k]) begin
      if (k > 0)
        restart_between_tests();
      run_test(names[k]);
    end

    if (sb.rule_breaks() != 0)
      fail($sformatf("stimulus left the timeline rules %0d times", sb.rule_breaks()));
    if (sb.errors + bench_errors != 0) begin
      $display("BENCH FAIL %s: %0d model mismatches, %0d other failures", test_name, sb.errors, bench_errors);
      $error("test %s failed", test_name);
    end else begin
      decisions = 0;
      for (int ch = 0; ch < N_CH; ch++)
        decisions += sb.hyps[0].fires[ch];
      $display("test %s: %0d cycles, %0d samples, %0d decisions, %0d timelines checked, longest APB access %0d pclk cycles",
               test_name, sb.cycle, samples_seen, decisions, timelines_checked, longest_access);
      $display("BENCH PASS");
    end
    $finish(0);
  end

endmodule
