module output_combiner
  import polonaise_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               p5_valid,
  input  logic               p5_pair,
  input  logic               p5_first,
  input  logic signed [13:0] p5_s0,
  input  logic signed [13:0] p5_s1,
  input  logic signed [13:0] regen0 [CANCELLERS],
  input  logic signed [13:0] regen1 [CANCELLERS],
  output logic               p6_valid,
  output logic               p6_pair,
  output logic               p6_first,
  output logic signed [13:0] p6_e0,
  output logic signed [13:0] p6_e1,
  output logic [11:0]        out_data0,
  output logic [11:0]        out_data1,
  output logic               out_valid
);

  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // P6 tone subtraction
  logic signed [15:0] difference0;
  logic signed [15:0] difference1;

  always_comb begin
    difference0 = 16'(p5_s0);
    difference1 = 16'(p5_s1);
    for (int k = 0; k < CANCELLERS; k++) begin
      difference0 = difference0 - 16'(regen0[k]);
      difference1 = difference1 - 16'(regen1[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
      p6_pair <= 1'b0;
      p6_first <= 1'b0;
      p6_e0 <= '0;
      p6_e1 <= '0;
    end else begin
      p6_valid <= p5_valid;
      p6_pair <= p5_pair;
      p6_first <= p5_first;
      p6_e0 <= saturate_word(difference0);
      p6_e1 <= saturate_word(difference1);
    end
  end

  // P7 output round and saturate
  logic signed [15:0] rounded0;
  logic signed [15:0] rounded1;

  assign rounded0 = (16'(p6_e0) + 16'sd2) >>> 2;
  assign rounded1 = (16'(p6_e1) + 16'sd2) >>> 2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data0 <= '0;
      out_data1 <= '0;
    end else begin
      out_valid <= p6_valid;
      out_data0 <= saturate_output(rounded0);
      out_data1 <= saturate_output(rounded1);
    end
  end

  function automatic logic signed [13:0] saturate_word(input logic signed [15:0] value);
    if (value > 16'sd8191) begin
      return 14'sd8191;
    end
    if (value < -16'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

  function automatic logic [11:0] saturate_output(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'h7ff;
    end
    if (value < -16'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // latency and first-group alignment
  // The checks start at the first reset, because a reset synchronizer that starts at 1 lets them see
  // registers that no reset has set yet.
  logic checks_on = 1'b0;

  always_ff @(negedge rst_n) checks_on <= 1'b1;

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) p5_valid |=> p6_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !p5_valid |=> !p6_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) p6_valid |=> out_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !p6_valid |=> !out_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) p5_first |=> p6_first);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !p5_first |=> !p6_first);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) p5_first |-> p5_valid && !p5_pair);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) p6_first |-> p6_valid && !p6_pair);
  /* verilator lint_on SYNCASYNCNET */

endmodule
