// Line sequencer: line operations in order, their channel commands and free-list traffic.
module line_seq
  import cmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_free,
  input  logic                  rst_n,
  input  logic                  port_rst_n,     // synchronized hrst_n ahead of rst_n

  // OPERATION QUEUE
  input  logic                  read_push,
  input  logic [LINE_IDX_W-1:0] read_line,
  input  logic                  write_push_valid,
  output logic                  write_push_ready,
  input  logic [LINE_IDX_W-1:0] write_line,
  input  logic [2:0]            write_entry,
  output logic                  op_space,

  // METADATA LOOKAHEAD
  output logic                  la_valid,
  output logic [3:0]            la_slot,
  output logic [LINE_IDX_W-1:0] la_line,
  input  logic                  la_take,
  input  logic                  op_meta_valid,
  input  logic [3:0]            op_meta_slot,
  input  logic [2:0]            op_meta_index,

  // METADATA CLIENT
  output logic [2:0]            meta_index,
  input  logic                  meta_ready,
  input  logic [7:0]            meta_fields,
  output logic [2:0]            next_index,
  input  logic                  next_known,
  input  logic [7:0]            next_fields,
  input  logic                  meta_clean,
  output logic                  update_valid,
  output logic [1:0]            update_field,
  output logic [1:0]            update_tag,
  output logic                  update_cmd_held,
  output logic                  cmd_taken,
  output logic                  done_valid,
  output logic                  force_valid,

  // WRITE MERGE
  output logic [7:0]            entry_select,
  input  logic [LINE_W-1:0]     entry_data,
  input  logic                  entry_full,
  input  logic                  entry_encoded,
  input  logic [1:0]            entry_tag,
  output logic [2:0]            next_entry,
  output logic [7:0]            head_select,
  input  logic [HALF_W-1:0]     head_payload,
  input  logic                  next_full,
  input  logic                  next_encoded,
  input  logic [1:0]            next_tag,
  output logic                  entry_encode,
  output logic                  entry_release,

  // READ RETURN
  output logic                  beat_push,
  output logic                  beat_pointer,
  input  logic                  beat_space,
  output logic                  line_push,
  output logic [1:0]            line_kind,
  output logic [1:0]            line_tag,
  output logic                  line_merge,
  input  logic                  line_space,
  input  logic [RAW_W:0]        raw_free,
  output logic [1:0]            raw_reserve,
  input  logic                  pointer_valid,
  input  logic [PTR_W-1:0]      pointer,
  output logic                  pointer_take,

  // FREE LIST
  output logic                  free_req_valid,
  input  logic                  free_req_ready,
  output logic                  free_req_release,
  output logic [PTR_W-1:0]      free_req_ptr,
  input  logic                  free_rsp_valid,
  input  logic [PTR_W-1:0]      free_rsp_ptr,
  output logic                  free_rsp_seen,
  output logic                  free_rsp_held,

  // CHANNEL SEQUENCER
  output logic                  lc_cmd_valid,
  input  logic                  lc_cmd_ready,
  output logic                  lc_cmd_write,
  output logic [CADDR_W-1:0]    lc_cmd_addr,
  output logic [BEATS_W-1:0]    lc_cmd_beats,
  output logic [LINE_W-1:0]     lc_cmd_data,

  output logic                  ev_line_written,
  output logic                  ev_fallback_move,
  output logic                  busy
);

  localparam int SLOTS = 16;

  localparam logic [1:0] KIND_ZERO = 2'd0;
  localparam logic [1:0] KIND_COMP = 2'd1;
  localparam logic [1:0] KIND_FALL = 2'd2;

  typedef enum logic [2:0] {
    ST_EVAL,
    ST_POINTER,
    ST_ENCODE,
    ST_ALLOC,
    ST_FALLBACK,
    ST_SLOT,
    ST_RELEASE
  } state_t;

  // OPERATION QUEUE
  logic                  op_write [SLOTS];
  logic [LINE_IDX_W-1:0] op_line  [SLOTS];
  logic [2:0]            op_entry [SLOTS];
  logic [2:0]            op_meta  [SLOTS];
  logic [SLOTS-1:0]      op_meta_ok;
  logic [4:0]            head;
  logic [4:0]            tail;
  logic [4:0]            look;
  logic                  push;
  logic                  head_ready;
  logic                  cur_load;
  logic [4:0]            used_next;

  // Flushes go ahead of reads, and the host port holds a read while one waits.
  assign write_push_ready = op_space;
  assign push             = read_push | (write_push_valid & write_push_ready);

  // An operation enters the queue from a register, so the host port's accept
  // decision and the flush choice never reach the slot enables. The space
  // flag keeps one slot back for the operation in that register.
  logic                  in_valid;
  logic                  in_write;
  logic [LINE_IDX_W-1:0] in_line;
  logic [2:0]            in_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    in_write <= write_push_valid;
    in_line  <= write_push_valid ? write_line : read_line;
    in_entry <= write_entry;
  end

  assign used_next = (tail - head) + {4'b0, in_valid} - {4'b0, cur_load};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      look       <= '0;
      op_space   <= 1'b0;
      op_meta_ok <= '0;
    end else begin
      op_space <= (used_next < 5'(SLOTS - 1));
      if (in_valid) begin
        tail <= tail + 1'b1;
      end
      if (cur_load) begin
        head <= head + 1'b1;
      end
      if (la_take) begin
        look <= look + 1'b1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (in_valid && tail[3:0] == s[3:0]) begin
          op_meta_ok[s] <= 1'b0;
        end else if (op_meta_valid && op_meta_slot == s[3:0]) begin
          op_meta_ok[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      op_write[tail[3:0]] <= in_write;
      op_line[tail[3:0]]  <= in_line;
      op_entry[tail[3:0]] <= in_entry;
    end
    if (op_meta_valid) begin
      op_meta[op_meta_slot] <= op_meta_index;
    end
  end

  assign la_valid = (look != tail);
  assign la_slot  = look[3:0];
  assign la_line  = op_line[look[3:0]];

  assign head_ready = (head != tail) & op_meta_ok[head[3:0]];

  // CURRENT OPERATION
  logic                  cur_valid;
  logic                  cur_write;
  logic [LINE_IDX_W-1:0] cur_line;
  logic [2:0]            cur_meta;
  state_t                state;
  logic                  ptr_known;
  logic [PTR_W-1:0]      old_ptr;
  logic [PTR_W-1:0]      new_ptr;
  logic                  done;

  assign cur_load = head_ready & (~cur_valid | done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else if (cur_load) begin
      cur_valid <= 1'b1;
    end else if (done) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_load) begin
      cur_write <= op_write[head[3:0]];
      cur_line  <= op_line[head[3:0]];
      cur_meta  <= op_meta[head[3:0]];
    end
  end

  assign meta_index = cur_meta;
  assign next_entry = op_entry[head[3:0]];

  // ENTRY STATE
  // The entry's flags are registered with the operation and refreshed each
  // cycle, so the decision starts from flops.
  logic       cur_full;
  logic       cur_encoded;
  logic [1:0] cur_tag;
  logic [7:0] cur_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_full    <= 1'b0;
      cur_encoded <= 1'b0;
      cur_select  <= '0;
    end else if (cur_load) begin
      cur_full    <= next_full;
      cur_encoded <= next_encoded;
      cur_select  <= 8'b1 << next_entry;
    end else begin
      cur_full    <= entry_full;
      cur_encoded <= entry_encoded;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_load) begin
      cur_tag <= next_tag;
    end else begin
      cur_tag <= entry_tag;
    end
  end

  assign entry_select = cur_select;

  // OLD TAG
  // The tag is read as the operation loads, so the decision starts from a
  // register. An update of the same field in that cycle is taken directly.
  logic [1:0]            head_field;
  logic [1:0]            head_old;
  logic                  head_same;
  logic [1:0]            cur_old;
  logic                  cur_ready;

  assign next_index = op_meta[head[3:0]];
  assign head_field = op_line[head[3:0]][1:0];
  assign head_same  = update_valid & (next_index == cur_meta) & (head_field == cur_line[1:0]);
  assign head_old   = head_same ? update_tag : next_fields[2*head_field +: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_ready <= 1'b0;
    end else if (cur_load) begin
      cur_ready <= next_known;
    end else begin
      cur_ready <= meta_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_load) begin
      cur_old <= head_old;
    end else begin
      cur_old <= meta_fields[2*cur_line[1:0] +: 2];
    end
  end

  // ENTRY DATA
  // The current entry's line is registered beside the merge buffer before the
  // command register takes it, which splits the long select and wire between
  // them. The copy lags a new operation by one cycle, so a full-line write
  // command waits for data_fresh. Changes to the entry while it is current
  // lag their flags by the same cycle.
  logic [LINE_W-1:0] entry_held;
  logic              data_fresh;

  always_ff @(posedge clk) begin
    entry_held <= entry_data;
  end

  // The payload half of the head operation's entry is registered the same
  // way, so a compressible write loads its command in the first cycle of its
  // operation. An operation is pushed at least two cycles before it loads,
  // because its metadata flag is cleared on the push, so its entry number is
  // in place when head_select is formed. The select has no reset, which
  // keeps it off the reset net. It is formed again every cycle, and only a
  // loading operation reads the payload behind it.
  logic [3:0]        head_following;
  logic [HALF_W-1:0] head_held;

  assign head_following = head[3:0] + 4'd1;

  always_ff @(posedge clk) begin
    if (cur_load) begin
      head_select <= 8'b1 << op_entry[head_following];
    end else begin
      head_select <= 8'b1 << op_entry[head[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    head_held <= head_payload;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_fresh <= 1'b0;
    end else begin
      data_fresh <= ~cur_load;
    end
  end

  // COMMAND DECISION
  logic [1:0] old_tag;
  logic [1:0] new_tag;
  logic       eval;
  logic       cmd_free;
  logic       cmd_load;
  logic       cmd_write_next;
  logic [1:0] cmd_region;
  logic [2:0] cmd_beats_next;
  logic       free_in_valid;
  logic       free_in_ready;
  logic       free_in_release;
  logic       free_rsp_out_valid;
  logic [PTR_W-1:0] free_rsp_out_ptr;
  logic       free_rsp_pop;
  state_t     state_next;

  assign old_tag  = cur_old;
  assign new_tag  = cur_tag;
  assign eval     = cur_valid & (state == ST_EVAL) & cur_ready;
  assign cmd_free = ~lc_cmd_valid | lc_cmd_ready;

  always_comb begin
    state_next      = state;
    done            = 1'b0;
    cmd_load        = 1'b0;
    cmd_write_next  = 1'b0;
    cmd_region      = REGION_SLOT;
    cmd_beats_next  = 3'd2;
    beat_push       = 1'b0;
    beat_pointer    = 1'b0;
    line_push       = 1'b0;
    line_kind       = KIND_COMP;
    line_tag        = old_tag;
    line_merge      = cur_write;
    raw_reserve     = 2'd0;
    update_valid    = 1'b0;
    update_cmd_held = 1'b0;
    force_valid     = 1'b0;
    entry_encode    = 1'b0;
    pointer_take    = 1'b0;
    free_in_valid   = 1'b0;
    free_in_release = 1'b0;
    free_rsp_pop    = 1'b0;

    case (state)
      ST_EVAL: begin
        if (eval && !cur_write) begin
          // LINE READ
          if (old_tag == TAG_ZERO) begin
            if (line_space) begin
              line_push = 1'b1;
              line_kind = KIND_ZERO;
              done      = 1'b1;
            end
          end else if (old_tag != TAG_FALLBACK) begin
            if (cmd_free && beat_space && line_space && raw_free != '0) begin
              cmd_load    = 1'b1;
              beat_push   = 1'b1;
              line_push   = 1'b1;
              raw_reserve = 2'd1;
              done        = 1'b1;
            end
          end else if (!ptr_known) begin
            if (cmd_free && beat_space) begin
              cmd_load       = 1'b1;
              cmd_beats_next = 3'd1;
              beat_push      = 1'b1;
              beat_pointer   = 1'b1;
              state_next     = ST_POINTER;
            end
          end else begin
            if (cmd_free && beat_space && line_space && raw_free > (RAW_W + 1)'(1)) begin
              cmd_load       = 1'b1;
              cmd_region     = REGION_FALLBACK;
              cmd_beats_next = 3'd4;
              beat_push      = 1'b1;
              line_push      = 1'b1;
              line_kind      = KIND_FALL;
              raw_reserve    = 2'd2;
              done           = 1'b1;
            end
          end
        end else if (eval) begin
          // LINE WRITE
          if (old_tag == TAG_FALLBACK && !ptr_known) begin
            if (cmd_free && beat_space) begin
              cmd_load       = 1'b1;
              cmd_beats_next = 3'd1;
              beat_push      = 1'b1;
              beat_pointer   = 1'b1;
              state_next     = ST_POINTER;
            end
          end else if (!cur_full) begin
            // Partial line: merge the old line, then encode.
            if (old_tag == TAG_ZERO) begin
              entry_encode = 1'b1;
              state_next   = ST_ENCODE;
            end else if (old_tag != TAG_FALLBACK) begin
              if (cmd_free && beat_space && line_space && raw_free != '0) begin
                cmd_load    = 1'b1;
                beat_push   = 1'b1;
                line_push   = 1'b1;
                raw_reserve = 2'd1;
                state_next  = ST_ENCODE;
              end
            end else begin
              if (cmd_free && beat_space && line_space && raw_free > (RAW_W + 1)'(1)) begin
                cmd_load       = 1'b1;
                cmd_region     = REGION_FALLBACK;
                cmd_beats_next = 3'd4;
                beat_push      = 1'b1;
                line_push      = 1'b1;
                line_kind      = KIND_FALL;
                raw_reserve    = 2'd2;
                state_next     = ST_ENCODE;
              end
            end
          end else if (cur_encoded) begin
            if (old_tag != TAG_FALLBACK) begin
              if (new_tag == TAG_ZERO) begin
                update_valid = 1'b1;
                done         = 1'b1;
              end else if (new_tag != TAG_FALLBACK) begin
                if (cmd_free) begin
                  cmd_load        = 1'b1;
                  cmd_write_next  = 1'b1;
                  update_valid    = 1'b1;
                  update_cmd_held = 1'b1;
                  done            = 1'b1;
                end
              end else begin
                if (free_in_ready) begin
                  free_in_valid = 1'b1;
                  state_next    = ST_ALLOC;
                end
              end
            end else begin
              if (new_tag == TAG_FALLBACK) begin
                if (cmd_free && data_fresh) begin
                  cmd_load        = 1'b1;
                  cmd_write_next  = 1'b1;
                  cmd_region      = REGION_FALLBACK;
                  cmd_beats_next  = 3'd4;
                  update_valid    = 1'b1;
                  update_cmd_held = 1'b1;
                  done            = 1'b1;
                end
              end else if (new_tag == TAG_ZERO) begin
                update_valid = 1'b1;
                force_valid  = 1'b1;
                state_next   = ST_RELEASE;
              end else begin
                if (cmd_free) begin
                  cmd_load        = 1'b1;
                  cmd_write_next  = 1'b1;
                  update_valid    = 1'b1;
                  update_cmd_held = 1'b1;
                  force_valid     = 1'b1;
                  state_next      = ST_RELEASE;
                end
              end
            end
          end
        end
      end

      ST_POINTER: begin
        if (pointer_valid) begin
          pointer_take = 1'b1;
          state_next   = ST_EVAL;
        end
      end

      ST_ENCODE: begin
        if (cur_encoded) begin
          state_next = ST_EVAL;
        end
      end

      ST_ALLOC: begin
        if (free_rsp_out_valid) begin
          free_rsp_pop = 1'b1;
          state_next   = ST_FALLBACK;
        end
      end

      ST_FALLBACK: begin
        if (cmd_free) begin
          cmd_load       = 1'b1;
          cmd_write_next = 1'b1;
          cmd_region     = REGION_FALLBACK;
          cmd_beats_next = 3'd4;
          state_next     = ST_SLOT;
        end
      end

      ST_SLOT: begin
        if (cmd_free) begin
          cmd_load        = 1'b1;
          cmd_write_next  = 1'b1;
          cmd_beats_next  = 3'd1;
          update_valid    = 1'b1;
          update_cmd_held = 1'b1;
          done            = 1'b1;
          state_next      = ST_EVAL;
        end
      end

      ST_RELEASE: begin
        force_valid = 1'b1;
        if (meta_clean && free_in_ready) begin
          free_in_valid   = 1'b1;
          free_in_release = 1'b1;
          done            = 1'b1;
          state_next      = ST_EVAL;
        end
      end

      default: begin
        state_next = ST_EVAL;
      end
    endcase
  end

  assign update_field  = cur_line[1:0];
  assign update_tag    = (state == ST_SLOT) ? TAG_FALLBACK : new_tag;
  assign done_valid    = done;
  assign entry_release = done & cur_write;
  assign cmd_taken     = lc_cmd_valid & lc_cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= ST_EVAL;
      ptr_known <= 1'b0;
    end else begin
      state <= state_next;
      if (done) begin
        ptr_known <= 1'b0;
      end else if (pointer_take) begin
        ptr_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_take) begin
      old_ptr <= pointer;
    end
    if (free_rsp_pop) begin
      new_ptr <= free_rsp_out_ptr;
    end
  end

  // COMMAND REGISTER
  logic [PTR_W-1:0] fallback_ptr;

  assign fallback_ptr = (state == ST_FALLBACK) ? new_ptr : old_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lc_cmd_valid <= 1'b0;
    end else if (cmd_free) begin
      lc_cmd_valid <= cmd_load;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_load) begin
      lc_cmd_write <= cmd_write_next;
      lc_cmd_beats <= cmd_beats_next;
      if (cmd_region == REGION_FALLBACK) begin
        lc_cmd_addr <= {REGION_FALLBACK, 1'b0, fallback_ptr, 1'b0};
      end else begin
        lc_cmd_addr <= {REGION_SLOT, cur_line};
      end
    end
  end

  // The data register loads whenever the command register is free, and its
  // source follows from registered state alone. Only the valid bit waits for
  // the decision.
  always_ff @(posedge clk) begin
    if (cmd_free) begin
      if (state == ST_SLOT) begin
        lc_cmd_data <= {{(LINE_W-PTR_W){1'b0}}, new_ptr};
      end else if (state == ST_EVAL && (cur_tag == TAG_BASE || cur_tag == TAG_PLANE) && !data_fresh) begin
        lc_cmd_data <= {{HALF_W{1'b0}}, head_held};
      end else if (state == ST_EVAL && (cur_tag == TAG_BASE || cur_tag == TAG_PLANE)) begin
        lc_cmd_data <= {{HALF_W{1'b0}}, entry_held[HALF_W-1:0]};
      end else begin
        lc_cmd_data <= entry_held;
      end
    end
  end

  // FREE LIST PORT
  logic [PTR_W:0] free_out_data;
  logic           free_idle;
  logic           free_rsp_ready_unused;

  out_stage #(.WIDTH(PTR_W + 1)) u_free_request (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .in_valid   (free_in_valid),
    .in_ready   (free_in_ready),
    .in_data    ({free_in_release, old_ptr}),
    .out_valid  (free_req_valid),
    .out_ready  (free_req_ready),
    .out_data   (free_out_data),
    .idle       (free_idle)
  );

  assign free_req_release = free_out_data[PTR_W];
  assign free_req_ptr     = free_out_data[PTR_W-1:0];

  logic             free_taken_unused;
  logic [PTR_W-1:0] free_taken_data_unused;

  port_fifo #(.WIDTH(PTR_W), .DEPTH(2), .PTR_W(1), .STROBE(1'b1)) u_free_response (
    .clk_free    (clk_free),
    .clk         (clk),
    .clk_capture (clk_free),
    .rst_n       (rst_n),
    .in_valid    (free_rsp_valid),
    .in_data     (free_rsp_ptr),
    .in_allow    (1'b1),
    .in_ready    (free_rsp_ready_unused),
    .seen        (free_rsp_seen),
    .held        (free_rsp_held),
    .taken       (free_taken_unused),
    .taken_data  (free_taken_data_unused),
    .out_valid   (free_rsp_out_valid),
    .out_data    (free_rsp_out_ptr),
    .out_pop     (free_rsp_pop)
  );

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_line_written  <= 1'b0;
      ev_fallback_move <= 1'b0;
    end else begin
      ev_line_written  <= update_valid;
      ev_fallback_move <= update_valid & ((old_tag == TAG_FALLBACK) != (update_tag == TAG_FALLBACK));
    end
  end

  assign busy = in_valid | (head != tail) | cur_valid | lc_cmd_valid | ~free_idle | free_rsp_out_valid;

endmodule
