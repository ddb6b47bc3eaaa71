// Top-level testbench of Hearne-CMP.
`timescale 1ns/1ps
module hearne_cmp_tb;

  localparam int CHANNELS = 8;
  localparam int POINTER_BASE = 32'h1000;

  // PAUSE ACTIONS
  localparam int ACT_NONE = 0;
  localparam int ACT_FREE_EMPTY = 1;
  localparam int ACT_FULL_SPEED = 2;
  localparam int ACT_RING_CHECKS = 4;
  localparam int ACT_GATES_CLOSED = 5;
  localparam int ACT_THRESHOLD = 6;
  localparam int ACT_HOLD_RESPONSES = 7;
  localparam int ACT_HOLD_CHANNEL = 8;
  localparam int ACT_COUNTERS_START = 9;
  localparam int ACT_COUNTERS = 10;

  // TOP NODE REGISTERS
  localparam int FREE_PUSH = 0;
  localparam int FREE_COUNT = 1;
  localparam int TOP_STATUS = 2;
  localparam int CLEAR_SECTORS = 3;

  // PARTITION NODE REGISTERS
  localparam int RATE_SEL = 0;
  localparam int PART_STATUS = 1;
  localparam int IDLE_THRESHOLD = 2;
  localparam int LINES_WRITTEN = 3;
  localparam int LINES_READ = 4;
  localparam int FALLBACK_MOVES = 5;
  localparam int RATE_SWITCHES = 6;

  string test = "workload";
  int    bench_errors = 0;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40) begin
      $display("ERROR %0t bench: %s", $realtime, text);
    end
  endfunction

  // CLOCKS
  // The channel clocks run a little fast so that their phase against hclk drifts through every offset.
  logic    hclk = 0;
  logic    fast_clk = 0;
  logic    slow_clk = 0;
  logic    ring_clk = 0;
  logic    scan_clk = 0;
  realtime hclk_ns = 1.0;
  realtime ring_ns = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", hclk_ns));
    void'($value$plusargs("ring_ns=%f", ring_ns));
    #0.2;
    forever begin
      hclk = 1;
      #(hclk_ns / 2);
      hclk = 0;
      #(hclk_ns / 2);
    end
  end

  initial begin
    #0.137;
    forever begin
      fast_clk = 1;
      #0.499;
      fast_clk = 0;
      #0.499;
    end
  end

  realtime slow_low_ns = 0.748;

  initial begin
    #0.411;
    forever begin
      slow_clk = 1;
      #0.749;
      slow_clk = 0;
      #(slow_low_ns);
    end
  end

  initial begin
    #1.33;
    forever begin
      ring_clk = 1;
      #(ring_ns / 2);
      ring_clk = 0;
      #(ring_ns / 2);
    end
  end

  initial begin
    #2.71;
    forever begin
      scan_clk = 1;
      #5.0;
      scan_clk = 0;
      #5.0;
    end
  end

  // RESETS AND TEST PINS
  // Resets start high and fall just after time zero, so that their asynchronous assertion is an event.
  logic       hrst_n = 1;
  logic       ring_rst_n = 1;
  logic       ch_rst_n [CHANNELS] = '{default: 1};
  logic       scan_mode = 0;
  logic       scan_en = 0;
  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;

  // HOST LINKS
  logic         host_req_valid [CHANNELS];
  logic         host_req_ready [CHANNELS];
  logic         host_req_write [CHANNELS];
  logic [39:0]  host_req_addr [CHANNELS];
  logic [255:0] host_req_data [CHANNELS];
  logic [31:0]  host_req_mask [CHANNELS];
  logic         host_rsp_valid [CHANNELS];
  logic         host_rsp_ready [CHANNELS];
  logic [255:0] host_rsp_data [CHANNELS];

  // CHANNEL PORTS
  logic         chan_cmd_valid [CHANNELS];
  logic         chan_cmd_ready [CHANNELS];
  logic         chan_cmd_write [CHANNELS];
  logic [35:0]  chan_cmd_addr [CHANNELS];
  logic [2:0]   chan_cmd_beats [CHANNELS];
  logic         chan_wr_valid [CHANNELS];
  logic         chan_wr_ready [CHANNELS];
  logic [127:0] chan_wr_data [CHANNELS];
  logic         chan_rd_valid [CHANNELS];
  logic [127:0] chan_rd_data [CHANNELS];
  logic         chan_rate [CHANNELS];
  logic         chan_rate_ack [CHANNELS];

  // REGISTER RING PINS
  logic [7:0] ring_in = '0;
  logic       ring_in_valid = 0;
  wire  [7:0] ring_out;
  wire        ring_out_valid;

  // DESIGN
  hearne_cmp dut (
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .ch0_fast_clk    (fast_clk),
    .ch0_slow_clk    (slow_clk),
    .ch0_rst_n       (ch_rst_n[0]),
    .ch1_fast_clk    (fast_clk),
    .ch1_slow_clk    (slow_clk),
    .ch1_rst_n       (ch_rst_n[1]),
    .ch2_fast_clk    (fast_clk),
    .ch2_slow_clk    (slow_clk),
    .ch2_rst_n       (ch_rst_n[2]),
    .ch3_fast_clk    (fast_clk),
    .ch3_slow_clk    (slow_clk),
    .ch3_rst_n       (ch_rst_n[3]),
    .ch4_fast_clk    (fast_clk),
    .ch4_slow_clk    (slow_clk),
    .ch4_rst_n       (ch_rst_n[4]),
    .ch5_fast_clk    (fast_clk),
    .ch5_slow_clk    (slow_clk),
    .ch5_rst_n       (ch_rst_n[5]),
    .ch6_fast_clk    (fast_clk),
    .ch6_slow_clk    (slow_clk),
    .ch6_rst_n       (ch_rst_n[6]),
    .ch7_fast_clk    (fast_clk),
    .ch7_slow_clk    (slow_clk),
    .ch7_rst_n       (ch_rst_n[7]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .host0_req_valid (host_req_valid[0]),
    .host0_req_ready (host_req_ready[0]),
    .host0_req_write (host_req_write[0]),
    .host0_req_addr  (host_req_addr[0]),
    .host0_req_data  (host_req_data[0]),
    .host0_req_mask  (host_req_mask[0]),
    .host0_rsp_valid (host_rsp_valid[0]),
    .host0_rsp_ready (host_rsp_ready[0]),
    .host0_rsp_data  (host_rsp_data[0]),
    .host1_req_valid (host_req_valid[1]),
    .host1_req_ready (host_req_ready[1]),
    .host1_req_write (host_req_write[1]),
    .host1_req_addr  (host_req_addr[1]),
    .host1_req_data  (host_req_data[1]),
    .host1_req_mask  (host_req_mask[1]),
    .host1_rsp_valid (host_rsp_valid[1]),
    .host1_rsp_ready (host_rsp_ready[1]),
    .host1_rsp_data  (host_rsp_data[1]),
    .host2_req_valid (host_req_valid[2]),
    .host2_req_ready (host_req_ready[2]),
    .host2_req_write (host_req_write[2]),
    .host2_req_addr  (host_req_addr[2]),
    .host2_req_data  (host_req_data[2]),
    .host2_req_mask  (host_req_mask[2]),
    .host2_rsp_valid (host_rsp_valid[2]),
    .host2_rsp_ready (host_rsp_ready[2]),
    .host2_rsp_data  (host_rsp_data[2]),
    .host3_req_valid (host_req_valid[3]),
    .host3_req_ready (host_req_ready[3]),
    .host3_req_write (host_req_write[3]),
    .host3_req_addr  (host_req_addr[3]),
    .host3_req_data  (host_req_data[3]),
    .host3_req_mask  (host_req_mask[3]),
    .host3_rsp_valid (host_rsp_valid[3]),
    .host3_rsp_ready (host_rsp_ready[3]),
    .host3_rsp_data  (host_rsp_data[3]),
    .host4_req_valid (host_req_valid[4]),
    .host4_req_ready (host_req_ready[4]),
    .host4_req_write (host_req_write[4]),
    .host4_req_addr  (host_req_addr[4]),
    .host4_req_data  (host_req_data[4]),
    .host4_req_mask  (host_req_mask[4]),
    .host4_rsp_valid (host_rsp_valid[4]),
    .host4_rsp_ready (host_rsp_ready[4]),
    .host4_rsp_data  (host_rsp_data[4]),
    .host5_req_valid (host_req_valid[5]),
    .host5_req_ready (host_req_ready[5]),
    .host5_req_write (host_req_write[5]),
    .host5_req_addr  (host_req_addr[5]),
    .host5_req_data  (host_req_data[5]),
    .host5_req_mask  (host_req_mask[5]),
    .host5_rsp_valid (host_rsp_valid[5]),
    .host5_rsp_ready (host_rsp_ready[5]),
    .host5_rsp_data  (host_rsp_data[5]),
    .host6_req_valid (host_req_valid[6]),
    .host6_req_ready (host_req_ready[6]),
    .host6_req_write (host_req_write[6]),
    .host6_req_addr  (host_req_addr[6]),
    .host6_req_data  (host_req_data[6]),
    .host6_req_mask  (host_req_mask[6]),
    .host6_rsp_valid (host_rsp_valid[6]),
    .host6_rsp_ready (host_rsp_ready[6]),
    .host6_rsp_data  (host_rsp_data[6]),
    .host7_req_valid (host_req_valid[7]),
    .host7_req_ready (host_req_ready[7]),
    .host7_req_write (host_req_write[7]),
    .host7_req_addr  (host_req_addr[7]),
    .host7_req_data  (host_req_data[7]),
    .host7_req_mask  (host_req_mask[7]),
    .host7_rsp_valid (host_rsp_valid[7]),
    .host7_rsp_ready (host_rsp_ready[7]),
    .host7_rsp_data  (host_rsp_data[7]),
    .chan0_cmd_valid (chan_cmd_valid[0]),
    .chan0_cmd_ready (chan_cmd_ready[0]),
    .chan0_cmd_write (chan_cmd_write[0]),
    .chan0_cmd_addr  (chan_cmd_addr[0]),
    .chan0_cmd_beats (chan_cmd_beats[0]),
    .chan0_wr_valid  (chan_wr_valid[0]),
    .chan0_wr_ready  (chan_wr_ready[0]),
    .chan0_wr_data   (chan_wr_data[0]),
    .chan0_rd_valid  (chan_rd_valid[0]),
    .chan0_rd_data   (chan_rd_data[0]),
    .chan0_rate      (chan_rate[0]),
    .chan0_rate_ack  (chan_rate_ack[0]),
    .chan1_cmd_valid (chan_cmd_valid[1]),
    .chan1_cmd_ready (chan_cmd_ready[1]),
    .chan1_cmd_write (chan_cmd_write[1]),
    .chan1_cmd_addr  (chan_cmd_addr[1]),
    .chan1_cmd_beats (chan_cmd_beats[1]),
    .chan1_wr_valid  (chan_wr_valid[1]),
    .chan1_wr_ready  (chan_wr_ready[1]),
    .chan1_wr_data   (chan_wr_data[1]),
    .chan1_rd_valid  (chan_rd_valid[1]),
    .chan1_rd_data   (chan_rd_data[1]),
    .chan1_rate      (chan_rate[1]),
    .chan1_rate_ack  (chan_rate_ack[1]),
    .chan2_cmd_valid (chan_cmd_valid[2]),
    .chan2_cmd_ready (chan_cmd_ready[2]),
    .chan2_cmd_write (chan_cmd_write[2]),
    .chan2_cmd_addr  (chan_cmd_addr[2]),
    .chan2_cmd_beats (chan_cmd_beats[2]),
    .chan2_wr_valid  (chan_wr_valid[2]),
    .chan2_wr_ready  (chan_wr_ready[2]),
    .chan2_wr_data   (chan_wr_data[2]),
    .chan2_rd_valid  (chan_rd_valid[2]),
    .chan2_rd_data   (chan_rd_data[2]),
    .chan2_rate      (chan_rate[2]),
    .chan2_rate_ack  (chan_rate_ack[2]),
    .chan3_cmd_valid (chan_cmd_valid[3]),
    .chan3_cmd_ready (chan_cmd_ready[3]),
    .chan3_cmd_write (chan_cmd_write[3]),
    .chan3_cmd_addr  (chan_cmd_addr[3]),
    .chan3_cmd_beats (chan_cmd_beats[3]),
    .chan3_wr_valid  (chan_wr_valid[3]),
    .chan3_wr_ready  (chan_wr_ready[3]),
    .chan3_wr_data   (chan_wr_data[3]),
    .chan3_rd_valid  (chan_rd_valid[3]),
    .chan3_rd_data   (chan_rd_data[3]),
    .chan3_rate      (chan_rate[3]),
    .chan3_rate_ack  (chan_rate_ack[3]),
    .chan4_cmd_valid (chan_cmd_valid[4]),
    .chan4_cmd_ready (chan_cmd_ready[4]),
    .chan4_cmd_write (chan_cmd_write[4]),
    .chan4_cmd_addr  (chan_cmd_addr[4]),
    .chan4_cmd_beats (chan_cmd_beats[4]),
    .chan4_wr_valid  (chan_wr_valid[4]),
    .chan4_wr_ready  (chan_wr_ready[4]),
    .chan4_wr_data   (chan_wr_data[4]),
    .chan4_rd_valid  (chan_rd_valid[4]),
    .chan4_rd_data   (chan_rd_data[4]),
    .chan4_rate      (chan_rate[4]),
    .chan4_rate_ack  (chan_rate_ack[4]),
    .chan5_cmd_valid (chan_cmd_valid[5]),
    .chan5_cmd_ready (chan_cmd_ready[5]),
    .chan5_cmd_write (chan_cmd_write[5]),
    .chan5_cmd_addr  (chan_cmd_addr[5]),
    .chan5_cmd_beats (chan_cmd_beats[5]),
    .chan5_wr_valid  (chan_wr_valid[5]),
    .chan5_wr_ready  (chan_wr_ready[5]),
    .chan5_wr_data   (chan_wr_data[5]),
    .chan5_rd_valid  (chan_rd_valid[5]),
    .chan5_rd_data   (chan_rd_data[5]),
    .chan5_rate      (chan_rate[5]),
    .chan5_rate_ack  (chan_rate_ack[5]),
    .chan6_cmd_valid (chan_cmd_valid[6]),
    .chan6_cmd_ready (chan_cmd_ready[6]),
    .chan6_cmd_write (chan_cmd_write[6]),
    .chan6_cmd_addr  (chan_cmd_addr[6]),
    .chan6_cmd_beats (chan_cmd_beats[6]),
    .chan6_wr_valid  (chan_wr_valid[6]),
    .chan6_wr_ready  (chan_wr_ready[6]),
    .chan6_wr_data   (chan_wr_data[6]),
    .chan6_rd_valid  (chan_rd_valid[6]),
    .chan6_rd_data   (chan_rd_data[6]),
    .chan6_rate      (chan_rate[6]),
    .chan6_rate_ack  (chan_rate_ack[6]),
    .chan7_cmd_valid (chan_cmd_valid[7]),
    .chan7_cmd_ready (chan_cmd_ready[7]),
    .chan7_cmd_write (chan_cmd_write[7]),
    .chan7_cmd_addr  (chan_cmd_addr[7]),
    .chan7_cmd_beats (chan_cmd_beats[7]),
    .chan7_wr_valid  (chan_wr_valid[7]),
    .chan7_wr_ready  (chan_wr_ready[7]),
    .chan7_wr_data   (chan_wr_data[7]),
    .chan7_rd_valid  (chan_rd_valid[7]),
    .chan7_rd_data   (chan_rd_data[7]),
    .chan7_rate      (chan_rate[7]),
    .chan7_rate_ack  (chan_rate_ack[7]),
    .ring_in         (ring_in),
    .ring_in_valid   (ring_in_valid),
    .ring_out        (ring_out),
    .ring_out_valid  (ring_out_valid)
  );

  // AGENT CONTROL
  logic start = 0;
  int   resume = 0;
  int   valid_percent = 100;
  int   ready_percent = 100;
  logic eager [CHANNELS] = '{default: 0};
  logic looping = 0;
  int   stall_percent = 0;
  localparam int STREAM_LATENCY = 32;  // PHY read latency of the throughput runs
  int   latency = 8;
  int   latency_spread = 0;
  int   clear_sectors = 256;
  int   pointers = 0;
  logic check_image = 0;
  logic any_fresh;

  // AGENT STATUS
  int      holding [CHANNELS];
  int      action [CHANNELS];
  logic    done [CHANNELS];
  logic    idle [CHANNELS];
  logic    fresh [CHANNELS];
  int      outstanding [CHANNELS];
  int      oldest [CHANNELS];
  logic [383:0] oldest_entry [CHANNELS];
  int      host_errors [CHANNELS];
  int      issued [CHANNELS];
  int      received [CHANNELS];
  longint  last_response [CHANNELS];
  longint  window_start [CHANNELS][2];
  longint  window_end [CHANNELS][2];
  int      window_blocks [CHANNELS][2];
  realtime window_start_ns [CHANNELS][2];
  realtime window_end_ns [CHANNELS][2];

  // PHY STATUS
  int      phy_errors [CHANNELS];
  int      meta_reads [CHANNELS];
  int      meta_writes [CHANNELS];
  int      meta_beats [CHANNELS];
  int      slot_reads [CHANNELS];
  int      slot_writes [CHANNELS];
  int      fallback_reads [CHANNELS];
  int      fallback_writes [CHANNELS];
  int      last_pointer [CHANNELS];
  int      write_commands [CHANNELS];
  int      switches [CHANNELS];
  logic    on_slow [CHANNELS];
  logic    phy_busy [CHANNELS];
  longint  last_command_ns [CHANNELS];

  always_comb begin
    any_fresh = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      any_fresh = any_fresh | fresh[c];
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    host_agent #(.CHANNEL(c)) u_host (
      .hclk            (hclk),
      .hrst_n          (hrst_n),
      .req_valid       (host_req_valid[c]),
      .req_ready       (host_req_ready[c]),
      .req_write       (host_req_write[c]),
      .req_addr        (host_req_addr[c]),
      .req_data        (host_req_data[c]),
      .req_mask        (host_req_mask[c]),
      .rsp_valid       (host_rsp_valid[c]),
      .rsp_ready       (host_rsp_ready[c]),
      .rsp_data        (host_rsp_data[c]),
      .start           (start),
      .resume          (resume),
      .valid_percent   (valid_percent),
      .ready_percent   (ready_percent),
      .eager           (eager[c]),
      .looping         (looping),
      .holding         (holding[c]),
      .action          (action[c]),
      .done            (done[c]),
      .idle            (idle[c]),
      .fresh           (fresh[c]),
      .outstanding     (outstanding[c]),
      .oldest          (oldest[c]),
      .oldest_entry    (oldest_entry[c]),
      .errors          (host_errors[c]),
      .issued          (issued[c]),
      .received        (received[c]),
      .last_response   (last_response[c]),
      .window_start    (window_start[c]),
      .window_end      (window_end[c]),
      .window_blocks   (window_blocks[c]),
      .window_start_ns (window_start_ns[c]),
      .window_end_ns   (window_end_ns[c])
    );

    phy_model #(.CHANNEL(c)) u_phy (
      .fast_clk        (fast_clk),
      .slow_clk        (slow_clk),
      .rst_n           (ch_rst_n[c]),
      .hrst_n          (hrst_n),
      .cmd_valid       (chan_cmd_valid[c]),
      .cmd_ready       (chan_cmd_ready[c]),
      .cmd_write       (chan_cmd_write[c]),
      .cmd_addr        (chan_cmd_addr[c]),
      .cmd_beats       (chan_cmd_beats[c]),
      .wr_valid        (chan_wr_valid[c]),
      .wr_ready        (chan_wr_ready[c]),
      .wr_data         (chan_wr_data[c]),
      .rd_valid        (chan_rd_valid[c]),
      .rd_data         (chan_rd_data[c]),
      .rate            (chan_rate[c]),
      .rate_ack        (chan_rate_ack[c]),
      .stall_percent   (stall_percent),
      .latency         (latency),
      .latency_spread  (latency_spread),
      .fresh           (fresh[c]),
      .any_fresh       (any_fresh),
      .clear_sectors   (clear_sectors),
      .pointer_base    (POINTER_BASE),
      .pointers        (pointers),
      .check_image     (check_image),
      .errors          (phy_errors[c]),
      .meta_reads      (meta_reads[c]),
      .meta_writes     (meta_writes[c]),
      .meta_beats      (meta_beats[c]),
      .slot_reads      (slot_reads[c]),
      .slot_writes     (slot_writes[c]),
      .fallback_reads  (fallback_reads[c]),
      .fallback_writes (fallback_writes[c]),
      .last_pointer    (last_pointer[c]),
      .write_commands  (write_commands[c]),
      .switches        (switches[c]),
      .on_slow         (on_slow[c]),
      .busy            (phy_busy[c]),
      .last_command_ns (last_command_ns[c])
    );
  end

  // REGISTER RING
  typedef struct packed {
    logic [3:0]  hop;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
  } frame_t;

  int          ring_bytes [$];         // -1 for an idle cycle
  frame_t      ring_expect [$];
  int          ring_posted = 0;
  int          ring_returned = 0;
  logic [31:0] ring_value = '0;
  logic [7:0]  ring_frame [6];
  int          ring_count = 0;

  always @(negedge ring_clk) begin
    int next;
    if (ring_rst_n && ring_bytes.size() > 0) begin
      next = ring_bytes.pop_front();
      ring_in_valid <= next >= 0;
      ring_in <= next >= 0 ? next[7:0] : 8'h00;
    end
    else begin
      ring_in_valid <= 0;
      ring_in <= 8'h00;
    end
  end

  function automatic void ring_returned_frame();
    frame_t     sent;
    logic [7:0] header;
    logic [31:0] data;
    data = {ring_frame[5], ring_frame[4], ring_frame[3], ring_frame[2]};
    if (ring_expect.size() == 0) begin
      fail($sformatf("ring frame %h %h %h returned that was never sent", ring_frame[0], ring_frame[1], data));
      return;
    end
    sent = ring_expect.pop_front();
    ring_returned++;
    header = sent.hop <= 8 ? {4'd0, sent.write, 1'b1, 2'b00} : {sent.hop - 4'd9, sent.write, 1'b0, 2'b00};
    if (ring_frame[0] !== header || ring_frame[1] !== sent.address) begin
      fail($sformatf("ring frame to hop %0d register %h came back with header %h address %h, expected header %h",
                     sent.hop, sent.address, ring_frame[0], ring_frame[1], header));
    end
    if ((sent.write || sent.hop > 8) && data !== sent.data) begin
      fail($sformatf("ring write to hop %0d register %h came back with data %h, sent %h", sent.hop, sent.address, data, sent.data));
    end
    ring_value = data;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_count = 0;
    end
    else if (ring_out_valid) begin
      if (ring_count == 6) begin
        fail("ring frame longer than six bytes");
        ring_count = 0;
      end
      ring_frame[ring_count] = ring_out;
      ring_count++;
      if (ring_count == 6) begin
        ring_returned_frame();
      end
    end
    else begin
      if (ring_count != 0 && ring_count != 6) begin
        fail($sformatf("ring frame of %0d bytes", ring_count));
      end
      ring_count = 0;
    end
  end

  task automatic ring_post(int hop, bit write, int address, logic [31:0] data);
    frame_t frame;
    ring_bytes.push_back({hop[3:0], write, 3'b000});
    ring_bytes.push_back(address & 8'hFF);
    for (int k = 0; k < 4; k++) begin
      ring_bytes.push_back(data[8 * k +: 8]);
    end
    ring_bytes.push_back(-1);
    frame.hop = hop[3:0];
    frame.write = write;
    frame.address = address[7:0];
    frame.data = data;
    ring_expect.push_back(frame);
    ring_posted++;
  endtask

  task automatic ring_wait();
    realtime limit;
    limit = $realtime + 40.0 * ring_ns * (ring_posted - ring_returned + 2);
    while (ring_returned != ring_posted) begin
      @(posedge ring_clk);
      if ($realtime > limit) begin
        fail($sformatf("%0d ring frames did not return", ring_posted - ring_returned));
        ring_discard();
        break;
      end
    end
  endtask

  task automatic ring_discard();
    ring_bytes.delete();
    ring_expect.delete();
    ring_returned = ring_posted;
  endtask

  task automatic ring_write(int hop, int address, logic [31:0] data);
    ring_post(hop, 1, address, data);
    ring_wait();
  endtask

  task automatic ring_read(int hop, int address, output logic [31:0] value);
    ring_post(hop, 0, address, 32'h0);
    ring_wait();
    value = ring_value;
  endtask

  task automatic push_pointers(int count);
    for (int k = 0; k < count; k++) begin
      pointers++;
      ring_post(0, 1, FREE_PUSH, POINTER_BASE + pointers - 1);
    end
  endtask

  // WAITING
  task automatic cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic off_edge();
    @(posedge hclk);
    #0.31;
  endtask

  function automatic bit all_idle();
    for (int c = 0; c < CHANNELS; c++) begin
      if (!idle[c] || phy_busy[c]) return 0;
    end
    return 1;
  endfunction

  function automatic bit all_done();
    for (int c = 0; c < CHANNELS; c++) begin
      if (!done[c]) return 0;
    end
    return 1;
  endfunction

  function automatic void show_status();
    for (int c = 0; c < CHANNELS; c++) begin
      $display("  channel %0d: issued %0d received %0d outstanding %0d holding %0d done %0d, last response at cycle %0d, phy busy %0d slow %0d commands %0d/%0d/%0d",
               c, issued[c], received[c], outstanding[c], holding[c], done[c], last_response[c], phy_busy[c], on_slow[c],
               slot_reads[c] + slot_writes[c], fallback_reads[c] + fallback_writes[c], meta_reads[c] + meta_writes[c]);
      if (oldest[c] >= 0) begin
        $display("    oldest waiting: entry %0d, %0s of line %0d half %0d, mask %h", oldest[c],
                 oldest_entry[c][328] ? "write" : "read", oldest_entry[c][327:294], oldest_entry[c][293], oldest_entry[c][287:256]);
      end
    end
  endfunction

  task automatic wait_idle(realtime limit_ns, string what);
    realtime limit;
    limit = $realtime + limit_ns;
    while (!all_idle()) begin
      @(posedge hclk);
      if ($realtime > limit) begin
        fail($sformatf("traffic did not settle within %0.0f ns %s", limit_ns, what));
        show_status();
        finish_run();
      end
    end
  endtask

  task automatic wait_done(realtime limit_ns);
    realtime limit;
    limit = $realtime + limit_ns;
    while (!all_done()) begin
      @(posedge hclk);
      if ($realtime > limit) begin
        fail($sformatf("the streams did not finish within %0.0f ns", limit_ns));
        show_status();
        finish_run();
      end
    end
  endtask

  // BRING-UP
  task automatic power_up(int clear);
    #0.05;
    hrst_n = 0;
    ring_rst_n = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      ch_rst_n[c] = 0;
    end
    #70.3;
    ring_rst_n = 1;
    repeat (3) @(posedge ring_clk);
    ring_write(0, CLEAR_SECTORS, clear);
    clear_sectors = clear;
    off_edge();
    for (int c = 0; c < CHANNELS; c++) begin
      ch_rst_n[c] = 1;
    end
    hrst_n = 1;
    cycles(4);
  endtask

  task automatic set_rate(int value);
    logic [31:0] status;
    realtime     limit;
    for (int p = 0; p < CHANNELS; p++) begin
      ring_post(1 + p, 1, RATE_SEL, value);
    end
    ring_wait();
    limit = $realtime + 5000.0;
    for (int p = 0; p < CHANNELS; p++) begin
      while (!(on_slow[p] == value[0] && chan_rate_ack[p] == value[0]) && $realtime < limit) begin
        @(posedge hclk);
      end
      if (on_slow[p] != value[0] || chan_rate_ack[p] != value[0]) begin
        fail($sformatf("partition %0d did not move its channel port to rate %0d", p, value));
      end
    end
    for (int p = 0; p < CHANNELS; p++) begin
      for (int tries = 0; tries < 20; tries++) begin
        ring_read(1 + p, PART_STATUS, status);
        if (status[0] == value[0] && !status[1]) break;
      end
      if (status[0] != value[0] || status[1]) begin
        fail($sformatf("partition %0d status %h after a change to rate %0d", p, status, value));
      end
    end
  endtask

  task automatic check_register(int hop, int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    ring_read(hop, address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: hop %0d register %0d reads %h, expected %h under mask %h", what, hop, address, value, expected, mask));
    end
  endtask

  task automatic check_gates(logic closed, int first, int last, string what);
    for (int p = first; p <= last; p++) begin
      check_register(1 + p, PART_STATUS, closed ? 32'hC : 32'h0, 32'hC, what);
    end
  endtask

  // FINAL CHECKS
  task automatic compare_dram();
    wait_idle(5000.0, "before the DRAM comparison");
    cycles(400);
    check_image = 1;
    cycles(2);
    check_image = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (phy_busy[c]) begin
        fail($sformatf("channel %0d has a command that never completed", c));
      end
    end
  endtask

  task automatic finish_run();
    int total;
    total = bench_errors;
    for (int c = 0; c < CHANNELS; c++) begin
      total += host_errors[c] + phy_errors[c];
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors in run %s", total, test);
    end
    $finish;
  endtask

  task automatic wait_clear();
    logic [31:0] value;
    for (int tries = 0; tries < 100; tries++) begin
      ring_read(0, TOP_STATUS, value);
      if (value[2]) break;
    end
    if (!value[2]) begin
      fail("clear_done never rose after hrst_n");
    end
  endtask

  // COUNTERS BEHIND A CLOSED ROOT GATE
  // A ring read returns a counter snapshot that a four-phase handshake with the ring refreshes every six
  // ring_clk cycles. Each trial releases its traffic 5 ns later in that period than the one before, so
  // that across the trials the root gate closes in every phase of the handshake.
  int          ring_edges = 0;
  int          counter_trials = 0;
  logic [31:0] counter_written;
  logic [31:0] counter_read;
  int          counter_slot_reads;
  int          counter_slot_writes;

  always @(posedge ring_clk) begin
    ring_edges = ring_rst_n ? ring_edges + 1 : 0;
  end

  task automatic release_counter_trial();
    do begin
      @(posedge ring_clk);
    end while (ring_edges % 6 != 0);
    cycles(5 * counter_trials);
    counter_trials++;
    counter_slot_reads = slot_reads[0];
    counter_slot_writes = slot_writes[0];
  endtask

  task automatic start_counter_trials();
    cycles(300);
    check_register(1, IDLE_THRESHOLD, 32'd16, 32'hFFFFFFFF, "idle_threshold of partition 0 before the counter trials");
    check_gates(1, 0, 0, "root gates of partition 0 before the counter trials");
    ring_read(1, LINES_WRITTEN, counter_written);
    ring_read(1, LINES_READ, counter_read);
    release_counter_trial();
  endtask

  // Each trial reads both halves of a line that only DRAM holds and writes the line again.
  task automatic check_counter_trial();
    logic [31:0] written;
    logic [31:0] read;
    if (slot_reads[0] - counter_slot_reads != 1 || slot_writes[0] - counter_slot_writes != 1) begin
      fail($sformatf("counter trial %0d showed %0d slot reads and %0d slot writes at channel port 0, expected 1 and 1",
                     counter_trials, slot_reads[0] - counter_slot_reads, slot_writes[0] - counter_slot_writes));
    end
    cycles(2000);
    check_gates(1, 0, 0, $sformatf("root gates of partition 0 before the counter reads of trial %0d", counter_trials));
    ring_read(1, LINES_WRITTEN, written);
    ring_read(1, LINES_READ, read);
    if (read - counter_read != 1) begin
      fail($sformatf("lines_read of partition 0 went from %0d to %0d across one line read, read behind the closed root gate in trial %0d",
                     counter_read, read, counter_trials));
    end
    if (written - counter_written != 1) begin
      fail($sformatf("lines_written of partition 0 went from %0d to %0d across one line write, read behind the closed root gate in trial %0d",
                     counter_written, written, counter_trials));
    end
    counter_written = written;
    counter_read = read;
    release_counter_trial();
  endtask

  // PAUSES
  task automatic carry_out(int step, int code);
    logic [31:0] value;
    case (code)
      ACT_FREE_EMPTY: begin
        wait_clear();
        cycles(300);
        if (fallback_writes[0] != 0) begin
          fail("a fallback block was written before any pointer was pushed");
        end
        check_register(0, TOP_STATUS, 32'h1, 32'h1, "free_empty while an allocation waits");
        check_register(0, FREE_COUNT, 32'h0, 32'hFFFFFFFF, "free_count of the empty list");
        push_pointers(80);
        ring_wait();
        wait_idle(10000.0, "after the free list was filled");
        if (fallback_writes[0] == 0) begin
          fail("the move that waited for a pointer wrote no fallback block after the push");
        end
        ring_write(0, TOP_STATUS, 32'h1);
        check_register(0, TOP_STATUS, 32'h0, 32'h1, "free_empty after it was cleared");
      end
      ACT_FULL_SPEED: begin
        valid_percent = 100;
        ready_percent = 100;
        stall_percent = 0;
        latency_spread = 0;
      end
      ACT_RING_CHECKS: begin
        ring_write(12, 0, 32'h5A5A0001);
        check_register(0, CLEAR_SECTORS, clear_sectors, 32'hFFFFFFFF, "clear_sectors");
        check_register(0, TOP_STATUS, 32'h4, 32'h6, "clear_done with no free list overflow");
        for (int p = 0; p < CHANNELS; p++) begin
          check_register(1 + p, IDLE_THRESHOLD, 32'd16, 32'hFFFFFFFF, "idle_threshold");
          check_register(1 + p, RATE_SEL, 32'd0, 32'hFFFFFFFF, "rate_sel");
        end
        ring_read(1, FALLBACK_MOVES, value);
        if (value == 0) begin
          fail("fallback_moves of partition 0 is zero after overflow moves");
        end
      end
      ACT_GATES_CLOSED: begin
        cycles(200);
        check_gates(1, 0, CHANNELS - 1, "root gates after 200 idle cycles");
      end
      ACT_THRESHOLD: begin
        ring_write(3, IDLE_THRESHOLD, 0);
        cycles(200);
        check_gates(0, 2, 2, "root gates with idle_threshold 0");
        ring_write(3, IDLE_THRESHOLD, 16);
        cycles(200);
        check_gates(1, 2, 2, "root gates with idle_threshold 16 again");

        // the idle count starts again after a channel reset alone
        ring_write(5, IDLE_THRESHOLD, 1024);
        ch_rst_n[4] = 0;
        #20.0;
        ch_rst_n[4] = 1;
        cycles(100);
        check_gates(0, 4, 4, "root gates soon after a channel reset, with idle_threshold 1024");
        ring_write(5, IDLE_THRESHOLD, 16);
        cycles(1200);
        check_gates(1, 4, 4, "root gates with idle_threshold 16 after the channel reset");
      end
      ACT_HOLD_RESPONSES: begin
        ready_percent = 0;
        fork
          begin
            cycles(400);
            ready_percent = 100;
          end
        join_none
      end
      // The moves that follow take 48 pointers more than the run has pushed.
      ACT_HOLD_CHANNEL: begin
        push_pointers(48);
        ring_wait();
        fork
          begin
            automatic int previous = stall_percent;
            stall_percent = 100;
            cycles(400);
            stall_percent = previous;
          end
        join_none
      end
      ACT_COUNTERS_START: start_counter_trials();
      ACT_COUNTERS: check_counter_trial();
      default: ;
    endcase
  endtask

  task automatic run_pauses(realtime limit_ns);
    realtime limit;
    int      code;
    bit      arrived;
    for (int step = 1; step < 1000; step++) begin
      limit = $realtime + limit_ns;
      arrived = 0;
      while (!arrived) begin
        @(posedge hclk);
        arrived = 1;
        for (int c = 0; c < CHANNELS; c++) begin
          if (!done[c] && holding[c] < step) arrived = 0;
        end
        if ($realtime > limit) begin
          fail($sformatf("the streams did not reach pause %0d", step));
          show_status();
          finish_run();
        end
      end
      if (all_done()) return;
      code = ACT_NONE;
      for (int c = 0; c < CHANNELS; c++) begin
        if (holding[c] == step && action[c] > code) code = action[c];
      end
      if (code != ACT_FREE_EMPTY) begin
        wait_idle(5000.0, $sformatf("before pause %0d", step));
        cycles(40);
      end
      carry_out(step, code);
      resume = step;
    end
  endtask

  // FIGURES
  function automatic real worst_rate(int window, int least, string what);
    real worst;
    real rate;
    worst = 0.0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (window_blocks[c][window] < least || window_end[c][window] <= window_start[c][window]) begin
        fail($sformatf("channel %0d measured no %s window of %0d blocks", c, what, least));
        continue;
      end
      rate = real'(window_end[c][window] - window_start[c][window]) / real'(window_blocks[c][window]);
      $display("channel %0d %s: %0d blocks in %0d cycles, %0.3f cycles per block", c, what,
               window_blocks[c][window], window_end[c][window] - window_start[c][window], rate);
      if (rate > worst) worst = rate;
    end
    return worst;
  endfunction

  // RUNS
  task automatic run_workload(bit reduced);
    logic [31:0] value;
    real write_rate;
    real read_rate;
    real limit;
    real start_ns;
    real end_ns;
    power_up(4);
    if (reduced) begin
      set_rate(1);
    end
    latency = STREAM_LATENCY;
    start = 1;
    wait_done(20000.0);
    write_rate = worst_rate(0, 256, "write pass");
    read_rate = worst_rate(1, 256, "read pass");
    start_ns = window_start_ns[0][0];
    end_ns = window_end_ns[0][1];
    for (int c = 1; c < CHANNELS; c++) begin
      if (window_start_ns[c][0] < start_ns) start_ns = window_start_ns[c][0];
      if (window_end_ns[c][1] > end_ns) end_ns = window_end_ns[c][1];
    end
    $display("worst channel: %0.3f cycles per block writing, %0.3f reading", write_rate, read_rate);
    limit = reduced ? 3.0 : 2.0;
    if (write_rate > limit || read_rate > limit) begin
      fail($sformatf("a streaming channel took more than %0.1f cycles per block", limit));
    end
    $display("FIGURE %0s_rate_cycles_per_block %0.3f", reduced ? "reduced" : "full", write_rate > read_rate ? write_rate : read_rate);
    $display("FIGURE load_start_ns %0.1f", start_ns);
    $display("FIGURE load_end_ns %0.1f", end_ns);
    compare_dram();
    for (int p = 0; p < CHANNELS; p++) begin
      check_register(1 + p, LINES_WRITTEN, 32'd320, 32'hFFFFFFFF, "lines_written after 320 full-line writes");
      // A read that the merge buffer answers may go uncounted, so only the bounds are checked.
      ring_read(1 + p, LINES_READ, value);
      if (value == 0 || value > 400) begin
        fail($sformatf("partition %0d lines_read is %0d after 400 line reads, 80 of zero lines and 320 of whole lines", p, value));
      end
      check_register(1 + p, FALLBACK_MOVES, 32'd0, 32'hFFFFFFFF, "fallback_moves after writes that all fit a slot");
    end
  endtask

  task automatic run_random();
    power_up(34);
    valid_percent = 70;
    ready_percent = 75;
    stall_percent = 20;
    latency = 6;
    latency_spread = 10;
    start = 1;
    push_pointers(64);
    run_pauses(10000.0);
    wait_done(10000.0);
    void'(worst_rate(0, 100, "throttled mix"));
    $display("FIGURE random_cycles_per_block %0.3f", worst_rate(1, 256, "tag-changing writes"));
    $display("metadata lookup latency: not observable at the top's ports (the meta_ ports are inside hearne_cmp)");
    compare_dram();
  endtask

  task automatic run_directed();
    power_up(72);
    stall_percent = 10;
    latency = 8;
    latency_spread = 4;
    start = 1;
    run_pauses(10000.0);
    wait_done(10000.0);
    compare_dram();
  endtask

  // The fills for bank 1 read sectors up to 633 (n = 79), which the clear must cover, since sectors beyond it
  // read undefined data after hrst_n.
  task automatic run_wake();
    power_up(80);
    wait_clear();
    latency = 8;
    start = 1;
    run_pauses(10000.0);
    wait_done(10000.0);
    compare_dram();
  endtask

  task automatic run_idle();
    power_up(4);
    cycles(300);
    check_gates(1, 0, CHANNELS - 1, "root gates with no traffic");
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #2000.0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_gates(1, 0, CHANNELS - 1, "root gates after the idle window");
    compare_dram();
    run_test_mode();
  endtask

  // TEST MODE
  // scan_mode is static, so it is set once, at an instant when every clock that it replaces is low, and
  // the run ends in test mode. Every domain then runs on scan_clk with its reset synchronizers bypassed.
  // The channel port would need a PHY on scan_clk, so no command may cross it here.
  task automatic run_test_mode();
    @(negedge scan_clk);
    while (hclk || fast_clk || ring_clk) begin
      #0.05;
    end
    scan_mode = 1;
    repeat (40) @(posedge scan_clk);
    check_gates(1, 0, CHANNELS - 1, "root gates in test mode with no traffic");

    // a channel reset alone takes rate_sel back to 0
    set_rate(1);
    for (int c = 0; c < CHANNELS; c++) begin
      @(negedge scan_clk);
      reset_channel(c);
    end
    repeat (20) @(posedge scan_clk);
    for (int p = 0; p < CHANNELS; p++) begin
      check_register(1 + p, RATE_SEL, 32'h0, 32'h1, "rate_sel after a channel reset in test mode");
      check_register(1 + p, PART_STATUS, 32'h0, 32'h3, "status after a channel reset in test mode");
      if (chan_rate[p] || on_slow[p]) begin
        fail($sformatf("channel %0d left full rate after its reset in test mode", p));
      end
    end
  endtask

  // LIVE RATE SWITCHES
  int live_switches [CHANNELS] = '{default: 0};

  realtime acked_ns [CHANNELS] = '{default: 0.0};

  for (genvar c = 0; c < CHANNELS; c++) begin : g_live
    always @(chan_rate[c]) begin
      if (start && outstanding[c] > 0) live_switches[c]++;
    end

    always @(chan_rate_ack[c]) begin
      acked_ns[c] = $realtime;
    end
  end

  task automatic run_switch();
    logic [31:0] value;
    realtime     limit;
    int          fewest;
    // Two slow periods otherwise equal three fast ones, so the switches would start from only three phase
    // offsets between the PHY clocks. The slow clock runs 1 ps a period fast here, so its phase against the
    // fast clock drifts through every offset about ten times in the run.
    slow_low_ns = 0.747;
    power_up(4);
    stall_percent = 10;
    latency = 10;
    latency_spread = 6;
    looping = 1;
    start = 1;
    cycles(100);
    // Each partition's next rate_sel write is posted 40 ns after its PHY acknowledged the last change, which
    // leaves the mux time to finish, so no write lands in a change that is still in progress.
    for (int round = 1; round <= 200; round++) begin
      for (int p = 0; p < CHANNELS; p++) begin
        limit = $realtime + 5000.0;
        while (!(on_slow[p] == !round[0] && chan_rate_ack[p] == !round[0] && $realtime > acked_ns[p] + 40.0) &&
               $realtime < limit) begin
          @(posedge hclk);
        end
        if ($realtime >= limit) begin
          fail($sformatf("partition %0d did not finish rate change %0d", p, round - 1));
          show_status();
          break;
        end
        ring_post(1 + p, 1, RATE_SEL, round % 2);
      end
      if (bench_errors > 0) break;
    end
    ring_wait();
    limit = $realtime + 5000.0;
    for (int p = 0; p < CHANNELS; p++) begin
      while (!(on_slow[p] == 0 && chan_rate_ack[p] == 0) && $realtime < limit) begin
        @(posedge hclk);
      end
    end
    looping = 0;
    wait_done(10000.0);
    fewest = 200;
    for (int p = 0; p < CHANNELS; p++) begin
      check_register(1 + p, RATE_SWITCHES, 32'd200, 32'hFFFFFFFF, "rate_switches after 200 changes");
      check_register(1 + p, PART_STATUS, 32'h0, 32'h3, "status after the last change");
      if (switches[p] != 200) begin
        fail($sformatf("phy %0d saw %0d rate changes, expected 200", p, switches[p]));
      end
      if (live_switches[p] < fewest) fewest = live_switches[p];
    end
    $display("rate changes with host requests outstanding: at least %0d of 200 in every partition", fewest);
    if (fewest < 180) begin
      fail("fewer than 180 of the rate changes happened under traffic");
    end
    compare_dram();
  endtask

  // RESETS
  task automatic wait_request(int c);
    realtime limit;
    limit = $realtime + 5000.0;
    do begin
      @(posedge hclk);
    end while (!(host_req_valid[c] && host_req_ready[c]) && $realtime < limit);
    if ($realtime >= limit) begin
      fail($sformatf("no request on channel %0d to place a reset against", c));
      show_status();
      finish_run();
    end
  endtask

  task automatic reset_channel(int c);
    eager[c] = 1;
    ch_rst_n[c] = 0;
    #20.0;
    ch_rst_n[c] = 1;
    cycles(30);
    eager[c] = 0;
    if (on_slow[c]) begin
      fail($sformatf("channel %0d did not return to full rate after its reset", c));
    end
  endtask

  // hrst_n empties the free list, so software pushes pointers again after it, as at bring-up. Lines can
  // pass through the fallback region between two half writes even when every whole line fits a slot.
  task automatic reset_host();
    hrst_n = 0;
    #20.0;
    hrst_n = 1;
    push_pointers(12);
  endtask

  task automatic trial_channel(int c, int delay);
    wait_request(c);
    cycles(delay);
    #(0.13 + 0.07 * (delay % 8));
    reset_channel(c);
    cycles(40);
  endtask

  task automatic trial_fill(int b, int delay);
    int      previous;
    realtime limit;
    previous = meta_reads[b];
    limit = $realtime + 5000.0;
    while (meta_reads[b] == previous && $realtime < limit) begin
      @(posedge fast_clk);
    end
    if (meta_reads[b] == previous) begin
      fail($sformatf("no metadata fill in channel %0d to place a reset against", b));
      show_status();
      finish_run();
    end
    repeat (delay) @(posedge fast_clk);
    #0.21;
    reset_channel(b);
    cycles(40);
  endtask

  // Strike between the two read beats of a fill, so that the reissued read must not repeat the first word.
  task automatic trial_fill_beat(int b);
    realtime limit;
    int      reads;
    limit = $realtime + 5000.0;
    while ($realtime < limit) begin
      int previous;
      previous = meta_beats[b];
      @(negedge fast_clk);
      if (meta_beats[b] != previous && meta_beats[b] % 2 == 1) break;
    end
    if ($realtime >= limit) begin
      fail($sformatf("no metadata fill beat in channel %0d to place a reset against", b));
      show_status();
      finish_run();
    end
    #0.1;
    reads = meta_reads[b];
    if (meta_beats[b] % 2 != 1) begin
      fail($sformatf("the channel %0d reset missed the gap between the two beats of a fill", b));
    end
    reset_channel(b);
    cycles(40);
    if (meta_reads[b] == reads) begin
      fail($sformatf("channel %0d did not issue again the fill that its reset cut between beats", b));
    end
  endtask

  task automatic trial_host(int delay, bit fill_next);
    wait_request(0);
    cycles(delay);
    #(0.17 + 0.06 * (delay % 8));
    reset_host();
    if (!fill_next) begin
      cycles(60);
    end
  endtask

  task automatic trial_host_write(int c, int delay);
    int      previous;
    realtime limit;
    previous = write_commands[c];
    limit = $realtime + 5000.0;
    while (write_commands[c] == previous && $realtime < limit) begin
      @(posedge fast_clk);
    end
    if (write_commands[c] == previous) begin
      fail($sformatf("no write command in channel %0d to place a reset against", c));
      show_status();
      finish_run();
    end
    repeat (delay) @(posedge fast_clk);
    #0.23;
    reset_host();
    cycles(60);
  endtask

  // A channel reset empties the channel side's read queue, so the read command that follows it as number n
  // takes entry n - 1. hrst_n follows that command at once, and the slow PHY returns the beats of it and of
  // the reads just before it after hrst_n is released, when the channel side must still discard them. Reads
  // after hrst_n then show whether a stale beat was kept.
  task automatic trial_host_late(int reads);
    int      previous;
    realtime limit;
    latency = 40;
    eager[0] = 1;
    ch_rst_n[0] = 0;
    #20.0;
    previous = slot_reads[0] + fallback_reads[0] + meta_reads[0];
    ch_rst_n[0] = 1;
    limit = $realtime + 5000.0;
    while (slot_reads[0] + fallback_reads[0] + meta_reads[0] < previous + reads && $realtime < limit) begin
      @(posedge fast_clk);
    end
    if (slot_reads[0] + fallback_reads[0] + meta_reads[0] < previous + reads) begin
      fail($sformatf("fewer than %0d read commands in channel 0 after its reset to place hrst_n against", reads));
      show_status();
      finish_run();
    end
    #0.27;
    reset_host();
    eager[0] = 0;
    latency = 6;

    // reads after hrst_n, which stale beats would answer
    previous = slot_reads[0] + fallback_reads[0] + meta_reads[0];
    limit = $realtime + 5000.0;
    while (slot_reads[0] + fallback_reads[0] + meta_reads[0] < previous + 2 && $realtime < limit) begin
      @(posedge hclk);
    end
    if (slot_reads[0] + fallback_reads[0] + meta_reads[0] < previous + 2) begin
      fail("no read command in channel 0 after the hrst_n that followed its reset");
    end
    cycles(100);
  endtask

  task automatic trial_host_quiet();
    looping = 0;
    wait_idle(5000.0, "before the quiet hrst_n");
    cycles(100);
    #0.29;
    reset_host();
    looping = 1;
    cycles(60);
  endtask

  task automatic trial_ring_frame();
    ring_write(4, IDLE_THRESHOLD, 40);
    ring_write(0, CLEAR_SECTORS, 9);
    ring_post(8, 0, IDLE_THRESHOLD, 32'h0);
    repeat (4) @(posedge ring_clk);
    #1.7;
    ring_rst_n = 0;
    #60.0;
    ring_rst_n = 1;
    ring_discard();
    clear_sectors = 256;
    repeat (3) @(posedge ring_clk);
    check_register(4, IDLE_THRESHOLD, 32'd16, 32'hFFFFFFFF, "idle_threshold after ring_rst_n");
    check_register(0, CLEAR_SECTORS, 32'd256, 32'hFFFFFFFF, "clear_sectors after ring_rst_n");
    ring_write(0, CLEAR_SECTORS, 8);
    clear_sectors = 8;
  endtask

  // The interface leaves open whether rate_sel going back to its reset value starts a second change, so
  // the port may end on either rate here; it must finish the change that had started, and settle.
  task automatic trial_ring_rate();
    realtime     limit;
    int          changes;
    logic [31:0] status;
    changes = switches[0];
    ring_write(1, RATE_SEL, 1);
    limit = $realtime + 5000.0;
    while (!chan_rate[0] && $realtime < limit) begin
      @(posedge hclk);
    end
    #3.1;
    ring_rst_n = 0;
    #60.0;
    ring_rst_n = 1;
    ring_discard();
    clear_sectors = 256;
    limit = $realtime + 5000.0;
    while (switches[0] == changes && $realtime < limit) begin
      @(posedge hclk);
    end
    if (switches[0] == changes) begin
      fail("a rate change started before ring_rst_n did not complete");
    end
    repeat (3) @(posedge ring_clk);
    ring_write(0, CLEAR_SECTORS, 8);
    clear_sectors = 8;
    for (int tries = 0; tries < 20; tries++) begin
      cycles(50);
      ring_read(1, PART_STATUS, status);
      if (!status[1] && status[0] == on_slow[0] && chan_rate[0] == on_slow[0]) break;
    end
    if (status[1] || status[0] != on_slow[0]) begin
      fail($sformatf("partition 0 did not settle after ring_rst_n overtook a rate change: status %h, PHY on rate %0d",
                     status, on_slow[0]));
    end
    $display("after ring_rst_n overtook a change to reduced rate, partition 0 settled on rate %0d after %0d changes",
             status[0], switches[0] - changes);
    check_register(1, RATE_SEL, 32'h0, 32'h1, "rate_sel after ring_rst_n");
    trial_channel(0, 5);
    check_register(1, PART_STATUS, 32'h0, 32'h3, "status after the channel reset");
  endtask

  task automatic trial_all(int delay);
    wait_request(0);
    cycles(delay);
    #(0.19 + 0.09 * (delay % 8));
    hrst_n = 0;
    ring_rst_n = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      ch_rst_n[c] = 0;
    end
    clear_sectors = 256;
    ring_discard();
    #20.0;
    hrst_n = 1;
    for (int c = 0; c < CHANNELS; c++) begin
      ch_rst_n[c] = 1;
    end
    #40.0;
    ring_rst_n = 1;
    repeat (3) @(posedge ring_clk);
    ring_write(0, CLEAR_SECTORS, 8);
    push_pointers(12);
    cycles(100);
  endtask

  task automatic run_resets();
    power_up(8);
    push_pointers(16);
    valid_percent = 85;
    ready_percent = 85;
    stall_percent = 15;
    latency = 6;
    latency_spread = 6;
    looping = 1;
    start = 1;
    cycles(200);

    // each channel reset alone, at a spread of offsets after a request
    for (int delay = 0; delay < 24; delay++) begin
      trial_channel(0, delay);
    end
    for (int c = 1; c < CHANNELS; c++) begin
      trial_channel(c, 3 * c);
    end

    // hrst_n alone, then a channel reset against the fills that follow it
    for (int delay = 0; delay < 12; delay++) begin
      trial_host(delay, delay < 8);
      if (delay < 4) begin
        trial_fill(delay, delay);
      end
      else if (delay < 8) begin
        trial_fill_beat(delay - 4);
      end
    end
    for (int delay = 0; delay < 3; delay++) begin
      trial_host_write(delay + 1, delay);
    end
    trial_host_late(1);
    trial_host_late(9);
    trial_host_late(16);
    trial_host_quiet();

    // ring_rst_n alone
    trial_ring_frame();
    trial_ring_rate();

    // every reset together
    for (int delay = 0; delay < 4; delay++) begin
      trial_all(delay);
      clear_sectors = 8;
    end

    looping = 0;
    wait_idle(10000.0, "at the end of the last epoch");
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: %0d requests answered across the resets", c, received[c]);
    end
    cycles(200);
    for (int c = 0; c < CHANNELS; c++) begin
      if (phy_busy[c]) begin
        fail($sformatf("channel %0d has a command that never completed", c));
      end
    end
    check_image = 1;
    cycles(2);
    check_image = 0;
  endtask

  // MAIN
  realtime watchdog_ns = 60000.0;

  initial begin
    void'($value$plusargs("test=%s", test));
    case (test)
      "workload": run_workload(0);
      "reduced":  run_workload(1);
      "random":   run_random();
      "directed": run_directed();
      "wake":     run_wake();
      "resets":   run_resets();
      "switch":   run_switch();
      "idle":     run_idle();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test, watchdog_ns));
    show_status();
    finish_run();
  end

endmodule
