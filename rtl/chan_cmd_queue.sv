// Host-clock side of the channel sequencer: command store, replay and read returns.
module chan_cmd_queue
  import cmp_pkg::*;
#(
  parameter int DESC_W     = 1 + CADDR_W + BEATS_W + 5,
  parameter int READ_BEATS = 64,
  parameter int ENTRIES    = 32
) (
  input  logic                  clk,
  input  logic                  clk_free,
  input  logic                  rst_n,
  input  logic                  port_rst_n,     // synchronized hrst_n ahead of rst_n
  input  logic                  crossing_rst_n,
  input  logic                  gate_open_next,

  // METADATA FILL AND WRITEBACK
  input  logic                  mfill_req_valid,
  output logic                  mfill_req_ready,
  input  logic                  mfill_req_write,
  input  logic [SECTOR_W-1:0]   mfill_req_sector,
  input  logic [MWORD_W-1:0]    mfill_req_data,
  output logic                  mfill_rsp_valid,
  output logic [MWORD_W-1:0]    mfill_rsp_data,

  // LINE COMMANDS
  input  logic                  lc_cmd_valid,
  output logic                  lc_cmd_ready,
  input  logic                  lc_cmd_write,
  input  logic [CADDR_W-1:0]    lc_cmd_addr,
  input  logic [BEATS_W-1:0]    lc_cmd_beats,
  input  logic [LINE_W-1:0]     lc_cmd_data,
  output logic                  lc_rd_valid,
  output logic [BEAT_W-1:0]     lc_rd_data,
  output logic                  lc_rd_last,

  // CROSSINGS
  output logic                  desc_valid,
  input  logic                  desc_ready,
  output logic [DESC_W-1:0]     desc_data,
  input  logic [23:0]           beat_read_select,   // one-hot, channel domain
  output logic [BEAT_W-1:0]     beat_read_data,
  input  logic                  rd_beat_valid,
  output logic                  rd_beat_ready,
  input  logic [BEAT_W-1:0]     rd_beat_data,
  input  logic                  write_done_valid,
  output logic                  write_done_ready,

  output logic                  busy,
  output logic                  wake
);

  localparam int ENTRY_W     = $clog2(ENTRIES);
  localparam int ORDER_DEPTH = 1 << ENTRY_W;   // completion queues, at least ENTRIES
  localparam int BEAT_SLOTS  = 24;      // 12 pairs, for the writes in flight
  localparam int PAIRS       = BEAT_SLOTS / 2;
  localparam int CREDIT_W    = $clog2(READ_BEATS + 1);
  localparam int MFILL_W = 1 + SECTOR_W + MWORD_W;

  // METADATA REQUEST PIN REGISTERS
  // The port lands in flops on the gated clock. The ready is 1 only before an
  // edge that reaches that clock, so a handshake is always captured there.
  logic               mfill_valid_pin;
  logic               mfill_ready_pin;
  logic [MFILL_W-1:0] mfill_data_pin;
  logic               mfill_valid_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mfill_valid_pin <= 1'b0;
      mfill_ready_pin <= 1'b0;
    end else begin
      mfill_valid_pin <= mfill_req_valid;
      mfill_ready_pin <= mfill_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    mfill_data_pin <= {mfill_req_write, mfill_req_sector, mfill_req_data};
  end

  // METADATA REQUEST QUEUE
  // A beat reaches the queue one gated edge after its handshake. The ready
  // counts the beat in the pin registers and one more for a ready already
  // shown, so it never depends on the port. Four entries keep a writeback's
  // beats coming every cycle.
  localparam int MFILL_ENTRIES = 4;

  logic [MFILL_W-1:0] mfill_entry [MFILL_ENTRIES];
  logic [2:0]         mfill_count;
  logic [2:0]         mfill_count_next;
  logic [2:0]         mfill_room_next;
  logic [1:0]         mfill_head;
  logic [1:0]         mfill_tail;
  logic               mfill_push;
  logic               mfill_pop;

  assign mfill_push       = mfill_valid_pin && mfill_ready_pin;
  assign mfill_count_next = mfill_count + {2'b0, mfill_push} - {2'b0, mfill_pop};
  assign mfill_room_next  = mfill_count + {2'b0, mfill_push} + {2'b0, mfill_req_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mfill_count <= 3'd0;
      mfill_head  <= 2'd0;
      mfill_tail  <= 2'd0;
    end else begin
      mfill_count <= mfill_count_next;
      if (mfill_push) begin
        mfill_tail <= mfill_tail + 2'd1;
      end
      if (mfill_pop) begin
        mfill_head <= mfill_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mfill_push) begin
      mfill_entry[mfill_tail] <= mfill_data_pin;
    end
  end

  // The ready flop runs on the ungated clock and looks at the gate's next
  // state, so it is 0 while the gate is closed and a handshake can only
  // complete on an edge that reaches the queue. The wake flop samples the
  // pin directly.
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      mfill_req_ready  <= 1'b0;
      mfill_valid_seen <= 1'b0;
    end else begin
      mfill_req_ready  <= gate_open_next && port_rst_n && (mfill_room_next < 3'(MFILL_ENTRIES));
      mfill_valid_seen <= mfill_req_valid;
    end
  end

  assign wake = mfill_valid_seen;

  // WRITEBACK ASSEMBLY
  logic                head_write;
  logic [SECTOR_W-1:0] head_sector;
  logic [MWORD_W-1:0]  head_data;
  logic [1:0]          writeback_words;
  logic [191:0]        writeback_data;
  logic                meta_cmd_valid;
  logic                meta_absorb;
  logic                meta_alloc;

  assign {head_write, head_sector, head_data} = mfill_entry[mfill_head];

  assign meta_cmd_valid = (mfill_count != 3'd0) && (!head_write || (writeback_words == 2'd3));
  assign meta_absorb    = (mfill_count != 3'd0) && head_write && (writeback_words != 2'd3);
  assign mfill_pop      = meta_absorb || meta_alloc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_words <= 2'd0;
    end else if (meta_absorb) begin
      writeback_words <= writeback_words + 2'd1;
    end else if (meta_alloc && head_write) begin
      writeback_words <= 2'd0;
    end
  end

  // One constant slice per word: Yosys 0.69 writes the variable-offset form
  // as a part-select with a negative start, which Verilator takes from bit 0.
  always_ff @(posedge clk) begin
    if (meta_absorb) begin
      for (int word = 0; word < 3; word++) begin
        if (writeback_words == 2'(word)) begin
          writeback_data[64*word +: 64] <= head_data;
        end
      end
    end
  end

  // STORE STATE
  logic                 entry_valid [ENTRIES];
  logic                 entry_done [ENTRIES];
  logic                 entry_write [ENTRIES];
  logic [CADDR_W-1:0]   entry_addr [ENTRIES];
  logic [BEATS_W-1:0]   entry_beats [ENTRIES];
  logic [4:0]           entry_start [ENTRIES];
  logic [BEAT_W-1:0]    beat_slot [BEAT_SLOTS];

  // Entry pointers hold an index below ENTRIES and a lap bit on top.
  function automatic logic [ENTRY_W:0] next_entry(input logic [ENTRY_W:0] pointer);
    return (pointer[ENTRY_W-1:0] == ENTRY_W'(ENTRIES - 1)) ? {!pointer[ENTRY_W], ENTRY_W'(0)} : pointer + 1'b1;
  endfunction

  logic [ENTRY_W:0] alloc_ptr;
  logic [ENTRY_W:0] retire_ptr;
  logic [ENTRY_W:0] push_ptr;
  logic [ENTRY_W:0] entries_used;

  assign entries_used = (alloc_ptr[ENTRY_W] == retire_ptr[ENTRY_W]) ? ({1'b0, alloc_ptr[ENTRY_W-1:0]} - {1'b0, retire_ptr[ENTRY_W-1:0]}) : ({1'b0, alloc_ptr[ENTRY_W-1:0]} + (ENTRY_W + 1)'(ENTRIES) - {1'b0, retire_ptr[ENTRY_W-1:0]});

  // Beats are stored in pairs of slots, so every command starts on an even
  // slot and a one-beat command takes a whole pair. Beat k of a command then
  // lands in bank k or k+2 of four, which halves the write rotation. Pair
  // pointers hold an index below PAIRS and a lap bit on top, like the entry
  // pointers. A write holds its pair until its completion returns, so the
  // pairs cover the whole round trip through the channel side. Pairs are
  // freed as completions arrive, which is allocation order, and not as
  // entries retire, so a slow read between writes never holds them.
  function automatic logic [4:0] advance_pair(input logic [4:0] pointer, input logic [1:0] count);
    logic [4:0] index;
    index = {1'b0, pointer[3:0]} + {3'd0, count};
    return (index >= 5'(PAIRS)) ? {!pointer[4], 4'(index - 5'(PAIRS))} : {pointer[4], index[3:0]};
  endfunction

  logic [4:0] pair_alloc_ptr;
  logic [4:0] pair_free_ptr;
  logic [4:0] pairs_used;

  assign pairs_used = (pair_alloc_ptr[4] == pair_free_ptr[4]) ? ({1'b0, pair_alloc_ptr[3:0]} - {1'b0, pair_free_ptr[3:0]}) : ({1'b0, pair_alloc_ptr[3:0]} + 5'(PAIRS) - {1'b0, pair_free_ptr[3:0]});

  // ALLOCATION
  // Room is judged from registered flags, and the next cycle goes to the
  // metadata queue whenever that queue holds a request. lc_cmd_ready looks
  // only at lc_cmd_beats, which must stay stable while lc_cmd_valid waits.
  logic                 line_open;
  logic                 room_small;
  logic                 room_large;
  logic                 meta_turn;
  logic                 meta_room;
  logic                 line_alloc;
  logic                 alloc;
  logic                 new_write;
  logic [CADDR_W-1:0]   new_addr;
  logic [BEATS_W-1:0]   new_beats;
  logic [LINE_W-1:0]    new_data;
  logic [ENTRIES-1:0]   address_match;
  logic [ENTRY_W:0]     entries_used_next;
  logic [4:0]           pairs_used_next;
  logic [1:0]           new_pairs;
  logic [1:0]           done_pairs;
  logic                 write_done;
  logic                 retire;
  logic [ENTRY_W-1:0]   retire_entry;

  assign meta_turn  = !line_open;
  assign meta_room  = (entries_used != (ENTRY_W + 1)'(ENTRIES)) && (pairs_used <= 5'(PAIRS - 1));
  assign meta_alloc = meta_turn && meta_cmd_valid && meta_room;
  assign line_alloc = lc_cmd_valid && lc_cmd_ready;
  assign alloc      = meta_alloc || line_alloc;

  assign entries_used_next = entries_used + (ENTRY_W + 1)'(alloc) - (ENTRY_W + 1)'(retire);
  assign new_pairs         = (new_beats > 3'd2) ? 2'd2 : 2'd1;
  assign pairs_used_next   = pairs_used + ((alloc && new_write) ? {3'd0, new_pairs} : 5'd0) - (write_done ? {3'd0, done_pairs} : 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_open  <= 1'b0;
      room_small <= 1'b0;
      room_large <= 1'b0;
    end else begin
      line_open  <= (entries_used_next < (ENTRY_W + 1)'(ENTRIES)) && (mfill_count_next == 3'd0);
      room_small <= (pairs_used_next <= 5'(PAIRS - 1));
      room_large <= (pairs_used_next <= 5'(PAIRS - 2));
    end
  end

  assign lc_cmd_ready = line_open && ((lc_cmd_beats <= 3'd2) ? room_small : room_large);

  always_comb begin
    if (meta_turn) begin
      new_write = head_write;
      new_addr  = {REGION_META, 4'd0, head_sector};
      new_beats = 3'd2;
      new_data  = {256'd0, head_data, writeback_data};
    end else begin
      new_write = lc_cmd_write;
      new_addr  = lc_cmd_addr;
      new_beats = lc_cmd_beats;
      new_data  = lc_cmd_data;
    end
  end

  // A write is held back from the channel while an earlier read of the same
  // address is outstanding, so a replay after ch_rst_n can never read data
  // written after it. The matching reads are noted when the write is stored.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign address_match[entry] = entry_valid[entry] && !entry_write[entry] && !entry_done[entry] && (entry_addr[entry] == lc_cmd_addr);
  end

  // BEAT STORE STAGE
  // A write's beats reach their slots one cycle after the allocation, from a
  // register, so the allocation decision never reaches the 3,072 slot
  // enables. The descriptor of the command enters the crossing FIFO on the
  // same edge at the earliest, so the channel side never reads a slot before
  // its beat is there.
  logic                 store_valid;
  logic [3:0]           store_pair;
  logic [BEATS_W-1:0]   store_beats;
  logic [LINE_W-1:0]    store_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= alloc && new_write;
    end
  end

  always_ff @(posedge clk) begin
    store_pair  <= pair_alloc_ptr[3:0];
    store_beats <= new_beats;
    store_data  <= new_data;
  end

  // Beat k of a command goes to slot 2*pair+k, so each group of four slots
  // takes its data through one 2:1 rotation.
  logic [BEAT_W-1:0] bank_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] beat_number;
    assign beat_number     = {1'(bank >> 1) ^ store_pair[0], 1'(bank)};
    assign bank_data[bank] = store_data[BEAT_W*beat_number +: BEAT_W];
  end

  for (genvar slot = 0; slot < BEAT_SLOTS; slot++) begin : g_slot
    logic [5:0] distance;
    logic [4:0] offset;
    assign distance = 6'(slot) - {1'b0, store_pair, 1'b0};
    assign offset   = distance[5] ? 5'(distance + 6'(BEAT_SLOTS)) : distance[4:0];

    always_ff @(posedge clk) begin
      if (store_valid && (offset < {2'd0, store_beats})) begin
        beat_slot[slot] <= bank_data[slot % 4];
      end
    end
  end

  // The channel side selects a slot one-hot, which keeps the select fanout
  // down on this crossing path.
  always_comb begin
    beat_read_data = '0;
    for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
      beat_read_data = beat_read_data | (beat_slot[slot] & {BEAT_W{beat_read_select[slot]}});
    end
  end

  // PUSH AND REPLAY
  logic [ENTRY_W-1:0] push_entry;
  logic               push_pending;
  logic               push_skip;
  logic               push_fire;
  logic [CREDIT_W-1:0] read_credit;
  logic [CREDIT_W-1:0] read_credit_next;
  logic               credit_small;
  logic               credit_large;
  logic [ENTRIES-1:0] entry_blocked;
  logic [ENTRIES-1:0] read_open;

  assign push_entry   = push_ptr[ENTRY_W-1:0];
  assign push_pending = (push_ptr != alloc_ptr);
  assign push_skip    = push_pending && entry_done[push_entry];
  assign desc_valid   = crossing_rst_n && push_pending && !entry_done[push_entry] && !entry_blocked[push_entry] && (entry_write[push_entry] || ((entry_beats[push_entry] <= 3'd2) ? credit_small : credit_large));
  assign desc_data    = {entry_write[push_entry], entry_addr[push_entry], entry_beats[push_entry], entry_start[push_entry]};
  assign push_fire    = desc_valid && desc_ready;

  // COMPLETION ORDER QUEUES
  logic [ENTRY_W-1:0] write_order [ORDER_DEPTH];
  logic               write_order_large [ORDER_DEPTH];   // two pairs
  logic [ENTRY_W:0]   write_order_head;
  logic [ENTRY_W:0]   write_order_tail;
  logic [ENTRY_W-1:0] read_order [ORDER_DEPTH];
  logic [BEATS_W-1:0] read_order_beats [ORDER_DEPTH];
  logic               read_order_fill [ORDER_DEPTH];
  logic [ENTRY_W:0]   read_order_head;
  logic [ENTRY_W:0]   read_order_tail;
  logic               read_pending;
  logic [ENTRY_W-1:0] read_entry;
  logic               read_complete;
  logic [ENTRY_W-1:0] write_entry;

  assign read_pending     = (read_order_head != read_order_tail);
  assign read_entry       = read_order[read_order_head[ENTRY_W-1:0]];
  assign write_entry      = write_order[write_order_head[ENTRY_W-1:0]];
  assign write_done_ready = crossing_rst_n && (write_order_head != write_order_tail);
  assign write_done       = write_done_valid && write_done_ready;
  assign done_pairs       = write_order_large[write_order_head[ENTRY_W-1:0]] ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    if (push_fire && entry_write[push_entry]) begin
      write_order[write_order_tail[ENTRY_W-1:0]]       <= push_entry;
      write_order_large[write_order_tail[ENTRY_W-1:0]] <= (entry_beats[push_entry] > 3'd2);
    end
    if (push_fire && !entry_write[push_entry]) begin
      read_order[read_order_tail[ENTRY_W-1:0]]       <= push_entry;
      read_order_beats[read_order_tail[ENTRY_W-1:0]] <= entry_beats[push_entry];
      read_order_fill[read_order_tail[ENTRY_W-1:0]]  <= (entry_addr[push_entry][CADDR_W-1 -: 2] == REGION_META);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !crossing_rst_n) begin
      write_order_head <= '0;
      write_order_tail <= '0;
      read_order_head  <= '0;
      read_order_tail  <= '0;
    end else begin
      if (push_fire && entry_write[push_entry]) begin
        write_order_tail <= write_order_tail + 1'b1;
      end
      if (push_fire && !entry_write[push_entry]) begin
        read_order_tail <= read_order_tail + 1'b1;
      end
      if (write_done) begin
        write_order_head <= write_order_head + 1'b1;
      end
      if (read_complete) begin
        read_order_head <= read_order_head + 1'b1;
      end
    end
  end

  // READ RETURNS
  logic [BEATS_W-1:0] read_beats;
  logic               read_is_fill;
  logic [2:0]         beats_arrived;
  logic [2:0]         beats_delivered;
  logic               beat_take;
  logic               beat_deliver;
  logic               fill_second_word;
  logic [MWORD_W-1:0] fill_high_word;

  assign read_beats    = read_order_beats[read_order_head[ENTRY_W-1:0]];
  assign read_is_fill  = read_order_fill[read_order_head[ENTRY_W-1:0]];
  assign rd_beat_ready = crossing_rst_n && read_pending && !fill_second_word;
  assign beat_take     = rd_beat_valid && rd_beat_ready;
  assign beat_deliver  = beat_take && (beats_arrived >= beats_delivered);
  assign read_complete = beat_take && (beats_arrived == (read_beats - 3'd1));

  // Beats already handed on before a ch_rst_n are dropped when the reissued
  // read returns them again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_arrived   <= 3'd0;
      beats_delivered <= 3'd0;
    end else if (read_complete) begin
      beats_arrived   <= 3'd0;
      beats_delivered <= 3'd0;
    end else if (!crossing_rst_n) begin
      beats_arrived <= 3'd0;
    end else if (beat_take) begin
      beats_arrived <= beats_arrived + 3'd1;
      if (beat_deliver) begin
        beats_delivered <= beats_delivered + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lc_rd_valid      <= 1'b0;
      lc_rd_last       <= 1'b0;
      mfill_rsp_valid  <= 1'b0;
      fill_second_word <= 1'b0;
    end else begin
      lc_rd_valid      <= beat_deliver && !read_is_fill;
      lc_rd_last       <= read_complete;
      mfill_rsp_valid  <= ((beat_deliver && read_is_fill) || fill_second_word) && port_rst_n;
      fill_second_word <= beat_deliver && read_is_fill;
    end
  end

  // Data registers load every cycle, and the valid bits qualify them.
  always_ff @(posedge clk) begin
    lc_rd_data <= rd_beat_data;
    if (!fill_second_word) begin
      fill_high_word <= rd_beat_data[BEAT_W-1:MWORD_W];
    end
    if (fill_second_word) begin
      mfill_rsp_data <= fill_high_word;
    end else begin
      mfill_rsp_data <= rd_beat_data[MWORD_W-1:0];
    end
  end

  // The credit check is against registered flags with room for a read of
  // up to two beats or of four, so at most READ_BEATS read beats are ever
  // outstanding and the read FIFO can never overflow.
  assign read_credit_next = read_credit + ((push_fire && !entry_write[push_entry]) ? CREDIT_W'(entry_beats[push_entry]) : '0) - CREDIT_W'(beat_take);

  always_ff @(posedge clk) begin
    if (!rst_n || !crossing_rst_n) begin
      read_credit  <= '0;
      credit_small <= 1'b0;
      credit_large <= 1'b0;
    end else begin
      read_credit  <= read_credit_next;
      credit_small <= (read_credit_next <= CREDIT_W'(READ_BEATS - 2));
      credit_large <= (read_credit_next <= CREDIT_W'(READ_BEATS - 4));
    end
  end

  // RETIRE
  assign retire_entry = retire_ptr[ENTRY_W-1:0];
  assign retire       = (entries_used != '0) && entry_done[retire_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr      <= '0;
      retire_ptr     <= '0;
      push_ptr       <= '0;
      pair_alloc_ptr <= 5'd0;
      pair_free_ptr  <= 5'd0;
    end else begin
      if (alloc) begin
        alloc_ptr <= next_entry(alloc_ptr);
      end
      if (alloc && new_write) begin
        pair_alloc_ptr <= advance_pair(pair_alloc_ptr, new_pairs);
      end
      if (retire) begin
        retire_ptr <= next_entry(retire_ptr);
      end
      if (write_done) begin
        pair_free_ptr <= advance_pair(pair_free_ptr, done_pairs);
      end
      // Replay restarts at the oldest entry and skips completed ones. A write
      // that the PHY took in the few cycles before ch_rst_n is not yet seen
      // as complete, so it is sent again. The copy is harmless, because it
      // carries the same bytes to the same address, writes complete in
      // order, and every later write to that address is replayed after it.
      if (!crossing_rst_n) begin
        push_ptr <= retire_ptr;
      end else if (push_fire || push_skip) begin
        push_ptr <= next_entry(push_ptr);
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic allocated_here;
    logic loading_here;
    assign allocated_here = alloc && (alloc_ptr[ENTRY_W-1:0] == ENTRY_W'(entry));

    // The free entry at the allocation pointer takes the new command in
    // every cycle, so its fields and blocking mask wait for no allocation
    // decision. A free entry is read by nothing, and an entry is allocated
    // only while it is free, so it holds the allocated command's fields.
    assign loading_here = !entry_valid[entry] && (alloc_ptr[ENTRY_W-1:0] == ENTRY_W'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_done[entry]  <= 1'b0;
      end else if (allocated_here) begin
        entry_valid[entry] <= 1'b1;
        entry_done[entry]  <= 1'b0;
      end else if (retire && (retire_entry == ENTRY_W'(entry))) begin
        entry_valid[entry] <= 1'b0;
        entry_done[entry]  <= 1'b0;
      end else if (read_complete && (read_entry == ENTRY_W'(entry))) begin
        entry_done[entry] <= 1'b1;
      end else if (write_done && (write_entry == ENTRY_W'(entry))) begin
        entry_done[entry] <= 1'b1;
      end
    end

    // A read drops out of the mask once it completes, so a later read that
    // reuses its entry can never block an older write. The write stays
    // blocked one cycle longer than needed, which only delays it.
    // The mask and the blocked flag take no reset, to keep them off the
    // reset's fanout. An entry's flags are written when it is allocated and
    // read only while it is pushed, and they clear on the second reset edge
    // in any case, since no entry is then open.
    logic [ENTRIES-1:0] blocking_reads;

    always_ff @(posedge clk) begin
      if (loading_here) begin
        blocking_reads       <= (meta_turn || !new_write) ? '0 : address_match;
        entry_blocked[entry] <= !meta_turn && new_write && (|address_match);
      end else begin
        blocking_reads       <= blocking_reads & read_open;
        entry_blocked[entry] <= |(blocking_reads & read_open);
      end
    end

    always_ff @(posedge clk) begin
      if (loading_here) begin
        entry_write[entry] <= new_write;
        entry_addr[entry]  <= new_addr;
        entry_beats[entry] <= new_beats;
        entry_start[entry] <= {pair_alloc_ptr[3:0], 1'b0};
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_open
    assign read_open[entry] = entry_valid[entry] && !entry_write[entry] && !entry_done[entry];
  end

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (entries_used != '0) || (mfill_count != 3'd0) || mfill_push || (writeback_words != 2'd0) || rd_beat_valid || fill_second_word || lc_rd_valid || mfill_rsp_valid;
    end
  end

endmodule
