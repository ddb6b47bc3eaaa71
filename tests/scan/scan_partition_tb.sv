// Scan shift of every chain of the partition netlist, PHY clocks held low.
`timescale 1ns/1ps
module scan_partition_tb;

  logic       scan_clk;
  logic       scan_mode;
  logic       scan_en;
  logic       rst_n;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // The functional clocks stay low throughout, the PHY clocks included, so
  // only scan_clk can move a chain. Inputs that the shift path does not read
  // are left open.
  cmp_partition u_dut (
    .hclk        (1'b0),
    .hrst_n      (rst_n),
    .ch_fast_clk (1'b0),
    .ch_slow_clk (1'b0),
    .ch_rst_n    (rst_n),
    .ring_clk    (1'b0),
    .ring_rst_n  (rst_n),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .part_id     (3'd0)
  );

  scan_shift #(
    .CHAINS (8),
    .LEVEL  ("cmp_partition")
  ) u_shift (
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
