module channel_gain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               p1_valid,
  input  logic               p1_pair,
  input  logic               p1_first,
  input  logic signed [9:0]  p1_s0,
  input  logic signed [9:0]  p1_s1,
  input  logic [11:0]        gain [4],
  output logic               p3_valid,
  output logic               p3_pair,
  output logic               p3_first,
  output logic signed [13:0] p3_s0,
  output logic signed [13:0] p3_s1
);

  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // gain of each sample's channel
  logic [11:0] gain0;
  logic [11:0] gain1;

  assign gain0 = p1_pair ? gain[2] : gain[0];
  assign gain1 = p1_pair ? gain[3] : gain[1];

  // P2 partial products
  // the 10 x 12 product is split on the gain into two 10 x 6 products so
  // that P2 holds no full-width multiplier, and P3 adds the halves
  logic signed [16:0] high0;
  logic signed [16:0] high1;
  logic signed [16:0] low0;
  logic signed [16:0] low1;

  logic               p2_valid;
  logic               p2_pair;
  logic               p2_first;
  logic signed [16:0] p2_high0;
  logic signed [16:0] p2_high1;
  logic signed [16:0] p2_low0;
  logic signed [16:0] p2_low1;

  assign high0 = p1_s0 * $signed({1'b0, gain0[11:6]});
  assign high1 = p1_s1 * $signed({1'b0, gain1[11:6]});
  assign low0 = p1_s0 * $signed({1'b0, gain0[5:0]});
  assign low1 = p1_s1 * $signed({1'b0, gain1[5:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_pair <= 1'b0;
      p2_first <= 1'b0;
      p2_high0 <= '0;
      p2_high1 <= '0;
      p2_low0 <= '0;
      p2_low1 <= '0;
    end else begin
      p2_valid <= p1_valid;
      p2_pair <= p1_pair;
      p2_first <= p1_first;
      p2_high0 <= high0;
      p2_high1 <= high1;
      p2_low0 <= low0;
      p2_low1 <= low1;
    end
  end

  // P3 sum, round and saturate
  logic signed [23:0] rounded0;
  logic signed [23:0] rounded1;

  assign rounded0 = ((24'(p2_high0) <<< 6) + 24'(p2_low0) + 24'sd128) >>> 8;
  assign rounded1 = ((24'(p2_high1) <<< 6) + 24'(p2_low1) + 24'sd128) >>> 8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_pair <= 1'b0;
      p3_first <= 1'b0;
      p3_s0 <= '0;
      p3_s1 <= '0;
    end else begin
      p3_valid <= p2_valid;
      p3_pair <= p2_pair;
      p3_first <= p2_first;
      p3_s0 <= saturate(rounded0);
      p3_s1 <= saturate(rounded1);
    end
  end

  function automatic logic signed [13:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd8191) begin
      return 14'sd8191;
    end
    if (value < -24'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

endmodule
