// Channel-clock side of the channel sequencer: burst staging, PHY port and rate changes.
module chan_phy_side
  import cmp_pkg::*;
#(
  parameter int DESC_W      = 1 + CADDR_W + BEATS_W + 5,
  parameter int READ_QUEUE  = 64         // power of two
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  crossing_rst_n,
  input  logic                  ring_rst_n,

  // CROSSINGS
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [DESC_W-1:0]     desc_data,
  output logic [23:0]           beat_read_select,   // one-hot
  input  logic [BEAT_W-1:0]     beat_read_data,
  output logic                  rd_push_valid,
  output logic [BEAT_W-1:0]     rd_push_data,
  output logic                  write_done_push,

  // CHANNEL PORT
  output logic                  chan_cmd_valid,
  input  logic                  chan_cmd_ready,
  output logic                  chan_cmd_write,
  output logic [CADDR_W-1:0]    chan_cmd_addr,
  output logic [BEATS_W-1:0]    chan_cmd_beats,
  output logic                  chan_wr_valid,
  input  logic                  chan_wr_ready,
  output logic [BEAT_W-1:0]     chan_wr_data,
  input  logic                  chan_rd_valid,
  input  logic [BEAT_W-1:0]     chan_rd_data,
  output logic                  chan_rate,
  input  logic                  chan_rate_ack,

  // RATE CHANGE
  input  logic                  rate_target,
  output logic                  select_slow,
  input  logic                  fast_on,
  input  logic                  slow_on,
  output logic                  rate_current,
  output logic                  rate_changing,
  output logic                  switch_toggle,

  output logic                  busy
);

  // One command of four beats, or two of two beats, which is what a
  // full-rate stream needs to load one command while the last is sent.
  localparam int STAGE_BEATS = 4;
  localparam int STAGE_W     = $clog2(STAGE_BEATS);

  // DESCRIPTOR PREFETCH
  // The next descriptor waits in a register, so taking one from the FIFO
  // never depends on chan_cmd_ready in the same cycle.
  logic               desc_write;
  logic [CADDR_W-1:0] desc_addr;
  logic [BEATS_W-1:0] desc_beats;
  logic [4:0]         desc_start;
  logic               next_valid;
  logic               next_write;
  logic [CADDR_W-1:0] next_addr;
  logic [BEATS_W-1:0] next_beats;
  logic [4:0]         next_start;
  logic               take_desc;

  assign {desc_write, desc_addr, desc_beats, desc_start} = desc_data;

  // CURRENT COMMAND
  logic               current_valid;
  logic               current_write;
  logic [CADDR_W-1:0] current_addr;
  logic [BEATS_W-1:0] current_beats;
  logic [2:0]         current_loaded;
  logic               current_ready;
  logic               current_finish;
  logic               move_next;

  // BEAT STAGING
  logic [BEAT_W-1:0] stage_data [STAGE_BEATS];
  logic              stage_last [STAGE_BEATS];
  logic              stage_old [STAGE_BEATS];
  logic [STAGE_W:0]  load_ptr;
  logic [STAGE_W:0]  issue_ptr;
  logic [STAGE_W:0]  send_ptr;
  logic [STAGE_W:0]  keep_end;
  logic              stage_full;
  logic              beat_load;
  logic              load_last;
  logic              load_pending;
  logic [STAGE_W-1:0] load_slot;
  logic              load_slot_last;
  logic [BEAT_W-1:0] load_data;

  assign stage_full = ((load_ptr - send_ptr) == (STAGE_W + 1)'(STAGE_BEATS));
  assign beat_load  = current_valid && current_write && (current_loaded != current_beats) && !stage_full && crossing_rst_n;
  assign load_last  = (current_loaded == (current_beats - 3'd1));

  // A beat counts as loaded once it is read from the host-side store, even
  // in this cycle. It reaches its stage slot on the next edge, the same edge
  // on which cmd_valid can first rise, so it is in place before the handshake.
  assign current_ready = current_valid && (!current_write || (current_loaded == current_beats) || (beat_load && load_last));

  // ISSUE CONTROL
  typedef enum logic [1:0] {
    RATE_RUN,
    RATE_DRAIN,
    RATE_ACK,
    RATE_SWITCH
  } rate_state_t;

  rate_state_t rate_state;
  logic        stop_issue;
  logic        spare_valid;

  // A finished command goes to the port register, or to the spare behind it
  // while the port holds one, so this side never waits on chan_cmd_ready.
  assign stop_issue     = (rate_state != RATE_RUN) || (rate_target != rate_current);
  assign current_finish = current_ready && !spare_valid && !stop_issue && crossing_rst_n;
  assign move_next      = next_valid && (!current_valid || current_finish) && crossing_rst_n;
  assign take_desc      = desc_valid && !next_valid && crossing_rst_n;
  assign desc_ready     = take_desc;

  always_ff @(posedge clk) begin
    if (!rst_n || !crossing_rst_n) begin
      next_valid <= 1'b0;
    end else if (take_desc) begin
      next_valid <= 1'b1;
    end else if (move_next) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_desc) begin
      next_write <= desc_write;
      next_addr  <= desc_addr;
      next_beats <= desc_beats;
      next_start <= desc_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !crossing_rst_n) begin
      current_valid  <= 1'b0;
      current_loaded <= 3'd0;
    end else if (move_next) begin
      current_valid  <= 1'b1;
      current_loaded <= 3'd0;
    end else if (current_finish) begin
      current_valid  <= 1'b0;
      current_loaded <= 3'd0;
    end else if (beat_load) begin
      current_loaded <= current_loaded + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (move_next) begin
      current_write   <= next_write;
      current_addr    <= next_addr;
      current_beats   <= next_beats;
      beat_read_select <= 24'(1) << next_start;
    end else if (beat_load) begin
      beat_read_select <= {beat_read_select[22:0], beat_read_select[23]};
    end
  end

  // The host-side store is read into a plain register first, which ends the
  // crossing path there.
  always_ff @(posedge clk) begin
    load_data <= beat_read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending   <= 1'b0;
      load_slot      <= '0;
      load_slot_last <= 1'b0;
    end else begin
      load_pending   <= beat_load;
      load_slot      <= load_ptr[STAGE_W-1:0];
      load_slot_last <= load_last;
    end
  end

  // Beats sit in front of the port only once their command has been taken.
  // On a host reset the beats of the command shown on the port are kept and
  // marked old, and every beat behind them is dropped with the spare.
  logic               command_fire;
  logic               spare_write;
  logic [BEATS_W-1:0] spare_beats;
  logic [STAGE_W:0]   port_keep;

  assign port_keep = (chan_cmd_valid && chan_cmd_write) ? (STAGE_W + 1)'(chan_cmd_beats) : '0;
  assign keep_end  = issue_ptr + port_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ptr  <= '0;
      issue_ptr <= '0;
    end else begin
      if (!crossing_rst_n) begin
        load_ptr <= keep_end;
      end else if (beat_load) begin
        load_ptr <= load_ptr + 1'b1;
      end
      if (command_fire && chan_cmd_write) begin
        issue_ptr <= issue_ptr + (STAGE_W + 1)'(chan_cmd_beats);
      end
    end
  end

  for (genvar beat = 0; beat < STAGE_BEATS; beat++) begin : g_stage
    logic load_here;
    assign load_here = load_pending && (load_slot == STAGE_W'(beat));

    always_ff @(posedge clk) begin
      if (load_here) begin
        stage_data[beat] <= load_data;
        stage_last[beat] <= load_slot_last;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_old[beat] <= 1'b0;
      end else if (!crossing_rst_n) begin
        stage_old[beat] <= 1'b1;
      end else if (load_here) begin
        stage_old[beat] <= 1'b0;
      end
    end
  end

  // COMMAND PORT
  // chan_cmd_ready only enables the port register, its spare and the beat
  // issue pointer. The beats are issued on the handshake itself, because a
  // cycle more in the four-beat stage slows a stream of writes.
  logic [CADDR_W-1:0] spare_addr;
  logic               port_load;

  assign port_load    = !chan_cmd_valid || chan_cmd_ready;
  assign command_fire = chan_cmd_valid && chan_cmd_ready;

  // A host reset lets the command shown on the port complete and drops the
  // spare, which the PHY has not seen, so nothing issued before the reset
  // follows it.
  logic spare_drop;

  assign spare_drop = spare_valid && !crossing_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_cmd_valid <= 1'b0;
      spare_valid    <= 1'b0;
    end else begin
      if (port_load) begin
        chan_cmd_valid <= (spare_valid && crossing_rst_n) || current_finish;
      end
      if (port_load || !crossing_rst_n) begin
        spare_valid <= 1'b0;
      end else if (current_finish) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      if (spare_valid) begin
        chan_cmd_write <= spare_write;
        chan_cmd_addr  <= spare_addr;
        chan_cmd_beats <= spare_beats;
      end else begin
        chan_cmd_write <= current_write;
        chan_cmd_addr  <= current_addr;
        chan_cmd_beats <= current_beats;
      end
    end
    if (current_finish) begin
      spare_write <= current_write;
      spare_addr  <= current_addr;
      spare_beats <= current_beats;
    end
  end

  // WRITE BEATS
  logic send_beat;
  logic write_last;
  logic write_old;

  assign send_beat     = (!chan_wr_valid || chan_wr_ready) && (send_ptr != issue_ptr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chan_wr_valid <= 1'b0;
      send_ptr      <= '0;
      write_last    <= 1'b0;
      write_old     <= 1'b0;
    end else begin
      if (send_beat) begin
        chan_wr_valid <= 1'b1;
        send_ptr      <= send_ptr + 1'b1;
        write_last    <= stage_last[send_ptr[STAGE_W-1:0]];
        write_old     <= stage_old[send_ptr[STAGE_W-1:0]] || !crossing_rst_n;
      end else begin
        if (chan_wr_ready) begin
          chan_wr_valid <= 1'b0;
        end
        if (!crossing_rst_n) begin
          write_old <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_beat) begin
      chan_wr_data <= stage_data[send_ptr[STAGE_W-1:0]];
    end
  end

  // The completion is formed from registered copies of the port, a cycle
  // after the beat is taken.
  logic wr_ready_pin;
  logic wr_shown_valid;
  logic wr_shown_last;
  logic wr_shown_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ready_pin   <= 1'b0;
      wr_shown_valid <= 1'b0;
      wr_shown_last  <= 1'b0;
      wr_shown_old   <= 1'b0;
    end else begin
      wr_ready_pin   <= chan_wr_ready;
      wr_shown_valid <= chan_wr_valid;
      wr_shown_last  <= write_last;
      wr_shown_old   <= write_old || !crossing_rst_n;
    end
  end

  assign write_done_push = wr_shown_valid && wr_ready_pin && wr_shown_last && !wr_shown_old && crossing_rst_n;

  // READ BEATS
  // Reads return in command order. Each finished read is queued with its beat
  // count as it leaves for the port, and a host reset marks every queued read
  // old so its beats are dropped instead of being handed to the new host-side
  // state. A read dropped from the spare is the newest entry and leaves the
  // queue again. A beat lands in the pin registers and is classified and
  // pushed from there on the next edge.
  localparam int READ_W = $clog2(READ_QUEUE);

  logic [BEATS_W-1:0]  read_queue_beats [READ_QUEUE];
  logic                read_queue_old [READ_QUEUE];
  logic [READ_W:0]     read_head;
  logic [READ_W:0]     read_tail;
  logic [2:0]          read_arrived;
  logic                read_pending;
  logic                read_done;
  logic                read_push;
  logic                read_in_valid;
  logic [BEAT_W-1:0]   read_in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_valid <= 1'b0;
    end else begin
      read_in_valid <= chan_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_in_data <= chan_rd_data;
  end

  assign read_push    = current_finish && !current_write;
  assign read_pending = (read_head != read_tail);
  assign read_done    = read_in_valid && read_pending && (read_arrived == (read_queue_beats[read_head[READ_W-1:0]] - 3'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head    <= '0;
      read_tail    <= '0;
      read_arrived <= 3'd0;
    end else begin
      if (read_push) begin
        read_tail <= read_tail + 1'b1;
      end else if (spare_drop && !spare_write) begin
        read_tail <= read_tail - 1'b1;
      end
      if (read_done) begin
        read_head    <= read_head + 1'b1;
        read_arrived <= 3'd0;
      end else if (read_in_valid && read_pending) begin
        read_arrived <= read_arrived + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < READ_QUEUE; entry++) begin : g_read_queue
    logic push_here;
    assign push_here = read_push && (read_tail[READ_W-1:0] == READ_W'(entry));

    always_ff @(posedge clk) begin
      if (push_here) begin
        read_queue_beats[entry] <= current_beats;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_queue_old[entry] <= 1'b0;
      end else if (!crossing_rst_n) begin
        read_queue_old[entry] <= 1'b1;
      end else if (push_here) begin
        read_queue_old[entry] <= 1'b0;
      end
    end
  end

  assign rd_push_valid = read_in_valid && read_pending && !read_queue_old[read_head[READ_W-1:0]] && crossing_rst_n;
  assign rd_push_data  = read_in_data;

  // RATE CHANGE
  logic ack_synced;
  logic fast_on_synced;
  logic slow_on_synced;
  logic drained;
  logic switch_done;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (chan_rate_ack),
    .q     (ack_synced)
  );

  sync_2ff u_fast_on_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fast_on),
    .q     (fast_on_synced)
  );

  sync_2ff u_slow_on_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (slow_on),
    .q     (slow_on_synced)
  );

  assign drained     = !chan_cmd_valid && !spare_valid && !chan_wr_valid && (send_ptr == issue_ptr) && !read_pending && !read_in_valid;
  assign switch_done = select_slow ? (slow_on_synced && !fast_on_synced) : (fast_on_synced && !slow_on_synced);

  // rate_changing is a flop of its own because it crosses to the ring.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_state    <= RATE_RUN;
      rate_changing <= 1'b0;
      chan_rate     <= 1'b0;
      select_slow   <= 1'b0;
      rate_current  <= 1'b0;
    end else begin
      case (rate_state)
        RATE_RUN: begin
          if (rate_target != rate_current) begin
            rate_state    <= RATE_DRAIN;
            rate_changing <= 1'b1;
          end
        end
        RATE_DRAIN: begin
          if (rate_target == rate_current) begin
            rate_state    <= RATE_RUN;
            rate_changing <= 1'b0;
          end else if (drained) begin
            chan_rate  <= rate_target;
            rate_state <= RATE_ACK;
          end
        end
        RATE_ACK: begin
          if (ack_synced == chan_rate) begin
            select_slow <= chan_rate;
            rate_state  <= RATE_SWITCH;
          end
        end
        default: begin
          if (switch_done) begin
            rate_current  <= select_slow;
            rate_state    <= RATE_RUN;
            rate_changing <= 1'b0;
          end
        end
      endcase
    end
  end

  // Counted in the ring domain, so only a ring reset clears it.
  always_ff @(posedge clk) begin
    if (!ring_rst_n) begin
      switch_toggle <= 1'b0;
    end else if ((rate_state == RATE_SWITCH) && switch_done) begin
      switch_toggle <= !switch_toggle;
    end
  end

  // BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= desc_valid || next_valid || current_valid || load_pending || chan_cmd_valid || spare_valid || chan_wr_valid || wr_shown_valid || (load_ptr != send_ptr) || read_pending || read_in_valid || rate_changing || (rate_target != rate_current);
    end
  end

endmodule
