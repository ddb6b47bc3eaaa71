// Port capture queue: pin registers, then storage written on the free-running clock and read on the gated clock.
module port_fifo #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 4,
  parameter int PTR_W  = 2,          // log2 of DEPTH
  parameter bit STROBE = 1'b0        // no ready: every valid is taken
) (
  input  logic             clk_free,
  input  logic             clk,
  input  logic             clk_capture, // clk_free for a strobe, else clk
  input  logic             rst_n,

  // PORT, CLK_FREE
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_allow,   // the next edge is a gated one
  output logic             in_ready,
  output logic             seen,       // the port's valid, registered
  output logic             held,       // entries waiting, for the wake flag

  // CAPTURED BEAT, CLK_FREE
  output logic             taken,
  output logic [WIDTH-1:0] taken_data,

  // READ SIDE, CLK
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  // PIN REGISTERS
  // The port lands in flops before any logic. A beat counts as taken when the
  // registered valid meets the registered copy of the ready it was shown.
  logic ready_shown;

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      seen        <= 1'b0;
      ready_shown <= 1'b0;
    end else begin
      seen        <= in_valid;
      ready_shown <= in_ready;
    end
  end

  // A handshake only completes on an edge that reaches clk_capture, because
  // the ready follows in_allow, so the data flops need no enable.
  always_ff @(posedge clk_capture) begin
    taken_data <= in_data;
  end

  assign taken = seen & (ready_shown | STROBE);

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR_W:0]   write_ptr;        // clk_free
  logic [PTR_W:0]   read_ptr;         // clk
  logic [PTR_W:0]   write_ptr_next;
  logic [PTR_W:0]   fill_next;

  assign write_ptr_next = write_ptr + {{PTR_W{1'b0}}, taken};

  // The read pointer only moves on gated edges, so the fill is counted without
  // a pop in this cycle. A ready shown now may still bring a beat, so it
  // counts as one more entry, and the ready never depends on the port.
  assign fill_next = write_ptr_next - read_ptr + {{PTR_W{1'b0}}, in_ready};

  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      write_ptr <= '0;
      in_ready  <= 1'b0;
      held      <= 1'b0;
    end else begin
      write_ptr <= write_ptr_next;
      in_ready  <= in_allow & (fill_next < DEPTH[PTR_W:0]);
      held      <= (write_ptr_next != read_ptr);
    end
  end

  always_ff @(posedge clk_free) begin
    if (taken) begin
      storage[write_ptr[PTR_W-1:0]] <= taken_data;
    end
  end

  // READ SIDE
  // An empty queue offers the pin registers directly, so the pin stage adds
  // no cycle. The beat is still written to the storage, and a pop on that
  // same edge moves the read pointer past it. Without a gated edge the beat
  // simply stays in the storage.
  logic empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (out_pop) begin
      read_ptr <= read_ptr + 1'b1;
    end
  end

  assign empty     = (write_ptr == read_ptr);
  assign out_valid = taken | ~empty;
  assign out_data  = empty ? taken_data : storage[read_ptr[PTR_W-1:0]];

endmodule
