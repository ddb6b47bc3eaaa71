// Host-clock core of a channel partition: host port, write merge, codecs, metadata and line sequencing.
module part_core
  import cmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_free,
  input  logic                  port_rst_n,     // synchronized hrst_n, for the port handshake flops
  input  logic [5:0]            rst_n,          // its register copies, one a unit group
  input  logic                  gate_open_next, // the next edge reaches clk
  input  logic [2:0]            part_id,

  // HOST LINK
  input  logic                  host_req_valid,
  output logic                  host_req_ready,
  input  logic                  host_req_write,
  input  logic [ADDR_W-1:0]     host_req_addr,
  input  logic [HALF_W-1:0]     host_req_data,
  input  logic [MASK_W-1:0]     host_req_mask,
  output logic                  host_rsp_valid,
  input  logic                  host_rsp_ready,
  output logic [HALF_W-1:0]     host_rsp_data,

  // METADATA LOOKUPS
  output logic                  meta_req_valid,
  input  logic                  meta_req_ready,
  output logic                  meta_req_write,
  output logic [WORD_W-1:0]     meta_req_word,
  output logic [META_ID_W-1:0]  meta_req_id,
  output logic [7:0]            meta_req_fields,
  output logic [3:0]            meta_req_mask,
  input  logic                  meta_rsp_valid,
  input  logic [META_ID_W-1:0]  meta_rsp_id,
  input  logic [7:0]            meta_rsp_fields,

  // FREE LIST
  output logic                  free_req_valid,
  input  logic                  free_req_ready,
  output logic                  free_req_release,
  output logic [PTR_W-1:0]      free_req_ptr,
  input  logic                  free_rsp_valid,
  input  logic [PTR_W-1:0]      free_rsp_ptr,

  // CHANNEL SEQUENCER
  output logic                  lc_cmd_valid,
  input  logic                  lc_cmd_ready,
  output logic                  lc_cmd_write,
  output logic [CADDR_W-1:0]    lc_cmd_addr,
  output logic [BEATS_W-1:0]    lc_cmd_beats,
  output logic [LINE_W-1:0]     lc_cmd_data,
  input  logic                  lc_rd_valid,
  input  logic [BEAT_W-1:0]     lc_rd_data,
  input  logic                  lc_rd_last,

  // GATING AND EVENTS
  output logic                  busy,
  output logic                  wake,
  output logic                  ev_line_written,
  output logic                  ev_line_read,
  output logic                  ev_fallback_move
);

  // RESET COPIES
  logic host_rst_n;
  logic merge_rst_n;
  logic meta_rst_n;
  logic line_rst_n;
  logic return_rst_n;
  logic buffer_rst_n;

  assign host_rst_n   = rst_n[0];
  assign merge_rst_n  = rst_n[1];
  assign meta_rst_n   = rst_n[2];
  assign line_rst_n   = rst_n[3];
  assign return_rst_n = rst_n[4];
  assign buffer_rst_n = rst_n[5];

  // CHANNEL NUMBER
  // part_id is a static strap. It is registered once, so the word offset
  // adders start from flops and not from the port.
  logic [2:0] channel;

  always_ff @(posedge clk) begin
    channel <= part_id;
  end

  // HOST PORT
  logic                  req_valid;
  logic                  req_write;
  logic [LINE_IDX_W-1:0] req_line;
  logic                  req_half;
  logic                  req_half_n;
  logic [HALF_W-1:0]     req_data;
  logic [63:0]           req_bytes;
  logic                  head_load;
  logic [LINE_IDX_W-1:0] head_line;
  logic                  head_slot;
  logic                  head_same;
  logic                  next_slot;
  logic                  slots_same;
  logic                  write_enable;
  logic                  force_flush;
  logic                  write_accept;
  logic                  merge_hit;
  logic                  merge_half_full;
  logic                  direct_take;
  logic [HALF_W-1:0]     direct_data;
  logic                  flush_valid;
  logic                  hint_valid;
  logic [WORD_W-1:0]     hint_word;
  logic                  hit_recent;
  logic                  hit_older;
  logic                  fetch_push;
  logic                  invalidate;
  logic                  line_ready;
  logic                  next_none;
  logic                  next_reuse;
  logic                  next_back;
  logic                  next_half;
  logic [HALF_W-1:0]     out_data;
  logic                  out_consume;
  logic                  op_space;
  logic                  read_push;
  logic [LINE_IDX_W-1:0] read_line;
  logic                  req_seen;
  logic                  req_held;
  logic                  host_busy;

  host_port u_host_port (
    .clk             (clk),
    .clk_free        (clk_free),
    .rst_n           (host_rst_n),
    .port_rst_n      (port_rst_n),
    .gate_open_next  (gate_open_next),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_write  (host_req_write),
    .host_req_addr   (host_req_addr),
    .host_req_data   (host_req_data),
    .host_req_mask   (host_req_mask),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_data   (host_rsp_data),
    .req_seen        (req_seen),
    .req_held        (req_held),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_line        (req_line),
    .req_half        (req_half),
    .req_half_n      (req_half_n),
    .req_data        (req_data),
    .req_bytes       (req_bytes),
    .head_load       (head_load),
    .head_line       (head_line),
    .head_slot       (head_slot),
    .head_same       (head_same),
    .next_slot       (next_slot),
    .slots_same      (slots_same),
    .write_enable    (write_enable),
    .force_flush     (force_flush),
    .write_accept    (write_accept),
    .merge_hit       (merge_hit),
    .merge_half_full (merge_half_full),
    .direct_take     (direct_take),
    .direct_data     (direct_data),
    .flush_waiting   (flush_valid),
    .channel         (channel),
    .hint_valid      (hint_valid),
    .hint_word       (hint_word),
    .hit_recent      (hit_recent),
    .hit_older       (hit_older),
    .fetch_push      (fetch_push),
    .invalidate      (invalidate),
    .line_ready      (line_ready),
    .next_none       (next_none),
    .next_reuse      (next_reuse),
    .next_back       (next_back),
    .next_half       (next_half),
    .out_data        (out_data),
    .out_consume     (out_consume),
    .op_space        (op_space),
    .read_push       (read_push),
    .read_line       (read_line),
    .busy            (host_busy)
  );

  // WRITE MERGE
  logic                  flush_ready;
  logic [LINE_IDX_W-1:0] flush_line;
  logic [2:0]            flush_entry;
  logic                  enc_valid;
  logic [LINE_W-1:0]     enc_line;
  logic [2:0]            enc_user;
  logic                  res_valid;
  logic [1:0]            res_tag;
  logic [HALF_W-1:0]     res_payload;
  logic [2:0]            res_user;
  logic [7:0]            seq_select;
  logic [LINE_W-1:0]     seq_data;
  logic                  seq_full;
  logic                  seq_encoded;
  logic [1:0]            seq_tag;
  logic [2:0]            next_entry;
  logic [7:0]            head_select;
  logic [HALF_W-1:0]     head_payload;
  logic                  next_full;
  logic                  next_encoded;
  logic [1:0]            next_tag;
  logic                  seq_encode;
  logic                  seq_release;
  logic                  merge_valid;
  logic [1:0]            merge_halves;
  logic                  merge_last;
  logic [LINE_W-1:0]     merge_line;
  logic                  merge_busy;

  write_merge u_write_merge (
    .clk             (clk),
    .rst_n           (merge_rst_n),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_line        (req_line),
    .req_half        (req_half),
    .req_half_n      (req_half_n),
    .req_data        (req_data),
    .req_bytes       (req_bytes),
    .head_load       (head_load),
    .head_line       (head_line),
    .head_slot       (head_slot),
    .head_same       (head_same),
    .next_slot       (next_slot),
    .slots_same      (slots_same),
    .write_enable    (write_enable),
    .write_accept    (write_accept),
    .hit             (merge_hit),
    .hit_half_full   (merge_half_full),
    .direct_take     (direct_take),
    .direct_data     (direct_data),
    .force_flush     (force_flush),
    .op_valid        (flush_valid),
    .op_ready        (flush_ready),
    .op_line         (flush_line),
    .op_entry        (flush_entry),
    .enc_valid       (enc_valid),
    .enc_line        (enc_line),
    .enc_user        (enc_user),
    .res_valid       (res_valid),
    .res_tag         (res_tag),
    .res_payload     (res_payload),
    .res_user        (res_user),
    .seq_select      (seq_select),
    .seq_data        (seq_data),
    .seq_full        (seq_full),
    .seq_encoded     (seq_encoded),
    .seq_tag         (seq_tag),
    .next_entry      (next_entry),
    .head_select     (head_select),
    .head_payload    (head_payload),
    .next_full       (next_full),
    .next_encoded    (next_encoded),
    .next_tag        (next_tag),
    .seq_encode      (seq_encode),
    .merge_valid     (merge_valid),
    .merge_halves    (merge_halves),
    .merge_last      (merge_last),
    .merge_line      (merge_line),
    .seq_release     (seq_release),
    .busy            (merge_busy)
  );

  // PIPELINE RESET
  // The encoders, the fit check and the decoder take the reset from local
  // registers, one edge behind the copies of the units that feed them.
  // Nothing enters them in the first cycle after a reset, and what they
  // deliver in the first cycle of one meets units that are already in reset.
  logic encode_rst_n;
  logic decode_rst;

  always_ff @(posedge clk) begin
    encode_rst_n <= merge_rst_n;
    decode_rst   <= ~return_rst_n;
  end

  // ENCODERS
  logic              bd_valid;
  logic              bd_fits;
  logic              bd_zero;
  logic [HALF_W-1:0] bd_payload;
  logic [2:0]        bd_user;
  logic              bp_valid;
  logic              bp_fits;
  logic [HALF_W-1:0] bp_payload;
  logic [2:0]        bp_user;

  enc_base_delta #(.USER_W(3)) u_enc_base_delta (
    .clk         (clk),
    .rst_n       (encode_rst_n),
    .in_valid    (enc_valid),
    .in_line     (enc_line),
    .in_user     (enc_user),
    .out_valid   (bd_valid),
    .out_fits    (bd_fits),
    .out_zero    (bd_zero),
    .out_payload (bd_payload),
    .out_user    (bd_user)
  );

  enc_bit_plane #(.USER_W(3)) u_enc_bit_plane (
    .clk         (clk),
    .rst_n       (encode_rst_n),
    .in_valid    (enc_valid),
    .in_line     (enc_line),
    .in_user     (enc_user),
    .out_valid   (bp_valid),
    .out_fits    (bp_fits),
    .out_payload (bp_payload),
    .out_user    (bp_user)
  );

  fit_check #(.USER_W(3)) u_fit_check (
    .clk           (clk),
    .rst_n         (encode_rst_n),
    .in_valid      (bd_valid),
    .in_zero       (bd_zero),
    .in_bd_fits    (bd_fits),
    .in_bd_payload (bd_payload),
    .in_bp_fits    (bp_fits),
    .in_bp_payload (bp_payload),
    .in_user       (bd_user),
    .out_valid     (res_valid),
    .out_tag       (res_tag),
    .out_payload   (res_payload),
    .out_user      (res_user)
  );

  // METADATA CLIENT
  logic                  la_valid;
  logic [3:0]            la_slot;
  logic [LINE_IDX_W-1:0] la_line;
  logic                  la_take;
  logic                  op_meta_valid;
  logic [3:0]            op_meta_slot;
  logic [2:0]            op_meta_index;
  logic [2:0]            meta_index;
  logic                  meta_ready;
  logic [7:0]            meta_fields;
  logic [2:0]            next_index;
  logic                  next_known;
  logic [7:0]            next_fields;
  logic                  meta_clean;
  logic                  update_valid;
  logic [1:0]            update_field;
  logic [1:0]            update_tag;
  logic                  update_cmd_held;
  logic                  cmd_taken;
  logic                  done_valid;
  logic                  force_valid;
  logic                  meta_rsp_seen;
  logic                  meta_rsp_held;
  logic                  meta_busy;

  meta_client u_meta_client (
    .clk             (clk),
    .clk_free        (clk_free),
    .rst_n           (meta_rst_n),
    .port_rst_n      (port_rst_n),
    .part_id         (channel),
    .meta_req_valid  (meta_req_valid),
    .meta_req_ready  (meta_req_ready),
    .meta_req_write  (meta_req_write),
    .meta_req_word   (meta_req_word),
    .meta_req_id     (meta_req_id),
    .meta_req_fields (meta_req_fields),
    .meta_req_mask   (meta_req_mask),
    .meta_rsp_valid  (meta_rsp_valid),
    .meta_rsp_id     (meta_rsp_id),
    .meta_rsp_fields (meta_rsp_fields),
    .rsp_seen        (meta_rsp_seen),
    .rsp_held        (meta_rsp_held),
    .la_valid        (la_valid),
    .la_slot         (la_slot),
    .la_line         (la_line),
    .la_take         (la_take),
    .hint_valid      (hint_valid),
    .hint_word       (hint_word),
    .op_meta_valid   (op_meta_valid),
    .op_meta_slot    (op_meta_slot),
    .op_meta_index   (op_meta_index),
    .seq_index       (meta_index),
    .seq_ready       (meta_ready),
    .seq_fields      (meta_fields),
    .next_index      (next_index),
    .next_known      (next_known),
    .next_fields     (next_fields),
    .seq_clean       (meta_clean),
    .update_valid    (update_valid),
    .update_field    (update_field),
    .update_tag      (update_tag),
    .update_cmd_held (update_cmd_held),
    .cmd_taken       (cmd_taken),
    .done_valid      (done_valid),
    .force_valid     (force_valid),
    .busy            (meta_busy)
  );

  // LINE SEQUENCER
  logic              beat_push;
  logic              beat_pointer;
  logic              beat_space;
  logic              line_push;
  logic [1:0]        line_kind;
  logic [1:0]        line_tag;
  logic              line_merge;
  logic              line_space;
  logic [RAW_W:0]    raw_free;
  logic [1:0]        raw_reserve;
  logic              pointer_valid;
  logic [PTR_W-1:0]  pointer;
  logic              pointer_take;
  logic              free_rsp_seen;
  logic              free_rsp_held;
  logic              seq_busy;
  logic              written_pulse;
  logic              move_pulse;

  line_seq u_line_seq (
    .clk              (clk),
    .clk_free         (clk_free),
    .rst_n            (line_rst_n),
    .port_rst_n       (port_rst_n),
    .read_push        (read_push),
    .read_line        (read_line),
    .write_push_valid (flush_valid),
    .write_push_ready (flush_ready),
    .write_line       (flush_line),
    .write_entry      (flush_entry),
    .op_space         (op_space),
    .la_valid         (la_valid),
    .la_slot          (la_slot),
    .la_line          (la_line),
    .la_take          (la_take),
    .op_meta_valid    (op_meta_valid),
    .op_meta_slot     (op_meta_slot),
    .op_meta_index    (op_meta_index),
    .meta_index       (meta_index),
    .meta_ready       (meta_ready),
    .meta_fields      (meta_fields),
    .next_index       (next_index),
    .next_known       (next_known),
    .next_fields      (next_fields),
    .meta_clean       (meta_clean),
    .update_valid     (update_valid),
    .update_field     (update_field),
    .update_tag       (update_tag),
    .update_cmd_held  (update_cmd_held),
    .cmd_taken        (cmd_taken),
    .done_valid       (done_valid),
    .force_valid      (force_valid),
    .entry_select     (seq_select),
    .entry_data       (seq_data),
    .entry_full       (seq_full),
    .entry_encoded    (seq_encoded),
    .entry_tag        (seq_tag),
    .next_entry       (next_entry),
    .head_select      (head_select),
    .head_payload     (head_payload),
    .next_full        (next_full),
    .next_encoded     (next_encoded),
    .next_tag         (next_tag),
    .entry_encode     (seq_encode),
    .entry_release    (seq_release),
    .beat_push        (beat_push),
    .beat_pointer     (beat_pointer),
    .beat_space       (beat_space),
    .line_push        (line_push),
    .line_kind        (line_kind),
    .line_tag         (line_tag),
    .line_merge       (line_merge),
    .line_space       (line_space),
    .raw_free         (raw_free),
    .raw_reserve      (raw_reserve),
    .pointer_valid    (pointer_valid),
    .pointer          (pointer),
    .pointer_take     (pointer_take),
    .free_req_valid   (free_req_valid),
    .free_req_ready   (free_req_ready),
    .free_req_release (free_req_release),
    .free_req_ptr     (free_req_ptr),
    .free_rsp_valid   (free_rsp_valid),
    .free_rsp_ptr     (free_rsp_ptr),
    .free_rsp_seen    (free_rsp_seen),
    .free_rsp_held    (free_rsp_held),
    .lc_cmd_valid     (lc_cmd_valid),
    .lc_cmd_ready     (lc_cmd_ready),
    .lc_cmd_write     (lc_cmd_write),
    .lc_cmd_addr      (lc_cmd_addr),
    .lc_cmd_beats     (lc_cmd_beats),
    .lc_cmd_data      (lc_cmd_data),
    .ev_line_written  (written_pulse),
    .ev_fallback_move (move_pulse),
    .busy             (seq_busy)
  );

  // READ RETURN AND DECODER
  logic              dec_valid;
  logic [1:0]        dec_tag;
  logic [HALF_W-1:0] dec_payload;
  logic              dec_user;
  logic              dec_out_valid;
  logic [LINE_W-1:0] dec_out_line;
  logic              dec_next_valid;
  logic              dec_next_user;
  logic              land_room;
  logic              land_reserve;
  logic              land_valid;
  logic [1:0]        land_halves;
  logic              land_last;
  logic [LINE_W-1:0] land_line;
  logic              read_pulse;
  logic              return_busy;

  read_return u_read_return (
    .clk           (clk),
    .rst_n         (return_rst_n),
    .lc_rd_valid   (lc_rd_valid),
    .lc_rd_data    (lc_rd_data),
    .lc_rd_last    (lc_rd_last),
    .beat_push     (beat_push),
    .beat_pointer  (beat_pointer),
    .beat_space    (beat_space),
    .line_push     (line_push),
    .line_kind     (line_kind),
    .line_tag      (line_tag),
    .line_merge    (line_merge),
    .line_space    (line_space),
    .raw_free      (raw_free),
    .raw_reserve   (raw_reserve),
    .pointer_valid (pointer_valid),
    .pointer       (pointer),
    .pointer_take  (pointer_take),
    .dec_valid     (dec_valid),
    .dec_tag       (dec_tag),
    .dec_payload   (dec_payload),
    .dec_user      (dec_user),
    .dec_out_valid (dec_out_valid),
    .dec_out_line  (dec_out_line),
    .dec_next_valid(dec_next_valid),
    .dec_next_user (dec_next_user),
    .land_room     (land_room),
    .land_reserve  (land_reserve),
    .land_valid    (land_valid),
    .land_halves   (land_halves),
    .land_last     (land_last),
    .land_line     (land_line),
    .merge_valid   (merge_valid),
    .merge_halves  (merge_halves),
    .merge_last    (merge_last),
    .merge_line    (merge_line),
    .ev_line_read  (read_pulse),
    .busy          (return_busy)
  );

  decoder #(.USER_W(1)) u_decoder (
    .clk        (clk),
    .rst_n      (~decode_rst),
    .in_valid   (dec_valid),
    .in_tag     (dec_tag),
    .in_payload (dec_payload),
    .in_user    (dec_user),
    .out_valid  (dec_out_valid),
    .out_line   (dec_out_line),
    .out_user   (),
    .next_valid (dec_next_valid),
    .next_user  (dec_next_user)
  );

  // READ BUFFER
  logic buffer_busy;

  read_buffer u_read_buffer (
    .clk          (clk),
    .rst_n        (buffer_rst_n),
    .req_line     (req_line),
    .head_load    (head_load),
    .head_slot    (head_slot),
    .head_line    (head_line),
    .head_same    (head_same),
    .next_slot    (next_slot),
    .slots_same   (slots_same),
    .hit_recent   (hit_recent),
    .hit_older    (hit_older),
    .fetch_push   (fetch_push),
    .invalidate   (invalidate),
    .land_room    (land_room),
    .land_reserve (land_reserve),
    .land_valid   (land_valid),
    .land_halves  (land_halves),
    .land_last    (land_last),
    .land_line    (land_line),
    .line_ready   (line_ready),
    .next_none    (next_none),
    .next_reuse   (next_reuse),
    .next_back    (next_back),
    .next_half    (next_half),
    .out_data     (out_data),
    .out_consume  (out_consume),
    .busy         (buffer_busy)
  );

  // GATING AND EVENTS
  // Each port's valid is sampled straight from the pin on the free-running
  // clock, so a request that arrives while the root gate is closed opens it
  // again.
  assign wake = req_seen | meta_rsp_seen | free_rsp_seen | req_held | meta_rsp_held | free_rsp_held;

  always_ff @(posedge clk) begin
    if (!line_rst_n) begin
      busy             <= 1'b0;
      ev_line_read     <= 1'b0;
    end else begin
      busy         <= host_busy | merge_busy | meta_busy | seq_busy | return_busy | buffer_busy | bd_valid | bp_valid | res_valid;
      ev_line_read <= read_pulse;
    end
  end

  assign ev_line_written  = written_pulse;
  assign ev_fallback_move = move_pulse;

endmodule
