module power_loops (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               agc_enable,
  input  logic               rf_manual,
  input  logic [31:0]        agc_config,
  input  logic [31:0]        agc_target,
  input  logic [31:0]        rf_config,
  input  logic               p1_valid,
  input  logic               p1_pair,
  input  logic               p1_first,
  input  logic signed [9:0]  p1_s0,
  input  logic signed [9:0]  p1_s1,
  input  logic               p6_valid,
  input  logic               p6_pair,
  input  logic               p6_first,
  input  logic signed [13:0] p6_e0,
  input  logic signed [13:0] p6_e1,
  output logic [11:0]        channel_gain [4],
  output logic [31:0]        channel_power [4],
  output logic [7:0]         rf_gain_code
);

  localparam logic signed [12:0] LEVEL_MIN = -13'sd384;
  localparam logic signed [12:0] LEVEL_MAX = 13'sd127;

  localparam logic [6:0] STEP_RF_END = 7'd44;
  localparam logic [6:0] STEP_GAIN = 7'd64;
  localparam logic [6:0] STEP_COMMIT = 7'd93;

  localparam logic [1:0] BASE_WORK = 2'd0;
  localparam logic [1:0] BASE_INVERTED = 2'd1;
  localparam logic [1:0] BASE_ZERO = 2'd2;
  localparam logic [1:0] BASE_MANTISSA = 2'd3;

  localparam logic [3:0] OPERAND_ZERO = 4'd0;
  localparam logic [3:0] OPERAND_POWER = 4'd1;
  localparam logic [3:0] OPERAND_LOG = 4'd2;
  localparam logic [3:0] OPERAND_REFERENCE = 4'd3;
  localparam logic [3:0] OPERAND_LEVEL = 4'd4;
  localparam logic [3:0] OPERAND_RATIO = 4'd5;
  localparam logic [3:0] OPERAND_CODE = 4'd6;
  localparam logic [3:0] OPERAND_CURVE = 4'd7;
  localparam logic [3:0] OPERAND_128 = 4'd8;
  localparam logic [3:0] OPERAND_272 = 4'd9;
  localparam logic [3:0] OPERAND_STEP_FIX = 4'd10;

  localparam logic [2:0] SHIFT_NONE = 3'd0;
  localparam logic [2:0] SHIFT_ONE = 3'd1;
  localparam logic [2:0] SHIFT_TWO = 3'd2;
  localparam logic [2:0] SHIFT_FIVE = 3'd3;
  localparam logic [2:0] SHIFT_COMMON = 3'd4;
  localparam logic [2:0] SHIFT_CHANNEL = 3'd5;
  localparam logic [2:0] SHIFT_OCTAVE = 3'd6;
  localparam logic [2:0] SHIFT_ROUND = 3'd7;

  localparam logic [1:0] SOURCE_POWER = 2'd0;
  localparam logic [1:0] SOURCE_TARGET = 2'd1;
  localparam logic [1:0] SOURCE_RAW = 2'd2;
  localparam logic [1:0] SOURCE_RF_TARGET = 2'd3;

  logic unused_inputs;
  assign unused_inputs = ^{agc_config[15:12], agc_target[31:16], p1_s0[2:0], p1_s1[2:0], p6_e0[4:0], p6_e1[4:0]};

  // configuration fields
  logic [3:0]        block_exponent;
  logic [9:0]        block_mask;
  logic [3:0]        common_shift;
  logic [3:0]        channel_shift;
  logic [7:0]        ratio_limit;
  logic signed [7:0] manual_level;
  logic [7:0]        manual_code;
  logic [7:0]        hysteresis;

  always_comb begin
    block_exponent = agc_config[3:0];
    if (block_exponent < 4'd6) begin
      block_exponent = 4'd6;
    end
    if (block_exponent > 4'd10) begin
      block_exponent = 4'd10;
    end
  end

  assign block_mask = 10'((11'd1 << block_exponent) - 11'd1);

  // one-hot exponent for the mean shifters
  logic [4:0] block_select;

  assign block_select = 5'(5'd1 << (block_exponent - 4'd6));
  assign common_shift = limit_shift(agc_config[11:8]);
  assign channel_shift = limit_shift(agc_config[7:4]);
  assign ratio_limit = agc_config[23:16];
  assign manual_level = agc_config[31:24];
  assign manual_code = rf_config[7:0];
  assign hysteresis = rf_config[15:8];

  // block boundary at P1
  // counted at the P1 register itself, because new gains must switch between
  // the last group of a block and the first group of the next
  logic       p1_group_clk;
  logic [9:0] p1_group;
  logic       p1_last_group;
  logic       p1_block_start;
  logic       p1_block_end;

  assign p1_last_group = &(p1_group | ~block_mask);
  assign p1_block_end = p1_valid && p1_pair && p1_last_group;

  clock_gate u_p1_group_gate (
    .clk    (clk),
    .enable (p1_valid && (p1_first || p1_pair)),
    .scan_en(scan_en),
    .gclk   (p1_group_clk)
  );

  always_ff @(posedge p1_group_clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_group <= '0;
      p1_block_start <= 1'b0;
    end else begin
      p1_group <= p1_first ? 10'd0 : p1_group + 10'd1;
      p1_block_start <= p1_first || p1_last_group;
    end
  end

  // raw squares
  // six bits are enough for the rf loop, which sees only the sum of all four
  // channels against a target with 1.5 dB of hysteresis
  logic        raw_valid_a;
  logic        raw_clear_a;
  logic        raw_end_a;
  logic [11:0] raw_square_sum;
  logic [5:0]  raw_folded0;
  logic [5:0]  raw_folded1;
  logic [5:0]  raw_magnitude0;
  logic [5:0]  raw_magnitude1;

  assign raw_folded0 = p1_s0[8:3] ^ {6{p1_s0[9]}};
  assign raw_folded1 = p1_s1[8:3] ^ {6{p1_s1[9]}};
  assign raw_magnitude0 = round_magnitude6(raw_folded0, p1_s0[9]);
  assign raw_magnitude1 = round_magnitude6(raw_folded1, p1_s1[9]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid_a <= 1'b0;
      raw_clear_a <= 1'b0;
      raw_end_a <= 1'b0;
      raw_square_sum <= '0;
    end else begin
      raw_valid_a <= p1_valid;
      raw_clear_a <= p1_first || (p1_block_start && !p1_pair);
      raw_end_a <= p1_last_group && p1_pair;
      raw_square_sum <= 12'(square6(raw_magnitude0)) + 12'(square6(raw_magnitude1));
    end
  end

  // raw accumulation over all four channels
  logic        raw_clk;
  logic        raw_capture_clk;
  logic [22:0] raw_total;
  logic [22:0] raw_next;
  logic [12:0] raw_power;

  assign raw_next = (raw_total & {23{!raw_clear_a}}) + 23'(raw_square_sum);

  clock_gate u_raw_gate (
    .clk    (clk),
    .enable (raw_valid_a),
    .scan_en(scan_en),
    .gclk   (raw_clk)
  );

  clock_gate u_raw_capture_gate (
    .clk    (clk),
    .enable (raw_valid_a && raw_end_a),
    .scan_en(scan_en),
    .gclk   (raw_capture_clk)
  );

  always_ff @(posedge raw_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_total <= '0;
    end else begin
      raw_total <= raw_next;
    end
  end

  always_ff @(posedge raw_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_power <= '0;
    end else begin
      raw_power <= 13'(block_mean(27'(raw_next), block_select));
    end
  end

  // block boundary at P6
  logic       p6_group_clk;
  logic [9:0] p6_group;
  logic       p6_last_group;
  logic       p6_block_start;

  assign p6_last_group = &(p6_group | ~block_mask);

  clock_gate u_p6_group_gate (
    .clk    (clk),
    .enable (p6_valid && (p6_first || p6_pair)),
    .scan_en(scan_en),
    .gclk   (p6_group_clk)
  );

  always_ff @(posedge p6_group_clk or negedge rst_n) begin
    if (!rst_n) begin
      p6_group <= '0;
      p6_block_start <= 1'b0;
    end else begin
      p6_group <= p6_first ? 10'd0 : p6_group + 10'd1;
      p6_block_start <= p6_first || p6_last_group;
    end
  end

  // error rounding and squares
  // the squares are registered here rather than the rounded samples, which
  // keeps the squarer out of the accumulator and capture paths
  logic        error_valid_a;
  logic        error_pair_a;
  logic        error_first_a;
  logic        error_clear_a;
  logic        error_last_a;
  logic [14:0] error_square [2];
  logic [7:0]  error_folded0;
  logic [7:0]  error_folded1;

  assign error_folded0 = p6_e0[12:5] ^ {8{p6_e0[13]}};
  assign error_folded1 = p6_e1[12:5] ^ {8{p6_e1[13]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid_a <= 1'b0;
      error_pair_a <= 1'b0;
      error_first_a <= 1'b0;
      error_clear_a <= 1'b0;
      error_last_a <= 1'b0;
      error_square[0] <= '0;
      error_square[1] <= '0;
    end else begin
      error_valid_a <= p6_valid;
      error_pair_a <= p6_pair;
      error_first_a <= p6_first;
      error_clear_a <= p6_first || p6_block_start;
      error_last_a <= p6_last_group;
      error_square[0] <= square8(round_magnitude8(error_folded0, p6_e0[13]));
      error_square[1] <= square8(round_magnitude8(error_folded1, p6_e1[13]));
    end
  end

  // error accumulation
  // the two channel pairs swap places on every pair, so the adders always
  // read the held pair and need no select
  logic        error_clk;
  logic        power_low_clk;
  logic        power_high_clk;
  logic [24:0] error_fresh [2];
  logic [24:0] error_held [2];
  logic [24:0] error_next [2];
  logic [14:0] error_mean [2];
  logic [14:0] power_low [2];
  logic [14:0] power_high [2];
  logic [14:0] error_power [4];
  logic        error_capture;
  logic        error_block_done;

  assign error_capture = error_valid_a && error_last_a;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      error_next[j] = (error_held[j] & {25{!error_clear_a}}) + 25'(error_square[j]);
      error_mean[j] = 15'(block_mean(27'(error_next[j]), block_select));
    end
  end

  clock_gate u_error_gate (
    .clk    (clk),
    .enable (error_valid_a),
    .scan_en(scan_en),
    .gclk   (error_clk)
  );

  clock_gate u_power_low_gate (
    .clk    (clk),
    .enable (error_capture && !error_pair_a),
    .scan_en(scan_en),
    .gclk   (power_low_clk)
  );

  clock_gate u_power_high_gate (
    .clk    (clk),
    .enable (error_capture && error_pair_a),
    .scan_en(scan_en),
    .gclk   (power_high_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 2; j++) begin
        error_fresh[j] <= '0;
        error_held[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        error_fresh[j] <= error_next[j];
        error_held[j] <= error_fresh[j];
      end
    end
  end

  always_ff @(posedge power_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_low[0] <= '0;
      power_low[1] <= '0;
    end else begin
      power_low[0] <= error_mean[0];
      power_low[1] <= error_mean[1];
    end
  end

  always_ff @(posedge power_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_high[0] <= '0;
      power_high[1] <= '0;
    end else begin
      power_high[0] <= error_mean[0];
      power_high[1] <= error_mean[1];
    end
  end

  assign error_power[0] = power_low[0];
  assign error_power[1] = power_low[1];
  assign error_power[2] = power_high[0];
  assign error_power[3] = power_high[1];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_power[c] = {17'd0, error_power[c]};
    end
  end

  // update request
  // error blocks still in the pipeline at a resync are ignored until the
  // first flag reaches the error accumulator
  logic resync;
  logic error_stale;
  logic update_request;
  logic busy;

  assign resync = p1_valid && p1_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_block_done <= 1'b0;
      error_stale <= 1'b0;
      update_request <= 1'b0;
    end else begin
      error_block_done <= error_capture && error_pair_a;
      if (resync) begin
        error_stale <= 1'b1;
      end else if (error_valid_a && error_first_a) begin
        error_stale <= 1'b0;
      end
      if (resync || !agc_enable) begin
        update_request <= 1'b0;
      end else if (error_block_done && !error_stale) begin
        update_request <= 1'b1;
      end else if (!busy) begin
        update_request <= 1'b0;
      end
    end
  end

  // sequencer
  // a resync lets a running sequence finish its loop state but drops its
  // gains and code, as the update of a block is complete when it is measured;
  // agc_enable low in any cycle of an update sequence (off_seen) drops them
  // too and makes the next run a manual run, even if the AGC is on again
  logic [6:0] step;
  logic [6:0] step_next;
  logic [6:0] step_load;
  logic       manual_run;
  logic       discard;
  logic       off_seen;
  logic       manual_next;
  logic       sequence_end;

  assign manual_next = !agc_enable || off_seen;

  assign sequence_end = step == STEP_COMMIT;

  always_comb begin
    step_next = step + 7'd1;
    if (step == STEP_RF_END) begin
      step_next = STEP_GAIN;
    end
  end

  always_comb begin
    if (busy) begin
      step_load = step_next;
    end else begin
      step_load = manual_next ? STEP_GAIN : 7'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_GAIN;
      busy <= 1'b0;
      manual_run <= 1'b0;
      discard <= 1'b0;
      off_seen <= 1'b0;
    end else if (busy) begin
      step <= step_load;
      busy <= !sequence_end;
      if (resync) begin
        discard <= 1'b1;
      end
      if (!agc_enable && !manual_run) begin
        off_seen <= 1'b1;
      end
    end else begin
      step <= step_load;
      busy <= manual_next || update_request;
      manual_run <= manual_next;
      discard <= resync;
      off_seen <= 1'b0;
    end
  end

  // step decode
  // registered from the step taken next, so that the adder, the loads and the
  // clock gate enables start at flops
  typedef struct packed {
    logic [1:0] base_select;
    logic [3:0] operand_select;
    logic [2:0] shift_select;
    logic       carry;
    logic       carry_round;
    logic [1:0] source_select;
    logic [1:0] channel;
    logic       log_load;
    logic       log_from_work;
    logic       level_load;
    logic       reference_load;
    logic       ratio_load;
    logic       ratio_turn;
    logic       compare_load;
    logic       code_load;
    logic       octave_load;
    logic       gain_push;
  } control_t;

  localparam control_t CONTROL_RESET = decode_step(STEP_GAIN);

  // Yosys's FSM extraction takes the select fields for state machines and
  // stops on an internal assertion (fsm_extract.cc:209), so they are kept
  // as plain registers
  (* fsm_encoding = "none" *) control_t   control;
  (* fsm_encoding = "none" *) logic [1:0] base_select;
  (* fsm_encoding = "none" *) logic [3:0] operand_select;
  (* fsm_encoding = "none" *) logic [2:0] shift_select;
  logic       carry;
  logic       carry_round;
  logic [1:0] source_select;
  logic [1:0] channel;
  logic       log_load;
  logic       log_from_work;
  logic       level_load;
  logic       reference_load;
  logic       ratio_load;
  logic       ratio_turn;
  logic       compare_load;
  logic       code_load;
  logic       octave_load;
  logic       gain_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= CONTROL_RESET;
    end else begin
      control <= decode_step(step_load);
    end
  end

  assign base_select = control.base_select;
  assign operand_select = control.operand_select;
  assign shift_select = control.shift_select;
  assign carry = control.carry;
  assign carry_round = control.carry_round;
  assign source_select = control.source_select;
  assign channel = control.channel;
  assign log_load = control.log_load;
  assign log_from_work = control.log_from_work;
  assign level_load = control.level_load;
  assign reference_load = control.reference_load;
  assign ratio_load = control.ratio_load;
  assign ratio_turn = control.ratio_turn;
  assign compare_load = control.compare_load;
  assign code_load = control.code_load;
  assign octave_load = control.octave_load;
  assign gain_push = control.gain_push;

  // shared adder and shifter
  // loop values fit in 13 bits, and only the sum of the four error powers
  // needs the upper four, which carry garbage at every other step
  logic [16:0]        work;
  logic signed [12:0] base;
  logic signed [12:0] operand;
  logic [3:0]         base_upper;
  logic [3:0]         operand_upper;
  logic [16:0]        total;
  logic [16:0]        work_next;
  logic [3:0]         shift_amount;
  logic [16:0]        source;
  logic [10:0]        log_value;
  logic [10:0]        reference;
  logic signed [9:0]  level;
  logic signed [8:0]  ratio [4];
  logic [7:0]         code_pending;
  logic [1:0]         hold;
  logic               rf_move;
  logic               rf_negative;
  logic [3:0]         octave_shift;
  logic               octave_round;
  logic               octave_saturate;

  always_comb begin
    case (source_select)
      SOURCE_POWER: source = 17'(error_power[channel]);
      SOURCE_TARGET: source = 17'(agc_target[15:0]);
      SOURCE_RAW: source = 17'(raw_power);
      default: source = 17'(rf_config[31:16]);
    endcase
  end

  always_comb begin
    case (base_select)
      BASE_WORK: base = work[12:0];
      BASE_INVERTED: base = ~work[12:0];
      BASE_ZERO: base = '0;
      default: base = $signed({1'b0, 1'b1, work[5:0], 5'd0});
    endcase
  end

  assign base_upper = (base_select == BASE_WORK) ? work[16:13] : 4'd0;
  assign operand_upper = (operand_select == OPERAND_POWER) ? {2'd0, error_power[channel][14:13]} : 4'd0;

  always_comb begin
    case (operand_select)
      OPERAND_POWER: operand = error_power[channel][12:0];
      OPERAND_LOG: operand = 13'(log_value);
      OPERAND_REFERENCE: operand = 13'(reference);
      OPERAND_LEVEL: operand = 13'(level);
      OPERAND_RATIO: operand = 13'(ratio[0]);
      OPERAND_CODE: operand = 13'(rf_gain_code);
      OPERAND_CURVE: operand = ~$signed({5'd0, curvature(work[5:0])});
      OPERAND_128: operand = 13'sd128;
      OPERAND_272: operand = 13'sd272;
      OPERAND_STEP_FIX: operand = (work[12:0] == '0) ? (rf_negative ? -13'sd1 : 13'sd1) : 13'sd0;
      default: operand = '0;
    endcase
  end

  always_comb begin
    case (shift_select)
      SHIFT_NONE: shift_amount = 4'd0;
      SHIFT_ONE: shift_amount = 4'd1;
      SHIFT_TWO: shift_amount = 4'd2;
      SHIFT_FIVE: shift_amount = 4'd5;
      SHIFT_COMMON: shift_amount = common_shift;
      SHIFT_CHANNEL: shift_amount = channel_shift;
      SHIFT_OCTAVE: shift_amount = octave_shift;
      default: shift_amount = {3'd0, octave_round};
    endcase
  end

  logic signed [12:0] shifted;

  assign total = {base_upper, 13'(base)} + {operand_upper, 13'(operand)} + 17'(carry || (carry_round && octave_round));
  assign shifted = $signed(total[12:0]) >>> shift_amount;
  assign work_next = {total[16:13], shifted};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work <= '0;
    end else begin
      work <= work_next;
    end
  end

  // log of the next operand
  logic log_clk;

  clock_gate u_log_gate (
    .clk    (clk),
    .enable (log_load),
    .scan_en(scan_en),
    .gclk   (log_clk)
  );

  always_ff @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_value <= '0;
    end else begin
      log_value <= log2_linear(log_from_work ? work[16:0] : source);
    end
  end

  // ratio reference
  logic reference_clk;

  clock_gate u_reference_gate (
    .clk    (clk),
    .enable (reference_load || octave_load),
    .scan_en(scan_en),
    .gclk   (reference_clk)
  );

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
    end else begin
      reference <= work[10:0];
    end
  end

  // bounds, shared by the level, ratio and code clamps and the rf hysteresis
  // they act on the registered result, one step after it is formed
  logic [7:0]         bound;
  logic signed [12:0] compared;
  logic signed [12:0] upper;
  logic signed [12:0] lower;
  logic               above;
  logic               below;
  logic signed [9:0]  clamped;

  assign bound = compare_load ? hysteresis : ratio_limit;
  assign compared = work[12:0];

  always_comb begin
    upper = $signed({5'd0, bound});
    lower = -$signed({5'd0, bound});
    if (level_load) begin
      upper = LEVEL_MAX;
      lower = LEVEL_MIN;
    end
    if (code_load) begin
      upper = 13'sd255;
      lower = 13'sd0;
    end
  end

  assign above = compared > upper;
  assign below = compared < lower;

  always_comb begin
    clamped = compared[9:0];
    if (above) begin
      clamped = upper[9:0];
    end
    if (below) begin
      clamped = lower[9:0];
    end
  end

  // level
  logic level_clk;

  clock_gate u_level_gate (
    .clk    (clk),
    .enable (level_load || (!busy && manual_next)),
    .scan_en(scan_en),
    .gclk   (level_clk)
  );

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else if (!busy) begin
      level <= 10'(manual_level);
    end else begin
      level <= clamped[9:0];
    end
  end

  // ratios, kept as a ring that turns once per channel so that the
  // current channel is always at the head
  logic ratio_clk;

  clock_gate u_ratio_gate (
    .clk    (clk),
    .enable (ratio_load || ratio_turn),
    .scan_en(scan_en),
    .gclk   (ratio_clk)
  );

  always_ff @(posedge ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        ratio[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        ratio[c] <= ratio[c + 1];
      end
      ratio[3] <= ratio_load ? clamped[8:0] : ratio[0];
    end
  end

  // rf decision
  logic       rf_clk;
  logic       code_clk;

  clock_gate u_rf_gate (
    .clk    (clk),
    .enable (compare_load),
    .scan_en(scan_en),
    .gclk   (rf_clk)
  );

  always_ff @(posedge rf_clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_move <= 1'b0;
      rf_negative <= 1'b0;
    end else begin
      rf_move <= above || below;
      rf_negative <= work[12];
    end
  end

  clock_gate u_code_gate (
    .clk    (clk),
    .enable (code_load),
    .scan_en(scan_en),
    .gclk   (code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_pending <= 8'd128;
      hold <= '0;
    end else if (rf_manual) begin
      code_pending <= rf_gain_code;
      hold <= '0;
    end else if (hold != 2'd0) begin
      code_pending <= rf_gain_code;
      hold <= hold - 2'd1;
    end else if (rf_move) begin
      code_pending <= clamped[7:0];
      hold <= (clamped[7:0] != rf_gain_code) ? 2'd2 : 2'd0;
    end else begin
      code_pending <= rf_gain_code;
    end
  end

  // octave of the gain, from the value kept in the reference register
  logic signed [4:0] octave;

  assign octave = reference[10:6];
  assign octave_shift = (octave < 5'sd1) ? 4'(-octave) : 4'd0;
  assign octave_round = octave < 5'sd1;
  assign octave_saturate = octave > 5'sd1;

  // pending gains, shifted in one channel at a time
  logic        gain_push_clk;
  logic [11:0] gain_pending [4];

  clock_gate u_gain_push_gate (
    .clk    (clk),
    .enable (gain_push),
    .scan_en(scan_en),
    .gclk   (gain_push_clk)
  );

  always_ff @(posedge gain_push_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        gain_pending[c] <= 12'd1024;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        gain_pending[c] <= gain_pending[c + 1];
      end
      gain_pending[3] <= octave_saturate ? 12'd4095 : work_next[11:0];
    end
  end

  // commit and apply
  // an update still pending when agc_enable falls is dropped, because the
  // manual run that follows shifts its gains through gain_pending; so is one
  // whose sequence saw agc_enable low
  logic pending;
  logic apply;
  logic gain_clk;
  logic code_apply_clk;

  assign apply = pending && p1_block_end && agc_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (resync || !agc_enable) begin
      pending <= 1'b0;
    end else if (sequence_end) begin
      pending <= !manual_run && !discard && !off_seen;
    end else if (apply) begin
      pending <= 1'b0;
    end
  end

  clock_gate u_gain_gate (
    .clk    (clk),
    .enable (apply || (sequence_end && manual_run)),
    .scan_en(scan_en),
    .gclk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        channel_gain[c] <= 12'd1024;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        channel_gain[c] <= gain_pending[c];
      end
    end
  end

  clock_gate u_code_apply_gate (
    .clk    (clk),
    .enable (rf_manual || apply),
    .scan_en(scan_en),
    .gclk   (code_apply_clk)
  );

  always_ff @(posedge code_apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_gain_code <= 8'd128;
    end else begin
      rf_gain_code <= rf_manual ? manual_code : code_pending;
    end
  end

  function automatic control_t decode_step(input logic [6:0] program_step);
    control_t decoded;
    decoded.base_select = BASE_WORK;
    decoded.operand_select = OPERAND_ZERO;
    decoded.shift_select = SHIFT_NONE;
    decoded.carry = 1'b0;
    decoded.carry_round = 1'b0;
    decoded.source_select = SOURCE_POWER;
    decoded.channel = program_step[1:0];
    decoded.log_load = 1'b0;
    decoded.log_from_work = 1'b0;
    decoded.level_load = 1'b0;
    decoded.reference_load = 1'b0;
    decoded.ratio_load = 1'b0;
    decoded.ratio_turn = 1'b0;
    decoded.compare_load = 1'b0;
    decoded.code_load = 1'b0;
    decoded.octave_load = 1'b0;
    decoded.gain_push = 1'b0;

    if (program_step[6]) begin
      // gain conversion, one channel per eight steps
      decoded.channel = program_step[4:3];
      case (program_step[2:0])
        3'd0: begin
          decoded.base_select = BASE_ZERO;
          decoded.operand_select = OPERAND_LEVEL;
        end
        3'd1: begin
          decoded.operand_select = OPERAND_RATIO;
          decoded.ratio_turn = 1'b1;
        end
        3'd2: begin
          decoded.base_select = BASE_MANTISSA;
          decoded.operand_select = OPERAND_CURVE;
          decoded.carry = 1'b1;
          decoded.octave_load = 1'b1;
        end
        3'd3: begin
          decoded.shift_select = SHIFT_OCTAVE;
        end
        3'd4: begin
          decoded.shift_select = SHIFT_ROUND;
          decoded.carry_round = 1'b1;
          decoded.gain_push = 1'b1;
        end
        default: begin
        end
      endcase
    end else if (program_step[5]) begin
      // rf loop
      // 3 err + 16 is built from the logs again, which saves a doubling input
      case (program_step[3:0])
        4'd0: begin
          decoded.base_select = BASE_ZERO;
          decoded.operand_select = OPERAND_LOG;
          decoded.source_select = SOURCE_RAW;
          decoded.log_load = 1'b1;
          decoded.ratio_load = 1'b1;
        end
        4'd1: begin
          decoded.base_select = BASE_INVERTED;
          decoded.operand_select = OPERAND_128;
          decoded.carry = 1'b1;
        end
        4'd2, 4'd4: begin
          decoded.operand_select = OPERAND_LOG;
        end
        4'd3: begin
          decoded.compare_load = 1'b1;
        end
        4'd5: begin
          decoded.operand_select = OPERAND_LOG;
          decoded.source_select = SOURCE_RF_TARGET;
          decoded.log_load = 1'b1;
        end
        4'd6: begin
          decoded.base_select = BASE_INVERTED;
          decoded.operand_select = OPERAND_LOG;
          decoded.carry = 1'b1;
        end
        4'd7: begin
          decoded.operand_select = OPERAND_LOG;
        end
        4'd8: begin
          decoded.base_select = BASE_INVERTED;
          decoded.operand_select = OPERAND_272;
          decoded.carry = 1'b1;
        end
        4'd9: begin
          decoded.shift_select = SHIFT_FIVE;
        end
        4'd10: begin
          decoded.operand_select = OPERAND_STEP_FIX;
        end
        4'd11: begin
          decoded.base_select = BASE_INVERTED;
          decoded.operand_select = OPERAND_CODE;
          decoded.carry = 1'b1;
        end
        default: begin
          decoded.code_load = 1'b1;
        end
      endcase
    end else if (program_step[4]) begin
      // ratio loops, one channel per four steps
      // each result is clamped and stored in the first step of the next channel
      decoded.channel = program_step[3:2];
      case (program_step[1:0])
        2'd0: begin
          decoded.base_select = BASE_ZERO;
          decoded.operand_select = OPERAND_LOG;
          decoded.ratio_load = program_step[3:2] != 2'd0;
        end
        2'd1: begin
          decoded.base_select = BASE_INVERTED;
          decoded.operand_select = OPERAND_REFERENCE;
          decoded.carry = 1'b1;
          decoded.shift_select = SHIFT_CHANNEL;
        end
        2'd2: begin
          decoded.carry = 1'b1;
          decoded.shift_select = SHIFT_ONE;
          decoded.log_load = 1'b1;
          decoded.channel = program_step[3:2] + 2'd1;
          if (program_step[3:2] == 2'd3) begin
            decoded.source_select = SOURCE_RF_TARGET;
          end
        end
        default: begin
          decoded.operand_select = OPERAND_RATIO;
        end
      endcase
    end else begin
      // level loop and ratio reference
      case (program_step[3:0])
        4'd0: begin
          decoded.base_select = BASE_ZERO;
          decoded.operand_select = OPERAND_POWER;
        end
        4'd1, 4'd2, 4'd3: begin
          decoded.operand_select = OPERAND_POWER;
        end
        4'd4: begin
          decoded.log_load = 1'b1;
          decoded.log_from_work = 1'b1;
        end
        4'd5: begin
          decoded.base_select = BASE_ZERO;
          decoded.operand_select = OPERAND_LOG;
          decoded.source_select = SOURCE_TARGET;
          decoded.log_load = 1'b1;
        end
        4'd6: begin
          decoded.base_select = BASE_INVERTED;
          decoded.operand_select = OPERAND_128;
          decoded.carry = 1'b1;
        end
        4'd7: begin
          decoded.operand_select = OPERAND_LOG;
          decoded.shift_select = SHIFT_COMMON;
          decoded.channel = 2'd0;
          decoded.log_load = 1'b1;
        end
        4'd8: begin
          decoded.carry = 1'b1;
          decoded.shift_select = SHIFT_ONE;
        end
        4'd9: begin
          decoded.operand_select = OPERAND_LEVEL;
        end
        4'd10: begin
          decoded.base_select = BASE_ZERO;
          decoded.operand_select = OPERAND_LOG;
          decoded.channel = 2'd1;
          decoded.log_load = 1'b1;
          decoded.level_load = 1'b1;
        end
        4'd11, 4'd12: begin
          decoded.operand_select = OPERAND_LOG;
          decoded.channel = program_step[1:0] - 2'd1;
          decoded.log_load = 1'b1;
        end
        4'd13: begin
          decoded.operand_select = OPERAND_LOG;
          decoded.shift_select = SHIFT_TWO;
          decoded.channel = 2'd0;
          decoded.log_load = 1'b1;
        end
        4'd14: begin
          decoded.reference_load = 1'b1;
        end
        default: begin
        end
      endcase
    end
    return decoded;
  endfunction

  // checks
  // They start at the first reset, because a reset synchronizer that starts at
  // 1 lets them see a control word that no reset has set yet.
  logic checks_on = 1'b0;

  always_ff @(negedge rst_n) checks_on <= 1'b1;

  /* verilator lint_off SYNCASYNCNET */
  control_follows_step : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                                          control == decode_step(step));
  apply_while_idle : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                                      apply |-> !busy);
  pending_after_on_only : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                                           off_seen |-> !pending);
  /* verilator lint_on SYNCASYNCNET */

  // a loop shift of 0 would give the level loop a gain above 1, so it reads as 1
  function automatic logic [3:0] limit_shift(input logic [3:0] field);
    if (field == 4'd0) begin
      return 4'd1;
    end
    if (field > 4'd11) begin
      return 4'd11;
    end
    return field;
  endfunction

  // |sat(round(x, s), n)| from the folded bits above s - 1
  function automatic logic [7:0] round_magnitude8(input logic [7:0] folded, input logic negative);
    logic [8:0] sum;
    logic [7:0] rounded;
    sum = 9'(folded) + 9'd1;
    rounded = 8'(sum >> 1);
    if (rounded[7] && !negative) begin
      return 8'd127;
    end
    return rounded;
  endfunction

  function automatic logic [5:0] round_magnitude6(input logic [5:0] folded, input logic negative);
    logic [6:0] sum;
    logic [5:0] rounded;
    sum = 7'(folded) + 7'd1;
    rounded = 6'(sum >> 1);
    if (rounded[5] && !negative) begin
      return 6'd31;
    end
    return rounded;
  endfunction

  // only the most negative sample sets the top bit, and its square is that bit alone
  function automatic logic [14:0] square8(input logic [7:0] magnitude);
    logic [13:0] product;
    product = '0;
    for (int i = 0; i < 7; i++) begin
      product = product + (14'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 7; j++) begin
        product = product + (14'(magnitude[i] & magnitude[j]) << (i + j + 1));
      end
    end
    return {magnitude[7], product};
  endfunction

  function automatic logic [10:0] square6(input logic [5:0] magnitude);
    logic [9:0] product;
    product = '0;
    for (int i = 0; i < 5; i++) begin
      product = product + (10'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 5; j++) begin
        product = product + (10'(magnitude[i] & magnitude[j]) << (i + j + 1));
      end
    end
    return {magnitude[5], product};
  endfunction

  // sum >> B for B = 6 to 10, with B one-hot
  function automatic logic [16:0] block_mean(input logic [26:0] sum, input logic [4:0] select);
    logic [16:0] mean;
    mean = '0;
    for (int k = 0; k < 5; k++) begin
      mean = mean | (17'(sum >> (k + 6)) & {17{select[k]}});
    end
    return mean;
  endfunction

  function automatic logic [10:0] log2_linear(input logic [16:0] value);
    logic [4:0] msb;
    logic [5:0] mantissa;
    msb = '0;
    for (int b = 0; b < 17; b++) begin
      if (value[b]) begin
        msb = 5'(b);
      end
    end
    mantissa = 6'((value << (5'd16 - msb)) >> 10);
    return {msb, mantissa};
  endfunction

  // floor(11 f (64 - f) / 64), symmetric about f = 32
  function automatic logic [7:0] curvature(input logic [5:0] fraction);
    logic [5:0] folded;
    logic [7:0] value;
    folded = fraction[5] ? 6'(7'd64 - 7'(fraction)) : fraction;
    value = '0;
    for (int k = 0; k <= 32; k++) begin
      if (folded == 6'(k)) begin
        value = 8'((11 * k * (64 - k)) >> 6);
      end
    end
    return value;
  endfunction

endmodule
