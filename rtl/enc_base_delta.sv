// Base-delta encoder of one line, three variants on the first word.
module enc_base_delta
  import cmp_pkg::*;
#(
  parameter int USER_W = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [511:0]      in_line,
  input  logic [USER_W-1:0] in_user,
  output logic              out_valid,
  output logic              out_fits,
  output logic              out_zero,
  output logic [255:0]      out_payload,
  output logic [USER_W-1:0] out_user
);

  localparam int PAD = ENC_LATENCY - 2;

  // RANGE CHECKS
  logic [7:1]  word_fits_byte;
  logic [7:1]  word_fits_short;
  logic [15:1] half_fits_byte;

  for (genvar i = 1; i < 8; i++) begin : g_word
    enc_delta_range #(.WIDTH(64), .LOW(7)) u_byte (
      .in_word  (in_line[64*i +: 64]),
      .in_base  (in_line[63:0]),
      .out_fits (word_fits_byte[i])
    );

    enc_delta_range #(.WIDTH(64), .LOW(15)) u_short (
      .in_word  (in_line[64*i +: 64]),
      .in_base  (in_line[63:0]),
      .out_fits (word_fits_short[i])
    );
  end

  for (genvar i = 1; i < 16; i++) begin : g_half
    enc_delta_range #(.WIDTH(32), .LOW(7)) u_byte (
      .in_word  (in_line[32*i +: 32]),
      .in_base  (in_line[31:0]),
      .out_fits (half_fits_byte[i])
    );
  end

  // LOW BITS OF THE DELTAS
  logic [7:1][15:0] word_delta;
  logic [15:1][7:0] half_delta;

  always_comb begin
    for (int i = 1; i < 8; i++) begin
      word_delta[i] = in_line[64*i +: 16] - in_line[15:0];
    end
    for (int i = 1; i < 16; i++) begin
      half_delta[i] = in_line[32*i +: 8] - in_line[7:0];
    end
  end

  logic              s1_valid;
  logic              s1_zero;
  logic [63:0]       s1_base;
  logic [7:1][15:0]  s1_word_delta;
  logic [15:1][7:0]  s1_half_delta;
  logic [7:1]        s1_fits_byte;
  logic [7:1]        s1_fits_short;
  logic [15:1]       s1_fits_half;
  logic [USER_W-1:0] s1_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_zero <= (in_line == '0);
    s1_base <= in_line[63:0];
    for (int i = 1; i < 8; i++) begin
      s1_word_delta[i] <= word_delta[i];
    end
    for (int i = 1; i < 16; i++) begin
      s1_half_delta[i] <= half_delta[i];
    end
    s1_fits_byte <= word_fits_byte;
    s1_fits_short <= word_fits_short;
    s1_fits_half <= half_fits_byte;
    s1_user <= in_user;
  end

  // VARIANT AND PAYLOAD
  logic         use_byte;
  logic         use_half;
  logic         use_short;
  logic [255:0] payload;

  // The range checks of the words are combined here rather than ahead of
  // the first register, which keeps their reduction out of the compare stage.
  logic fits_byte;
  logic fits_short;
  logic fits_half;

  assign fits_byte  = &s1_fits_byte;
  assign fits_short = &s1_fits_short;
  assign fits_half  = &s1_fits_half;

  always_comb begin
    use_byte = fits_byte;
    use_half = !fits_byte && fits_half;
    use_short = !fits_byte && !fits_half && fits_short;

    payload = '0;
    if (use_byte) begin
      payload[2:0] = 3'd1;
      payload[66:3] = s1_base;
      for (int i = 1; i < 8; i++) begin
        payload[67+8*i +: 8] = s1_word_delta[i][7:0];
      end
    end
    if (use_short) begin
      payload[2:0] = 3'd2;
      payload[66:3] = s1_base;
      for (int i = 1; i < 8; i++) begin
        payload[67+16*i +: 16] = s1_word_delta[i];
      end
    end
    if (use_half) begin
      payload[2:0] = 3'd3;
      payload[34:3] = s1_base[31:0];
      for (int i = 1; i < 16; i++) begin
        payload[35+8*i +: 8] = s1_half_delta[i];
      end
    end
  end

  // OUTPUT AND PADDING
  // The encoder finishes early and waits here, so that its result meets the bit-plane encoder's.
  logic [PAD:0]                   stage_valid;
  logic [PAD:0]                   stage_fits;
  logic [PAD:0]                   stage_zero;
  logic [PAD:0][255:0]            stage_payload;
  logic [PAD:0][USER_W-1:0]       stage_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[PAD-1:0], s1_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_fits <= {stage_fits[PAD-1:0], use_byte || use_half || use_short};
    stage_zero <= {stage_zero[PAD-1:0], s1_zero};
    stage_payload <= {stage_payload[PAD-1:0], payload};
    stage_user <= {stage_user[PAD-1:0], s1_user};
  end

  assign out_valid = stage_valid[PAD];
  assign out_fits = stage_fits[PAD];
  assign out_zero = stage_zero[PAD];
  assign out_payload = stage_payload[PAD];
  assign out_user = stage_user[PAD];

endmodule
