// Read beat return: pointer capture, raw beat store and decoder feed in command order.
module read_return
  import cmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // CHANNEL READ BEATS
  input  logic                 lc_rd_valid,
  input  logic [BEAT_W-1:0]    lc_rd_data,
  input  logic                 lc_rd_last,

  // COMMANDS ISSUED
  input  logic                 beat_push,       // one read command
  input  logic                 beat_pointer,    // its beat is a fallback pointer
  output logic                 beat_space,
  input  logic                 line_push,       // one line to land or merge
  input  logic [1:0]           line_kind,
  input  logic [1:0]           line_tag,
  input  logic                 line_merge,      // old line of a read-modify-write
  output logic                 line_space,
  output logic [RAW_W:0]       raw_free,        // raw entries of two beats
  input  logic [1:0]           raw_reserve,
  output logic                 pointer_valid,
  output logic [PTR_W-1:0]     pointer,
  input  logic                 pointer_take,

  // DECODER
  output logic                 dec_valid,
  output logic [1:0]           dec_tag,
  output logic [HALF_W-1:0]    dec_payload,
  output logic                 dec_user,
  input  logic                 dec_out_valid,
  input  logic [LINE_W-1:0]    dec_out_line,
  input  logic                 dec_next_valid,
  input  logic                 dec_next_user,

  // READ BUFFER
  input  logic                 land_room,
  output logic                 land_reserve,
  output logic                 land_valid,
  output logic [1:0]           land_halves,
  output logic                 land_last,
  output logic [LINE_W-1:0]    land_line,

  // WRITE MERGE
  output logic                 merge_valid,
  output logic [1:0]           merge_halves,     // halves written, 0 without merge_valid
  output logic                 merge_last,
  output logic [LINE_W-1:0]    merge_line,

  output logic                 ev_line_read,
  output logic                 busy
);

  localparam logic [1:0] KIND_ZERO = 2'd0;
  localparam logic [1:0] KIND_COMP = 2'd1;
  localparam logic [1:0] KIND_FALL = 2'd2;

  // BEAT ROUTING
  // The route of the next beat is held in a flop, read a cycle ahead from the
  // queue with a push into the head slot taken directly, so the raw store's
  // write enables do not wait for the queue's read mux.
  localparam int ROUTES = 32;

  logic [ROUTES-1:0] route_bits;
  logic [5:0]        route_write;
  logic [5:0]        route_read;
  logic [5:0]        route_read_next;
  logic [5:0]        route_level_next;
  logic              route_pop;
  logic              route_not_empty;
  logic              route_pointer;

  assign route_pop        = lc_rd_valid & lc_rd_last;
  assign route_read_next  = route_read + {5'b0, route_pop};
  assign route_level_next = route_write + {5'b0, beat_push} - route_read_next;
  assign route_not_empty  = (route_write != route_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_write <= '0;
      route_read  <= '0;
      beat_space  <= 1'b0;
    end else begin
      if (beat_push) begin
        route_write <= route_write + 1'b1;
      end
      route_read <= route_read_next;
      beat_space <= (route_level_next < 6'(ROUTES));
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ROUTES; k++) begin
      if (beat_push && route_write[4:0] == k[4:0]) begin
        route_bits[k] <= beat_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push && route_write[4:0] == route_read_next[4:0]) begin
      route_pointer <= beat_pointer;
    end else begin
      route_pointer <= route_bits[route_read_next[4:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_valid <= 1'b0;
    end else if (lc_rd_valid & route_pointer) begin
      pointer_valid <= 1'b1;
    end else if (pointer_take) begin
      pointer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lc_rd_valid & route_pointer) begin
      pointer <= lc_rd_data[PTR_W-1:0];
    end
  end

  // RAW STORE
  // A read reserves its entries when it is issued, so the store covers the
  // whole read round trip of a stream, about 16 cycles plus the PHY's read
  // latency for each line in flight.
  logic [HALF_W-1:0] raw [RAW_ENTRIES];
  logic [RAW_W:0]    raw_write;
  logic [RAW_W:0]    raw_read;
  logic              raw_odd;
  logic [RAW_W:0]    raw_held;
  logic [RAW_W:0]    raw_avail;
  logic [1:0]        raw_release;
  logic              raw_beat;

  assign raw_beat  = lc_rd_valid & ~route_pointer;
  assign raw_avail = raw_write - raw_read;
  assign raw_free  = (RAW_W + 1)'(RAW_ENTRIES) - raw_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_write <= '0;
      raw_odd   <= 1'b0;
      raw_held  <= '0;
    end else begin
      if (raw_beat) begin
        raw_odd <= ~raw_odd;
      end
      if (raw_beat & raw_odd) begin
        raw_write <= raw_write + 1'b1;
      end
      raw_held <= raw_held + (RAW_W + 1)'(raw_reserve) - (RAW_W + 1)'(raw_release);
    end
  end

  always_ff @(posedge clk) begin
    if (raw_beat & ~raw_odd) begin
      raw[raw_write[RAW_W-1:0]][BEAT_W-1:0] <= lc_rd_data;
    end
    if (raw_beat & raw_odd) begin
      raw[raw_write[RAW_W-1:0]][HALF_W-1:BEAT_W] <= lc_rd_data;
    end
  end

  // LINE ORDER
  logic       line_not_empty;
  logic [4:0] line_head;
  logic [5:0] line_level;
  logic       line_pop;
  logic [1:0] head_kind;
  logic [1:0] head_tag;
  logic       head_merge;

  reg_fifo #(.WIDTH(5), .DEPTH(32), .PTR_W(5)) u_lines (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (line_push),
    .push_data ({line_kind, line_tag, line_merge}),
    .has_space (line_space),
    .pop       (line_pop),
    .not_empty (line_not_empty),
    .head      (line_head),
    .level     (line_level)
  );

  assign head_kind  = line_head[4:3];
  assign head_tag   = line_head[2:1];
  assign head_merge = line_head[0];

  // LANDING STAGE
  logic       room;
  logic       decode_go;
  logic       fall_go;
  logic       fall_step;
  logic       fall_valid;
  logic [3:0] in_decoder;

  assign room      = head_merge | land_room;
  // The decoder takes a line every second cycle at most.
  assign decode_go = line_not_empty & (head_kind != KIND_FALL) & room & ~dec_valid & ((head_kind == KIND_ZERO) | (raw_avail != '0));

  // A raw fallback line bypasses the decoder, so it waits for the decoder to
  // empty to keep lines in order.
  assign fall_go   = line_not_empty & (head_kind == KIND_FALL) & (fall_step | room) & (in_decoder == '0) & (raw_avail != '0);

  assign line_pop     = decode_go | (fall_go & fall_step);
  assign raw_release  = {1'b0, decode_go & (head_kind == KIND_COMP)} + {1'b0, fall_valid};
  assign land_reserve = ~head_merge & (decode_go | (fall_go & ~fall_step));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fall_step  <= 1'b0;
      in_decoder <= '0;
      raw_read   <= '0;
      dec_valid  <= 1'b0;
    end else begin
      if (fall_go) begin
        fall_step <= ~fall_step;
      end
      if ((decode_go & (head_kind == KIND_COMP)) | fall_go) begin
        raw_read <= raw_read + 1'b1;
      end
      in_decoder <= in_decoder + {3'b0, decode_go} - {3'b0, dec_out_valid};
      dec_valid  <= decode_go;
    end
  end

  // The decoder input loads every cycle, so only its valid depends on the
  // landing decision.
  // A one-hot copy of the read pointer drives the raw store's read mux.
  logic [RAW_ENTRIES-1:0] raw_select;
  logic [HALF_W-1:0] raw_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_select <= RAW_ENTRIES'(1);
    end else if ((decode_go & (head_kind == KIND_COMP)) | fall_go) begin
      raw_select <= {raw_select[RAW_ENTRIES-2:0], raw_select[RAW_ENTRIES-1]};
    end
  end

  always_comb begin
    raw_head = '0;
    for (int k = 0; k < RAW_ENTRIES; k++) begin
      raw_head = raw_head | (raw[k] & {HALF_W{raw_select[k]}});
    end
  end

  always_ff @(posedge clk) begin
    dec_tag     <= (head_kind == KIND_ZERO) ? TAG_ZERO : head_tag;
    dec_payload <= raw_head;
    dec_user    <= head_merge;
  end

  // LINE DELIVERY
  // A raw fallback half is delivered the cycle after it is chosen, from the
  // decoder input register, which the decoder ignores while its valid is low.
  // Each destination's line mux takes its select from four flops, one for
  // each quarter of the line, so that none drives more than 128 bits. Each
  // half has a copy qualified by that half and an inverted twin, since
  // synthesis merges flops with equal inputs. The halves and last flags are
  // read from the twins.
  logic [1:0] fall_land_half;      // fallback half h goes to the landing ring
  logic [1:0] fall_land_half_n;
  logic [1:0] fall_merge_half;     // fallback half h goes to its merge entry
  logic [1:0] fall_merge_half_n;

  // The valids, and the merge halves, are registered from the decoder's next
  // output and the fallback choice, so the enables behind them start from
  // flops. A merge half flag is the merge valid qualified by its half.
  logic dec_land_next;
  logic dec_merge_next;

  assign dec_land_next  = dec_next_valid & ~dec_next_user;
  assign dec_merge_next = dec_next_valid & dec_next_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fall_valid        <= 1'b0;
      fall_land_half    <= 2'b00;
      fall_land_half_n  <= 2'b11;
      fall_merge_half   <= 2'b00;
      fall_merge_half_n <= 2'b11;
      land_valid        <= 1'b0;
      merge_valid       <= 1'b0;
      merge_halves      <= 2'b00;
    end else begin
      fall_valid  <= fall_go;
      land_valid  <= dec_land_next | (fall_go & ~head_merge);
      merge_valid <= dec_merge_next | (fall_go & head_merge);
      for (int h = 0; h < 2; h++) begin
        fall_land_half[h]    <= fall_go & ~head_merge & (fall_step == h[0]);
        fall_land_half_n[h]  <= ~(fall_go & ~head_merge & (fall_step == h[0]));
        fall_merge_half[h]   <= fall_go & head_merge & (fall_step == h[0]);
        fall_merge_half_n[h] <= ~(fall_go & head_merge & (fall_step == h[0]));
        merge_halves[h]      <= dec_merge_next | (fall_go & head_merge & (fall_step == h[0]));
      end
    end
  end

  assign land_halves = {fall_land_half_n[0], fall_land_half_n[1]};
  assign land_last   = fall_land_half_n[0];
  assign merge_last  = fall_merge_half_n[0];

  // A fallback half writes only its own half, so the other half of the line
  // is free to carry the decoder's output. A fallback half is chosen only
  // while the decoder is empty, so the two sources never deliver in one
  // cycle.
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign land_line[HALF_W*h +: HALF_W/2]           = fall_land_half[h] ? dec_payload[0 +: HALF_W/2] : dec_out_line[HALF_W*h +: HALF_W/2];
    assign land_line[HALF_W*h+HALF_W/2 +: HALF_W/2]  = fall_land_half_n[h] ? dec_out_line[HALF_W*h+HALF_W/2 +: HALF_W/2] : dec_payload[HALF_W/2 +: HALF_W/2];
    assign merge_line[HALF_W*h +: HALF_W/2]          = fall_merge_half[h] ? dec_payload[0 +: HALF_W/2] : dec_out_line[HALF_W*h +: HALF_W/2];
    assign merge_line[HALF_W*h+HALF_W/2 +: HALF_W/2] = fall_merge_half_n[h] ? dec_out_line[HALF_W*h+HALF_W/2 +: HALF_W/2] : dec_payload[HALF_W/2 +: HALF_W/2];
  end

  assign ev_line_read = land_valid & land_last;

  assign busy = route_not_empty | line_not_empty | (raw_held != '0) | (in_decoder != '0) | pointer_valid | fall_valid;

endmodule
