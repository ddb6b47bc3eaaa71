// Ring registers of a partition and their crossings to the hclk and channel domains.
module part_regs (
  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_ring_rst_n,
  input  logic        ring_ch_rst_n,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,
  input  logic        reg_read,
  output logic [31:0] reg_rdata,

  // HCLK DOMAIN
  input  logic        hclk,           // gated
  input  logic        hclk_free,
  input  logic        hclk_ring_rst_n,
  input  logic        ev_line_written,
  input  logic        ev_line_read,
  input  logic        ev_fallback_move,
  input  logic        hclk_gate_closed,
  output logic [15:0] hclk_idle_threshold,

  // CHANNEL DOMAIN
  input  logic        ch_clk_free,
  input  logic        ch_ch_rst_n,
  input  logic        ch_ring_rst_n,
  input  logic        rate_current,
  input  logic        rate_changing,
  input  logic        switch_toggle,
  input  logic        ch_gate_closed,
  output logic        rate_target,
  output logic [15:0] ch_idle_threshold
);

  localparam logic [7:0] ADDR_RATE_SEL       = 8'h00;
  localparam logic [7:0] ADDR_STATUS         = 8'h01;
  localparam logic [7:0] ADDR_IDLE_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_LINES_WRITTEN  = 8'h03;
  localparam logic [7:0] ADDR_LINES_READ     = 8'h04;
  localparam logic [7:0] ADDR_FALLBACK_MOVES = 8'h05;
  localparam logic [7:0] ADDR_RATE_SWITCHES  = 8'h06;

  // RING REGISTERS
  logic        rate_sel;
  logic [15:0] idle_threshold;
  logic        threshold_toggle;

  // A channel reset returns the port to full rate, so it clears rate_sel too.
  always_ff @(posedge ring_clk) begin
    if (!ring_ring_rst_n || !ring_ch_rst_n) begin
      rate_sel <= 1'b0;
    end else if (reg_write && (reg_addr == ADDR_RATE_SEL)) begin
      rate_sel <= reg_wdata[0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_ring_rst_n) begin
      idle_threshold   <= 16'd16;
      threshold_toggle <= 1'b0;
    end else if (reg_write && (reg_addr == ADDR_IDLE_THRESHOLD)) begin
      idle_threshold   <= reg_wdata[15:0];
      threshold_toggle <= !threshold_toggle;
    end
  end

  // THRESHOLD CROSSINGS
  // The threshold is copied when the synchronized toggle changes. The ring
  // value is then at least two destination cycles old and holds for a frame.
  logic hclk_threshold_toggle;
  logic hclk_threshold_seen;

  sync_2ff u_hclk_threshold_sync (
    .clk   (hclk_free),
    .rst_n (hclk_ring_rst_n),
    .d     (threshold_toggle),
    .q     (hclk_threshold_toggle)
  );

  always_ff @(posedge hclk_free) begin
    if (!hclk_ring_rst_n) begin
      hclk_threshold_seen <= 1'b0;
      hclk_idle_threshold <= 16'd16;
    end else begin
      hclk_threshold_seen <= hclk_threshold_toggle;
      if (hclk_threshold_toggle != hclk_threshold_seen) begin
        hclk_idle_threshold <= idle_threshold;
      end
    end
  end

  logic ch_threshold_toggle;
  logic ch_threshold_seen;

  sync_2ff u_ch_threshold_sync (
    .clk   (ch_clk_free),
    .rst_n (ch_ring_rst_n),
    .d     (threshold_toggle),
    .q     (ch_threshold_toggle)
  );

  always_ff @(posedge ch_clk_free) begin
    if (!ch_ring_rst_n) begin
      ch_threshold_seen <= 1'b0;
      ch_idle_threshold <= 16'd16;
    end else begin
      ch_threshold_seen <= ch_threshold_toggle;
      if (ch_threshold_toggle != ch_threshold_seen) begin
        ch_idle_threshold <= idle_threshold;
      end
    end
  end

  // RATE SELECT CROSSING
  sync_2ff u_rate_target_sync (
    .clk   (ch_clk_free),
    .rst_n (ch_ch_rst_n),
    .d     (rate_sel),
    .q     (rate_target)
  );

  // STATUS CROSSINGS
  logic ring_rate_current;
  logic ring_rate_changing;
  logic ring_hclk_gate_closed;
  logic ring_ch_gate_closed;
  logic ring_switch_toggle;
  logic switch_seen;

  sync_2ff u_rate_current_sync (
    .clk   (ring_clk),
    .rst_n (ring_ring_rst_n),
    .d     (rate_current),
    .q     (ring_rate_current)
  );

  sync_2ff u_rate_changing_sync (
    .clk   (ring_clk),
    .rst_n (ring_ring_rst_n),
    .d     (rate_changing),
    .q     (ring_rate_changing)
  );

  sync_2ff u_hclk_gate_sync (
    .clk   (ring_clk),
    .rst_n (ring_ring_rst_n),
    .d     (hclk_gate_closed),
    .q     (ring_hclk_gate_closed)
  );

  sync_2ff u_ch_gate_sync (
    .clk   (ring_clk),
    .rst_n (ring_ring_rst_n),
    .d     (ch_gate_closed),
    .q     (ring_ch_gate_closed)
  );

  sync_2ff u_switch_sync (
    .clk   (ring_clk),
    .rst_n (ring_ring_rst_n),
    .d     (switch_toggle),
    .q     (ring_switch_toggle)
  );

  // RATE SWITCH COUNTER
  logic [31:0] rate_switches;

  always_ff @(posedge ring_clk) begin
    if (!ring_ring_rst_n) begin
      switch_seen   <= 1'b0;
      rate_switches <= 32'd0;
    end else begin
      switch_seen <= ring_switch_toggle;
      if (ring_switch_toggle != switch_seen) begin
        rate_switches <= rate_switches + 32'd1;
      end
    end
  end

  // LINE COUNTERS
  logic [31:0] lines_written;
  logic [31:0] lines_read;
  logic [31:0] fallback_moves;
  logic [31:0] lines_written_next;
  logic [31:0] lines_read_next;
  logic [31:0] fallback_moves_next;

  assign lines_written_next  = lines_written + {31'd0, ev_line_written};
  assign lines_read_next     = lines_read + {31'd0, ev_line_read};
  assign fallback_moves_next = fallback_moves + {31'd0, ev_fallback_move};

  always_ff @(posedge hclk) begin
    if (!hclk_ring_rst_n) begin
      lines_written  <= 32'd0;
      lines_read     <= 32'd0;
      fallback_moves <= 32'd0;
    end else begin
      lines_written  <= lines_written_next;
      lines_read     <= lines_read_next;
      fallback_moves <= fallback_moves_next;
    end
  end

  // COUNTER SAMPLING
  // Four-phase handshake: the snapshot follows the counters until the ring
  // raises its request, holds while the request is up, and the ring copies
  // it only after the acknowledge returns. The snapshot runs on the free
  // clock, as the request synchronizer and the acknowledge do, so it keeps
  // following the counters while the root gate is closed.
  logic        sample_request;
  logic        sample_ack_synced;
  logic        hclk_request_synced;
  logic        hclk_ack;
  logic [31:0] snapshot_written;
  logic [31:0] snapshot_read;
  logic [31:0] snapshot_moves;
  logic [31:0] ring_lines_written;
  logic [31:0] ring_lines_read;
  logic [31:0] ring_fallback_moves;

  sync_2ff u_request_sync (
    .clk   (hclk_free),
    .rst_n (hclk_ring_rst_n),
    .d     (sample_request),
    .q     (hclk_request_synced)
  );

  always_ff @(posedge hclk_free) begin
    if (!hclk_ring_rst_n) begin
      hclk_ack <= 1'b0;
    end else begin
      hclk_ack <= hclk_request_synced;
    end
  end

  always_ff @(posedge hclk_free) begin
    if (!hclk_ring_rst_n) begin
      snapshot_written <= 32'd0;
      snapshot_read    <= 32'd0;
      snapshot_moves   <= 32'd0;
    end else if (!hclk_request_synced) begin
      snapshot_written <= lines_written;
      snapshot_read    <= lines_read;
      snapshot_moves   <= fallback_moves;
    end
  end

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_ring_rst_n),
    .d     (hclk_ack),
    .q     (sample_ack_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_ring_rst_n) begin
      sample_request      <= 1'b0;
      ring_lines_written  <= 32'd0;
      ring_lines_read     <= 32'd0;
      ring_fallback_moves <= 32'd0;
    end else if (sample_request == sample_ack_synced) begin
      sample_request <= !sample_request;
      if (sample_request) begin
        ring_lines_written  <= snapshot_written;
        ring_lines_read     <= snapshot_read;
        ring_fallback_moves <= snapshot_moves;
      end
    end
  end

  // READ MUX
  logic [3:0]  status;
  logic        reg_read_unused;
  logic [15:0] wdata_high_unused;

  assign reg_read_unused   = reg_read;
  assign wdata_high_unused = reg_wdata[31:16];
  assign status = {ring_ch_gate_closed, ring_hclk_gate_closed, ring_rate_changing || (rate_sel != ring_rate_current), ring_rate_current};

  always_comb begin
    case (reg_addr)
      ADDR_RATE_SEL:       reg_rdata = {31'd0, rate_sel};
      ADDR_STATUS:         reg_rdata = {28'd0, status};
      ADDR_IDLE_THRESHOLD: reg_rdata = {16'd0, idle_threshold};
      ADDR_LINES_WRITTEN:  reg_rdata = ring_lines_written;
      ADDR_LINES_READ:     reg_rdata = ring_lines_read;
      ADDR_FALLBACK_MOVES: reg_rdata = ring_fallback_moves;
      ADDR_RATE_SWITCHES:  reg_rdata = rate_switches;
      default:             reg_rdata = 32'd0;
    endcase
  end

endmodule
