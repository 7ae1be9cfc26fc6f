module monitor_dwell (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pair_valid,
  input  logic              pair_first,
  input  logic              pair_last,
  input  logic [7:0]        pair_index,
  input  logic [8:0]        phase0,
  input  logic [8:0]        phase1,
  input  logic signed [8:0] y0,
  input  logic signed [8:0] y1,
  input  logic              bin_first,
  input  logic              bin_last,
  input  logic [1:0]        exponent,
  output logic              code_valid,
  output logic [9:0]        code
);

  // radix-4 Booth rows, written out because the default synthesis builds
  // array multipliers of about one and a half times the size. Each row
  // carries an inverted sign bit instead of a sign extension, and the
  // constant subtracted at the end removes the 2^10 that this adds per row.
  function automatic logic [10:0] booth_row(input logic signed [8:0] factor, input logic [2:0] triple);
    logic [10:0] multiple;
    if (triple[1] ^ triple[0]) begin
      multiple = 11'(factor);
    end else if ((triple == 3'b100) || (triple == 3'b011)) begin
      multiple = {factor[8], factor, 1'b0};
    end else begin
      multiple = '0;
    end
    multiple = multiple ^ {11{triple[2]}};
    booth_row = {~multiple[10], multiple[9:0]};
  endfunction

  // u0 v0 + u1 v1, level holds the upper bits of the odd v
  function automatic logic signed [15:0] mix(input logic signed [7:0] sample0, input logic [6:0] level0,
                                              input logic signed [7:0] sample1, input logic [6:0] level1);
    logic [7:0]  digits0;
    logic [7:0]  digits1;
    logic [2:0]  triple;
    logic [15:0] total;
    digits0 = {level0, 1'b1};
    digits1 = {level1, 1'b1};
    total = 16'd0;
    for (int r = 0; r < 4; r++) begin
      triple = (r == 0) ? {digits0[1:0], 1'b0} : digits0[2 * r + 1 -: 3];
      total = total + (16'(booth_row(9'(sample0), triple)) << (2 * r)) + (16'(triple[2]) << (2 * r));
      triple = (r == 0) ? {digits1[1:0], 1'b0} : digits1[2 * r + 1 -: 3];
      total = total + (16'(booth_row(9'(sample1), triple)) << (2 * r)) + (16'(triple[2]) << (2 * r));
    end
    mix = total - 16'd43008;
  endfunction

  // round(y w, 8) with w from 0 to 127
  function automatic logic signed [7:0] weigh(input logic signed [8:0] sample, input logic [6:0] weight);
    logic [7:0]  digits;
    logic [2:0]  triple;
    logic [17:0] total;
    digits = {1'b0, weight};
    total = 18'd128;
    for (int r = 0; r < 4; r++) begin
      triple = (r == 0) ? {digits[1:0], 1'b0} : digits[2 * r + 1 -: 3];
      total = total + (18'(booth_row(sample, triple)) << (2 * r)) + (18'(triple[2]) << (2 * r));
    end
    total = total - 18'd87040;
    weigh = total[15:8];
  endfunction

  // M2 table lookups
  logic [5:0]  sine_code0;
  logic [5:0]  cosine_code0;
  logic [5:0]  sine_code1;
  logic [5:0]  cosine_code1;
  logic [11:0] window_codes;
  logic [5:0]  window_index;
  logic        window_negative;
  logic [5:0]  window_code0;
  logic [5:0]  window_code1;

  monitor_nco_table u_sine0   (.index(phase0[6:0] ^ {7{phase0[7]}}),  .code(sine_code0));
  monitor_nco_table u_cosine0 (.index(phase0[6:0] ^ {7{~phase0[7]}}), .code(cosine_code0));
  monitor_nco_table u_sine1   (.index(phase1[6:0] ^ {7{phase1[7]}}),  .code(sine_code1));
  monitor_nco_table u_cosine1 (.index(phase1[6:0] ^ {7{~phase1[7]}}), .code(cosine_code1));

  // the window is (127 - cos) / 2 at the sample index, read for both samples at once
  assign window_index = pair_index[5:0] ^ {6{~pair_index[6]}};
  assign window_negative = pair_index[7] ^ pair_index[6];
  assign window_code0 = pair_index[6] ? window_codes[5:0] : window_codes[11:6];
  assign window_code1 = pair_index[6] ? window_codes[11:6] : window_codes[5:0];

  hann_table u_window (.index(window_index), .codes(window_codes));

  logic              m2_valid;
  logic              m2_first;
  logic              m2_last;
  logic signed [8:0] m2_y0;
  logic signed [8:0] m2_y1;
  logic [6:0]        m2_weight0;
  logic [6:0]        m2_weight1;
  logic [6:0]        m2_cosine0;
  logic [6:0]        m2_sine0;
  logic [6:0]        m2_cosine1;
  logic [6:0]        m2_sine1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m2_first <= 1'b0;
      m2_last <= 1'b0;
      m2_y0 <= '0;
      m2_y1 <= '0;
      m2_weight0 <= '0;
      m2_weight1 <= '0;
      m2_cosine0 <= '0;
      m2_sine0 <= '0;
      m2_cosine1 <= '0;
      m2_sine1 <= '0;
    end else begin
      m2_valid <= pair_valid;
      m2_first <= pair_first;
      m2_last <= pair_last;
      m2_y0 <= y0;
      m2_y1 <= y1;
      m2_weight0 <= {window_negative, window_code0 ^ {6{~window_negative}}};
      m2_weight1 <= {window_negative, window_code1 ^ {6{~window_negative}}};
      m2_cosine0 <= {phase0[8] ^ phase0[7], cosine_code0 ^ {6{phase0[8] ^ phase0[7]}}};
      m2_sine0 <= {phase0[8], sine_code0 ^ {6{phase0[8]}}};
      m2_cosine1 <= {phase1[8] ^ phase1[7], cosine_code1 ^ {6{phase1[8] ^ phase1[7]}}};
      m2_sine1 <= {phase1[8], sine_code1 ^ {6{phase1[8]}}};
    end
  end

  // M3 window
  logic              m3_valid;
  logic              m3_first;
  logic              m3_last;
  logic signed [7:0] m3_sample0;
  logic signed [7:0] m3_sample1;
  logic [6:0]        m3_cosine0;
  logic [6:0]        m3_sine0;
  logic [6:0]        m3_cosine1;
  logic [6:0]        m3_sine1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m3_valid <= 1'b0;
      m3_first <= 1'b0;
      m3_last <= 1'b0;
      m3_sample0 <= '0;
      m3_sample1 <= '0;
      m3_cosine0 <= '0;
      m3_sine0 <= '0;
      m3_cosine1 <= '0;
      m3_sine1 <= '0;
    end else begin
      m3_valid <= m2_valid;
      m3_first <= m2_first;
      m3_last <= m2_last;
      m3_sample0 <= weigh(m2_y0, m2_weight0);
      m3_sample1 <= weigh(m2_y1, m2_weight1);
      m3_cosine0 <= m2_cosine0;
      m3_sine0 <= m2_sine0;
      m3_cosine1 <= m2_cosine1;
      m3_sine1 <= m2_sine1;
    end
  end

  // M4 mixer, both samples of the pair in one sum of products
  logic               m4_valid;
  logic               m4_first;
  logic               m4_last;
  logic signed [15:0] m4_i;
  logic signed [15:0] m4_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m4_valid <= 1'b0;
      m4_first <= 1'b0;
      m4_last <= 1'b0;
      m4_i <= '0;
      m4_q <= '0;
    end else begin
      m4_valid <= m3_valid;
      m4_first <= m3_first;
      m4_last <= m3_last;
      m4_i <= mix(m3_sample0, m3_cosine0, m3_sample1, m3_cosine1);
      m4_q <= mix(m3_sample0, m3_sine0, m3_sample1, m3_sine1);
    end
  end

  // M5 integrate and dump
  logic signed [23:0] total_i;
  logic signed [23:0] total_q;
  logic               dwell_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_i <= '0;
      total_q <= '0;
      dwell_done <= 1'b0;
    end else begin
      dwell_done <= m4_valid & m4_last;
      if (m4_valid & m4_first) begin
        total_i <= 24'(m4_i);
        total_q <= 24'(m4_q);
      end else if (m4_valid) begin
        total_i <= total_i + 24'(m4_i);
        total_q <= total_q + 24'(m4_q);
      end
    end
  end

  // S1 magnitudes of round(I, 8) and round(Q, 8)
  // taken in the cycle of dwell_done, because the first pair of the next
  // dwell can overwrite the totals one cycle later
  logic [23:0] folded_i;
  logic [23:0] folded_q;
  logic [14:0] magnitude_i;
  logic [14:0] magnitude_q;

  logic        unused_magnitude_bits;

  assign folded_i = (total_i ^ {24{total_i[23]}}) + 24'd128;
  assign folded_q = (total_q ^ {24{total_q[23]}}) + 24'd128;
  assign magnitude_i = folded_i[22:8];
  assign magnitude_q = folded_q[22:8];
  assign unused_magnitude_bits = ^{folded_i[23], folded_i[7:0], folded_q[23], folded_q[7:0]};

  // S2 serial sum of squares over the dwells of a bin, then normalization
  // one shift-add step per cycle, because a dwell ends at most every 256
  // cycles and parallel squares would cost far more
  typedef enum logic [1:0] {
    IDLE,
    SQUARE_I,
    SQUARE_Q,
    NORMALIZE
  } state_t;

  state_t      state;
  logic [3:0]  step;
  logic [5:0]  lead;
  logic [14:0] held_q;
  logic [29:0] multiplicand;
  logic [14:0] multiplier;
  logic [33:0] sum;
  logic        result_last;
  logic [33:0] sum_start;
  logic [33:0] sum_next;
  logic [5:0]  code_exponent;

  logic        unused_exponent_bit;

  assign sum_start = bin_first ? 34'd0 : sum;
  assign sum_next = multiplier[0] ? sum + {4'd0, multiplicand} : sum;
  assign code_exponent = lead - {4'd0, exponent};
  assign unused_exponent_bit = code_exponent[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      lead <= '0;
      held_q <= '0;
      multiplicand <= '0;
      multiplier <= '0;
      sum <= '0;
      result_last <= 1'b0;
      code_valid <= 1'b0;
      code <= '0;
    end else begin
      code_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (dwell_done) begin
            state <= SQUARE_I;
            step <= 4'd14;
            held_q <= magnitude_q;
            multiplicand <= {15'd0, magnitude_i};
            multiplier <= magnitude_i;
            sum <= sum_start;
            result_last <= bin_last;
          end
        end

        SQUARE_I: begin
          sum <= sum_next;
          multiplicand <= multiplicand << 1;
          multiplier <= multiplier >> 1;
          step <= step - 4'd1;
          if (step == 4'd0) begin
            state <= SQUARE_Q;
            step <= 4'd14;
            multiplicand <= {15'd0, held_q};
            multiplier <= held_q;
          end
        end

        SQUARE_Q: begin
          sum <= sum_next;
          multiplicand <= multiplicand << 1;
          multiplier <= multiplier >> 1;
          step <= step - 4'd1;
          if ((step == 4'd0) & result_last) begin
            state <= NORMALIZE;
            lead <= 6'd33;
          end else if (step == 4'd0) begin
            state <= IDLE;
          end
        end

        NORMALIZE: begin
          if (sum[33] | (lead == 6'd0)) begin
            state <= IDLE;
            code_valid <= 1'b1;
            if (~sum[33] | (lead < {4'd0, exponent})) begin
              code <= '0;
            end else begin
              code <= {code_exponent[4:0], sum[32:28]};
            end
          end else begin
            sum <= sum << 1;
            lead <= lead - 6'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
