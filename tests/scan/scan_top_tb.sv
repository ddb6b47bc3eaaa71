// Scan shift of every chain of the top netlist, PHY clocks held low.
`timescale 1ns/1ps
module scan_top_tb;

  logic       scan_clk;
  logic       scan_mode;
  logic       scan_en;
  logic       rst_n;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  // The functional clocks stay low throughout, the PHY clocks of every
  // channel included, so only scan_clk can move a chain. Inputs that the
  // shift path does not read are left open.
  hearne_cmp u_dut (
    .hclk         (1'b0),
    .hrst_n       (rst_n),
    .ch0_fast_clk (1'b0),
    .ch0_slow_clk (1'b0),
    .ch0_rst_n    (rst_n),
    .ch1_fast_clk (1'b0),
    .ch1_slow_clk (1'b0),
    .ch1_rst_n    (rst_n),
    .ch2_fast_clk (1'b0),
    .ch2_slow_clk (1'b0),
    .ch2_rst_n    (rst_n),
    .ch3_fast_clk (1'b0),
    .ch3_slow_clk (1'b0),
    .ch3_rst_n    (rst_n),
    .ch4_fast_clk (1'b0),
    .ch4_slow_clk (1'b0),
    .ch4_rst_n    (rst_n),
    .ch5_fast_clk (1'b0),
    .ch5_slow_clk (1'b0),
    .ch5_rst_n    (rst_n),
    .ch6_fast_clk (1'b0),
    .ch6_slow_clk (1'b0),
    .ch6_rst_n    (rst_n),
    .ch7_fast_clk (1'b0),
    .ch7_slow_clk (1'b0),
    .ch7_rst_n    (rst_n),
    .ring_clk     (1'b0),
    .ring_rst_n   (rst_n),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift #(
    .CHAINS (10),
    .LEVEL  ("hearne_cmp")
  ) u_shift (
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
