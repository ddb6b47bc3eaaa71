// Host link port: request capture, read routing and in-order responses.
module host_port
  import cmp_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_free,
  input  logic                  rst_n,
  input  logic                  port_rst_n,     // synchronized hrst_n ahead of rst_n
  input  logic                  gate_open_next, // the next hclk edge reaches clk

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
  output logic                  req_seen,
  output logic                  req_held,

  // WRITE MERGE
  output logic                  req_valid,
  output logic                  req_write,
  output logic [LINE_IDX_W-1:0] req_line,
  output logic                  req_half,
  output logic                  req_half_n,     // inverted copy for the merge buffer's half check
  output logic [HALF_W-1:0]     req_data,
  output logic [63:0]           req_bytes,
  output logic                  head_load,
  output logic [LINE_IDX_W-1:0] head_line,
  output logic                  head_slot,      // slot that the head loads
  output logic                  head_same,      // head line equals the request's
  output logic                  next_slot,      // slot of the next cycle's request
  output logic                  slots_same,     // the waiting slot holds the request's line
  output logic                  write_enable,
  output logic                  force_flush,
  input  logic                  write_accept,
  input  logic                  merge_hit,
  input  logic                  merge_half_full,
  output logic                  direct_take,
  input  logic [HALF_W-1:0]     direct_data,
  input  logic                  flush_waiting,

  // METADATA HINT
  input  logic [2:0]            channel,        // channel number, a registered strap
  output logic                  hint_valid,
  output logic [WORD_W-1:0]     hint_word,      // metadata word index

  // READ BUFFER
  input  logic                  hit_recent,
  input  logic                  hit_older,
  output logic                  fetch_push,
  output logic                  invalidate,
  input  logic                  line_ready,
  output logic                  next_none,
  output logic                  next_reuse,
  output logic                  next_back,
  output logic                  next_half,
  input  logic [HALF_W-1:0]     out_data,
  output logic                  out_consume,

  // OPERATION QUEUE
  input  logic                  op_space,
  output logic                  read_push,
  output logic [LINE_IDX_W-1:0] read_line,

  output logic                  busy
);

  localparam int REQ_W = 1 + LINE_IDX_W + 1 + HALF_W + MASK_W;

  localparam logic [1:0] KIND_ACK   = 2'd0;
  localparam logic [1:0] KIND_NEW   = 2'd1;
  localparam logic [1:0] KIND_REUSE = 2'd2;

  // REQUEST CAPTURE
  logic             fifo_valid;
  logic [REQ_W-1:0] fifo_data;
  logic             fifo_pop;
  logic             capture_valid;
  logic [REQ_W-1:0] capture_data;

  port_fifo #(.WIDTH(REQ_W), .DEPTH(4), .PTR_W(2)) u_request (
    .clk_free    (clk_free),
    .clk         (clk),
    .clk_capture (clk),
    .rst_n       (rst_n),
    .in_valid    (host_req_valid),
    .in_data     ({host_req_write, host_req_addr[ADDR_W-1:5], host_req_data, host_req_mask}),
    .in_allow    (gate_open_next & port_rst_n),
    .in_ready    (host_req_ready),
    .seen        (req_seen),
    .held        (req_held),
    .taken       (capture_valid),
    .taken_data  (capture_data),
    .out_valid   (fifo_valid),
    .out_data    (fifo_data),
    .out_pop     (fifo_pop)
  );

  // REQUEST SLOTS
  // Requests wait in two slots that load in turn. A slot loads on its own
  // registered flag, so the accept decision only moves the slot pointers and
  // never reaches the enables of the 324-bit request.
  logic                  accept;
  logic                  req_slot;
  logic [1:0]            slot_valid;
  logic                  slot_fill;
  logic                  slot_write [2];
  logic [LINE_IDX_W-1:0] slot_line  [2];
  logic                  slot_half  [2];
  logic [HALF_W-1:0]     slot_data  [2];
  logic [MASK_W-1:0]     slot_mask  [2];
  logic [MASK_W-1:0]     req_mask;

  assign fifo_pop  = fifo_valid & ~slot_valid[slot_fill];
  assign head_load = fifo_pop;
  assign head_slot = slot_fill;

  // The 256-bit data and 32-bit mask muxes have their own copy of the slot
  // pointer, so the control fields see a small fanout. The copy is held
  // inverted to keep synthesis from merging the two flops.
  logic data_slot_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      slot_fill   <= 1'b0;
      req_slot    <= 1'b0;
      data_slot_n <= 1'b1;
    end else begin
      if (fifo_pop) begin
        slot_valid[slot_fill] <= 1'b1;
        slot_fill             <= ~slot_fill;
      end
      if (accept) begin
        slot_valid[req_slot] <= 1'b0;
        req_slot             <= ~req_slot;
        data_slot_n          <= req_slot;
      end
    end
  end

  logic                  head_write;
  logic                  head_half;
  logic [HALF_W-1:0]     head_data;
  logic [MASK_W-1:0]     head_mask;

  assign {head_write, head_line, head_half, head_data, head_mask} = fifo_data;

  // An empty slot follows the queue head, so its load needs no decision.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!slot_valid[s]) begin
        slot_write[s] <= head_write;
        slot_line[s]  <= head_line;
        slot_half[s]  <= head_half;
        slot_data[s]  <= head_data;
        slot_mask[s]  <= head_mask;
      end
    end
  end

  // The flags that the accept decision reads are registered from the slots of
  // the next cycle, so the decision does not start behind the slot pointer's
  // read mux and its fanout. The byte mask is read through the data copy of
  // the pointer instead, which keeps its 32 flops off the end of the
  // decision.
  logic [1:0]        slot_valid_next;
  logic [1:0]        slot_write_next;
  logic [1:0]        slot_half_next;

  assign next_slot = req_slot ^ accept;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_valid_next[s] = slot_valid[s];
      if (fifo_pop && slot_fill == s[0]) begin
        slot_valid_next[s] = 1'b1;
      end else if (accept && req_slot == s[0]) begin
        slot_valid_next[s] = 1'b0;
      end
      slot_write_next[s] = slot_valid[s] ? slot_write[s] : head_write;
      slot_half_next[s]  = slot_valid[s] ? slot_half[s] : head_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= slot_valid_next[next_slot];
    end
  end

  // req_half also selects the 64 byte enables, so the half-full check of the
  // merge entries, which the accept decision waits for, has a copy of its
  // own that can be placed beside the entries.
  always_ff @(posedge clk) begin
    req_write  <= slot_write_next[next_slot];
    req_half   <= slot_half_next[next_slot];
    req_half_n <= ~slot_half_next[next_slot];
  end

  assign req_line  = slot_line[req_slot];
  assign req_data  = data_slot_n ? slot_data[0] : slot_data[1];
  assign req_mask  = data_slot_n ? slot_mask[0] : slot_mask[1];
  assign req_bytes = req_half ? {req_mask, 32'b0} : {32'b0, req_mask};

  // A slot that loads while the other waits is compared with it here, so the
  // line compares behind the request start from flops.
  assign head_same = (head_line == req_line);

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      slots_same <= head_same;
    end
  end

  // RESPONSE ORDER
  logic       rsp_free;
  logic       rsp_idle;
  logic [1:0] head_kind;
  logic       head_ok;
  logic       out_go;
  logic       desc_push;
  logic [3:0] desc_push_data;
  logic       desc_space;
  logic       desc_pop;
  logic       desc_not_empty;
  logic [3:0] desc_head;
  logic [7:0] desc_level;

  // A descriptor enters the queue from a register, so the accept decision
  // never reaches the storage enables. The space flag keeps one entry back
  // for the descriptor in that register. A read stays queued from its
  // acceptance to its response, about 35 cycles plus the PHY's read latency,
  // so the queue is sized for a request every cycle over that time.
  logic       order_push;
  logic [3:0] order_push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_push <= 1'b0;
    end else begin
      order_push <= desc_push;
    end
  end

  always_ff @(posedge clk) begin
    order_push_data <= desc_push_data;
  end

  reg_fifo #(.WIDTH(4), .DEPTH(128), .PTR_W(7), .HELD(1)) u_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (order_push),
    .push_data (order_push_data),
    .has_space (desc_space),
    .pop       (desc_pop),
    .not_empty (desc_not_empty),
    .head      (desc_head),
    .level     (desc_level)
  );

  // The head of the order queue is held in a register with one more entry
  // behind it. A descriptor reaches the head only through that entry, so the
  // response decision and the next line select start from flops rather than
  // from the queue's read mux.
  logic       head_valid;
  logic [3:0] head_desc;
  logic       head_load_next;
  logic       behind_valid;
  logic [3:0] behind_desc;
  logic       behind_load;

  assign head_load_next = ~head_valid | out_go;
  assign behind_load    = ~behind_valid | head_load_next;
  assign desc_pop       = desc_not_empty & behind_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      behind_valid <= 1'b0;
    end else begin
      if (head_load_next) begin
        head_valid <= behind_valid;
      end
      if (behind_load) begin
        behind_valid <= desc_not_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load_next) begin
      head_desc <= behind_desc;
    end
    if (desc_pop) begin
      behind_desc <= desc_head;
    end
  end

  // REQUEST ROUTING
  logic read_go;
  logic read_direct;
  logic read_reuse;
  logic read_fetch;

  assign write_enable = req_valid & req_write & desc_space;
  assign read_go      = req_valid & ~req_write;

  // A read that the open entry covers is answered from it once every earlier
  // response has left, because later writes may change the entry. The data
  // follows two cycles later.
  logic direct_wait;
  logic direct_pending;

  // The order flag is registered and errs towards busy: it covers the queue,
  // its input and head registers and a push of the cycle before.
  logic order_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_busy <= 1'b0;
    end else begin
      order_busy <= desc_push | order_push | desc_not_empty | behind_valid | head_valid;
    end
  end

  assign read_direct = read_go & merge_hit & merge_half_full & ~order_busy & rsp_idle & ~direct_wait & ~direct_pending;
  assign force_flush = read_go & merge_hit & ~merge_half_full;
  assign read_reuse  = read_go & ~merge_hit & (hit_recent | hit_older) & desc_space;
  assign read_fetch  = read_go & ~merge_hit & ~hit_recent & ~hit_older & desc_space & op_space & ~flush_waiting;
  assign direct_take = read_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_wait    <= 1'b0;
      direct_pending <= 1'b0;
    end else begin
      direct_wait    <= read_direct;
      direct_pending <= direct_wait;
    end
  end

  assign accept     = write_accept | read_direct | read_reuse | read_fetch;
  assign desc_push  = write_accept | read_reuse | read_fetch;
  assign read_push  = read_fetch;
  assign read_line  = req_line;
  assign fetch_push = read_fetch;
  assign invalidate = write_accept;

  // METADATA HINT
  // The first request to a metadata word starts its lookup as it is
  // captured, ahead of its operation. Once the requests have stepped from
  // one word to the next, the hint names the word after the current one, so
  // a sequential stream has its metadata read a word ahead. That hint stays
  // in the sector of the current word, which the current word's own lookup
  // brings into the bank, so it adds no fill of its own. Later requests to
  // a word already hinted send nothing.
  localparam int HINT_WORD_W = LINE_IDX_W - 2;

  // The pin register's taken flag and data give the line of every captured
  // request, whether or not the request is taken yet. A hint lost while the
  // gate is closed costs only time.
  logic [LINE_IDX_W-1:0] capture_line;

  assign capture_line = capture_data[REQ_W-2 -: LINE_IDX_W];

  logic [HINT_WORD_W-1:0] capture_word;
  logic                   last_valid;
  logic [HINT_WORD_W-1:0] last_word;
  logic [HINT_WORD_W-1:0] last_plus_one;
  logic [HINT_WORD_W-1:0] last_plus_two;
  logic [HINT_WORD_W-1:0] hint_one;       // last_plus_one as a metadata word index
  logic [HINT_WORD_W-1:0] hint_two;
  logic                   stream;         // the last new word followed its predecessor
  logic                   ahead;          // the word after last_word is hinted
  logic                   same_word;
  logic                   next_word;
  logic                   hint_here;
  logic                   hint_next;

  assign capture_word = capture_line[LINE_IDX_W-1:2];
  assign same_word    = last_valid & (capture_word == last_word);
  assign next_word    = last_valid & (capture_word == last_plus_one);
  assign hint_here    = capture_valid & ~same_word & ~(next_word & ahead);
  assign hint_next    = capture_valid & (capture_word[1:0] != 2'b11) & ((next_word & ahead) | (same_word & stream & ~ahead));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      stream     <= 1'b0;
      ahead      <= 1'b0;
    end else if (capture_valid) begin
      last_valid <= 1'b1;
      if (!same_word) begin
        stream <= next_word;
        ahead  <= hint_next;
      end else if (hint_next) begin
        ahead <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid & ~same_word) begin
      last_word     <= capture_word;
      last_plus_one <= capture_word + HINT_WORD_W'(1);
      last_plus_two <= capture_word + HINT_WORD_W'(2);
      hint_one      <= capture_word + {{(HINT_WORD_W-5){1'b0}}, channel, 2'b01};
      hint_two      <= capture_word + {{(HINT_WORD_W-5){1'b0}}, channel, 2'b10};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_valid <= 1'b0;
    end else begin
      hint_valid <= hint_here | hint_next;
    end
  end

  // The channel's word offset is added ahead of the hint register, so the
  // metadata client's lookahead select sees no adder.
  always_ff @(posedge clk) begin
    if (hint_here) begin
      hint_word <= capture_word + {{(HINT_WORD_W-5){1'b0}}, channel, 2'b00};
    end else if (hint_next) begin
      hint_word <= next_word ? hint_two : hint_one;
    end
  end

  always_comb begin
    if (read_reuse) begin
      desc_push_data = {KIND_REUSE, ~hit_recent, req_half};
    end else if (read_fetch) begin
      desc_push_data = {KIND_NEW, 1'b0, req_half};
    end else begin
      desc_push_data = {KIND_ACK, 1'b0, 1'b0};
    end
  end

  // RESPONSE REGISTER
  // The response leaves through an output register with a spare behind it,
  // so host_rsp_ready only enables that register and the decision here sees
  // a registered ready.
  logic              rsp_in_valid;
  logic [HALF_W-1:0] rsp_in_data;

  assign head_kind = head_desc[3:2];
  assign head_ok   = head_valid & ((head_kind != KIND_NEW) | line_ready);
  assign out_go    = rsp_free & head_ok & ~direct_pending;

  // The read buffer registers its line select, so it is given the head of
  // the next cycle.
  logic [3:0] head_desc_next;

  // A write's response and a direct read carry no line, so the select is
  // cleared for them and the line mux gives zero.
  assign head_desc_next = head_load_next ? behind_desc : head_desc;
  assign next_none      = (head_desc_next[3:2] == KIND_ACK) | direct_wait;
  assign next_reuse     = (head_desc_next[3:2] == KIND_REUSE);
  assign next_back      = head_desc_next[1];
  assign next_half      = head_desc_next[0];
  assign out_consume    = out_go & (head_kind == KIND_NEW);

  assign rsp_in_valid = out_go | direct_pending;

  assign rsp_in_data = out_data | (direct_data & {HALF_W{direct_pending}});

  out_stage #(.WIDTH(HALF_W)) u_response (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .in_valid   (rsp_in_valid),
    .in_ready   (rsp_free),
    .in_data    (rsp_in_data),
    .out_valid  (host_rsp_valid),
    .out_ready  (host_rsp_ready),
    .out_data   (host_rsp_data),
    .idle       (rsp_idle)
  );

  assign busy = req_valid | fifo_valid | order_push | desc_not_empty | behind_valid | head_valid | ~rsp_idle | direct_wait | direct_pending;

endmodule
