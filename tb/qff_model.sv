// Cycle model of the feedforward fabric and the scoreboard that tracks its open write windows.
package qff_model_pkg;

  localparam int MAX_CH = 10;
  localparam int MAX_PAIR = 5;
  localparam int HISTORY = 64;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam longint LONG_AGO = -64'sd1000;

  // ENTRY KINDS
  localparam bit [1:0] KIND_STOP = 2'b00;
  localparam bit [1:0] KIND_PLAY = 2'b01;
  localparam bit [1:0] KIND_WAIT = 2'b10;
  localparam bit [1:0] KIND_BRANCH = 2'b11;

  // REGISTER WRITES SEEN BY THE CORE
  localparam int WRITE_DELAY = 0;
  localparam int WRITE_RUN = 1;
  localparam int WRITE_START = 2;

  class qff_memory;
    bit [63:0] wave [MAX_CH][256];
    bit [63:0] timeline [MAX_PAIR][256];
    bit wave_known [MAX_CH][256];
    bit timeline_known [MAX_PAIR][256];
  endclass

  class qff_model;
    int n_ch;
    qff_memory mem;
    longint cycle;

    // CONFIGURATION
    bit [3:0] delay [4];
    bit [6:0] ch_start [MAX_CH];

    // INGRESS AND TIMEBASE
    longint accept_from;                 // first port cycle taken after a reset
    bit [3:0] in_vld [32];               // input register, indexed by cycle
    bit [31:0] in_dat [32];
    bit [3:0] aligned_vld;
    bit [31:0] aligned_dat;
    bit [3:0] rx_vld;
    bit [31:0] rx_dat;
    bit tbase_in;
    bit tbase_rx;
    bit [31:0] timebase;

    // CHANNELS
    bit running [MAX_CH];
    bit done [MAX_CH];
    bit halt [MAX_CH];                   // RUN = 0 took effect in this cycle
    bit [15:0] decisions [MAX_CH];
    bit [6:0] head [MAX_CH];
    longint head_from [MAX_CH];
    longint trusted_from [MAX_CH];       // words of the current row known to be loaded
    longint last_due [MAX_CH];
    longint shown_until [MAX_CH];
    int pulse_count [MAX_CH];
    longint pulse_first [MAX_CH][4];
    int pulse_word [MAX_CH][4];
    int pulse_samples [MAX_CH][4];

    // OUTPUTS OF THE CURRENT CYCLE
    bit out_vld [MAX_CH];
    bit [31:0] out_dat [MAX_CH];

    // STATUS BY CYCLE, FOR READS THAT LAND SOMEWHERE IN A WINDOW
    bit [31:0] status_history [MAX_CH][HISTORY];
    bit [31:0] status_free [MAX_CH][HISTORY];   // bits that may read either way

    // STATISTICS
    longint last_fire [MAX_CH];
    longint fire_gap_min [MAX_CH];
    int fires [MAX_CH];
    int rule_breaks;

    function new(int channels, qff_memory memory);
      n_ch = channels;
      mem = memory;
      cycle = 0;
      rule_breaks = 0;
      clear_core();
      accept_from = 0;
      for (int ch = 0; ch < MAX_CH; ch++) begin
        fires[ch] = 0;
        fire_gap_min[ch] = NEVER;
        last_fire[ch] = LONG_AGO;
      end
    endfunction

    function qff_model clone();
      qff_model twin;
      twin = new this;
      return twin;
    endfunction

    function void clear_core();
      for (int m = 0; m < 4; m++)
        delay[m] = 0;
      for (int k = 0; k < 32; k++) begin
        in_vld[k] = 0;
        in_dat[k] = 0;
      end
      aligned_vld = 0;
      rx_vld = 0;
      tbase_in = 0;
      tbase_rx = 0;
      timebase = 0;
      for (int ch = 0; ch < MAX_CH; ch++) begin
        ch_start[ch] = 0;
        running[ch] = 0;
        done[ch] = 0;
        halt[ch] = 0;
        decisions[ch] = 0;
        head[ch] = 0;
        head_from[ch] = NEVER;
        trusted_from[ch] = NEVER;
        last_due[ch] = LONG_AGO;
        shown_until[ch] = NEVER;
        pulse_count[ch] = 0;
        out_vld[ch] = 0;
        out_dat[ch] = 0;
      end
    endfunction

    // RESETS
    function void hold_reset();
      clear_core();
      accept_from = NEVER;
    endfunction

    function void release_reset(longint first_cycle);
      accept_from = first_cycle;
    endfunction

    // REGISTER WRITES
    function void apply_write(int kind, int index, bit [31:0] value);
      case (kind)
        WRITE_DELAY: delay[index] = value[3:0];
        WRITE_START: ch_start[index] = value[6:0];
        default: begin
          if (value[0] && !running[index]) begin
            running[index] = 1;
            done[index] = 0;
            decisions[index] = 0;
            head[index] = ch_start[index];
            head_from[index] = cycle + 1;
            trusted_from[index] = cycle + 64;
            last_due[index] = LONG_AGO;
            shown_until[index] = NEVER;
            pulse_count[index] = 0;
          end else if (!value[0] && running[index]) begin
            halt[index] = 1;
          end
        end
      endcase
    endfunction

    // INGRESS, FIRST HALF OF A CYCLE
    function void step_ingress(bit reset_low, bit [3:0] port_vld, bit [31:0] port_dat, bit port_tbase);
      bit take;
      bit [3:0] next_vld;
      bit [31:0] next_dat;
      int slot;

      cycle++;
      if (reset_low) begin
        hold_reset();
        return;
      end
      take = (cycle - 1) >= accept_from;

      // aligned register takes the tap that the old delay selects
      for (int m = 0; m < 4; m++) begin
        slot = int'((cycle - 1 - longint'(delay[m])) & 31);
        next_vld[m] = in_vld[slot][m];
        next_dat[8*m +: 8] = in_dat[slot][8*m +: 8];
      end
      rx_vld = aligned_vld;
      rx_dat = aligned_dat;
      aligned_vld = next_vld;
      aligned_dat = next_dat;
      slot = int'(cycle & 31);
      in_vld[slot] = take ? port_vld : 4'b0;
      in_dat[slot] = port_dat;

      // timebase
      if (cycle <= accept_from)
        timebase = 0;
      else if (tbase_rx)
        timebase = 0;
      else
        timebase = timebase + 1;
      tbase_rx = tbase_in;
      tbase_in = take && port_tbase;
    endfunction

    function bit [31:0] sample_of(int ch, int word, int index);
      bit [63:0] data;
      data = mem.wave[ch][(word + index / 2) & 255];
      if (!mem.wave_known[ch][(word + index / 2) & 255])
        rule_break($sformatf("channel %0d plays waveform word %0d, which was never written", ch, (word + index / 2) & 255));
      return (index % 2) ? data[63:32] : data[31:0];
    endfunction

    function void add_pulse(int ch, longint first, int word, int offset);
      int words;
      words = (offset == 0) ? 2 : offset + 1;
      pulse_first[ch][pulse_count[ch]] = first;
      pulse_word[ch][pulse_count[ch]] = word;
      pulse_samples[ch][pulse_count[ch]] = 2 * words;
      pulse_count[ch]++;
      last_due[ch] = first + 2 * words - 1;
    endfunction

    // CHANNELS, SECOND HALF OF A CYCLE
    function void step_channels();
      for (int ch = 0; ch < n_ch; ch++)
        step_channel(ch);
    endfunction

    function void step_channel(int ch);
      bit [63:0] entry;
      bit [63:0] alternatives;
      bit armed;
      bit armed_free;
      bit fire;
      bit [3:0] index;
      bit [1:0] choice;
      int slot;
      int keep;
      bit [31:0] status_now;

      // output of this cycle
      out_vld[ch] = 0;
      out_dat[ch] = 0;
      keep = 0;
      for (int k = 0; k < pulse_count[ch]; k++) begin
        if (cycle >= pulse_first[ch][k] && cycle < pulse_first[ch][k] + pulse_samples[ch][k] && cycle <= shown_until[ch]) begin
          out_vld[ch] = 1;
          out_dat[ch] = sample_of(ch, pulse_word[ch][k], int'(cycle - pulse_first[ch][k]));
        end
        if (cycle + 1 < pulse_first[ch][k] + pulse_samples[ch][k]) begin
          pulse_first[ch][keep] = pulse_first[ch][k];
          pulse_word[ch][keep] = pulse_word[ch][k];
          pulse_samples[ch][keep] = pulse_samples[ch][k];
          keep++;
        end
      end
      pulse_count[ch] = keep;

      status_now = {decisions[ch], 13'b0, 1'b0, done[ch], running[ch]};

      // head entry
      armed = 0;
      armed_free = 0;
      if (running[ch] && head_from[ch] <= cycle) begin
        entry = mem.timeline[ch / 2][(ch % 2) * 128 + head[ch]];
        if (!mem.timeline_known[ch / 2][(ch % 2) * 128 + head[ch]])
          rule_break($sformatf("channel %0d executes timeline word %0d, which was never written", ch, head[ch]));
        // The effect cycle of RUN = 0 still does its work (Naivasha-QFF interface, Channel control).
        case (entry[63:62])
          KIND_WAIT: begin
            if (timebase >= entry[31:0])
              leave(ch, 1);
          end
          KIND_PLAY: begin
            if (last_due[ch] <= cycle + 2) begin
              add_pulse(ch, cycle + 3, entry[7:0], entry[15:8]);
              leave(ch, 1);
            end
          end
          KIND_STOP: begin
            if (last_due[ch] <= cycle) begin
              running[ch] = 0;
              done[ch] = 1;
              pulse_count[ch] = 0;
            end
          end
          default: begin
            if (last_due[ch] <= cycle + 1) begin
              armed = 1;
              armed_free = cycle < trusted_from[ch];
              fire = 1;
              index = 0;
              for (int k = 0; k < 4; k++) begin
                if (entry[6*k+5]) begin
                  if (!rx_vld[entry[6*k+3 +: 2]])
                    fire = 0;
                  index[k] = rx_dat[entry[6*k +: 5]];
                end
              end
              if (fire) begin
                if (armed_free)
                  rule_break($sformatf("channel %0d fires %0d cycles after its previous decision", ch, cycle - last_fire[ch]));
                choice = entry[24 + 2*index +: 2];
                if (!mem.timeline_known[ch / 2][(ch % 2) * 128 + ((head[ch] + 1) & 127)])
                  rule_break($sformatf("channel %0d reads row word %0d, which was never written", ch, (head[ch] + 1) & 127));
                alternatives = mem.timeline[ch / 2][(ch % 2) * 128 + ((head[ch] + 1) & 127)];
                add_pulse(ch, cycle + 2, alternatives[16*choice +: 8], alternatives[16*choice+8 +: 8]);
                decisions[ch] = decisions[ch] + 1;
                trusted_from[ch] = cycle + 16;
                if (cycle - last_fire[ch] < fire_gap_min[ch])
                  fire_gap_min[ch] = cycle - last_fire[ch];
                last_fire[ch] = cycle;
                fires[ch]++;
                leave(ch, 2);
              end
            end
          end
        endcase
      end

      // stopped from the next cycle: nothing issued in the effect cycle is shown
      if (halt[ch]) begin
        halt[ch] = 0;
        running[ch] = 0;
        shown_until[ch] = cycle;
        last_due[ch] = LONG_AGO;
      end

      // status of this cycle
      slot = int'(cycle % HISTORY);
      status_now[2] = armed;
      status_history[ch][slot] = status_now;
      status_free[ch][slot] = armed_free ? 32'h4 : 32'h0;
    endfunction

    function void rule_break(string text);
      if (rule_breaks < 5)
        $display("BENCH FAIL cycle %0d: stimulus outside the timeline rules: %s", cycle, text);
      rule_breaks++;
    endfunction

    function void leave(int ch, int words);
      head[ch] = (head[ch] + 7'(words)) & 7'h7f;
      head_from[ch] = cycle + 1;
    endfunction

    // READS
    function bit status_seen(int ch, longint first, longint last, bit [31:0] value, bit control);
      bit [31:0] expect_value;
      bit [31:0] free;
      if (last - first >= HISTORY - 1)
        first = last - HISTORY + 2;
      for (longint c = first; c <= last; c++) begin
        if (c < 1 || c > cycle)
          continue;
        expect_value = status_history[ch][int'(c % HISTORY)];
        free = status_free[ch][int'(c % HISTORY)];
        if (control) begin
          expect_value = {31'b0, expect_value[0]};
          free = 0;
        end
        if (((expect_value ^ value) & ~free) == 0)
          return 1;
      end
      return 0;
    endfunction

    function bit running_in(int ch, longint first, longint last, bit level);
      for (longint c = first; c <= last; c++) begin
        if (c < 1 || c > cycle || last - c >= HISTORY - 1)
          continue;
        if (status_history[ch][int'(c % HISTORY)][0] == level)
          return 1;
      end
      return 0;
    endfunction

    // EQUIVALENCE FOR MERGING
    // A merged state keeps the later of the two loaded-word bounds, so arming stays free where either was.
    function void absorb(qff_model other);
      for (int ch = 0; ch < n_ch; ch++)
        if (other.trusted_from[ch] > trusted_from[ch])
          trusted_from[ch] = other.trusted_from[ch];
    endfunction

    function longint settled(longint value, longint floor_value);
      return (value < floor_value) ? floor_value : value;
    endfunction

    function bit same(qff_model other);
      if (delay != other.delay || ch_start != other.ch_start)
        return 0;
      if (settled(accept_from, cycle) != settled(other.accept_from, cycle))
        return 0;
      if (aligned_vld != other.aligned_vld || rx_vld != other.rx_vld)
        return 0;
      if (aligned_dat != other.aligned_dat || rx_dat != other.rx_dat)
        return 0;
      if (tbase_in != other.tbase_in || tbase_rx != other.tbase_rx || timebase != other.timebase)
        return 0;
      for (longint c = cycle - 17; c <= cycle; c++) begin
        if (in_vld[int'(c & 31)] != other.in_vld[int'(c & 31)])
          return 0;
      end
      for (int ch = 0; ch < n_ch; ch++) begin
        if (running[ch] != other.running[ch] || done[ch] != other.done[ch] || decisions[ch] != other.decisions[ch])
          return 0;
        if (out_vld[ch] != other.out_vld[ch] || out_dat[ch] != other.out_dat[ch])
          return 0;
        if (pulse_count[ch] != other.pulse_count[ch])
          return 0;
        // A start reloads the head, so a stopped channel's head is not compared.
        if (running[ch] && head[ch] != other.head[ch])
          return 0;
        if (running[ch] && settled(head_from[ch], cycle + 1) != settled(other.head_from[ch], cycle + 1))
          return 0;
        if (settled(last_due[ch], cycle) != settled(other.last_due[ch], cycle))
          return 0;
        if (settled(shown_until[ch], cycle + 4096) != settled(other.shown_until[ch], cycle + 4096))
          return 0;
        for (int k = 0; k < pulse_count[ch]; k++) begin
          if (pulse_first[ch][k] != other.pulse_first[ch][k] || pulse_word[ch][k] != other.pulse_word[ch][k])
            return 0;
          if (pulse_samples[ch][k] != other.pulse_samples[ch][k])
            return 0;
        end
      end
      return 1;
    endfunction

  endclass

  // SCOREBOARD
  class qff_scoreboard;
    qff_model hyps [$];
    qff_memory mem;
    int n_ch;
    int errors;
    int reported;
    real edge_time [256];
    longint cycle;

    // open register write
    bit write_open;
    int write_kind;
    int write_index;
    bit [31:0] write_value;
    real write_from;
    real write_until;
    bit write_optional;                 // a reset met the access, so it may never act
    bit applied [$];

    function new(int channels);
      qff_model first;
      n_ch = channels;
      mem = new();
      first = new(channels, mem);
      hyps.push_back(first);
      applied.push_back(0);
      errors = 0;
      reported = 0;
      cycle = 0;
      write_open = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (reported < 30) begin
        $display("BENCH FAIL %s", text);
        reported++;
      end
    endfunction

    function void open_write(int kind, int index, bit [31:0] value);
      write_open = 1;
      write_kind = kind;
      write_index = index;
      write_value = value;
      write_from = 1.0e18;
      write_until = 1.0e18;
      write_optional = 0;
      foreach (applied[h])
        applied[h] = 0;
    endfunction

    // one core clock edge
    function void clock_edge(real now, bit reset_low, bit [3:0] port_vld, bit [31:0] port_dat, bit port_tbase);
      qff_model next_hyps [$];
      bit next_applied [$];
      qff_model twin;

      cycle++;
      edge_time[cycle & 255] = now;
      foreach (hyps[h])
        hyps[h].step_ingress(reset_low, port_vld, port_dat, port_tbase);

      if (write_open) begin
        foreach (hyps[h]) begin
          if (!applied[h] && now >= write_from && now <= write_until) begin
            twin = hyps[h].clone();
            twin.apply_write(write_kind, write_index, write_value);
            next_hyps.push_back(twin);
            next_applied.push_back(1);
          end
          if (applied[h] || now <= write_until || write_optional) begin
            next_hyps.push_back(hyps[h]);
            next_applied.push_back(applied[h]);
          end
        end
        if (next_hyps.size() == 0) begin
          fail($sformatf("cycle %0d: no model state is left for the write window", cycle));
          next_hyps.push_back(hyps[0]);
          next_applied.push_back(1);
        end
        hyps = next_hyps;
        applied = next_applied;
        if (now > write_until)
          write_open = 0;
      end

      foreach (hyps[h])
        hyps[h].step_channels();
      merge();
    endfunction

    function void merge();
      qff_model kept [$];
      bit kept_applied [$];
      bit duplicate;
      if (hyps.size() < 2)
        return;
      foreach (hyps[h]) begin
        duplicate = 0;
        foreach (kept[k]) begin
          if (kept_applied[k] == applied[h] && kept[k].same(hyps[h])) begin
            kept[k].absorb(hyps[h]);
            duplicate = 1;
            break;
          end
        end
        if (!duplicate) begin
          kept.push_back(hyps[h]);
          kept_applied.push_back(applied[h]);
        end
      end
      hyps = kept;
      applied = kept_applied;
    endfunction

    function void keep_only(bit keep [$]);
      qff_model kept [$];
      bit kept_applied [$];
      foreach (hyps[h]) begin
        if (keep[h]) begin
          kept.push_back(hyps[h]);
          kept_applied.push_back(applied[h]);
        end
      end
      hyps = kept;
      applied = kept_applied;
    endfunction

    // compare one cycle of samples; reset_low forces zero
    function void check_samples(bit reset_low, bit [MAX_CH-1:0] seen_vld, bit [32*MAX_CH-1:0] seen_dat);
      bit keep [$];
      bit any;
      bit match;
      any = 0;
      foreach (hyps[h]) begin
        match = 1;
        for (int ch = 0; ch < n_ch; ch++) begin
          if (reset_low) begin
            if (seen_vld[ch] || seen_dat[32*ch +: 32] != 0)
              match = 0;
          end else if (seen_vld[ch] != hyps[h].out_vld[ch] || seen_dat[32*ch +: 32] != hyps[h].out_dat[ch]) begin
            match = 0;
          end
        end
        keep.push_back(match);
        any |= match;
      end
      if (any) begin
        keep_only(keep);
        return;
      end
      for (int ch = 0; ch < n_ch; ch++) begin
        if (reset_low) begin
          if (seen_vld[ch] || seen_dat[32*ch +: 32] != 0)
            fail($sformatf("cycle %0d channel %0d: expected no sample in reset, seen vld %0b dat %08h", cycle, ch, seen_vld[ch], seen_dat[32*ch +: 32]));
        end else if (seen_vld[ch] != hyps[0].out_vld[ch] || seen_dat[32*ch +: 32] != hyps[0].out_dat[ch]) begin
          fail($sformatf("cycle %0d channel %0d: expected vld %0b dat %08h, seen vld %0b dat %08h", cycle, ch, hyps[0].out_vld[ch], hyps[0].out_dat[ch], seen_vld[ch], seen_dat[32*ch +: 32]));
        end
      end
    endfunction

    // first and last core cycle whose edge lies in a window of time
    function void window_cycles(real from_time, real until_time, output longint first, output longint last);
      first = cycle + 1;
      last = cycle;
      for (longint c = cycle; c > cycle - 250 && c > 0; c--) begin
        if (edge_time[c & 255] < from_time)
          break;
        if (edge_time[c & 255] <= until_time) begin
          first = c;
          if (last == cycle && c < cycle && edge_time[(c + 1) & 255] > until_time)
            last = c;
        end
      end
      if (first > last)
        first = last;
    endfunction

    // a register read, judged against every surviving state
    function bit register_read(bit [15:0] addr, bit [31:0] data, real from_time, real until_time);
      bit keep [$];
      bit any;
      bit match;
      longint first;
      longint last;
      int ch;
      window_cycles(from_time, until_time, first, last);
      any = 0;
      foreach (hyps[h]) begin
        match = 0;
        if (addr == 16'h0000)
          match = data == {16'h5146, 8'h00, 8'(n_ch)};
        else if (addr >= 16'h0010 && addr <= 16'h001c)
          match = data == {28'b0, hyps[h].delay[(addr - 16'h10) >> 2]};
        else begin
          ch = (addr - 16'h100) >> 4;
          case (addr[3:0])
            4'h0: match = hyps[h].status_seen(ch, first - 1, last, data, 1);
            4'h4: match = data == {25'b0, hyps[h].ch_start[ch]};
            default: match = hyps[h].status_seen(ch, first - 1, last, data, 0);
          endcase
        end
        keep.push_back(match);
        any |= match;
      end
      if (any)
        keep_only(keep);
      return any;
    endfunction

    // 0: stopped through the window, 1: running through it, 2: either
    function int owner_state(int ch, real from_time, real until_time);
      longint first;
      longint last;
      bit seen_run;
      bit seen_stop;
      window_cycles(from_time, until_time, first, last);
      seen_run = 0;
      seen_stop = 0;
      foreach (hyps[h]) begin
        seen_run |= hyps[h].running_in(ch, first - 1, last, 1);
        seen_stop |= hyps[h].running_in(ch, first - 1, last, 0);
      end
      if (seen_run && seen_stop)
        return 2;
      return seen_run ? 1 : 0;
    endfunction

    // both release timings that the reset synchronizer allows
    function void reset_released(longint rise_cycle);
      qff_model later [$];
      bit later_applied [$];
      foreach (hyps[h]) begin
        later.push_back(hyps[h].clone());
        later_applied.push_back(applied[h]);
        hyps[h].release_reset(rise_cycle + 2);
        later[h].release_reset(rise_cycle + 3);
      end
      foreach (later[h]) begin
        hyps.push_back(later[h]);
        applied.push_back(later_applied[h]);
      end
    endfunction

    function int rule_breaks();
      int total;
      total = 0;
      foreach (hyps[h])
        if (hyps[h].rule_breaks > total)
          total = hyps[h].rule_breaks;
      return total;
    endfunction

  endclass

endpackage
