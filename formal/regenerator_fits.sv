module regenerator_fits_props (
  input logic               clk,
  input logic               gclk,
  input logic               rst_n,
  input logic [3:0]         step_effective,
  input logic signed [20:0] c2_q,
  input logic signed [24:0] weight_q,
  input logic signed [24:0] lead_q,
  input logic signed [23:0] smooth_q,
  input logic [5:0]         exponent
);

  localparam int UPDATE_LIMIT = 1 << 19;

  logic signed [24:0] lead_q_past;
  logic signed [25:0] lead_lag;
  logic signed [25:0] lead_step;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lead_q_past <= '0;
    end else begin
      lead_q_past <= lead_q;
    end
  end

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  assign lead_lag = 26'(lead_q) - 26'(weight_q);
  assign lead_step = 26'(lead_q) - 26'(lead_q_past);

  always_comb begin
    if (rst_n) begin
      // with exponent 4, fits_q[4] decides the mantissa only for l_Q in [-2^24, -2^24 + 2^16)
      if (exponent[4]) assert (lead_q >= -25'sd16711680);

      // an update sets l_Q to w + 4 d + s / 2 from the weights before it, with s at most 8 d,
      // so l - w stays within 7 d and l_Q moves by 15 d at most
      assert (step_effective >= 4'd5);
      assert (c2_q >= -21'(UPDATE_LIMIT) && c2_q <= 21'(UPDATE_LIMIT));
      assert (smooth_q >= -24'(8 * UPDATE_LIMIT) && smooth_q <= 24'(8 * UPDATE_LIMIT));
      assert (lead_lag >= -26'(7 * UPDATE_LIMIT) && lead_lag <= 26'(7 * UPDATE_LIMIT));
      assert (lead_q == '0 || (lead_step >= -26'(15 * UPDATE_LIMIT) && lead_step <= 26'(15 * UPDATE_LIMIT)));
      if (exponent[4]) assert (lead_q_past >= -25'sd8388608 && lead_q_past < 25'sd8388608);
    end
  end

endmodule

bind cw_canceller regenerator_fits_props u_regenerator_fits_props (
  .clk           (clk),
  .gclk          (gclk),
  .rst_n         (rst_n),
  .step_effective(step_effective),
  .c2_q          (c2_q),
  .weight_q      (weight_q_full),
  .lead_q        (lead_q),
  .smooth_q      (smooth_q),
  .exponent      (exponent)
);
