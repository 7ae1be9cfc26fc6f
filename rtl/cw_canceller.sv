module cw_canceller (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               assign_strobe,
  input  logic [23:0]        start_freq,
  input  logic [3:0]         step_shift,
  input  logic [3:0]         freq_shift,
  input  logic               p1_valid,
  input  logic               p1_first,
  input  logic               p6_valid,
  input  logic signed [13:0] p6_e0,
  input  logic signed [13:0] p6_e1,
  output logic signed [13:0] regen0,
  output logic signed [13:0] regen1,
  output logic [23:0]        freq_word,
  output logic [15:0]        weight_i,
  output logic [15:0]        weight_q
);

  localparam int WEIGHT_BITS = 25;
  localparam logic [WEIGHT_BITS-1:0] WEIGHT_MAX = {1'b0, {(WEIGHT_BITS-1){1'b1}}};
  localparam logic [WEIGHT_BITS-1:0] WEIGHT_MIN = {1'b1, {(WEIGHT_BITS-1){1'b0}}};
  localparam int LOOP_BITS = 27;

  typedef enum logic [2:0] {
    LOOP_IDLE,
    LOOP_ALIGN,
    LOOP_MULTIPLY,
    LOOP_CHECK,
    LOOP_NORMALIZE,
    LOOP_GAIN,
    LOOP_UPDATE
  } loop_state_t;

  // clock gate
  logic enable_delayed;
  logic gate_enable;
  logic gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delayed <= 1'b0;
    end else begin
      enable_delayed <= enable;
    end
  end

  // keep the clock for one edge after enable falls, so that the weights,
  // the regenerated samples and the valid tags are cleared before it stops
  assign gate_enable = enable | enable_delayed | assign_strobe;

  clock_gate u_clock_gate (
    .clk    (clk),
    .enable (gate_enable),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  // effective shifts
  // the step is limited and registered once, so that the c2 shift runs from
  // a static select in its own stage and c3 holds only the adder
  logic [3:0] step_limited;
  logic [3:0] freq_floor;
  logic [3:0] step_effective;
  logic [3:0] freq_effective;

  assign step_limited = (step_shift < 4'd5) ? 4'd5 : step_shift;
  assign freq_floor = step_limited - 4'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_effective <= 4'd5;
      freq_effective <= 4'd3;
    end else begin
      step_effective <= step_limited;
      freq_effective <= (freq_shift < freq_floor) ? freq_floor : freq_shift;
    end
  end

  // clear conditions
  logic p2_valid;
  logic p2_first;
  logic clear_all;
  logic clear_first;
  logic clear_weights;

  assign clear_all = assign_strobe | !enable;
  assign clear_first = p2_valid & p2_first;
  assign clear_weights = clear_all | clear_first;

  // nco
  logic [23:0]        freq;
  logic [23:0]        phase;
  logic [9:0]         phase_second;
  logic [23:0]        phase_next_pair;
  logic               loop_update;
  logic signed [16:0] correction;

  assign phase_second = 10'((phase + freq) >> 14);
  assign phase_next_pair = phase + {freq[22:0], 1'b0};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      freq <= '0;
    end else begin
      if (p1_valid) begin
        phase <= phase_next_pair;
      end
      if (assign_strobe) begin
        freq <= start_freq;
      end else if (loop_update) begin
        freq <= freq + 24'(correction);
      end
    end
  end

  // p2 phases
  logic [9:0] p2_phase0;
  logic [9:0] p2_phase1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_first <= 1'b0;
      p2_phase0 <= '0;
      p2_phase1 <= '0;
    end else begin
      p2_valid <= p1_valid & !clear_all;
      p2_first <= p1_first;
      p2_phase0 <= phase[23:14];
      p2_phase1 <= phase_second;
    end
  end

  // octant table lookup
  logic [6:0]        index0;
  logic [6:0]        index1;
  logic [11:0]       entry0;
  logic [11:0]       entry1;
  logic              swap0;
  logic              swap1;
  logic [5:0]        sin_magnitude0;
  logic [5:0]        sin_magnitude1;
  logic [5:0]        cos_magnitude0;
  logic [5:0]        cos_magnitude1;
  logic [3:0]        negative;

  assign index0 = p2_phase0[6:0] ^ {7{p2_phase0[7]}};
  assign index1 = p2_phase1[6:0] ^ {7{p2_phase1[7]}};

  nco_table u_table0 (
    .index(index0),
    .value(entry0)
  );

  nco_table u_table1 (
    .index(index1),
    .value(entry1)
  );

  assign swap0 = p2_phase0[8] ^ p2_phase0[7];
  assign swap1 = p2_phase1[8] ^ p2_phase1[7];
  assign sin_magnitude0 = swap0 ? entry0[5:0] : entry0[11:6];
  assign sin_magnitude1 = swap1 ? entry1[5:0] : entry1[11:6];
  assign cos_magnitude0 = swap0 ? entry0[11:6] : entry0[5:0];
  assign cos_magnitude1 = swap1 ? entry1[11:6] : entry1[5:0];

  // the signs come from the quadrant, because the smallest entries are zero
  assign negative[0] = p2_phase0[9] ^ p2_phase0[8];
  assign negative[1] = p2_phase0[9];
  assign negative[2] = p2_phase1[9] ^ p2_phase1[8];
  assign negative[3] = p2_phase1[9];

  // p3 holds cos and sin for the regenerator, p4 to p6 carry them on to the
  // correlator, which multiplies e by the same table values
  logic              p3_valid;
  logic              p4_valid;
  logic              p5_valid;
  logic              p6_tag;
  logic [5:0]        p3_cos0;
  logic [5:0]        p3_sin0;
  logic [5:0]        p3_cos1;
  logic [5:0]        p3_sin1;
  logic [5:0]        p4_cos0;
  logic [5:0]        p4_sin0;
  logic [5:0]        p4_cos1;
  logic [5:0]        p4_sin1;
  logic [5:0]        p5_cos0;
  logic [5:0]        p5_sin0;
  logic [5:0]        p5_cos1;
  logic [5:0]        p5_sin1;
  logic [5:0]        p6_cos0;
  logic [5:0]        p6_sin0;
  logic [5:0]        p6_cos1;
  logic [5:0]        p6_sin1;
  logic [3:0]        p3_negative;
  logic [3:0]        p4_negative;
  logic [3:0]        p5_negative;
  logic [3:0]        p6_negative;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p6_tag <= 1'b0;
      p3_cos0 <= '0;
      p3_sin0 <= '0;
      p3_cos1 <= '0;
      p3_sin1 <= '0;
      p4_cos0 <= '0;
      p4_sin0 <= '0;
      p4_cos1 <= '0;
      p4_sin1 <= '0;
      p5_cos0 <= '0;
      p5_sin0 <= '0;
      p5_cos1 <= '0;
      p5_sin1 <= '0;
      p6_cos0 <= '0;
      p6_sin0 <= '0;
      p6_cos1 <= '0;
      p6_sin1 <= '0;
      p3_negative <= '0;
      p4_negative <= '0;
      p5_negative <= '0;
      p6_negative <= '0;
    end else begin
      p3_valid <= p2_valid & !clear_all;
      p4_valid <= p3_valid & !clear_weights;
      p5_valid <= p4_valid & !clear_weights;
      p6_tag <= p5_valid & !clear_weights;
      p3_cos0 <= cos_magnitude0;
      p3_sin0 <= sin_magnitude0;
      p3_cos1 <= cos_magnitude1;
      p3_sin1 <= sin_magnitude1;
      p4_cos0 <= p3_cos0;
      p4_sin0 <= p3_sin0;
      p4_cos1 <= p3_cos1;
      p4_sin1 <= p3_sin1;
      p5_cos0 <= p4_cos0;
      p5_sin0 <= p4_sin0;
      p5_cos1 <= p4_cos1;
      p5_sin1 <= p4_sin1;
      p6_cos0 <= p5_cos0;
      p6_sin0 <= p5_sin0;
      p6_cos1 <= p5_cos1;
      p6_sin1 <= p5_sin1;
      p3_negative <= negative;
      p4_negative <= p3_negative;
      p5_negative <= p4_negative;
      p6_negative <= p5_negative;
    end
  end

  // c1 correlation in carry-save form
  // each product m e is the sum of the rows e <<< k for the set bits of the
  // table magnitude m. A negative table value takes the rows of ~e and one
  // more row of m, because -m e = m ~e + m. The fourteen rows of the pair are
  // reduced to a sum and a carry, and C2 adds the two, so that no carry
  // chain lies in this stage.
  function automatic logic [41:0] carry_save(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    logic [20:0] sum;
    logic [20:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [41:0] correlate(input logic signed [13:0] e0, input logic [5:0] magnitude0, input logic negative0,
                                            input logic signed [13:0] e1, input logic [5:0] magnitude1, input logic negative1);
    logic [20:0] rows [14];
    logic [20:0] operand0;
    logic [20:0] operand1;
    logic [41:0] level1 [4];
    logic [41:0] level2 [3];
    logic [41:0] level3 [2];
    logic [41:0] level4;
    logic [41:0] level5;
    logic [41:0] level6;
    operand0 = 21'(e0) ^ {21{negative0}};
    operand1 = 21'(e1) ^ {21{negative1}};
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      rows[bit_index] = (operand0 << bit_index) & {21{magnitude0[bit_index]}};
      rows[6 + bit_index] = (operand1 << bit_index) & {21{magnitude1[bit_index]}};
    end
    rows[12] = negative0 ? 21'(magnitude0) : '0;
    rows[13] = negative1 ? 21'(magnitude1) : '0;

    // fourteen rows to two, the correction rows last because they come early
    for (int group = 0; group < 4; group++) begin
      level1[group] = carry_save(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end
    level2[0] = carry_save(level1[0][20:0], level1[0][41:21], level1[1][20:0]);
    level2[1] = carry_save(level1[1][41:21], level1[2][20:0], level1[2][41:21]);
    level2[2] = carry_save(level1[3][20:0], level1[3][41:21], rows[12]);
    level3[0] = carry_save(level2[0][20:0], level2[0][41:21], level2[1][20:0]);
    level3[1] = carry_save(level2[1][41:21], level2[2][20:0], level2[2][41:21]);
    level4 = carry_save(level3[0][20:0], level3[0][41:21], level3[1][20:0]);
    level5 = carry_save(level4[20:0], level4[41:21], level3[1][41:21]);
    level6 = carry_save(level5[20:0], level5[41:21], rows[13]);
    return level6;
  endfunction

  logic        c1_valid;
  logic [20:0] c1_sum_i;
  logic [20:0] c1_carry_i;
  logic [20:0] c1_sum_q;
  logic [20:0] c1_carry_q;
  logic [41:0] reduced_i;
  logic [41:0] reduced_q;

  assign reduced_i = correlate(p6_e0, p6_cos0, p6_negative[0], p6_e1, p6_cos1, p6_negative[2]);
  assign reduced_q = correlate(p6_e0, p6_sin0, p6_negative[1], p6_e1, p6_sin1, p6_negative[3]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_sum_i <= '0;
      c1_carry_i <= '0;
      c1_sum_q <= '0;
      c1_carry_q <= '0;
    end else begin
      c1_valid <= p6_valid & p6_tag & !clear_weights;
      c1_sum_i <= reduced_i[20:0];
      c1_carry_i <= reduced_i[41:21];
      c1_sum_q <= reduced_q[20:0];
      c1_carry_q <= reduced_q[41:21];
    end
  end

  // c2 correlation summed over the pair, and step
  logic               c2_valid;
  logic signed [20:0] c2_i;
  logic signed [20:0] c2_q;
  logic signed [20:0] correlation_i;
  logic signed [20:0] correlation_q;
  logic signed [24:0] widened_i;
  logic signed [24:0] widened_q;
  logic signed [20:0] shifted_i;
  logic signed [20:0] shifted_q;

  assign correlation_i = c1_sum_i + c1_carry_i;
  assign correlation_q = c1_sum_q + c1_carry_q;

  // the table's amplitude of 50 counts as 64, so the weights take the
  // correlation shifted by 10 - 6 bits before the step
  assign widened_i = 25'(correlation_i) <<< 4;
  assign widened_q = 25'(correlation_q) <<< 4;
  assign shifted_i = 21'(widened_i >>> step_effective);
  assign shifted_q = 21'(widened_q >>> step_effective);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      c2_i <= '0;
      c2_q <= '0;
    end else begin
      c2_valid <= c1_valid & !clear_weights;
      c2_i <= shifted_i;
      c2_q <= shifted_q;
    end
  end

  // c3 weight update
  logic signed [WEIGHT_BITS-1:0] weight_i_full;
  logic signed [WEIGHT_BITS-1:0] weight_q_full;
  logic signed [WEIGHT_BITS:0]   sum_i;
  logic signed [WEIGHT_BITS:0]   sum_q;
  logic signed [WEIGHT_BITS-1:0] next_i;
  logic signed [WEIGHT_BITS-1:0] next_q;
  logic                          weight_update;

  assign sum_i = 26'(weight_i_full) + 26'(c2_i);
  assign sum_q = 26'(weight_q_full) + 26'(c2_q);
  assign next_i = (sum_i[WEIGHT_BITS] == sum_i[WEIGHT_BITS-1]) ? sum_i[WEIGHT_BITS-1:0] : sum_i[WEIGHT_BITS] ? WEIGHT_MIN : WEIGHT_MAX;
  assign next_q = (sum_q[WEIGHT_BITS] == sum_q[WEIGHT_BITS-1]) ? sum_q[WEIGHT_BITS-1:0] : sum_q[WEIGHT_BITS] ? WEIGHT_MIN : WEIGHT_MAX;
  assign weight_update = c2_valid & !clear_weights;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      weight_i_full <= '0;
      weight_q_full <= '0;
    end else if (clear_weights) begin
      weight_i_full <= '0;
      weight_q_full <= '0;
    end else if (weight_update) begin
      weight_i_full <= next_i;
      weight_q_full <= next_q;
    end
  end

  // c3 smoothed updates
  // s follows the updates with a one-pole filter of 1/8 and holds eight times
  // their mean, so it stays within 24 bits for any 21-bit update and needs no
  // saturation
  logic signed [23:0] smooth_i;
  logic signed [23:0] smooth_q;
  logic signed [24:0] smooth_sum_i;
  logic signed [24:0] smooth_sum_q;

  assign smooth_sum_i = 25'(smooth_i) + 25'(c2_i) - 25'(smooth_i >>> 3);
  assign smooth_sum_q = 25'(smooth_q) + 25'(c2_q) - 25'(smooth_q >>> 3);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_i <= '0;
      smooth_q <= '0;
    end else if (clear_weights) begin
      smooth_i <= '0;
      smooth_q <= '0;
    end else if (weight_update) begin
      smooth_i <= smooth_sum_i[23:0];
      smooth_q <= smooth_sum_q[23:0];
    end
  end

  // c3 lead weights for the regenerator
  // the regenerator takes w + 4 c + s / 2 with s before this update, the
  // weights ahead of the loop by its delay plus half the smoothed updates,
  // so that a free tone between two cancellers is not raised
  logic signed [WEIGHT_BITS-1:0] lead_i;
  logic signed [WEIGHT_BITS-1:0] lead_q;
  logic signed [WEIGHT_BITS+1:0] lead_sum_i;
  logic signed [WEIGHT_BITS+1:0] lead_sum_q;
  logic signed [WEIGHT_BITS-1:0] lead_next_i;
  logic signed [WEIGHT_BITS-1:0] lead_next_q;

  assign lead_sum_i = 27'(weight_i_full) + (27'(c2_i) <<< 2) + 27'(smooth_i >>> 1);
  assign lead_sum_q = 27'(weight_q_full) + (27'(c2_q) <<< 2) + 27'(smooth_q >>> 1);
  assign lead_next_i = (lead_sum_i[WEIGHT_BITS+1:WEIGHT_BITS-1] == {3{lead_sum_i[WEIGHT_BITS+1]}}) ? lead_sum_i[WEIGHT_BITS-1:0] : lead_sum_i[WEIGHT_BITS+1] ? WEIGHT_MIN : WEIGHT_MAX;
  assign lead_next_q = (lead_sum_q[WEIGHT_BITS+1:WEIGHT_BITS-1] == {3{lead_sum_q[WEIGHT_BITS+1]}}) ? lead_sum_q[WEIGHT_BITS-1:0] : lead_sum_q[WEIGHT_BITS+1] ? WEIGHT_MIN : WEIGHT_MAX;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lead_i <= '0;
      lead_q <= '0;
    end else if (clear_weights) begin
      lead_i <= '0;
      lead_q <= '0;
    end else if (weight_update) begin
      lead_i <= lead_next_i;
      lead_q <= lead_next_q;
    end
  end

  // regenerator exponent
  // x is the smallest shift at which both lead weights fit an 8-bit
  // mantissa, taken from the lead weights of the cycle before
  logic [6:0]         fits_i;
  logic [6:0]         fits_q;
  logic [5:0]         fits;
  logic [5:0]         exponent_next;
  logic [5:0]         exponent;

  // fits_i[k] is set when w_i lies in [-2^(19+k), 2^(19+k))
  assign fits_i[6] = 1'b1;
  assign fits_q[6] = 1'b1;

  for (genvar k = 0; k < 6; k++) begin : g_fits
    assign fits_i[k] = fits_i[k+1] & (lead_i[19+k] == lead_i[WEIGHT_BITS-1]);
    assign fits_q[k] = fits_q[k+1] & (lead_q[19+k] == lead_q[WEIGHT_BITS-1]);
  end

  assign fits = {1'b1, fits_i[4:0] & fits_q[4:0]};
  assign exponent_next = fits & ~(fits << 1);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= 6'd1;
    end else begin
      exponent <= exponent_next;
    end
  end

  // c4 mantissas and products
  // the multiplies are unsigned, which makes them a third smaller, and the
  // signs are applied after them
  // a mantissa saturates only while the weights grow faster than the
  // exponent follows, in the first updates after a clear
  logic [6:0]         mantissa_i;
  logic [6:0]         mantissa_q;
  logic [3:0]         product_negative;
  logic [12:0]        product_i0;
  logic [12:0]        product_q0;
  logic [12:0]        product_i1;
  logic [12:0]        product_q1;
  logic [5:0]         c4_exponent;
  logic [3:0]         c4_negative;
  logic [13:0]        c4_i0;
  logic [13:0]        c4_q0;
  logic [13:0]        c4_i1;
  logic [13:0]        c4_q1;

  function automatic logic [6:0] mantissa(input logic signed [WEIGHT_BITS-1:0] weight,
                                          input logic [6:0] in_range,
                                          input logic [5:0] select);
    logic [7:0] field;
    logic [7:0] magnitude;
    logic       contained;
    field = '0;
    contained = 1'b0;
    for (int k = 0; k < 6; k++) begin
      if (select[k]) begin
        field = field | weight[19+k -: 8];
        contained = contained | in_range[k];
      end
    end
    magnitude = weight[WEIGHT_BITS-1] ? -field : field;
    return (!contained || magnitude[7]) ? 7'd127 : magnitude[6:0];
  endfunction

  assign mantissa_i = mantissa(lead_i, fits_i, exponent);
  assign mantissa_q = mantissa(lead_q, fits_q, exponent);
  assign product_negative[0] = lead_i[WEIGHT_BITS-1] ^ p3_negative[0];
  assign product_negative[1] = lead_q[WEIGHT_BITS-1] ^ p3_negative[1];
  assign product_negative[2] = lead_i[WEIGHT_BITS-1] ^ p3_negative[2];
  assign product_negative[3] = lead_q[WEIGHT_BITS-1] ^ p3_negative[3];
  assign product_i0 = mantissa_i * p3_cos0;
  assign product_q0 = mantissa_q * p3_sin0;
  assign product_i1 = mantissa_i * p3_cos1;
  assign product_q1 = mantissa_q * p3_sin1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      c4_exponent <= 6'd1;
      c4_negative <= '0;
      c4_i0 <= '0;
      c4_q0 <= '0;
      c4_i1 <= '0;
      c4_q1 <= '0;
    end else begin
      c4_exponent <= exponent;
      c4_negative <= product_negative;
      c4_i0 <= 14'(product_i0) ^ {14{product_negative[0]}};
      c4_q0 <= 14'(product_q0) ^ {14{product_negative[1]}};
      c4_i1 <= 14'(product_i1) ^ {14{product_negative[2]}};
      c4_q1 <= 14'(product_q1) ^ {14{product_negative[3]}};
    end
  end

  // c5 sum, scale, round and saturate
  logic signed [14:0] total0;
  logic signed [14:0] total1;
  logic [3:0]         half;
  logic               clear_delayed;
  logic signed [13:0] limited0;
  logic signed [13:0] limited1;

  // the top exponent doubles the sum and the one below passes it unrounded
  function automatic logic signed [13:0] scale(input logic signed [14:0] total,
                                               input logic [5:0] select);
    logic signed [15:0] shifted;
    logic signed [13:0] result;
    result = '0;
    for (int k = 0; k < 6; k++) begin
      if (select[k]) begin
        shifted = (16'(total) <<< 1) >>> (5 - k);
        if (shifted[15:13] == {3{shifted[13]}}) begin
          result = result | shifted[13:0];
        end else begin
          result = result | (shifted[15] ? -14'sd8192 : 14'sd8191);
        end
      end
    end
    return result;
  endfunction

  always_comb begin
    half = '0;
    for (int k = 0; k < 6; k++) begin
      if (c4_exponent[k]) begin
        half = half | 4'(5'd16 >> (k + 1));
      end
    end
  end

  assign total0 = 15'(signed'(c4_i0)) + 15'(signed'(c4_q0)) + 15'(half) + 15'(c4_negative[0]) + 15'(c4_negative[1]);
  assign total1 = 15'(signed'(c4_i1)) + 15'(signed'(c4_q1)) + 15'(half) + 15'(c4_negative[2]) + 15'(c4_negative[3]);
  assign limited0 = scale(total0, c4_exponent);
  assign limited1 = scale(total1, c4_exponent);

  // c4 is not cleared, so regen0 and regen1 stay zero for one more cycle
  // after a clear, in which c4 still holds products of the old weights
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      clear_delayed <= 1'b0;
    end else begin
      clear_delayed <= clear_all;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      regen0 <= '0;
      regen1 <= '0;
    end else if (clear_all | clear_delayed) begin
      regen0 <= '0;
      regen1 <= '0;
    end else begin
      regen0 <= limited0;
      regen1 <= limited1;
    end
  end

  // frequency loop averages
  // the rotation is taken between two 64-update averages of the weights,
  // because ripple from neighbouring tones would otherwise alias to a fixed
  // bias at the 128-update interval
  // each update is summed one cycle late from the weight registers, to keep
  // these adders off the weight update path
  logic signed [11:0] weight_i_high;
  logic signed [11:0] weight_q_high;
  logic               average_pending;
  logic               average_now;
  logic [6:0]         update_count;
  logic               loop_armed;
  logic               late_window;
  logic               early_start;
  logic               late_start;
  logic signed [17:0] early_i;
  logic signed [17:0] early_q;
  logic signed [17:0] late_i;
  logic signed [17:0] late_q;
  logic signed [17:0] early_sum_i;
  logic signed [17:0] early_sum_q;
  logic signed [17:0] late_sum_i;
  logic signed [17:0] late_sum_q;
  loop_state_t        loop_state;
  logic [4:0]         loop_step;
  logic [2:0]         align_count;
  logic               sums_narrow;
  logic               align_shift;

  assign weight_i_high = weight_i_full[WEIGHT_BITS-1:13];
  assign weight_q_high = weight_q_full[WEIGHT_BITS-1:13];
  assign average_now = average_pending & !clear_weights;
  assign late_window = update_count[6] ^ update_count[5];
  assign early_start = (update_count == 7'd0);
  assign late_start = (update_count == 7'd32);

  // a window's first update is selected behind the adder, so that the count
  // compare stays off the carry chain
  assign early_sum_i = early_start ? 18'(weight_i_high) : early_i + 18'(weight_i_high);
  assign early_sum_q = early_start ? 18'(weight_q_high) : early_q + 18'(weight_q_high);
  assign late_sum_i = late_start ? 18'(weight_i_high) : late_i + 18'(weight_i_high);
  assign late_sum_q = late_start ? 18'(weight_q_high) : late_q + 18'(weight_q_high);

  // alignment of the sums, one bit per cycle while all four fit in 17 bits,
  // so that old and new keep up to five more bits of the averages
  assign sums_narrow = (early_i[17] == early_i[16]) & (early_q[17] == early_q[16]) & (late_i[17] == late_i[16]) & (late_q[17] == late_q[16]);
  assign align_shift = (loop_state == LOOP_ALIGN) & (align_count != 3'd5) & sums_narrow;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      average_pending <= 1'b0;
    end else begin
      average_pending <= weight_update;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
      loop_armed <= 1'b0;
      early_i <= '0;
      early_q <= '0;
      late_i <= '0;
      late_q <= '0;
    end else if (clear_weights) begin
      update_count <= '0;
      loop_armed <= 1'b0;
    end else begin
      if (average_now) begin
        update_count <= update_count + 7'd1;
        if (update_count == 7'd127) begin
          loop_armed <= 1'b1;
        end
      end

      // alignment falls between updates 96 and 102, when neither sum is
      // written, and takes the lower priority to keep the adders' paths as
      // they were
      if (average_now & !update_count[6]) begin
        early_i <= early_sum_i;
        early_q <= early_sum_q;
      end else if (align_shift) begin
        early_i <= early_i <<< 1;
        early_q <= early_q <<< 1;
      end
      if (average_now & late_window) begin
        late_i <= late_sum_i;
        late_q <= late_sum_q;
      end else if (align_shift) begin
        late_i <= late_i <<< 1;
        late_q <= late_q <<< 1;
      end
    end
  end

  // frequency loop arithmetic
  // dot (steps 0 to 12) and cross (steps 13 to 25) take one bit of new per
  // step, most significant first, and step k is added when loop_step is k + 1
  // the averages are read in place. Alignment and multiply end at most 33
  // cycles after update 95, and early is written again at update 0, which is
  // 33 updates and so at least 33 cycles later
  logic signed [12:0]          old_i;
  logic signed [12:0]          old_q;
  logic signed [12:0]          new_i;
  logic signed [12:0]          new_q;
  logic                        cross_phase;
  logic [3:0]                  bit_index;
  logic                        sign_step;
  logic                        select_cross;
  logic                        bit_a;
  logic                        bit_b;
  logic                        negate_a;
  logic                        negate_b;
  logic signed [12:0]          operand_a;
  logic signed [12:0]          operand_b;
  logic signed [LOOP_BITS-1:0] term_a;
  logic signed [LOOP_BITS-1:0] term_b;
  logic                        carry_a;
  logic                        carry_b;
  logic signed [LOOP_BITS-1:0] accumulated;
  logic signed [LOOP_BITS-1:0] product;
  logic signed [LOOP_BITS-1:0] dot_product;
  logic [3:0]                  gain_count;
  logic                        loop_start;
  logic [LOOP_BITS-2:0]        dot_floor_mask;
  logic                        dot_small;
  logic                        dot_floor;
  logic signed [LOOP_BITS-1:0] halved;
  logic signed [16:0]          clamped;
  logic signed [16:0]          gain_boost;
  logic signed [15:0]          narrow_cross;
  logic signed [16:0]          boosted;

  assign old_i = early_i[17:5];
  assign old_q = early_q[17:5];
  assign new_i = late_i[17:5];
  assign new_q = late_q[17:5];

  assign loop_start = average_now & loop_armed & (update_count == 7'd95) & (loop_state == LOOP_IDLE);

  assign cross_phase = (loop_step >= 5'd13);
  assign bit_index = cross_phase ? 4'(5'd25 - loop_step) : 4'(5'd12 - loop_step);
  assign sign_step = (bit_index == 4'd12);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      select_cross <= 1'b0;
      bit_a <= 1'b0;
      bit_b <= 1'b0;
      negate_a <= 1'b0;
      negate_b <= 1'b0;
    end else begin
      select_cross <= cross_phase;
      bit_a <= new_i[bit_index];
      bit_b <= new_q[bit_index];
      negate_a <= sign_step;
      negate_b <= sign_step ^ cross_phase;
    end
  end

  assign operand_a = select_cross ? old_q : old_i;
  assign operand_b = select_cross ? old_i : old_q;
  assign term_a = bit_a ? (LOOP_BITS'(operand_a) ^ {LOOP_BITS{negate_a}}) : '0;
  assign term_b = bit_b ? (LOOP_BITS'(operand_b) ^ {LOOP_BITS{negate_b}}) : '0;
  assign carry_a = bit_a & negate_a;
  assign carry_b = bit_b & negate_b;
  assign accumulated = (product <<< 1) + term_a + term_b + LOOP_BITS'(carry_a) + LOOP_BITS'(carry_b);

  // dot below 32 before the alignment, that is below 32 << 2 align_count
  // the test is registered in every cycle, and dot holds still from step 13
  // to the check
  assign dot_floor_mask = {(LOOP_BITS-1){1'b1}} << (5 + 2 * align_count);
  assign dot_small = dot_product[LOOP_BITS-1] || ((dot_product[LOOP_BITS-2:0] & dot_floor_mask) == '0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dot_floor <= 1'b0;
    end else begin
      dot_floor <= dot_small;
    end
  end

  // gain shifts, band factor and saturation
  // the band factor and the saturation are spread over the last three cycles
  // of the gain state, and the correction register holds the partial
  // results. The second to last shift clamps cross to 17 bits and puts its
  // band fraction into the correction, the last shift is taken inside the
  // band adder, and the final cycle saturates the sum. The clamp leaves
  // sat(cross, 16) as it was, because the boost only moves cross further
  // from zero. F is at least 3, so the clamp always falls in a shift cycle.
  assign halved = product >>> 1;
  assign clamped = (halved[LOOP_BITS-1:16] == {(LOOP_BITS-16){halved[LOOP_BITS-1]}}) ? halved[16:0] : halved[LOOP_BITS-1] ? -17'sd65536 : 17'sd65535;

  // a normalized dot below 5/8, 6/8 or 7/8 of 2^16 adds a half, a quarter or
  // an eighth of cross, which keeps the loop gain between 3/4 of its top and the top
  always_comb begin
    case (dot_product[14:13])
      2'd0: gain_boost = clamped >>> 2;
      2'd1: gain_boost = clamped >>> 3;
      2'd2: gain_boost = clamped >>> 4;
      default: gain_boost = '0;
    endcase
  end

  assign narrow_cross = halved[15:0];
  assign boosted = 17'(narrow_cross) + correction;
  assign loop_update = (loop_state == LOOP_UPDATE) & !clear_weights;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      loop_state <= LOOP_IDLE;
      loop_step <= '0;
      align_count <= '0;
      product <= '0;
      dot_product <= '0;
      gain_count <= '0;
      correction <= '0;
    end else if (clear_weights) begin
      loop_state <= LOOP_IDLE;
    end else begin
      case (loop_state)
        LOOP_IDLE: begin
          if (loop_start) begin
            loop_state <= LOOP_ALIGN;
            align_count <= '0;
          end
        end
        LOOP_ALIGN: begin
          if (align_shift) begin
            align_count <= align_count + 3'd1;
          end else begin
            loop_state <= LOOP_MULTIPLY;
            loop_step <= '0;
            product <= '0;
          end
        end
        LOOP_MULTIPLY: begin
          loop_step <= loop_step + 5'd1;
          if (loop_step == 5'd13) begin
            dot_product <= accumulated;
            product <= '0;
          end else if (loop_step != 5'd0) begin
            product <= accumulated;
          end
          if (loop_step == 5'd26) begin
            loop_state <= LOOP_CHECK;
          end
        end
        LOOP_CHECK: begin
          if (dot_floor) begin
            loop_state <= LOOP_IDLE;
          end else begin
            loop_state <= LOOP_NORMALIZE;
          end
        end
        LOOP_NORMALIZE: begin
          if (dot_product[LOOP_BITS-2:16] != '0) begin
            dot_product <= dot_product >>> 1;
            product <= product >>> 1;
          end else if (!dot_product[15]) begin
            // cross stops doubling at the top of its range, which can only
            // happen for a turn close to 90 degrees and then saturates below
            dot_product <= dot_product <<< 1;
            if (product[LOOP_BITS-1] == product[LOOP_BITS-2]) begin
              product <= product <<< 1;
            end
          end else begin
            loop_state <= LOOP_GAIN;
            gain_count <= freq_effective;
          end
        end
        LOOP_GAIN: begin
          if (gain_count != 4'd0) begin
            gain_count <= gain_count - 4'd1;
          end
          if (gain_count > 4'd2) begin
            product <= halved;
          end else if (gain_count == 4'd2) begin
            product <= LOOP_BITS'(clamped);
            correction <= gain_boost;
          end else if (gain_count == 4'd1) begin
            correction <= boosted;
          end else begin
            if (correction[16] != correction[15]) begin
              correction <= correction[16] ? -17'sd32768 : 17'sd32767;
            end
            loop_state <= LOOP_UPDATE;
          end
        end
        default: begin
          loop_state <= LOOP_IDLE;
        end
      endcase
    end
  end

  // readback
  assign freq_word = freq;
  assign weight_i = weight_i_full[WEIGHT_BITS-1:9];
  assign weight_q = weight_q_full[WEIGHT_BITS-1:9];

endmodule
