// Timeline sequencer and waveform slot arbiter of one channel. Every register
// whose value reaches an input of the waveform SRAM or of the pair's timeline
// SRAM (through the fetch request) resets at clk edges from srst_n, so that no
// SRAM input moves between edges when rst_n asserts. The timebase and the
// read tags reset asynchronously.
module qff_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        srst_n,          // asserted and released at clk edges
  input  logic        scan_en,
  input  logic        rx_tbase,

  // channel control and status
  input  logic        start_req,
  input  logic        stop_req,
  input  logic [6:0]  start_addr,
  output logic        running,
  output logic        done,
  output logic        armed,
  output logic [15:0] fires,
  output logic        halt,

  // timeline fetch
  output logic        fetch_req,
  output logic [6:0]  fetch_addr,
  input  logic        fetch_grant,
  input  logic        tl_valid,        // fetched word for this channel in the read register
  input  logic [63:0] tl_data,

  // decision
  input  logic        fire,
  input  logic [7:0]  chosen_first,
  input  logic [7:0]  chosen_last,
  input  logic [31:0] row_first,
  output logic        row_load,
  output logic [55:0] row_word0,
  output logic [63:0] row_word1,
  output logic [3:0]  prefetch_load,
  output logic        read_play,

  // waveform SRAM
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_addr,

  // APB access to the waveform SRAM
  input  logic        mem_req,
  input  logic [7:0]  mem_addr,
  input  logic        mem_write,
  output logic        mem_done
);

  localparam logic [1:0] KIND_STOP   = 2'b00;
  localparam logic [1:0] KIND_PLAY   = 2'b01;
  localparam logic [1:0] KIND_WAIT   = 2'b10;
  localparam logic [1:0] KIND_BRANCH = 2'b11;

  // CHANNEL STATE
  logic        running_q;
  logic        done_q;
  logic        armed_q;
  logic [15:0] fires_q;
  logic        start;
  logic        stop;
  logic        flush;

  assign start = start_req & ~running_q;
  assign stop  = stop_req & running_q;
  assign flush = start | stop;
  assign halt  = stop;

  // TIMEBASE
  // The counter runs one ahead of the timebase, so the timebase of the next
  // cycle is known without an adder and the WAIT compare can be registered.
  logic [31:0] upcoming_q;
  logic [31:0] timebase_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upcoming_q <= 32'd1;
    end else if (rx_tbase) begin
      upcoming_q <= 32'd1;
    end else begin
      upcoming_q <= upcoming_q + 32'd1;
    end
  end

  assign timebase_next = {32{~rx_tbase}} & upcoming_q;

  // DUE COUNTER
  // Number of cycles after this one that still show a sample. A playback
  // word is addressed in every even count from 4 upwards. A PLAY loads twice
  // its length plus one. A decision loads 4, which addresses word 1 in the
  // next cycle, and that cycle loads the rest of the count through the
  // registered choice, because the choice itself settles late in the
  // decision cycle.
  logic [9:0] due_q;
  logic       fired_q;                 // cycle after a decision
  logic       due_zero;
  logic       due_within_one;
  logic       due_within_two;          // due_q at most 2, registered
  logic       play_read;

  assign due_zero       = (due_q == 10'd0);
  assign due_within_one = (due_q[9:1] == 9'd0);
  assign play_read      = (due_q[9:2] != 8'd0) & ~due_q[0];

  // HEAD ENTRY
  logic        head_valid_q;
  logic [1:0]  head_kind_q;
  logic [31:0] head_payload_q;
  logic [7:0]  head_offset;
  logic [8:0]  head_length;
  logic        issue_play;
  logic        wait_pop;
  logic        stop_pop;
  logic        head_pop;
  logic        head_free;
  logic        wait_reached_q;         // timebase at least the head payload

  assign head_offset = head_payload_q[15:8];
  assign head_length = (head_offset == 8'd0) ? 9'd2 : {1'b0, head_offset} + 9'd1;

  assign issue_play = running_q & head_valid_q & (head_kind_q == KIND_PLAY) & due_within_two;
  assign wait_pop   = running_q & head_valid_q & (head_kind_q == KIND_WAIT) & wait_reached_q;
  assign stop_pop   = running_q & head_valid_q & (head_kind_q == KIND_STOP) & due_zero;
  assign head_pop   = issue_play | wait_pop | stop_pop | fire;
  assign head_free  = ~head_valid_q | head_pop;

  // INCOMING TIMELINE WORD
  // Each read is tagged with its kind until its word arrives. A word read
  // ahead of a full queue (a scout read) is not queued, but a BRANCH among
  // such words loads the next-row buffer.
  localparam logic [1:0] READ_ENTRY  = 2'd0;
  localparam logic [1:0] READ_WORD1  = 2'd1;
  localparam logic [1:0] READ_SCOUT  = 2'd2;

  logic [1:0]  read_kind_q;
  logic        word_in;
  logic        entry_in;
  logic        scout_in;
  logic        word1_in;
  logic [1:0]  entry_kind;

  assign word_in    = tl_valid & running_q & (read_kind_q != READ_WORD1);
  assign entry_in   = word_in & (read_kind_q != READ_SCOUT);
  assign scout_in   = word_in & (read_kind_q == READ_SCOUT);
  assign word1_in   = tl_valid & running_q & (read_kind_q == READ_WORD1);
  assign entry_kind = tl_data[63:62];

  // ENTRY QUEUE
  // Five places behind the head entry. The marker of a row found by scout
  // reads may stand outside the places, as the position at which it comes
  // (marker_pending_q, marker_ptr_q): in front of the place that marker_ptr_q
  // names, once the entries ahead of it have left.
  localparam int PLACES = 5;

  wire  [PLACES-1:0][33:0] place;
  logic [2:0]  read_ptr_q;
  logic [2:0]  write_ptr_q;
  logic [2:0]  count_q;
  logic        queue_empty;
  logic        take_queue;
  logic        take_entry;
  logic        push;
  logic [33:0] queue_out;
  logic [2:0]  read_ptr_next;
  logic [2:0]  write_ptr_next;
  logic        marker_pending_q;
  logic [2:0]  marker_ptr_q;
  logic        marker_next;            // the marker comes next to the head
  logic        take_marker;

  assign queue_empty    = (count_q == 3'd0);
  assign marker_next    = marker_pending_q & (read_ptr_q == marker_ptr_q);
  assign take_marker    = head_free & marker_next;
  assign take_queue     = head_free & ~marker_next & ~queue_empty;
  assign take_entry     = head_free & ~marker_next & queue_empty & entry_in;
  assign push           = entry_in & ~take_entry;
  assign queue_out      = place[read_ptr_q];
  assign read_ptr_next  = (read_ptr_q == 3'(PLACES - 1)) ? 3'd0 : read_ptr_q + 3'd1;
  assign write_ptr_next = (write_ptr_q == 3'(PLACES - 1)) ? 3'd0 : write_ptr_q + 3'd1;

  for (genvar i = 0; i < PLACES; i++) begin : g_place
    logic        place_load;
    logic        place_clk;
    logic [33:0] entry_q;

    assign place_load = push & (write_ptr_q == i);

    qff_clock_gate u_place_gate (
      .clk         (clk),
      .enable      (place_load),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      entry_q <= {entry_kind, tl_data[31:0]};
    end

    assign place[i] = entry_q;
  end

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      read_ptr_q  <= '0;
      write_ptr_q <= '0;
      count_q     <= '0;
    end else if (flush) begin
      read_ptr_q  <= '0;
      write_ptr_q <= '0;
      count_q     <= '0;
    end else begin
      if (take_queue) begin
        read_ptr_q <= read_ptr_next;
      end
      if (push) begin
        write_ptr_q <= write_ptr_next;
      end
      count_q <= count_q + {2'b0, push} - {2'b0, take_queue};
    end
  end

  // HEAD REGISTER
  logic head_clk;
  logic head_load;

  assign head_load = take_queue | take_entry | take_marker;

  qff_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // A loaded entry comes from the queue unless it is empty, or is the
  // marker, whose payload is not used.
  logic [1:0]  load_kind;
  logic [31:0] load_payload;

  assign load_kind    = (queue_empty ? entry_kind : queue_out[33:32]) | {2{marker_next}};
  assign load_payload = queue_empty ? tl_data[31:0] : queue_out[31:0];

  always_ff @(posedge head_clk) begin
    head_kind_q    <= load_kind;
    head_payload_q <= load_payload;
  end

  // WAIT compare for the head of the next cycle
  always_ff @(posedge clk) begin
    if (head_load) begin
      wait_reached_q <= (timebase_next >= load_payload);
    end else begin
      wait_reached_q <= (timebase_next >= head_payload_q);
    end
  end

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      head_valid_q <= 1'b0;
    end else if (flush) begin
      head_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= head_load;
    end
  end

  // NEXT ROW
  logic nrow_half_q;                   // word 0 held, word 1 outstanding
  logic nrow_full_q;
  logic branch_in;
  logic word0_clk;
  logic word1_clk;

  assign branch_in = word_in & (entry_kind == KIND_BRANCH);

  qff_clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (branch_in),
    .test_enable (scan_en),
    .gated_clk   (word0_clk)
  );

  qff_clock_gate u_word1_gate (
    .clk         (clk),
    .enable      (word1_in),
    .test_enable (scan_en),
    .gated_clk   (word1_clk)
  );

  always_ff @(posedge word0_clk) begin
    row_word0 <= tl_data[55:0];
  end

  always_ff @(posedge word1_clk) begin
    row_word1 <= tl_data;
  end

  // CURRENT ROW HANDOFF
  logic current_valid_q;

  assign row_load = nrow_full_q & ~current_valid_q;

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      nrow_half_q     <= 1'b0;
      nrow_full_q     <= 1'b0;
      current_valid_q <= 1'b0;
    end else if (flush) begin
      nrow_half_q     <= 1'b0;
      nrow_full_q     <= 1'b0;
      current_valid_q <= 1'b0;
    end else begin
      if (branch_in) begin
        nrow_half_q <= 1'b1;
      end else if (word1_in) begin
        nrow_half_q <= 1'b0;
      end
      if (word1_in) begin
        nrow_full_q <= 1'b1;
      end else if (row_load) begin
        nrow_full_q <= 1'b0;
      end
      if (row_load) begin
        current_valid_q <= 1'b1;
      end else if (fire) begin
        current_valid_q <= 1'b0;
      end
    end
  end

  // FETCH
  // The word from the channel's previous slot sits in the pair's read
  // register during this slot, so it is counted before it reaches the queue.
  // A head entry that leaves in this cycle (but for a decision, which
  // settles too late) frees a place for the word read now, which arrives
  // two cycles later, unless a marker outside the places replaces it.
  // While the queue is full and the next-row buffer empty, fetch reads ahead
  // (scout reads) for the next row, so that a row behind WAITs that pass at
  // once is refilled in time. fetch_addr_q then runs ahead of the queued
  // entries by skip_q words, which are read again in order. When they reach
  // the found row, the row's marker takes its position behind the entries
  // queued so far, without a read and without a place, and the row's two
  // words are skipped. That happens in a cycle after no grant, so that the
  // last word read before it has arrived, with the marker position free and
  // at most four entries ahead of it; a read past the row may go in the
  // same cycle. Scout reads past a STOP are harmless, since the queue never
  // reaches a row found there.
  logic       fetch_stop_q;
  logic       need_word1_q;
  logic       marked_q;                // next-row buffer holds a scouted row
  logic [2:0] skip_q;
  logic [6:0] fetch_addr_q;
  logic       pending_stop;
  logic       want_word1;
  logic       head_stays;              // no place frees at the head in this cycle, unless it fires
  logic       entry_room;
  logic       last_grant_q;            // a read was granted in the previous cycle
  logic       marker_due;
  logic       set_marker;
  logic       row_room;
  logic       want_entry;
  logic       want_scout;
  logic       grant_word1;
  logic       grant_entry;
  logic       grant_scout;

  assign pending_stop   = entry_in & (entry_kind == KIND_STOP);
  assign want_word1     = need_word1_q | branch_in;
  assign head_stays     = head_valid_q & (~(issue_play | wait_pop | stop_pop) | marker_next);
  // count_q + head_stays + entry_in <= PLACES, with the late head_stays last
  assign entry_room     = (count_q <= 3'(PLACES - 2))
                        | ((count_q == 3'(PLACES - 1)) & ~(head_stays & entry_in))
                        | ((count_q == 3'(PLACES)) & ~head_stays & ~entry_in);
  assign row_room       = ~nrow_half_q & ~nrow_full_q & ~branch_in;
  assign marker_due     = marked_q & ~need_word1_q & (skip_q == 3'd2);
  assign set_marker     = marker_due & ~last_grant_q & ~marker_pending_q
                        & ((count_q + {2'b0, entry_in}) <= 3'(PLACES - 1));
  assign want_entry     = ~fetch_stop_q & ~pending_stop & entry_room
                        & (marker_due ? set_marker & row_room : row_room | marked_q);
  assign want_scout     = ~fetch_stop_q & ~pending_stop & ~entry_room & row_room & ~marked_q
                        & (skip_q <= 3'd5);
  assign fetch_req      = running_q & ~stop & (want_word1 | want_entry | want_scout);
  assign fetch_addr     = (want_word1 | marker_due | ~entry_room) ? fetch_addr_q : fetch_addr_q - {4'd0, skip_q};

  assign grant_word1  = fetch_grant & want_word1;
  assign grant_entry  = fetch_grant & ~want_word1 & want_entry;
  assign grant_scout  = fetch_grant & ~want_word1 & ~want_entry;

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      fetch_addr_q <= '0;
      fetch_stop_q <= 1'b0;
      need_word1_q <= 1'b0;
      read_kind_q  <= READ_ENTRY;
      marked_q     <= 1'b0;
      skip_q       <= '0;
      last_grant_q <= 1'b0;
    end else if (flush) begin
      fetch_addr_q <= start_addr;
      fetch_stop_q <= 1'b0;
      need_word1_q <= 1'b0;
      read_kind_q  <= READ_ENTRY;
      marked_q     <= 1'b0;
      skip_q       <= '0;
      last_grant_q <= 1'b0;
    end else begin
      last_grant_q <= fetch_grant;

      if (grant_word1 | grant_scout | (grant_entry & ((skip_q == 3'd0) | marker_due))) begin
        fetch_addr_q <= fetch_addr_q + 7'd1;
      end

      if (grant_scout | (grant_word1 & (marked_q | scout_in))) begin
        skip_q <= skip_q + 3'd1;
      end else if (set_marker) begin
        skip_q <= '0;
      end else if (grant_entry & (skip_q != 3'd0)) begin
        skip_q <= skip_q - 3'd1;
      end

      if (scout_in & (entry_kind == KIND_BRANCH)) begin
        marked_q <= 1'b1;
      end else if (set_marker) begin
        marked_q <= 1'b0;
      end

      if (pending_stop) begin
        fetch_stop_q <= 1'b1;
      end

      need_word1_q <= want_word1 & ~fetch_grant;
      if (fetch_grant) begin
        read_kind_q <= grant_word1 ? READ_WORD1
                     : grant_scout ? READ_SCOUT
                     : READ_ENTRY;
      end else if (tl_valid) begin
        read_kind_q <= READ_ENTRY;
      end
    end
  end

  // The marker takes its position behind the word arriving in this cycle.
  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      marker_pending_q <= 1'b0;
      marker_ptr_q     <= '0;
    end else if (flush) begin
      marker_pending_q <= 1'b0;
    end else if (set_marker) begin
      marker_pending_q <= 1'b1;
      marker_ptr_q     <= push ? write_ptr_next : write_ptr_q;
    end else if (take_marker) begin
      marker_pending_q <= 1'b0;
    end
  end

  // REFILL
  logic [2:0] refill_count_q;          // reads issued for the current row
  logic [3:0] loaded_q;
  logic       refill_want;

  assign refill_want = current_valid_q & ~refill_count_q[2];

  // WAVEFORM SLOT ARBITER
  logic       apb_pending_q;
  logic [3:0] apb_age_q;
  logic       apb_aged;
  logic       play_slot;
  logic       grant_apb;
  logic       grant_refill;
  logic [7:0] play_addr_q;
  logic [7:0] play_next;
  logic [7:0] refill_addr;

  assign apb_aged     = apb_pending_q & apb_age_q[3];
  assign play_slot    = issue_play | play_read;
  assign grant_apb    = apb_pending_q & ~play_slot & (apb_aged | ~refill_want);
  assign grant_refill = refill_want & ~play_slot & ~apb_aged;
  assign play_next    = (fired_q ? chosen_first : play_addr_q) + 8'd1;
  assign refill_addr  = row_first[8*refill_count_q[1:0] +: 8];

  assign sram_enable = play_slot | grant_apb | grant_refill;
  assign sram_write  = grant_apb & mem_write;

  assign sram_addr = issue_play ? head_payload_q[7:0]
                   : play_read  ? play_next
                   : grant_apb  ? mem_addr
                   : refill_addr;

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      apb_pending_q <= 1'b0;
      apb_age_q     <= '0;
    end else if (mem_req) begin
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

  // PLAYBACK ADDRESS AND DUE COUNT
  // due_within_two is registered with the count: a decision, the cycle after
  // it and a PLAY start load at least 3, and otherwise the count steps down
  // from at most 3.
  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      due_within_two <= 1'b1;
    end else if (flush) begin
      due_within_two <= 1'b1;
    end else begin
      due_within_two <= ~fire & ~fired_q & ~issue_play & (due_q[9:2] == 8'd0);
    end
  end

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      play_addr_q <= '0;
      due_q       <= '0;
      fired_q     <= 1'b0;
    end else if (flush) begin
      due_q       <= '0;
      fired_q     <= 1'b0;
    end else begin
      fired_q <= fire;
      if (issue_play) begin
        play_addr_q <= head_payload_q[7:0];
      end else if (play_read) begin
        play_addr_q <= play_next;
      end
      if (fire) begin
        due_q <= 10'd4;
      end else if (fired_q) begin
        due_q <= {1'b0, chosen_last, 1'b1};
      end else if (issue_play) begin
        due_q <= {head_length, 1'b1};
      end else if (!due_zero) begin
        due_q <= due_q - 10'd1;
      end
    end
  end

  // READ TAGS
  // Follow each waveform read to the read register: one cycle in the macro,
  // then one in the read register.
  logic       macro_play_q;
  logic       macro_refill_q;
  logic       macro_apb_q;
  logic [1:0] macro_index_q;
  logic       read_play_q;
  logic       read_refill_q;
  logic       read_apb_q;
  logic [1:0] read_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_play_q   <= 1'b0;
      macro_refill_q <= 1'b0;
      macro_apb_q    <= 1'b0;
      macro_index_q  <= '0;
      read_play_q    <= 1'b0;
      read_refill_q  <= 1'b0;
      read_apb_q     <= 1'b0;
      read_index_q   <= '0;
    end else begin
      macro_play_q   <= play_slot & ~flush;
      macro_refill_q <= grant_refill & ~flush;
      macro_apb_q    <= grant_apb;
      macro_index_q  <= refill_count_q[1:0];
      read_play_q    <= macro_play_q & ~flush;
      read_refill_q  <= macro_refill_q & ~flush;
      read_apb_q     <= macro_apb_q;
      read_index_q   <= macro_index_q;
    end
  end

  assign read_play = read_play_q;
  assign mem_done  = read_apb_q;

  for (genvar a = 0; a < 4; a++) begin : g_load
    assign prefetch_load[a] = read_refill_q & (read_index_q == a);
  end

  // REFILL STATE
  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      refill_count_q <= '0;
      loaded_q       <= '0;
    end else if (flush | row_load) begin
      refill_count_q <= '0;
      loaded_q       <= '0;
    end else begin
      if (grant_refill) begin
        refill_count_q <= refill_count_q + 3'd1;
      end
      if (fire) begin
        loaded_q <= '0;
      end else begin
        loaded_q <= loaded_q | prefetch_load;
      end
    end
  end

  // ARMED FLAG
  // Registered one cycle ahead so that the decision cycle only sees a flop.
  // A decision, a PLAY start or a STOP in this cycle cannot leave the channel
  // armed in the next, which keeps the decision off this path.
  logic head_advance;
  logic next_branch;
  logic armed_next;

  assign head_advance = ~head_valid_q | wait_pop;

  assign next_branch = !head_advance ? (head_kind_q == KIND_BRANCH)
                     : marker_next   ? 1'b1
                     : !queue_empty  ? (queue_out[33:32] == KIND_BRANCH)
                     : entry_in & (entry_kind == KIND_BRANCH);

  assign armed_next = running_q & ~flush & ~stop_pop & ~issue_play & ~fire & due_within_two
                    & next_branch & (&(loaded_q | prefetch_load));

  // CONTROL AND STATUS
  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      running_q <= 1'b0;
      done_q    <= 1'b0;
      armed_q   <= 1'b0;
      fires_q   <= '0;
    end else begin
      armed_q <= armed_next;
      if (start) begin
        running_q <= 1'b1;
        done_q    <= 1'b0;
        fires_q   <= '0;
      end else begin
        if (stop | stop_pop) begin
          running_q <= 1'b0;
        end
        if (stop_pop) begin
          done_q <= 1'b1;
        end
        if (fire) begin
          fires_q <= fires_q + 16'd1;
        end
      end
    end
  end

  assign running = running_q;
  assign done    = done_q;
  assign armed   = armed_q;
  assign fires   = fires_q;

endmodule
