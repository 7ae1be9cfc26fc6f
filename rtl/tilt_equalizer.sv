module tilt_equalizer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               p3_valid,
  input  logic               p3_pair,
  input  logic               p3_first,
  input  logic signed [13:0] p3_s0,
  input  logic signed [13:0] p3_s1,
  input  logic [11:0]        tilt,
  output logic               p5_valid,
  output logic               p5_pair,
  output logic               p5_first,
  output logic signed [13:0] p5_s0,
  output logic signed [13:0] p5_s1
);

  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // previous sample in stream order
  // reads as zero for the first group after a resync, because the sample
  // before it was never released in this alignment
  logic signed [13:0] previous;
  logic signed [13:0] previous_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else if (p3_valid) begin
      previous <= p3_s1;
    end
  end

  assign previous_used = p3_first ? 14'sd0 : previous;

  // P4 partial products
  // each 14 x 12 product is split on the sample into a signed upper half
  // and an unsigned lower half of 7 bits
  logic signed [11:0] coefficient;
  logic signed [18:0] high0;
  logic signed [18:0] high1;
  logic signed [18:0] low0;
  logic signed [18:0] low1;

  assign coefficient = tilt;
  assign high0 = coefficient * $signed(previous_used[13:7]);
  assign low0 = coefficient * $signed({1'b0, previous_used[6:0]});
  assign high1 = coefficient * $signed(p3_s0[13:7]);
  assign low1 = coefficient * $signed({1'b0, p3_s0[6:0]});

  logic               p4_valid;
  logic               p4_pair;
  logic               p4_first;
  logic signed [13:0] p4_g0;
  logic signed [13:0] p4_g1;
  logic signed [18:0] p4_high0;
  logic signed [18:0] p4_high1;
  logic signed [18:0] p4_low0;
  logic signed [18:0] p4_low1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_pair <= 1'b0;
      p4_first <= 1'b0;
      p4_g0 <= '0;
      p4_g1 <= '0;
      p4_high0 <= '0;
      p4_high1 <= '0;
      p4_low0 <= '0;
      p4_low1 <= '0;
    end else begin
      p4_valid <= p3_valid;
      p4_pair <= p3_pair;
      p4_first <= p3_first;
      p4_g0 <= p3_s0;
      p4_g1 <= p3_s1;
      p4_high0 <= high0;
      p4_high1 <= high1;
      p4_low0 <= low0;
      p4_low1 <= low1;
    end
  end

  // P5 add, round and saturate
  // the sample enters at weight 2^11, so one sum gives g + round(m, 11)
  logic signed [27:0] rounded0;
  logic signed [27:0] rounded1;

  assign rounded0 = ((28'(p4_g0) <<< 11) + (28'(p4_high0) <<< 7) + 28'(p4_low0) + 28'sd1024) >>> 11;
  assign rounded1 = ((28'(p4_g1) <<< 11) + (28'(p4_high1) <<< 7) + 28'(p4_low1) + 28'sd1024) >>> 11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
      p5_pair <= 1'b0;
      p5_first <= 1'b0;
      p5_s0 <= '0;
      p5_s1 <= '0;
    end else begin
      p5_valid <= p4_valid;
      p5_pair <= p4_pair;
      p5_first <= p4_first;
      p5_s0 <= saturate(rounded0);
      p5_s1 <= saturate(rounded1);
    end
  end

  function automatic logic signed [13:0] saturate(input logic signed [27:0] value);
    if (value > 28'sd8191) begin
      return 14'sd8191;
    end
    if (value < -28'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

endmodule
