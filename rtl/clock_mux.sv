// Glitch-free switch of the channel clock between the PHY's two clocks.
module clock_mux (
  input  logic clk_fast,
  input  logic clk_slow,
  input  logic rst_n,         // ch_rst_n, not synchronized
  input  logic scan_mode,
  input  logic select_slow,
  output logic fast_on,
  output logic slow_on,
  output logic clk_out
);

  // SLOW SIDE RESET
  // A channel reset turns only the slow side off. The fast side then comes on
  // through the normal handshake, so the channel domain keeps a clock during
  // its reset and its synchronous resets take effect.
  logic slow_rst_n;
  logic select_slow_live;

  reset_sync u_slow_reset_sync (
    .clk       (clk_slow),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (slow_rst_n)
  );

  assign select_slow_live = select_slow && rst_n;

  // SELECT HANDSHAKE
  // Each side may turn on only after the other side's enable has fallen, and
  // the enables change on the falling edge of their own clock, so the output
  // only ever carries whole phases of one source.
  logic fast_request;
  logic slow_request;
  logic fast_synced;
  logic slow_synced;

  assign fast_request = !select_slow_live && !slow_on;
  assign slow_request = select_slow_live && !fast_on;

  // The fast side has no reset of its own. With the slow side held off, its
  // request is 1 and it settles within three fast cycles from any state.
  sync_2ff u_fast_sync (
    .clk   (clk_fast),
    .rst_n (1'b1),
    .d     (fast_request),
    .q     (fast_synced)
  );

  sync_2ff u_slow_sync (
    .clk   (clk_slow),
    .rst_n (slow_rst_n),
    .d     (slow_request),
    .q     (slow_synced)
  );

  always_ff @(negedge clk_fast) begin
    fast_on <= fast_synced;
  end

  always_ff @(negedge clk_slow) begin
    if (!slow_rst_n) begin
      slow_on <= 1'b0;
    end else begin
      slow_on <= slow_synced;
    end
  end

  // OUTPUT GATE
  // One kit cell forms the output, so the clock path has a fixed structure
  // and the modes can be set by case analysis on its A2 and B2 pins.
  AO22x2_ASAP7_75t_R u_out (
    .A1 (clk_fast),
    .A2 (fast_on),
    .B1 (clk_slow),
    .B2 (slow_on),
    .Y  (clk_out)
  );

  // PULSE WIDTH CHECK
  // Only the time between two real edges is a pulse, so the first level
  // seen after time zero or after an unknown value starts no measurement.
  // A pulse is also skipped when both enables were on at either of its
  // edges, which happens only from a random power-up state while ch_rst_n
  // turns the slow side off.
`ifndef SYNTHESIS
  realtime last_edge_time;
  logic    last_level;
  logic    level_known;
  logic    edge_seen;
  logic    last_overlap;
  logic    overlap;

  initial begin
    level_known = 1'b0;
    edge_seen   = 1'b0;
  end

  always @(clk_out) begin
    overlap = (fast_on !== 1'b0) && (slow_on !== 1'b0);
    if ((clk_out === 1'b0) || (clk_out === 1'b1)) begin
      if (level_known && (last_level !== clk_out)) begin
        if (edge_seen && !overlap && !last_overlap) begin
          assert (($realtime - last_edge_time) >= 450ps)
            else $error("clock_mux: %s pulse of %0t", last_level ? "high" : "low", $realtime - last_edge_time);
        end
        edge_seen      = 1'b1;
        last_edge_time = $realtime;
        last_overlap   = overlap;
      end
      level_known = 1'b1;
      last_level  = clk_out;
    end else begin
      level_known = 1'b0;
      edge_seen   = 1'b0;
    end
  end

  // ENABLE OVERLAP CHECK
  // Once the slow side has been reset the handshake keeps the two enables
  // apart. A lost interlock can still give whole pulses at the stated
  // rates, so the pulse check alone would not see it.
  logic slow_side_reset;

  initial begin
    slow_side_reset = 1'b0;
  end

  always @(negedge clk_slow) begin
    if (!slow_rst_n) begin
      slow_side_reset <= 1'b1;
    end
  end

  always @(fast_on or slow_on) begin
    if (slow_side_reset) begin
      assert (!((fast_on === 1'b1) && (slow_on === 1'b1)))
        else $error("clock_mux: both clock enables on");
    end
  end
`endif

endmodule
