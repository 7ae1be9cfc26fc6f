// verilator lint_off ZERODLY
`timescale 1ns / 1ps

module polonaise_agc_tb;

  import polonaise_pkg::*;

  // register map
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONTROL = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_ERRORS = 'h00C;
  localparam int ADDR_AGC_CONFIG = 'h010;
  localparam int ADDR_AGC_TARGET = 'h014;
  localparam int ADDR_RF_CONFIG = 'h018;
  localparam int ADDR_RF_STATUS = 'h01C;
  localparam int ADDR_TILT = 'h020;
  localparam int ADDR_CHANNEL_GAIN = 'h030;
  localparam int ADDR_CHANNEL_POWER = 'h040;
  localparam int ADDR_CANCEL_CONFIG = 'h050;
  localparam int ADDR_MONITOR_CONFIG = 'h054;
  localparam int ADDR_MONITOR_STATUS = 'h058;
  localparam int ADDR_HISTOGRAM_CLEAR = 'h060;
  localparam int ADDR_CANCELLER = 'h080;
  localparam int ADDR_SPECTRUM = 'h400;
  localparam int ADDR_HISTOGRAM = 'h1000;

  localparam logic [31:0] ID_VALUE = 32'h504F_4C41;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_000F;

  localparam int CONTROL_AGC = 1 << 0;
  localparam int CONTROL_CANCEL = 1 << 1;
  localparam int CONTROL_MONITOR = 1 << 2;
  localparam int CONTROL_HISTOGRAM = 1 << 3;
  localparam int CONTROL_RF_MANUAL = 1 << 4;
  localparam int CONTROL_HOLD_SWAP = 1 << 5;
  localparam int CONTROL_RESYNC = 1 << 8;

  // figures taken from the specification
  localparam int MULTIFRAME_WORDS = 32;
  localparam int LANE_WRITE_EDGES = 1;
  localparam real CORE_RESET_MIN_NS = 60.0;
  localparam real LANE_RESET_MIN_NS = 40.0;
  localparam real PRESET_MIN_NS = 25.0;
  localparam real TUNER_TIME_CONSTANT_NS = 500.0;
  localparam logic [31:0] AGC_CONFIG_RESET = 32'h000B_0238;
  localparam logic [31:0] AGC_TARGET_RESET = 32'h0000_0100;
  localparam logic [31:0] RF_CONFIG_RESET = 32'h0400_2080;
  localparam logic [31:0] CANCEL_CONFIG_RESET = 32'h0000_0035;
  localparam logic [31:0] MONITOR_CONFIG_RESET = 32'h0100_0000;
  localparam real TUNER_DB_PER_CODE = 0.5;
  localparam int TUNER_UNITY_CODE = 128;
  localparam int UNITY_GAIN = 1024;

  // nominal clocks
  localparam real LANE_PERIOD = 20.0;
  localparam real PCLK_PERIOD = 25.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real LANE_DATA_DELAY = 1.0;
  localparam int APB_TIMEOUT_CYCLES = 200;

  localparam int LOG_SIZE = 16384;
  localparam int WORD_LOG = 1024;

  // signal kinds
  localparam int KIND_RANDOM = 0;
  localparam int KIND_TONES = 1;
  localparam int KIND_PATTERN = 2;
  localparam int KIND_VECTOR = 3;

  logic core_clk = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic [3:0] lane_clk = '0;
  logic core_rst_n = 1;
  logic presetn = 1;
  logic [3:0] lane_rst_n = '1;
  logic [15:0] lane_data [4];
  logic [3:0] lane_somf = '0;
  logic [12:0] paddr = '0;
  logic psel = 0;
  logic penable = 0;
  logic pwrite = 0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [11:0] out_data0;
  logic [11:0] out_data1;
  logic out_valid;
  logic [7:0] rf_gain_code;
  logic [7:0] scan_out;
  logic scan_mode = 0;

  polonaise_agc dut (
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data0  (lane_data[0]),
    .lane_data1  (lane_data[1]),
    .lane_data2  (lane_data[2]),
    .lane_data3  (lane_data[3]),
    .lane_somf0  (lane_somf[0]),
    .lane_somf1  (lane_somf[1]),
    .lane_somf2  (lane_somf[2]),
    .lane_somf3  (lane_somf[3]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .out_data0   (out_data0),
    .out_data1   (out_data1),
    .out_valid   (out_valid),
    .rf_gain_code(rf_gain_code),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  string test_name;
  int errors = 0;
  int printed_errors = 0;
  real core_period = 7.5;
  real core_start = 0.0;
  bit finished = 0;

  // errors and random numbers

  string current_case = "";

  task automatic fail(input string message);
    errors++;
    if (printed_errors < 40) begin
      $display("MISS %0.1f ns %s%s: %s", $realtime, test_name, current_case.len() > 0 ? {" (", current_case, ")"} : "", message);
      printed_errors++;
    end
  endtask

  logic [31:0] rng_state = 32'h1234_5678;

  function automatic logic [31:0] urand();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int urange(input int low, input int high);
    return low + int'(urand() % (high - low + 1));
  endfunction

  function automatic real ureal();
    return real'(urand()) / 4294967296.0;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] h;
    h = value * 32'h9E37_79B1;
    h ^= h >> 15;
    h *= 32'h85EB_CA77;
    h ^= h >> 13;
    h *= 32'hC2B2_AE3D;
    h ^= h >> 16;
    return h;
  endfunction

  function automatic longint round_shift(input longint value, input int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic int saturate(input longint value, input int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    if (value > high) return int'(high);
    if (value < -high - 1) return int'(-high - 1);
    return int'(value);
  endfunction

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real db(input real ratio);
    return 20.0 * $log10(ratio);
  endfunction

  // clocks

  bit core_clock_hold = 0;
  bit scan_clock_hold = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.5;
    core_start = 1.0 + 0.001 * real'(mix(32'hC0DE) % 6000);
    #(core_start);
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
      while (core_clock_hold) #(core_period);
    end
  end

  initial begin
    #3.3;
    forever begin
      pclk = 1;
      #(PCLK_PERIOD / 2.0);
      pclk = 0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  initial forever begin
    #(SCAN_PERIOD / 2.0);
    if (!scan_clock_hold) scan_clk = ~scan_clk;
  end

  longint core_cycle = 0;
  realtime core_edge_time [1024];

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time[int'(core_cycle % 1024)] = $realtime;
  end

  // core edges in (since, latest], latest being a core edge no older than 1000 cycles
  function automatic int core_edges_between(input realtime since, input realtime latest);
    int count;
    longint index;
    count = 0;
    index = core_cycle;
    while (index > 0 && core_cycle - index < 1000 && core_edge_time[int'(index % 1024)] > latest) index--;
    while (index > 0 && core_cycle - index < 1000 && core_edge_time[int'(index % 1024)] > since) begin
      count++;
      index--;
    end
    return count;
  endfunction

  // lane stimulus

  int signal_kind = KIND_RANDOM;
  int tone_count = 0;
  real tone_freq [8];
  real tone_amp [8];
  real tone_phase [8];
  longint tone_from [8] = '{default: 0};
  real noise_amp = 0.0;
  real input_level_db = 0.0;
  real channel_mismatch_db [4] = '{0.0, 0.0, 0.0, 0.0};
  bit tuner_on = 0;
  real tuner_db = 0.0;

  // crafted sweep, one tone per dwell from stream index craft_base on
  bit craft_on = 0;
  longint craft_base = 0;
  real craft_freq [256];
  real craft_amp [256];

  // tuner gain follows rf_gain_code with a first-order response
  initial forever begin
    #(LANE_PERIOD);
    if (!$isunknown(rf_gain_code))
      tuner_db += (TUNER_DB_PER_CODE * real'(int'(rf_gain_code) - TUNER_UNITY_CODE) - tuner_db) * (1.0 - $exp(-LANE_PERIOD / TUNER_TIME_CONSTANT_NS));
  end
  logic signed [9:0] pattern [4096];
  int pattern_length = 1;
  logic signed [9:0] vector_in [65536];
  int vector_length = 0;

  logic signed [9:0] sample_log [LOG_SIZE];

  real lane_extra [4] = '{0.0, 0.0, 0.0, 0.0};
  real lane_offset [4] = '{0.0, 0.0, 0.0, 0.0};
  bit lane_hold [4] = '{0, 0, 0, 0};
  bit lane_slip [4] = '{0, 0, 0, 0};
  bit lanes_started = 0;
  int lane_stop_word = -1;
  int lane_word [4] = '{0, 0, 0, 0};
  longint lane_edges [4] = '{0, 0, 0, 0};
  realtime lane_edge_time [4][64];
  longint capture_edge [4][WORD_LOG];
  realtime capture_time [4][WORD_LOG];
  int last_captured [4] = '{-1, -1, -1, -1};

  function automatic real noise_at(input longint n);
    logic [31:0] h;
    real sum;
    sum = 0.0;
    for (int i = 0; i < 4; i++) begin
      h = mix(32'(n) * 4 + i + 32'h5A5A_0000);
      sum += real'(h[15:0]) / 65536.0 - 0.5;
    end
    return sum * 1.7320508;
  endfunction

  function automatic logic signed [9:0] sample_at(input longint n);
    real value;
    int code;
    int bin;
    logic [31:0] h;
    case (signal_kind)
      KIND_RANDOM: begin
        h = mix(32'(n) ^ 32'h0BAD_F00D);
        return h[9:0];
      end
      KIND_PATTERN: return pattern[int'(n % longint'(pattern_length))];
      KIND_VECTOR: begin
        if (n >= vector_base && n < vector_base + longint'(vector_length)) return vector_in[int'(n - vector_base)];
        h = mix(32'(n) ^ 32'h0BAD_F00D);
        return h[9:0];
      end
      default: begin
        value = 0.0;
        for (int i = 0; i < tone_count; i++)
          if (n >= tone_from[i]) value += tone_amp[i] * $cos(2.0 * 3.14159265358979 * tone_freq[i] * real'(n) + tone_phase[i]);
        if (craft_on && n >= craft_base && n < craft_base + 131072) begin
          bin = int'((n - craft_base) / 512);
          value += craft_amp[bin] * $cos(2.0 * 3.14159265358979 * craft_freq[bin] * real'(n - craft_base) + 0.7 * real'(bin));
        end
        value += noise_amp * noise_at(n);
        value *= 10.0 ** ((input_level_db + channel_mismatch_db[int'(n % 4)]) / 20.0);
        if (tuner_on) value *= 10.0 ** (tuner_db / 20.0);
        code = $rtoi(value + (value >= 0.0 ? 0.5 : -0.5));
        return 10'(saturate(code, 10));
      end
    endcase
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      lane_data[lane] = '0;
      wait (lanes_started);
      #(lane_offset[lane]);
      forever begin
        real stretch;
        lane_clk[lane] = 1;
        #(LANE_PERIOD / 2.0);
        lane_clk[lane] = 0;
        stretch = lane_extra[lane];
        lane_extra[lane] = 0.0;
        #(LANE_PERIOD / 2.0 + stretch);
        while (lane_hold[lane]) #(LANE_PERIOD);
      end
    end

    always @(posedge lane_clk[lane]) begin
      longint n;
      int word;
      lane_edges[lane]++;
      lane_edge_time[lane][int'(lane_edges[lane] % 64)] = $realtime;
      capture_edge[lane][lane_word[lane] % WORD_LOG] = lane_edges[lane];
      capture_time[lane][lane_word[lane] % WORD_LOG] = $realtime;
      last_captured[lane] = lane_word[lane];
      #(LANE_DATA_DELAY);
      lane_word[lane] += lane_slip[lane] ? 2 : 1;
      lane_slip[lane] = 0;
      word = lane_word[lane];
      if (lane_stop_word >= 0 && word > lane_stop_word) lane_hold[lane] = 1;
      n = 4 * longint'(word) + lane;
      sample_log[int'(n % longint'(LOG_SIZE))] = sample_at(n);
      lane_data[lane] = {sample_log[int'(n % longint'(LOG_SIZE))], 6'(mix(32'(n) + 32'h77)) };
      lane_somf[lane] = (word % MULTIFRAME_WORDS) == 0;
    end
  end

  // lane timing helpers

  function automatic real lane_word_time(input int lane, input int word);
    return capture_time[lane][last_captured[lane] % WORD_LOG] + LANE_PERIOD * real'(word - last_captured[lane]);
  endfunction

  function automatic real write_time(input int lane, input int word);
    longint edge_index;
    edge_index = capture_edge[lane][word % WORD_LOG] + longint'(LANE_WRITE_EDGES);
    return lane_edge_time[lane][int'(edge_index % 64)];
  endfunction

  // keeps lane edges at least 0.25 ns from any core edge
  function automatic real clear_of_core(input real time_ns);
    real rest;
    rest = (time_ns - core_start) - 2.5 * $floor((time_ns - core_start) / 2.5);
    if (rest < 0.25) return time_ns + 0.25 - rest + 0.1;
    if (rest > 2.25) return time_ns + 2.5 - rest + 0.35;
    return time_ns;
  endfunction

  real lane_phase [4];
  int lane_skew [4];

  // moves every lane to the given skew and phase by stretching one low phase
  task automatic set_lane_timing(input int skew [4], input real phase [4]);
    real base;
    real now_position [4];
    real target;
    base = -1.0e30;
    for (int lane = 0; lane < 4; lane++) begin
      now_position[lane] = capture_time[lane][last_captured[lane] % WORD_LOG] - LANE_PERIOD * real'(last_captured[lane]);
      target = now_position[lane] - (LANE_PERIOD * skew[lane] + phase[lane]);
      if (target > base) base = target;
    end
    base += 5.0 + 10.0 * ureal();
    for (int lane = 0; lane < 4; lane++) begin
      target = clear_of_core(base + LANE_PERIOD * skew[lane] + phase[lane]);
      @(negedge lane_clk[lane]);
      lane_extra[lane] = target - now_position[lane];
      lane_skew[lane] = skew[lane];
      lane_phase[lane] = phase[lane];
    end
    #(400.0);
  endtask

  // measured skew in whole words and phase of every lane against the earliest
  task automatic measure_lanes(output int skew [4], output real phase [4]);
    real position [4];
    real earliest;
    earliest = 1.0e30;
    for (int lane = 0; lane < 4; lane++) begin
      position[lane] = capture_time[lane][last_captured[lane] % WORD_LOG] - LANE_PERIOD * real'(last_captured[lane]);
      if (position[lane] < earliest) earliest = position[lane];
    end
    for (int lane = 0; lane < 4; lane++) begin
      skew[lane] = $rtoi((position[lane] - earliest) / LANE_PERIOD);
      phase[lane] = position[lane] - earliest - LANE_PERIOD * skew[lane];
    end
  endtask

  task automatic start_lanes();
    for (int lane = 0; lane < 4; lane++)
      lane_offset[lane] = clear_of_core(5.0 + 20.0 * ureal());
    lanes_started = 1;
  endtask

  task automatic hold_lanes(input bit hold);
    for (int lane = 0; lane < 4; lane++) lane_hold[lane] = hold;
    if (hold) #(4.0 * LANE_PERIOD + 30.0 * core_period);
  endtask

  // output scoreboard

  // output history, one slot per core cycle of the P7 register
  localparam int HISTORY = 8192;
  bit history_on = 0;
  bit regen_mode = 0;
  bit regen_done = 0;
  longint history_cycle = 0;
  bit history_valid [HISTORY];
  longint history_index [HISTORY];
  logic [11:0] history_data [HISTORY][2];
  int assign_word [3];

  bit check_exact = 0;
  int expected_gain [4] = '{UNITY_GAIN, UNITY_GAIN, UNITY_GAIN, UNITY_GAIN};
  int expected_tilt = 0;
  bit locked = 0;
  bit jump_allowed = 1;
  bit acquire = 0;
  logic [23:0] last_ignored = '0;
  longint next_index = 0;
  longint first_index = -1;
  longint output_pairs = 0;
  longint output_samples = 0;
  int jump_count = 0;
  longint jump_from [$];
  longint jump_to [$];
  realtime jump_time [$];
  int jump_latency [$];
  real jump_latency_ns [$];
  bit count_histogram = 0;
  int histogram_model [4][256];
  bit valid_seen_in_reset = 0;

  function automatic int gain_stage(input longint n);
    return saturate(round_shift(longint'(sample_log[int'(n % longint'(LOG_SIZE))]) * expected_gain[int'(n % 4)], 8), 14);
  endfunction

  bit vector_mode = 0;
  longint vector_base = 0;
  int vector_checked = 0;
  logic [11:0] vector_out [65536];

  function automatic bit in_vector(input longint n);
    return n >= vector_base && n < vector_base + longint'(vector_length);
  endfunction

  function automatic int expected_p5(input longint n);
    int y;
    y = gain_stage(n);
    if (expected_tilt != 0 && n != first_index)
      y = saturate(longint'(y) + round_shift(longint'(expected_tilt) * longint'(gain_stage(n - 1)), 11), 14);
    return y;
  endfunction

  function automatic int expected_output(input longint n);
    if (vector_mode) return in_vector(n) ? int'($signed(vector_out[int'(n - vector_base)])) : 0;
    return saturate(round_shift(longint'(expected_p5(n)), 2), 12);
  endfunction

  function automatic bit pair_matches(input longint n, input logic [11:0] first, input logic [11:0] second);
    if (vector_mode && !in_vector(n)) return 1;
    return 12'(expected_output(n)) == first && 12'(expected_output(n + 1)) == second;
  endfunction

  // spectrum monitor model with A = 0, fed with the P5 value of every sample in stream order

  bit monitor_model_on = 0;
  bit monitor_model_armed = 0;
  int monitor_table [128];
  longint monitor_i = 0;
  longint monitor_q = 0;
  int monitor_sample = 0;
  int monitor_bin = 0;
  int monitor_restart_bin = 0;
  longint held_swap_index = 0;
  int monitor_sweeps = 0;
  int monitor_sweep_limit = 2;
  longint monitor_building [256];
  longint monitor_completed [256];
  realtime monitor_sweep_end [$];

  function automatic int round_real(input real value);
    return value >= 0.0 ? $rtoi(value + 0.5) : -$rtoi(0.5 - value);
  endfunction

  initial
    for (int i = 0; i < 128; i++)
      monitor_table[i] = round_real((127.0 * $sin(2.0 * 3.14159265358979 * (real'(i) + 0.5) / 512.0) - 1.0) / 2.0);

  // odd levels 2t + 1 from the quarter-wave table, sign from the phase
  function automatic int monitor_level(input bit negative, input int code);
    return negative ? -(2 * code + 1) : 2 * code + 1;
  endfunction

  function automatic int monitor_sin(input int phase);
    logic [8:0] p;
    p = 9'(phase);
    return monitor_level(p[8], monitor_table[int'(p[6:0] ^ {7{p[7]}})]);
  endfunction

  function automatic int monitor_cos(input int phase);
    logic [8:0] p;
    p = 9'(phase);
    return monitor_level(p[8] ^ p[7], monitor_table[int'(p[6:0] ^ {7{~p[7]}})]);
  endfunction

  function automatic int monitor_window(input int n);
    return (127 - monitor_cos(n)) / 2;
  endfunction

  // floating-point code of a bin sum, A = 0
  function automatic int power_code(input longint sum);
    int leading;
    longint mantissa;
    if (sum <= 0) return 0;
    leading = 0;
    while ((sum >> (leading + 1)) != 0) leading++;
    mantissa = ((sum << 5) >> leading) & 31;
    return (leading << 5) | int'(mantissa);
  endfunction

  task automatic monitor_step(input int y);
    longint narrowed;
    longint weighted;
    longint i_part;
    longint q_part;
    int phase;
    narrowed = round_shift(longint'(y), 5);
    if (narrowed > 255) narrowed = 255;
    phase = (monitor_sample * monitor_bin) % 512;
    weighted = round_shift(narrowed * longint'(monitor_window(monitor_sample)), 8);
    monitor_i += weighted * longint'(monitor_cos(phase));
    monitor_q += weighted * longint'(monitor_sin(phase));
    monitor_sample++;
    if (monitor_sample < 512) return;

    i_part = round_shift(monitor_i, 8);
    q_part = round_shift(monitor_q, 8);
    monitor_building[monitor_bin] = longint'(power_code(i_part * i_part + q_part * q_part));
    monitor_i = 0;
    monitor_q = 0;
    monitor_sample = 0;
    monitor_bin++;
    if (monitor_bin < 256) return;

    monitor_completed = monitor_building;
    monitor_bin = 0;
    monitor_sweeps++;
    if (monitor_sweeps == monitor_sweep_limit) monitor_model_on = 0;
    monitor_sweep_end.push_back($realtime);
  endtask

  function automatic int histogram_bin(input logic signed [9:0] sample);
    return int'({~sample[9], sample[8:2]});
  endfunction

  task automatic accept_sample(input longint n);
    if (vector_mode && in_vector(n)) vector_checked++;
    if (monitor_model_on) monitor_step(gain_stage(n));
    if (count_histogram) histogram_model[int'(n % 4)][histogram_bin(sample_log[int'(n % longint'(LOG_SIZE))])]++;
  endtask

  // searches the marker groups that the lanes still hold for the pair seen
  function automatic longint find_marker_group(input logic [11:0] first, input logic [11:0] second, input longint not_before);
    int low_word;
    int high_word;
    longint saved_first;
    longint found;
    low_word = lane_word[0];
    high_word = lane_word[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_word[lane] < low_word) low_word = lane_word[lane];
      if (lane_word[lane] > high_word) high_word = lane_word[lane];
    end
    low_word = low_word - 48;
    if (low_word < 0) low_word = 0;
    low_word = (low_word + MULTIFRAME_WORDS - 1) / MULTIFRAME_WORDS * MULTIFRAME_WORDS;
    found = -1;
    saved_first = first_index;
    for (int word = low_word; word <= high_word && found < 0; word += MULTIFRAME_WORDS) begin
      if (4 * longint'(word) >= not_before && (!vector_mode || 4 * longint'(word) == vector_base)) begin
        first_index = 4 * longint'(word);
        if (pair_matches(4 * longint'(word), first, second)) found = 4 * longint'(word);
      end
    end
    first_index = saved_first;
    return found;
  endfunction

  always @(posedge core_clk) begin
    realtime output_edge;
    longint found;
    longint previous;
    real reference;
    int word;
    output_edge = core_edge_time[int'((core_cycle - 1) % 1024)];
    if (!core_rst_n && out_valid === 1'b1 && core_cycle > 2) valid_seen_in_reset = 1;
    if (history_on) begin
      history_valid[int'(history_cycle % HISTORY)] = out_valid === 1'b1;
      history_index[int'(history_cycle % HISTORY)] = next_index;
      history_data[int'(history_cycle % HISTORY)] = '{out_data0, out_data1};
      history_cycle++;
    end
    if (out_valid === 1'b1) begin
      output_pairs++;
      output_samples += 2;
    end
    if (out_valid === 1'b1 && check_exact) begin
      if ($isunknown({out_data0, out_data1})) begin
        fail($sformatf("out_data unknown (%h %h) with out_valid", out_data0, out_data1));
      end else if (locked && regen_mode) begin
        accept_sample(next_index);
        accept_sample(next_index + 1);
        next_index += 2;
      end else if (locked && pair_matches(next_index, out_data0, out_data1)) begin
        accept_sample(next_index);
        accept_sample(next_index + 1);
        next_index += 2;
      end else if (!locked || jump_allowed) begin
        found = find_marker_group(out_data0, out_data1, locked ? next_index : 0);
        if (found < 0 && !locked && acquire) begin
          last_ignored = {out_data0, out_data1};
        end else if (found < 0) begin
          fail($sformatf("pair %0d %0d after %s matches no marker group still held by the lanes (next expected index %0d: %0d %0d)",
                         $signed(out_data0), $signed(out_data1), locked ? "a resync or reset" : "start",
                         next_index, expected_output(next_index), expected_output(next_index + 1)));
        end else begin
          previous = locked ? next_index : -1;
          first_index = found;
          word = int'(found / 4);
          reference = write_time(0, word);
          for (int lane = 1; lane < 4; lane++)
            if (write_time(lane, word) > reference) reference = write_time(lane, word);
          jump_from.push_back(previous);
          jump_to.push_back(found);
          jump_time.push_back(output_edge);
          jump_latency.push_back(core_edges_between(reference, output_edge));
          jump_latency_ns.push_back(output_edge - reference);
          jump_count++;
          locked = 1;
          jump_allowed = 0;
          acquire = 0;
          if (monitor_model_armed) begin
            monitor_model_armed = 0;
            monitor_model_on = 1;
            monitor_sample = 0;
            monitor_bin = monitor_restart_bin;
            monitor_i = 0;
            monitor_q = 0;
          end
          accept_sample(found);
          accept_sample(found + 1);
          next_index = found + 2;
        end
      end else begin
        fail($sformatf("sample index %0d: expected %0d %0d, seen %0d %0d",
                       next_index, expected_output(next_index), expected_output(next_index + 1),
                       $signed(out_data0), $signed(out_data1)));
        next_index += 2;
      end
    end
  end

  task automatic scoreboard_exact(input bit enable);
    locked = 0;
    jump_allowed = 1;
    acquire = 1;
    check_exact = enable;
  endtask

  task automatic wait_lock(input real timeout_ns, input string where);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (!locked && $realtime < deadline) #(100.0);
    if (!locked) fail($sformatf("%s: no aligned output within %0.0f ns", where, timeout_ns));
  endtask

  task automatic wait_jump(input int count_before, input real timeout_ns, input string where);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (jump_count == count_before && $realtime < deadline) #(50.0);
    if (jump_count == count_before) begin
      fail($sformatf("%s: output did not restart at a marker group within %0.0f ns", where, timeout_ns));
      jump_allowed = 0;
    end
  endtask

  // output tone meter, a Hann-weighted projection over 3072 output samples (about 2048 core cycles)

  localparam int METER_WINDOW = 3072;
  int meter_count = 0;
  real meter_freq [4];
  real meter_i [4];
  real meter_q [4];
  real meter_level [4];
  real meter_history [4][$];
  realtime meter_end_time [$];
  longint meter_windows = 0;
  longint meter_phase_index = 0;
  int meter_position = 0;
  real meter_weight_sum = 0.0;
  real meter_power = 0.0;
  real meter_mean_power = 0.0;

  always @(posedge core_clk) begin
    real sample;
    real angle;
    real weight;
    real cycles;
    if (out_valid === 1'b1 && !$isunknown({out_data0, out_data1})) begin
      for (int s = 0; s < 2; s++) begin
        sample = real'($signed(s == 0 ? out_data0 : out_data1));
        weight = 0.5 - 0.5 * $cos(2.0 * 3.14159265358979 * (real'(meter_position) + 0.5) / real'(METER_WINDOW));
        meter_power += sample * sample;
        meter_weight_sum += weight;
        for (int t = 0; t < meter_count; t++) begin
          cycles = meter_freq[t] * real'(meter_phase_index);
          angle = 2.0 * 3.14159265358979 * (cycles - $floor(cycles));
          meter_i[t] += weight * sample * $cos(angle);
          meter_q[t] += weight * sample * $sin(angle);
        end
        meter_phase_index++;
        meter_position++;
        if (meter_position == METER_WINDOW) begin
          for (int t = 0; t < meter_count; t++) begin
            meter_level[t] = 2.0 * $sqrt(meter_i[t] * meter_i[t] + meter_q[t] * meter_q[t]) / meter_weight_sum;
            meter_history[t].push_back(meter_level[t]);
            meter_i[t] = 0.0;
            meter_q[t] = 0.0;
          end
          meter_end_time.push_back($realtime);
          meter_mean_power = meter_power / METER_WINDOW;
          meter_power = 0.0;
          meter_weight_sum = 0.0;
          meter_position = 0;
          meter_windows++;
        end
      end
    end
  end

  // APB master, inputs driven 1 ns after the pclk edge and outputs sampled 1 ns before it

  localparam int APB_OK = 0;
  localparam int APB_ABORTED = 1;
  localparam int APB_HUNG = 2;

  int apb_accesses = 0;
  int apb_errors = 0;
  realtime apb_start_edge;

  task automatic apb_transfer(input bit write, input int address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int result);
    int waits;
    read_data = '0;
    error = 0;
    result = APB_OK;
    @(posedge pclk);
    apb_start_edge = $realtime;
    #1;
    if (!presetn) begin
      result = APB_ABORTED;
      return;
    end
    psel = 1;
    penable = 0;
    paddr = 13'(address);
    pwrite = write;
    pwdata = write ? write_data : 32'(urand());
    @(posedge pclk);
    #1;
    if (!presetn) begin
      psel = 0;
      result = APB_ABORTED;
      return;
    end
    penable = 1;
    waits = 0;
    forever begin
      #(PCLK_PERIOD - 2.0);
      if (!presetn) begin
        @(posedge pclk);
        #1;
        psel = 0;
        penable = 0;
        result = APB_ABORTED;
        return;
      end
      if (pready === 1'b1) begin
        read_data = prdata;
        error = pslverr;
        if (pslverr !== 1'b0 && pslverr !== 1'b1) fail($sformatf("pslverr unknown at 0x%03h", address));
        @(posedge pclk);
        #1;
        psel = 0;
        penable = 0;
        paddr = 13'(urand());
        apb_accesses++;
        if (error) apb_errors++;
        return;
      end
      @(posedge pclk);
      #1;
      waits++;
      if (waits > APB_TIMEOUT_CYCLES) begin
        fail($sformatf("APB %s at 0x%03h hung: pready low for %0d cycles", write ? "write" : "read", address, waits));
        psel = 0;
        penable = 0;
        result = APB_HUNG;
        return;
      end
    end
  endtask

  // Transfers run in one process of their own and apb_access only hands them over. Verilator copies a task into
  // every process that calls it, and a copy of the transfer at each access made the runs slow to compile.
  bit apb_pending = 0;
  bit apb_pending_write;
  int apb_pending_address;
  logic [31:0] apb_pending_data;
  logic [31:0] apb_answer_data;
  bit apb_answer_error;
  int apb_answer_result;

  initial forever begin
    wait (apb_pending);
    apb_transfer(apb_pending_write, apb_pending_address, apb_pending_data, apb_answer_data, apb_answer_error, apb_answer_result);
    apb_pending = 0;
  end

  task automatic apb_access(input bit write, input int address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output int result);
    apb_pending_write = write;
    apb_pending_address = address;
    apb_pending_data = write_data;
    apb_pending = 1;
    wait (!apb_pending);
    read_data = apb_answer_data;
    error = apb_answer_error;
    result = apb_answer_result;
  endtask

  task automatic apb_read(input int address, output logic [31:0] data);
    bit error;
    int result;
    apb_access(0, address, '0, data, error, result);
    if (result == APB_OK && error) fail($sformatf("read of 0x%03h answered pslverr", address));
  endtask

  task automatic apb_write(input int address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int result;
    apb_access(1, address, data, unused, error, result);
    if (result == APB_OK && error) fail($sformatf("write of 0x%03h answered pslverr", address));
  endtask

  task automatic expect_register(input int address, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s (0x%03h): expected 0x%08h under mask 0x%08h, seen 0x%08h", name, address, value, mask, data));
  endtask

  // resets

  // a two-state simulator starts every flop at zero, so the synchronized resets are released once
  // and then asserted again to give the asynchronous resets their falling edge
  task automatic release_resets();
    #(80.0);
    presetn = 0;
    core_rst_n = 0;
    lane_rst_n = '0;
    #(CORE_RESET_MIN_NS + 40.0 * ureal());
    presetn = 1;
    #(20.0 * ureal());
    for (int lane = 0; lane < 4; lane++) lane_rst_n[lane] = 1;
    #(20.0 * ureal());
    core_rst_n = 1;
    #(300.0);
  endtask

  task automatic bring_up(input int kind);
    signal_kind = kind;
    start_lanes();
    release_resets();
  endtask

  task automatic read_gains();
    logic [31:0] data;
    for (int c = 0; c < 4; c++) begin
      apb_read(ADDR_CHANNEL_GAIN + 4 * c, data);
      expected_gain[c] = int'(data[11:0]);
    end
  endtask

  // reset values that the bench checks after every reset of the core

  task automatic check_reset_values(input string where);
    expect_register(ADDR_ID, '1, ID_VALUE, {where, " ID"});
    expect_register(ADDR_CONTROL, '1, CONTROL_RESET, {where, " CONTROL"});
    expect_register(ADDR_ERRORS, 32'hFFFF_FFFD, 32'h0, {where, " ERRORS"});
    expect_register(ADDR_AGC_CONFIG, '1, AGC_CONFIG_RESET, {where, " AGC_CONFIG"});
    expect_register(ADDR_AGC_TARGET, '1, AGC_TARGET_RESET, {where, " AGC_TARGET"});
    expect_register(ADDR_RF_CONFIG, '1, RF_CONFIG_RESET, {where, " RF_CONFIG"});
    expect_register(ADDR_TILT, '1, 32'h0, {where, " TILT"});
    expect_register(ADDR_CANCEL_CONFIG, '1, CANCEL_CONFIG_RESET, {where, " CANCEL_CONFIG"});
    expect_register(ADDR_MONITOR_CONFIG, '1, MONITOR_CONFIG_RESET, {where, " MONITOR_CONFIG"});
    expect_register(ADDR_MONITOR_STATUS, '1, 32'h0, {where, " MONITOR_STATUS"});
    expect_register(ADDR_RF_STATUS, '1, 32'd128, {where, " RF_STATUS"});
    for (int c = 0; c < 4; c++) expect_register(ADDR_CHANNEL_GAIN + 4 * c, '1, UNITY_GAIN, $sformatf("%s CHANNEL_GAIN%0d", where, c));
  endtask

  // runs

  // APB write to core effect, seen through the manual RF code

  real apb_latency = 150.0;
  real calibration_pause = 0.0;
  realtime calibration_start = 0.0;
  realtime calibration_effect = 0.0;

  task automatic calibrate_apb(input logic [31:0] control);
    realtime start;
    apb_write(ADDR_CONTROL, control | CONTROL_RF_MANUAL);
    apb_write(ADDR_RF_CONFIG, 32'h0000_0080);
    #(500.0 + calibration_pause);
    fork
      apb_write(ADDR_RF_CONFIG, 32'h0000_0055);
      begin
        start = $realtime;
        while (rf_gain_code !== 8'h55 && $realtime - start < 2000.0) #(0.1);
        calibration_effect = $realtime;
      end
    join
    calibration_start = apb_start_edge;
    if (rf_gain_code === 8'h55) apb_latency = calibration_effect - calibration_start;
    else fail("manual rf_gain_code did not follow RF_CONFIG, APB timing not calibrated");
    apb_write(ADDR_CONTROL, control);
  endtask

  task automatic run_workload();
    logic [31:0] data;
    longint pairs_start;
    realtime time_start;
    real msps;
    int assigned;
    tone_count = 3;
    tone_freq = '{40.3 / 512.0, 96.0 / 512.0, 190.6 / 512.0, 0.0, 0.0, 0.0, 0.0, 0.0};
    tone_amp = '{60.0, 25.0, 12.0, 0.0, 0.0, 0.0, 0.0, 0.0};
    for (int t = 0; t < 3; t++) tone_phase[t] = 6.283 * ureal();
    noise_amp = 30.0;
    tuner_on = 1;
    bring_up(KIND_TONES);
    apb_write(ADDR_MONITOR_CONFIG, monitor_threshold << 8);
    apb_write(ADDR_CONTROL, CONTROL_AGC | CONTROL_CANCEL | CONTROL_MONITOR | CONTROL_HISTOGRAM);

    // cancellers are assigned after the first sweep of 655 us
    #(665000.0 - $realtime);
    assigned = 0;
    for (int k = 0; k < CANCELLERS; k++) begin
      apb_read(ADDR_CANCELLER + 16 * k + 8, data);
      assigned += int'(data[0]);
    end
    apb_read(ADDR_MONITOR_STATUS, data);
    $display("WORKLOAD %0d of %0d cancellers assigned before the measurement, MONITOR_STATUS 0x%08h", assigned, CANCELLERS, data);
    if (assigned == 0) fail("no canceller assigned after the first sweep, the workload runs without cancellation");
    #(5000.0);

    // whole lane-clock periods of lane 0
    @(posedge lane_clk[0]);
    pairs_start = output_pairs;
    time_start = $realtime;
    repeat (1500) @(posedge lane_clk[0]);
    msps = 2.0 * real'(output_pairs - pairs_start) / (($realtime - time_start) / 1000.0);
    $display("FIGURE output_msps %0.2f", msps);
    $display("FIGURE workload_window_start_ns %0.0f", time_start);
    $display("FIGURE workload_window_end_ns %0.0f", $realtime);
    if (msps < 199.5) fail($sformatf("output rate %0.2f MS/s below 199.5 over %0.0f ns", msps, $realtime - time_start));

    apb_read(ADDR_ERRORS, data);
    if (data[0] || data[7:4] != 0) fail($sformatf("ERRORS 0x%08h after steady traffic", data));
    apb_read(ADDR_STATUS, data);
    if (!data[0] || data[7:4] != 4'hF) fail($sformatf("STATUS 0x%08h, expected aligned with four lanes", data));
  endtask

  task automatic run_resync();
    logic [31:0] data;
    logic [31:0] control;
    int skew [4];
    real phase [4];
    int measured_skew [4];
    real measured_phase [4];
    int target_word;
    real lead;
    real lag;
    real target;
    int count_before;
    int resync_start;
    int latency_first;
    int dr1_cases;
    bit dr1 [16];
    real pulse_estimate [16];
    string rows [16];

    bring_up(KIND_RANDOM);
    control = CONTROL_HISTOGRAM;
    apb_write(ADDR_CONTROL, control);
    apb_write(ADDR_TILT, 0);
    read_gains();
    scoreboard_exact(1);
    wait_lock(5000.0, "resync start");

    calibrate_apb(control);
    $display("RESYNC APB write to core effect %0.1f ns from the pclk edge that starts the access", apb_latency);
    apb_read(ADDR_STATUS, data);
    resync_start = int'(data[31:16]);
    dr1_cases = 0;
    latency_first = -1;

    for (int r = 0; r < 16; r++) begin
      bit aim_between;
      aim_between = (r % 2) == 1;
      for (int lane = 0; lane < 4; lane++) begin
        skew[lane] = urange(0, 6);
        phase[lane] = 20.0 * ureal();
      end
      skew[urange(0, 3)] = 0;
      if (aim_between) begin
        skew[urange(0, 3)] = urange(3, 6);
      end
      set_lane_timing(skew, phase);
      #(1000.0);
      measure_lanes(measured_skew, measured_phase);

      // next marker far enough ahead of the APB write
      target_word = (lane_word[0] + 24) / MULTIFRAME_WORDS * MULTIFRAME_WORDS + MULTIFRAME_WORDS;
      lead = 1.0e30;
      lag = -1.0e30;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_word_time(lane, target_word) < lead) lead = lane_word_time(lane, target_word);
        if (lane_word_time(lane, target_word) > lag) lag = lane_word_time(lane, target_word);
      end
      if (aim_between && lag - lead > 45.0) target = lead + 5.0 + ureal() * (lag - lead - 35.0);
      else target = lag + 30.0 + ureal() * (LANE_PERIOD * MULTIFRAME_WORDS - 130.0);
      if (target - apb_latency > $realtime) #(target - apb_latency - $realtime);

      count_before = jump_count;
      jump_allowed = 1;
      apb_write(ADDR_CONTROL, control | CONTROL_RESYNC);
      pulse_estimate[r] = apb_start_edge + apb_latency;
      wait_jump(count_before, 6000.0, $sformatf("resync %0d", r));
      if (jump_count == count_before) continue;

      // hunt started between the leading and the lagging marker of the group it aligned to
      target_word = int'(jump_to[$] / 4);
      lead = 1.0e30;
      lag = -1.0e30;
      for (int lane = 0; lane < 4; lane++) begin
        if (capture_time[lane][target_word % WORD_LOG] < lead) lead = capture_time[lane][target_word % WORD_LOG];
        if (capture_time[lane][target_word % WORD_LOG] > lag) lag = capture_time[lane][target_word % WORD_LOG];
      end
      dr1[r] = pulse_estimate[r] > lead && pulse_estimate[r] < lag;
      if (dr1[r]) dr1_cases++;
      if (latency_first < 0) latency_first = jump_latency[$];
      rows[r] = $sformatf("RESYNC %2d  phase %5.2f %5.2f %5.2f %5.2f ns  skew %0d %0d %0d %0d words  hunt %7.1f ns from lead marker (lag %6.1f)  %s  first sample %0d  latency %0d cycles (%0.2f ns)",
                           r, measured_phase[0], measured_phase[1], measured_phase[2], measured_phase[3],
                           measured_skew[0], measured_skew[1], measured_skew[2], measured_skew[3],
                           pulse_estimate[r] - lead, lag - lead, dr1[r] ? "between" : "outside",
                           jump_to[$], jump_latency[$], jump_latency_ns[$]);
      if (jump_latency[$] != latency_first)
        fail($sformatf("resync %0d: latency %0d cycles, first resync gave %0d", r, jump_latency[$], latency_first));
      #(2000.0);
    end

    $display("RESYNC latency reference: rising lane clock edge that writes the last marker word of the group into its buffer (%0d edge after capture); latency counts core_clk rising edges up to the one that raises out_valid with the group's first pair", LANE_WRITE_EDGES);
    for (int r = 0; r < 16; r++) if (rows[r].len() > 0) $display("%s", rows[r]);
    $display("RESYNC %0d of 16 hunts started between the leading and the lagging marker", dr1_cases);
    if (dr1_cases < 4) fail($sformatf("only %0d hunts started between the leading and lagging markers, at least 4 wanted", dr1_cases));

    apb_read(ADDR_STATUS, data);
    if (int'(data[31:16]) - resync_start != 16)
      fail($sformatf("resync_count advanced by %0d over 16 resyncs", int'(data[31:16]) - resync_start));
    apb_read(ADDR_ERRORS, data);
    if (data[0] || data[7:4] != 0) fail($sformatf("ERRORS 0x%08h after the resyncs", data));
    $display("RESYNC errors register after 16 resyncs: 0x%08h", data);
    if (latency_first >= 0) $display("FIGURE resync_latency_cycles %0d", latency_first);
  endtask

  // gains in dB against unity
  function automatic real gain_db(input int gain);
    if (gain <= 0) return -99.0;
    return db(real'(gain) / real'(UNITY_GAIN));
  endfunction

  // total gain in dB: tuner and the mean of the four channel gains
  function automatic real total_gain_db(input int code, input int gain [4]);
    real sum;
    sum = 0.0;
    for (int c = 0; c < 4; c++) sum += gain_db(gain[c]) / 4.0;
    return TUNER_DB_PER_CODE * real'(code - TUNER_UNITY_CODE) + sum;
  endfunction

  task automatic run_agc_step();
    localparam int SAMPLES = 400;
    real sample_time [SAMPLES];
    int code_trace [SAMPLES];
    int gain_trace [SAMPLES][4];
    real total_trace [SAMPLES];
    logic [31:0] data;
    int count;
    int final_count;
    realtime step_time;
    real final_total;
    real final_gain [4];
    real settled;
    int settled_code;
    int high;
    int low;
    real before_total;
    real power;

    // Gaussian input at -18 dBFS with unequal sub-converters, stepped by 10 dB
    tone_count = 0;
    noise_amp = 361.3 * 10.0 ** (-18.0 / 20.0);
    channel_mismatch_db = '{0.4, -0.3, 0.2, -0.3};
    input_level_db = 0.0;
    tuner_on = 1;
    bring_up(KIND_TONES);
    apb_write(ADDR_CONTROL, CONTROL_AGC | CONTROL_HISTOGRAM);
    #(70000.0 - $realtime);
    before_total = 0.0;
    for (int i = 0; i < 10; i++) begin
      int gain [4];
      for (int c = 0; c < 4; c++) begin
        apb_read(ADDR_CHANNEL_GAIN + 4 * c, data);
        gain[c] = int'(data[11:0]);
      end
      before_total += total_gain_db(int'(rf_gain_code), gain) / 10.0;
    end
    step_time = $realtime;
    input_level_db = 10.0;

    count = 0;
    while ($realtime < step_time + 260000.0 && count < SAMPLES) begin
      sample_time[count] = $realtime - step_time;
      code_trace[count] = int'(rf_gain_code);
      for (int c = 0; c < 4; c++) begin
        apb_read(ADDR_CHANNEL_GAIN + 4 * c, data);
        gain_trace[count][c] = int'(data[11:0]);
      end
      total_trace[count] = total_gain_db(code_trace[count], gain_trace[count]);
      count++;
      #(1000.0 - ($realtime - step_time - sample_time[count - 1]));
    end

    // final values over the last 50 us
    final_total = 0.0;
    final_count = 0;
    for (int c = 0; c < 4; c++) final_gain[c] = 0.0;
    for (int i = 0; i < count; i++)
      if (sample_time[i] >= 210000.0) begin
        final_total += total_trace[i];
        for (int c = 0; c < 4; c++) final_gain[c] += gain_db(gain_trace[i][c]);
        final_count++;
      end
    final_total /= real'(final_count);
    for (int c = 0; c < 4; c++) final_gain[c] /= real'(final_count);

    settled = 0.0;
    for (int i = 0; i < count; i++)
      if (magnitude(total_trace[i] - final_total) > 0.5) settled = sample_time[i] + 1000.0;
    $display("AGC total gain %0.2f dB at the end, settled within 0.5 dB %0.1f us after the step", final_total, settled / 1000.0);
    $display("FIGURE agc_settle_us %0.1f", settled / 1000.0);
    $display("AGC total gain %0.2f dB before the step and %0.2f dB after it", before_total, final_total);
    if (magnitude(final_total - before_total + 10.0) > 1.0)
      fail($sformatf("total gain moved by %0.2f dB for a 10 dB input step", final_total - before_total));
    power = 0.0;
    for (int c = 0; c < 4; c++) begin
      apb_read(ADDR_CHANNEL_POWER + 4 * c, data);
      power += real'(data) / 4.0;
    end
    $display("AGC mean channel power %0.1f against the target %0d", power, AGC_TARGET_RESET);
    if (power <= 0.0 || magnitude(10.0 * $log10(power / real'(AGC_TARGET_RESET))) > 1.0)
      fail($sformatf("mean channel power %0.1f after settling, target %0d", power, AGC_TARGET_RESET));
    if (settled > 200000.0) fail($sformatf("total gain settled %0.1f us after a 10 dB step, limit 200 us", settled / 1000.0));

    // every loop stays within 0.5 dB from 200 us on, and the RF code holds
    settled_code = -1;
    for (int i = 0; i < count; i++) begin
      if (sample_time[i] < 200000.0) continue;
      if (settled_code < 0) settled_code = code_trace[i];
      if (code_trace[i] != settled_code)
        fail($sformatf("rf_gain_code moves from %0d to %0d at %0.0f us after the step", settled_code, code_trace[i], sample_time[i] / 1000.0));
      for (int c = 0; c < 4; c++)
        if (magnitude(gain_db(gain_trace[i][c]) - final_gain[c]) > 0.5)
          fail($sformatf("channel %0d gain %0d at %0.0f us after the step, %0.2f dB from its final value", c, gain_trace[i][c],
                         sample_time[i] / 1000.0, gain_db(gain_trace[i][c]) - final_gain[c]));
    end
    for (int i = 0; i < count; i += 10)
      $display("AGC %6.1f us  code %3d  gains %4d %4d %4d %4d  total %6.2f dB", sample_time[i] / 1000.0, code_trace[i],
               gain_trace[i][0], gain_trace[i][1], gain_trace[i][2], gain_trace[i][3], total_trace[i]);

    // R2-1: a tone at fs/4 on the interleaving pattern, with the cancellers off
    tone_count = 1;
    tone_freq[0] = 0.25;
    tone_phase[0] = 0.0;
    tone_amp[0] = noise_amp * $sqrt(20.0);
    #(100000.0);
    high = 0;
    low = 4095;
    for (int c = 0; c < 4; c++) begin
      apb_read(ADDR_CHANNEL_GAIN + 4 * c, data);
      if (int'(data[11:0]) > high) high = int'(data[11:0]);
      if (int'(data[11:0]) < low) low = int'(data[11:0]);
    end
    $display("AGC channel gains %0d to %0d (%0.2f dB apart) with a tone at fs/4 10 dB over the noise", low, high, db(real'(high) / real'(low)));
    if (db(real'(high) / real'(low)) > 2.1)
      fail($sformatf("channel gains %0d and %0d are %0.2f dB apart with a tone at fs/4, the ratio clamp allows 2.06 dB", low, high, db(real'(high) / real'(low))));

    // ratios from the gains at manual level 0
    // the input stops two blocks ahead of the agc, so that no block with signal reaches the ratio loops
    begin
      int ratio [4];
      int gain;
      noise_amp = 0.0;
      tone_amp[0] = 0.0;
      apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM);
      apb_write(ADDR_AGC_CONFIG, AGC_CONFIG_RESET);
      #(12000.0);
      for (int c = 0; c < 4; c++) begin
        apb_read(ADDR_CHANNEL_GAIN + 4 * c, data);
        ratio[c] = -1000;
        for (int v = -64; v < 64; v++) if (gain_of_level(v) == int'(data[11:0])) ratio[c] = v;
        if (ratio[c] < -11 || ratio[c] > 11)
          fail($sformatf("channel %0d gain %0d at manual level 0 is the conversion of no ratio within the limit of 11", c, data[11:0]));
      end
      $display("AGC ratios %0d %0d %0d %0d from the gains at manual level 0", ratio[0], ratio[1], ratio[2], ratio[3]);

      // no input, level and rf code at their limits
      apb_write(ADDR_CONTROL, CONTROL_AGC | CONTROL_HISTOGRAM);
      #(80000.0);
      for (int c = 0; c < 4; c++) begin
        apb_read(ADDR_CHANNEL_GAIN + 4 * c, data);
        gain = ratio[c] < -11 ? -1 : gain_of_level(127 + ratio[c]);
        if (int'(data[11:0]) != gain)
          fail($sformatf("channel %0d gain %0d with no input, expected %0d for level 127 and ratio %0d", c, data[11:0], gain, ratio[c]));
        apb_read(ADDR_CHANNEL_POWER + 4 * c, data);
        if (data != 0) fail($sformatf("CHANNEL_POWER%0d reads %0d with no input", c, data));
      end
      apb_read(ADDR_RF_STATUS, data);
      $display("AGC with no input: RF code %0d, RF_STATUS 0x%08h", rf_gain_code, data);
      if (rf_gain_code !== 8'd255 || data !== 32'd255) fail($sformatf("rf_gain_code %0d and RF_STATUS 0x%08h with no input, 255 expected", rf_gain_code, data));
    end
  endtask

  // gain conversion
  function automatic int gain_of_level(input int v);
    int octave;
    int fraction;
    int mantissa;
    octave = v >= 0 ? v / 64 : -((63 - v) / 64);
    fraction = v - 64 * octave;
    mantissa = 2048 + 32 * fraction - (11 * fraction * (64 - fraction)) / 64;
    if (octave > 1) return 4095;
    if (octave == 1) return mantissa;
    return int'(round_shift(longint'(mantissa), 1 - octave));
  endfunction

  // power loop model for the switch runs, fed with every output pair in stream order

  bit loop_check = 0;
  longint loop_origin = 0;
  longint loop_index = 0;
  int loop_exponent = 6;
  int loop_manual_level = 0;
  int loop_target = 0;
  int loop_level_shift = 2;
  int loop_ratio_shift = 2;
  int loop_limit = 11;
  int loop_level = 0;
  int loop_ratio [4];
  int loop_gain [4];
  int loop_manual [4];
  longint loop_sum [4];
  bit loop_mixed = 1;
  longint loop_block = -1;
  longint loop_last_group = -1;
  realtime loop_group_seen [64];

  // update computed and not yet applied
  bit loop_update_valid = 0;
  longint loop_update_block = 0;
  int loop_update_level = 0;
  int loop_update_ratio [4];
  int loop_update_gain [4];
  bit loop_staged = 0;
  longint loop_staged_block = 0;
  int loop_staged_level = 0;
  int loop_staged_ratio [4];
  int loop_staged_gain [4];
  bit loop_first_update = 0;

  // CONTROL edges at which agc_enable changes, and the switch to the manual gains
  realtime loop_switch_edge [$];
  bit loop_switch_value [$];
  realtime loop_off_edge = -1.0;
  bit loop_manual_open = 0;
  bit loop_manual_taken = 1;
  realtime loop_manual_seen = -1.0;
  longint loop_predicted_block = -1;
  realtime loop_predicted_end = 0.0;

  // rf_gain_code held while the AGC is off
  realtime loop_rf_from = -1.0;
  realtime loop_rf_until = -1.0;
  logic [7:0] loop_rf_held;

  // rf_gain_code moves only at the P1 block ends at which the model applies an update
  realtime loop_rf_apply [$];
  realtime loop_rf_move [$];
  logic [7:0] loop_rf_last;
  bit loop_rf_known = 0;
  longint loop_rf_move_block = -1;
  int loop_rf_moves = 0;

  // pairs in the switch to the manual gains that both sets of gains give, not yet counted by the error meter
  longint loop_ambiguous [$];
  int loop_switch_from [4];
  realtime loop_update_edge = 0.0;

  function automatic int power_log(input longint value);
    int msb;
    longint mantissa;
    if (value <= 0) return 0;
    msb = 0;
    while ((value >> (msb + 1)) != 0) msb++;
    mantissa = msb >= 6 ? value >> (msb - 6) : value << (6 - msb);
    return 64 * msb + int'(mantissa & 63);
  endfunction

  function automatic int loop_shift(input logic [3:0] field);
    return (field == 0 ? 1 : field > 11 ? 11 : int'(field)) + 1;
  endfunction

  // agc_enable in the cycle that ends at the given core edge
  function automatic bit agc_on_before(input realtime core_edge);
    bit on;
    on = 0;
    foreach (loop_switch_edge[i]) if (loop_switch_edge[i] < core_edge - core_period / 2.0) on = loop_switch_value[i];
    return on;
  endfunction

  function automatic int output_at(input longint n, input int gain);
    int g;
    g = saturate(round_shift(longint'(sample_log[int'(n % longint'(LOG_SIZE))]) * gain, 8), 14);
    return saturate(round_shift(longint'(g), 2), 12);
  endfunction

  function automatic string gains_giving(input longint n, input int seen);
    int low;
    int high;
    low = -1;
    high = -1;
    for (int gain = 0; gain < 4096; gain++)
      if (output_at(n, gain) == seen) begin
        if (low < 0) low = gain;
        high = gain;
      end
    if (low < 0) return "which no gain gives";
    if (low == high) return $sformatf("which gain %0d gives", low);
    return $sformatf("which gains %0d to %0d give", low, high);
  endfunction

  function automatic string channel_note(input longint n, input int seen, input int gain);
    int expected;
    expected = output_at(n, gain);
    if (expected == seen || printed_errors >= 40) return "";
    return $sformatf(" channel %0d sample %0d leaves as %0d, %s, gain %0d gives %0d.", int'(n % 4),
                     sample_log[int'(n % longint'(LOG_SIZE))], seen, gains_giving(n, seen), gain, expected);
  endfunction

  function automatic string switch_note(input longint n, input int seen, input int loop, input int manual);
    if (printed_errors >= 40) return "";
    return $sformatf(" channel %0d sample %0d leaves as %0d, %s, loop gain %0d gives %0d, manual gain %0d gives %0d.", int'(n % 4),
                     sample_log[int'(n % longint'(LOG_SIZE))], seen, gains_giving(n, seen), loop, output_at(n, loop),
                     manual, output_at(n, manual));
  endfunction

  // error meter term of sample n at the given gain
  function automatic longint meter_square(input longint n, input int gain);
    int e;
    e = saturate(round_shift(longint'(sample_log[int'(n % longint'(LOG_SIZE))]) * gain, 8), 14);
    e = saturate(round_shift(longint'(e), 6), 8);
    return longint'(e * e);
  endfunction

  // pairs that matched both the loop and the manual gains: counted at the gains given, or, where the switch edge
  // is not known, at either set when both give the meter the same terms; otherwise the block is marked mixed
  task automatic loop_count_ambiguous(input bit known, input int gains [4]);
    foreach (loop_ambiguous[i]) begin
      longint n;
      int channel;
      n = loop_ambiguous[i];
      channel = int'(n % 4);
      for (int s = 0; s < 2; s++) begin
        if (!known && meter_square(n + s, loop_switch_from[channel + s]) != meter_square(n + s, loop_manual[channel + s]))
          loop_mixed = 1;
        loop_sum[channel + s] += meter_square(n + s, known ? gains[channel + s] : loop_manual[channel + s]);
      end
    end
    loop_ambiguous.delete();
  endtask

  // every move of rf_gain_code up to this block end at P1 took place at a block end where the model applied an update
  task automatic loop_rf_check(input longint block, input realtime end_edge);
    while (loop_rf_move.size() > 0 && loop_rf_move[0] < end_edge + core_period / 2.0) begin
      bit allowed;
      allowed = 0;
      foreach (loop_rf_apply[i]) if (magnitude(loop_rf_apply[i] - loop_rf_move[0]) < core_period / 2.0) allowed = 1;
      if (!allowed) fail($sformatf("rf_gain_code moved at the core edge at %0.1f ns, where no update is applied", loop_rf_move[0]));
      if (allowed && magnitude(loop_rf_move[0] - end_edge) < core_period / 2.0) loop_rf_move_block = block;
      loop_rf_moves++;
      void'(loop_rf_move.pop_front());
    end
    while (loop_rf_apply.size() > 0 && loop_rf_apply[0] < end_edge + core_period / 2.0) void'(loop_rf_apply.pop_front());
  endtask

  // agc_enable low at a core edge after the given one and up to the other
  function automatic bit agc_off_between(input realtime after_edge, input realtime until_edge);
    foreach (loop_switch_edge[i])
      if (!loop_switch_value[i] && loop_switch_edge[i] > after_edge + core_period / 2.0 && loop_switch_edge[i] < until_edge + core_period / 2.0)
        return 1;
    return 0;
  endfunction

  // the update of the block before takes effect at this block's end at P1, unless agc_enable was low at any edge
  // from its sequence's start to that end
  task automatic loop_apply(input longint block, input realtime end_edge);
    if (!loop_update_valid || loop_update_block != block - 1) return;
    loop_update_valid = 0;
    if (agc_on_before(end_edge) && !agc_off_between(loop_update_edge + 8.0 * core_period, end_edge)) begin
      loop_rf_apply.push_back(end_edge);
      loop_staged = 1;
      loop_staged_block = loop_update_block;
      loop_staged_level = loop_update_level;
      loop_staged_ratio = loop_update_ratio;
      loop_staged_gain = loop_update_gain;
    end else begin
      $display("AGC_SWITCH update of block %0d dropped, gains %0d %0d %0d %0d", loop_update_block,
               loop_update_gain[0], loop_update_gain[1], loop_update_gain[2], loop_update_gain[3]);
    end
  endtask

  // one step of the level and ratio loops from the block's powers
  task automatic loop_update(input longint block, input realtime end_edge);
    longint power [4];
    int logs [4];
    int reference;
    int step;
    for (int c = 0; c < 4; c++) begin
      power[c] = loop_sum[c] >>> loop_exponent;
      logs[c] = power_log(power[c]);
    end
    if (!agc_on_before(end_edge + 7.0 * core_period) || !agc_on_before(end_edge + 8.0 * core_period)) return;
    if (loop_mixed) begin
      fail($sformatf("block %0d starts an update but holds two sets of gains, which the bench does not model", block));
      return;
    end
    step = int'(round_shift(longint'(power_log(loop_target) + 128 - power_log(power[0] + power[1] + power[2] + power[3])), loop_level_shift));
    loop_level += step;
    if (loop_level > 127) loop_level = 127;
    if (loop_level < -384) loop_level = -384;
    reference = (logs[0] + logs[1] + logs[2] + logs[3]) >>> 2;
    for (int c = 0; c < 4; c++) begin
      loop_ratio[c] += int'(round_shift(longint'(reference - logs[c]), loop_ratio_shift));
      if (loop_ratio[c] > loop_limit) loop_ratio[c] = loop_limit;
      if (loop_ratio[c] < -loop_limit) loop_ratio[c] = -loop_limit;
      loop_update_gain[c] = gain_of_level(loop_level + loop_ratio[c]);
    end
    loop_update_valid = 1;
    loop_update_block = block;
    loop_update_edge = end_edge;
    loop_update_level = loop_level;
    loop_update_ratio = loop_ratio;
  endtask

  // every pair against the gains that the loops allow at it
  task automatic loop_pair(input realtime seen_at, input logic [11:0] first, input logic [11:0] second);
    longint n;
    longint group;
    longint block;
    int channel;
    int mask;
    int seen [2];
    bit loop_match;
    bit manual_match;
    bit meter_deferred;
    string note;
    n = loop_index;
    loop_index += 2;
    mask = (1 << loop_exponent) - 1;
    group = (n - loop_origin) / 4;
    channel = int'(n % 4);
    block = group >> loop_exponent;
    seen = '{int'($signed(first)), int'($signed(second))};

    if (block != loop_block) begin
      if (loop_staged && loop_first_update)
        $display("AGC_SWITCH first update after the enable, from block %0d: level %0d, ratios %0d %0d %0d %0d, gains %0d %0d %0d %0d from block %0d",
                 loop_staged_block, loop_staged_level, loop_staged_ratio[0], loop_staged_ratio[1], loop_staged_ratio[2],
                 loop_staged_ratio[3], loop_staged_gain[0], loop_staged_gain[1], loop_staged_gain[2], loop_staged_gain[3], block);
      if (loop_staged) begin
        loop_gain = loop_staged_gain;
        loop_first_update = 0;
      end
      loop_staged = 0;
      loop_block = block;
      loop_sum = '{0, 0, 0, 0};
      loop_mixed = 0;
    end

    // the gains follow the manual level from the first manual run on
    if (loop_off_edge > 0.0 && !loop_manual_open && seen_at > loop_off_edge + 7.5 * core_period) begin
      loop_manual_open = 1;
      loop_level = loop_manual_level;
      for (int c = 0; c < 4; c++) loop_manual[c] = gain_of_level(loop_manual_level + loop_ratio[c]);
    end

    loop_match = output_at(n, loop_gain[channel]) == seen[0] && output_at(n + 1, loop_gain[channel + 1]) == seen[1];
    meter_deferred = 0;
    if (loop_manual_open && !loop_manual_taken) begin
      manual_match = output_at(n, loop_manual[channel]) == seen[0] && output_at(n + 1, loop_manual[channel + 1]) == seen[1];
      loop_switch_from = loop_gain;

      // the manual gains replace all four loop gains at one edge, within 110 cycles of the write; a pair that both
      // sets give waits until a later pair shows which set it carried
      if (loop_match && seen_at < loop_off_edge + 116.5 * core_period) begin
        if (manual_match) begin
          loop_ambiguous.push_back(n);
          meter_deferred = 1;
        end else begin
          loop_count_ambiguous(1, loop_gain);
        end
      end else if (manual_match) begin
        loop_manual_taken = 1;
        loop_manual_seen = seen_at;
        loop_count_ambiguous(0, loop_gain);
        loop_gain = loop_manual;
      end else begin
        loop_mixed = 1;
        note = {switch_note(n, seen[0], loop_gain[channel], loop_manual[channel]), switch_note(n + 1, seen[1], loop_gain[channel + 1], loop_manual[channel + 1])};
        fail($sformatf("block %0d, pair seen %0.0f cycles after agc_enable fell:%s", block, (seen_at - loop_off_edge) / core_period, note));
      end
    end else if (!loop_match) begin
      note = {channel_note(n, seen[0], loop_gain[channel]), channel_note(n + 1, seen[1], loop_gain[channel + 1])};
      if (loop_first_update) note = {", AGC on and no update applied since:", note};
      else note = {":", note};
      fail($sformatf("block %0d%s", block, note));
    end

    // error meter
    if (!meter_deferred)
      for (int s = 0; s < 2; s++) loop_sum[channel + s] += meter_square(n + s, loop_gain[channel + s]);

    if (channel == 2) begin
      loop_last_group = group;
      loop_group_seen[int'(group % 64)] = seen_at;
      if ((group & mask) == mask) begin
        loop_count_ambiguous(0, loop_gain);
        if (block == loop_predicted_block && magnitude(seen_at - 6.0 * core_period - loop_predicted_end) > 0.1)
          fail($sformatf("block %0d ended at P1 at %0.1f ns, %0.1f ns predicted, so the CONTROL write missed its cycle",
                         block, seen_at - 6.0 * core_period, loop_predicted_end));
        loop_apply(block, seen_at - 6.0 * core_period);
        loop_rf_check(block, seen_at - 6.0 * core_period);
        loop_update(block, seen_at - 6.0 * core_period);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (loop_check && loop_rf_from > 0.0) begin
      if (magnitude($realtime - loop_rf_from) < core_period / 2.0) begin
        loop_rf_held = rf_gain_code;
      end else if ($realtime > loop_rf_from && (loop_rf_until < 0.0 || $realtime < loop_rf_until + core_period / 2.0) && rf_gain_code !== loop_rf_held) begin
        fail($sformatf("rf_gain_code moved from %0d to %0d with the AGC off", loop_rf_held, rf_gain_code));
        loop_rf_from = -1.0;
      end
    end
    if (loop_check) begin
      if (loop_rf_known && rf_gain_code !== loop_rf_last) loop_rf_move.push_back($realtime - core_period);
      loop_rf_last = rf_gain_code;
      loop_rf_known = 1;
    end
    if (loop_check && out_valid === 1'b1) loop_pair($realtime, out_data0, out_data1);
  end

  // APB write-to-core latency of each phase of pclk against core_clk

  real phase_offset [$];
  real phase_latency [$];
  realtime pclk_reference = -1.0;

  // time since the last core edge
  function automatic real core_phase(input realtime at);
    return (at - core_start) - core_period * $floor((at - core_start) / core_period + 1.0e-6);
  endfunction

  // rf_gain_code is polled in 0.1 ns steps, and the effect is moved back to the core edge that drives it
  task automatic calibrate_phases(input logic [31:0] control);
    realtime effect;
    real latency;
    bit known;
    for (int attempt = 0; attempt < 6 && phase_offset.size() < 3; attempt++) begin
      calibration_pause = PCLK_PERIOD * attempt;
      calibrate_apb(control);
      effect = calibration_effect - core_phase(calibration_effect);
      latency = effect - calibration_start;
      if (pclk_reference < 0.0) pclk_reference = calibration_start;
      known = 0;
      foreach (phase_offset[i])
        if (magnitude(phase_offset[i] - core_phase(calibration_start)) < 0.01) begin
          known = 1;
          if (magnitude(phase_latency[i] - latency) > 0.01)
            fail($sformatf("rf_gain_code follows RF_CONFIG %0.1f ns and %0.1f ns after pclk edges of one phase", phase_latency[i], latency));
        end
      if (!known) begin
        phase_offset.push_back(core_phase(calibration_start));
        phase_latency.push_back(latency);
      end
    end
    calibration_pause = 0.0;
    foreach (phase_offset[i])
      $display("AGC_SWITCH rf_gain_code follows an RF_CONFIG write %0.1f ns after the pclk edge that starts it, %0.2f ns after a core edge",
               phase_latency[i], phase_offset[i]);
    if (phase_offset.size() < 3) fail($sformatf("write latency measured at %0d pclk phases, 3 wanted", phase_offset.size()));
  endtask

  // pclk edge that starts a CONTROL write taking effect at the given core edge, or -1
  function automatic realtime start_for_edge(input realtime core_edge, input realtime earliest);
    realtime start;
    start = pclk_reference + PCLK_PERIOD * $ceil((earliest - pclk_reference) / PCLK_PERIOD);
    for (; start < core_edge; start += PCLK_PERIOD)
      foreach (phase_offset[i])
        if (magnitude(phase_offset[i] - core_phase(start)) < 0.01 && magnitude(start + phase_latency[i] - core_period - core_edge) < 0.1)
          return start;
    return -1.0;
  endfunction

  // P1 edge of a coming block end, from a group whose lane clock edges had the same phase against core_clk
  function automatic realtime predicted_block_end(input longint block);
    longint last;
    longint known;
    last = ((block + 1) << loop_exponent) - 1;
    known = loop_last_group - ((loop_last_group - last) % 3 + 3) % 3;
    return loop_group_seen[int'(known % 64)] + LANE_PERIOD * real'(last - known) - 6.0 * core_period;
  endfunction

  // CONTROL write started at the given pclk edge
  task automatic control_write(input realtime start, input logic [31:0] value);
    #(start - 10.0 - $realtime);
    apb_write(ADDR_CONTROL, value);
    if (magnitude(apb_start_edge - start) > 0.01)
      fail($sformatf("CONTROL write started at %0.1f ns, %0.1f ns was planned", apb_start_edge, start));
  endtask

  // pclk edge, after the present time and with a known write latency, whose write takes effect at the core edge
  // nearest the wanted one strictly between low and high; -1 if there is none
  task automatic start_in_window(input realtime low, input realtime high, input realtime wanted, output realtime best_start,
                                 output realtime best_edge);
    realtime start;
    best_start = -1.0;
    best_edge = -1.0;
    start = pclk_reference + PCLK_PERIOD * $ceil(($realtime + 20.0 - pclk_reference) / PCLK_PERIOD);
    for (; start < high; start += PCLK_PERIOD)
      foreach (phase_offset[i])
        if (magnitude(phase_offset[i] - core_phase(start)) < 0.01 && start + phase_latency[i] - core_period > low &&
            start + phase_latency[i] - core_period < high &&
            (best_start < 0.0 || magnitude(start + phase_latency[i] - core_period - wanted) < magnitude(best_edge - wanted))) begin
          best_start = start;
          best_edge = start + phase_latency[i] - core_period;
        end
  endtask

  task automatic control_at(input realtime start, input bit enable, input realtime core_edge);
    loop_switch_edge.push_back(core_edge);
    loop_switch_value.push_back(enable);
    if (enable) begin
      loop_first_update = 1;
      loop_rf_until = core_edge + core_period;
    end else begin
      loop_off_edge = core_edge;
      loop_manual_open = 0;
      loop_manual_taken = 0;
      loop_rf_from = core_edge + core_period;
      loop_rf_until = -1.0;
    end
    control_write(start, enable ? CONTROL_AGC | CONTROL_HISTOGRAM : CONTROL_HISTOGRAM);
  endtask

  task automatic wait_block(input longint block);
    while (loop_block < block) #(100.0);
  endtask

  function automatic bit distinct_gains(input int gains [4]);
    for (int c = 0; c < 4; c++)
      for (int other = c + 1; other < 4; other++)
        if (gains[c] == gains[other]) return 0;
    return 1;
  endfunction

  task automatic expect_manual_gains();
    logic [31:0] data;
    if (!loop_manual_taken) fail("the gains never took the manual values");
    else $display("AGC_SWITCH manual gains %0d %0d %0d %0d at the outputs %0.0f cycles after agc_enable fell", loop_manual[0], loop_manual[1],
                  loop_manual[2], loop_manual[3], (loop_manual_seen - loop_off_edge) / core_period);
    for (int c = 0; c < 4; c++) begin
      apb_read(ADDR_CHANNEL_GAIN + 4 * c, data);
      if (int'(data[11:0]) != loop_manual[c])
        fail($sformatf("CHANNEL_GAIN%0d reads %0d with the AGC off, manual level %0d and ratio %0d give %0d", c, data[11:0],
                       loop_manual_level, loop_ratio[c], loop_manual[c]));
    end
  endtask

  // CONTROL write that sets agc_enable in the given block, at least 20 cycles from either end
  task automatic switch_on_in_block(input longint block, input real fraction);
    realtime low;
    realtime high;
    realtime wanted;
    realtime best_start;
    realtime best_edge;
    low = predicted_block_end(block - 1) + 20.0 * core_period;
    high = predicted_block_end(block) - 20.0 * core_period;
    wanted = low + fraction * (high - low);
    start_in_window(low, high, wanted, best_start, best_edge);
    if (best_start < 0.0) begin
      fail($sformatf("no pclk edge enables the AGC inside block %0d", block));
      return;
    end
    $display("AGC_SWITCH on at %0.1f ns, %0.0f cycles into block %0d", best_edge, (best_edge - low) / core_period + 20.0, block);
    control_at(best_start, 1, best_edge);
  endtask

  // bring-up with the AGC off, a resync that starts block 0, then the loops from the manual level
  task automatic loop_start();
    int count_before;
    int found;
    loop_manual_level = urange(-120, -96);
    loop_target = urange(48, 80);
    tone_count = 0;
    noise_amp = 45.0 + 30.0 * ureal();
    channel_mismatch_db = '{1.0, -1.0, 0.5, -0.5};
    input_level_db = 0.0;
    tuner_on = 0;
    bring_up(KIND_TONES);
    apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM);
    apb_write(ADDR_AGC_CONFIG, {8'(loop_manual_level), 8'(loop_limit), 12'h011, 4'(loop_exponent)});
    apb_write(ADDR_AGC_TARGET, loop_target);
    calibrate_phases(CONTROL_HISTOGRAM);
    apb_write(ADDR_RF_CONFIG, RF_CONFIG_RESET);
    loop_level_shift = loop_shift(4'h1);
    loop_ratio_shift = loop_shift(4'h1);
    loop_level = loop_manual_level;

    // ratios from the manual gains
    read_gains();
    for (int c = 0; c < 4; c++) begin
      found = 0;
      for (int r = -loop_limit; r <= loop_limit; r++)
        if (gain_of_level(loop_manual_level + r) == expected_gain[c] && found == 0) begin
          loop_ratio[c] = r;
          found = 1;
        end
      if (found == 0) fail($sformatf("CHANNEL_GAIN%0d %0d is the manual level %0d with no ratio within %0d", c, expected_gain[c], loop_manual_level, loop_limit));
    end
    loop_gain = expected_gain;
    $display("AGC_SWITCH noise %0.1f rms, manual level %0d, target %0d, block of %0d groups, gains %0d %0d %0d %0d", noise_amp,
             loop_manual_level, loop_target, 1 << loop_exponent, loop_gain[0], loop_gain[1], loop_gain[2], loop_gain[3]);
    scoreboard_exact(1);
    wait_lock(5000.0, "agc switch start");

    count_before = jump_count;
    jump_allowed = 1;
    apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM | CONTROL_RESYNC);
    wait_jump(count_before, 6000.0, "resync ahead of the loops");
    #(500.0);

    // the model takes over from the scoreboard between two edges
    @(negedge core_clk);
    loop_origin = jump_to[$];
    loop_index = next_index;
    loop_block = (next_index - loop_origin) / 4 >> loop_exponent;
    loop_mixed = 1;
    check_exact = 0;
    loop_check = 1;
    #(500.0);
    switch_on_in_block(loop_block + 2, ureal());
    wait_block(loop_block + 20);
  endtask

  // AGC off with an update pending, the P1 block end inside the first manual run
  task automatic run_agc_off_block_end();
    int offsets [4];
    int gains [4];
    int best;
    longint block;
    realtime end_edge;
    realtime start;
    realtime best_start;
    loop_start();
    for (int i = 0; i < 4; i++) offsets[i] = 6 + 6 * i + urange(0, i == 3 ? 6 : 5);
    for (int i = 3; i > 0; i--) begin
      int j;
      int swap;
      j = urange(0, i);
      swap = offsets[i];
      offsets[i] = offsets[j];
      offsets[j] = swap;
    end

    foreach (offsets[i]) begin
      current_case = "";

      // a block whose four loop gains differ, known from the update of two blocks before
      block = -1;
      for (int attempt = 0; attempt < 20 && block < 0; attempt++) begin
        wait_block(loop_block + 1);
        gains = loop_gain;
        if (loop_update_valid && loop_update_block == loop_block - 1) gains = loop_update_gain;
        if (!distinct_gains(gains)) continue;
        block = loop_block + 1;
        end_edge = predicted_block_end(block);
        best = -1;
        for (int d = 6; d <= 30; d++) begin
          start = start_for_edge(end_edge - d * core_period, $realtime + 20.0);
          if (start > 0.0 && (best < 0 || (d - offsets[i]) * (d - offsets[i]) < (best - offsets[i]) * (best - offsets[i]))) begin
            best = d;
            best_start = start;
          end
        end
        if (best < 0) block = -1;
      end
      if (block < 0) begin
        fail("no block with four different loop gains within 20 blocks");
        break;
      end
      current_case = $sformatf("agc off %0d cycles before the end of block %0d", best, block);
      $display("AGC_SWITCH off at %0.1f ns, %0d cycles before block %0d ends at P1 (%0d wanted); loop gains %0d %0d %0d %0d", end_edge - best * core_period,
               best, block, offsets[i], gains[0], gains[1], gains[2], gains[3]);
      loop_predicted_block = block;
      loop_predicted_end = end_edge;
      control_at(best_start, 0, end_edge - best * core_period);
      wait_block(block + 2);
      expect_manual_gains();
      switch_on_in_block(loop_block + 2 + urange(0, 1), ureal());
      wait_block(loop_block + 8);
    end
    current_case = "";
  endtask

  // AGC off in the cycle after the error meter completes a block, on again some blocks later
  task automatic run_agc_off_request();
    longint block;
    longint enable_block;
    realtime end_edge;
    realtime start;
    loop_start();
    for (int episode = 0; episode < 3; episode++) begin
      current_case = "";

      // the meter completes a block as CHANNEL_POWER loads, one edge after the squares of its last pair are
      // registered out of P6, which is the edge at which that pair reaches the outputs
      block = loop_block + 1;
      do begin
        end_edge = predicted_block_end(block);
        start = start_for_edge(end_edge + 7.0 * core_period, $realtime + 20.0);
        if (start < 0.0) block++;
      end while (start < 0.0);
      current_case = $sformatf("agc off as the meter completes block %0d", block);
      $display("AGC_SWITCH off at %0.1f ns, 7 cycles after block %0d ends at P1", end_edge + 7.0 * core_period, block);
      loop_predicted_block = block;
      loop_predicted_end = end_edge;
      control_at(start, 0, end_edge + 7.0 * core_period);
      wait_block(block + 2);
      expect_manual_gains();
      enable_block = block + 3 + urange(0, 3);
      if (enable_block < loop_block + 2) enable_block = loop_block + 2;
      current_case = $sformatf("agc off after block %0d, on in block %0d", block, enable_block);
      switch_on_in_block(enable_block, ureal());
      wait_block(enable_block + 6);
    end
    current_case = "";
  endtask

  // core edge at which a CONTROL write started at this pclk edge takes effect, or -1
  function automatic realtime edge_for_start(input realtime start);
    foreach (phase_offset[i])
      if (magnitude(phase_offset[i] - core_phase(start)) < 0.01) return start + phase_latency[i] - core_period;
    return -1.0;
  endfunction

  // loop_start, then the RF loop set to move: with no hysteresis and the target at the measured power it moves the
  // code at every third block
  task automatic loop_start_rf(input string tag, output int rf_target);
    loop_start();
    rf_target = int'(noise_amp * noise_amp / 16.0);
    apb_write(ADDR_RF_CONFIG, {16'(rf_target), 8'd0, 8'd128});
    $display("%s RF target %0d, no hysteresis", tag, rf_target);
    wait_block(loop_block + 8);
  endtask

  // AGC off and on again by two CONTROL writes back to back, both taking effect inside one update sequence, in a
  // block whose update may move the RF code
  task automatic run_agc_off_on_update();
    int gains [4];
    int step;
    longint block;
    realtime end_edge;
    realtime sequence_start;
    realtime off_start;
    realtime off_edge;
    realtime on_start;
    realtime on_edge;
    int rf_target;
    loop_start_rf("AGC_SWITCH", rf_target);

    for (int episode = 0; episode < 4; episode++) begin
      current_case = "";
      block = -1;
      for (int attempt = 0; attempt < 40 && block < 0; attempt++) begin
        wait_block(loop_block + 1);
        gains = loop_gain;
        block = loop_block + 1;
        // the RF code last moved at the end of block m, so the updates of blocks m and m + 1 hold it
        if (loop_rf_move_block < 0 || (block - loop_rf_move_block) % 3 != 2 || !distinct_gains(gains)) begin
          block = -1;
          continue;
        end
        end_edge = predicted_block_end(block);
        // the meter completes the block 7 edges after its end at P1, and the sequence starts 2 edges later
        sequence_start = end_edge + 9.0 * core_period;
        step = urange(3, 40);
        off_start = start_for_edge(sequence_start + step * core_period, $realtime + 20.0);
        if (off_start < 0.0) begin
          block = -1;
          continue;
        end
        off_edge = edge_for_start(off_start);
        // the second write starts at the pclk edge after the first ends, 8 pclk cycles after it starts when the
        // register file takes its usual 5 wait states; one more is allowed for
        on_edge = edge_for_start(off_start + 9.0 * PCLK_PERIOD);
        if (on_edge < 0.0 || on_edge > sequence_start + 70.0 * core_period) block = -1;
      end
      if (block < 0) begin
        fail("no block within 40 where the RF code may move, the four gains differ and both writes fit one sequence");
        break;
      end
      current_case = $sformatf("agc off and on in the update sequence of block %0d", block);
      loop_predicted_block = block;
      loop_predicted_end = end_edge;
      control_at(off_start, 0, off_edge);
      on_start = pclk_reference + PCLK_PERIOD * $ceil(($realtime - pclk_reference) / PCLK_PERIOD);
      on_edge = edge_for_start(on_start);
      if (on_edge < 0.0) fail($sformatf("no write latency known for the pclk edge at %0.1f ns", on_start));
      $display("AGC_SWITCH off at %0.1f ns (sequence step %0.0f), on at %0.1f ns (step %0.0f), writes started at %0.1f and %0.1f ns, update of block %0d; RF code last moved at the end of block %0d; gains %0d %0d %0d %0d",
               off_edge, (off_edge - sequence_start) / core_period, on_edge, (on_edge - sequence_start) / core_period, off_start,
               on_start, block, loop_rf_move_block, gains[0], gains[1], gains[2], gains[3]);
      control_at(on_start, 1, on_edge);
      wait_block(block + 3);
      if (!loop_manual_taken) fail("the gains never took the manual values after the AGC was switched off and on");
      else $display("AGC_SWITCH manual gains %0d %0d %0d %0d at the outputs %0.0f cycles after agc_enable fell", loop_manual[0],
                    loop_manual[1], loop_manual[2], loop_manual[3], (loop_manual_seen - loop_off_edge) / core_period);
      wait_block(block + 6 + urange(0, 2));
    end
    current_case = "";
    $display("AGC_SWITCH rf_gain_code moved %0d times, each at a block end where an update applies", loop_rf_moves);
    if (loop_rf_moves < 8) fail($sformatf("rf_gain_code moved %0d times in the run, at least 8 wanted", loop_rf_moves));
  endtask

  // rf_manual set with the AGC on and cleared again after an update sequence that ran with it set

  realtime rf_manual_from = -1.0;
  realtime rf_manual_until = -1.0;
  logic [7:0] rf_manual_code;
  int rf_manual_checked = 0;

  // rf_gain_code at the manual code at every core edge of the window, sampled before the edge's update
  always @(posedge core_clk) begin
    if (loop_check && rf_manual_from > 0.0 && $realtime > rf_manual_from - core_period / 2.0 &&
        $realtime < rf_manual_until + core_period / 2.0) begin
      rf_manual_checked++;
      if (rf_gain_code !== rf_manual_code) begin
        fail($sformatf("rf_gain_code is %0d at the core edge at %0.1f ns, the manual code %0d is expected from the write until the update applied after the clear",
                       rf_gain_code, $realtime, rf_manual_code));
        rf_manual_from = -1.0;
      end
    end
  end

  // rf_manual is set for one to three blocks with a manual code 8 to 16 steps from the loop's code, and cleared
  // between the end of an update sequence that ran with it set and the P1 block end at which that update applies;
  // rf_gain_code must keep the manual code through that block end, since the update carries the manual code
  task automatic run_rf_manual_release();
    int rf_target;
    int code;
    int manual;
    longint block;
    realtime set_start;
    realtime set_edge;
    realtime clear_edge;
    realtime best_start;
    realtime best_edge;
    realtime low;
    realtime high;
    realtime wanted;
    realtime end_edge;
    loop_start_rf("RF_MANUAL", rf_target);

    for (int episode = 0; episode < 4; episode++) begin
      current_case = "";
      wait_block(loop_block + 1);
      #(urange(0, 800) * 1.0);

      // the manual code, written while rf_manual is 0, then rf_manual set
      code = int'(rf_gain_code);
      manual = code + (urange(0, 1) == 1 ? 1 : -1) * urange(8, 16);
      if (manual < 16) manual = 16;
      if (manual > 239) manual = 239;
      apb_write(ADDR_RF_CONFIG, {16'(rf_target), 8'd0, 8'(manual)});
      set_start = pclk_reference + PCLK_PERIOD * $ceil(($realtime + 20.0 - pclk_reference) / PCLK_PERIOD);
      set_edge = edge_for_start(set_start);
      if (set_edge < 0.0) begin
        fail($sformatf("no write latency known for the pclk edge at %0.1f ns", set_start));
        break;
      end
      // the code register loads the manual code at the edge after the CONTROL register, and moves there
      loop_rf_apply.push_back(set_edge + core_period);
      rf_manual_code = 8'(manual);
      rf_manual_checked = 0;
      rf_manual_from = set_edge + 2.0 * core_period;
      rf_manual_until = 1.0e12;
      control_write(set_start, CONTROL_AGC | CONTROL_HISTOGRAM | CONTROL_RF_MANUAL);

      // block whose end applies the update of the block before, computed entirely with rf_manual set
      block = loop_block + 2 + urange(0, 2);
      wait_block(block - 1);
      if (predicted_block_end(block - 1) < set_edge + 20.0 * core_period) begin
        fail($sformatf("rf_manual set at %0.1f ns, too close to the end of block %0d at %0.1f ns", set_edge, block - 1,
                       predicted_block_end(block - 1)));
        break;
      end
      end_edge = predicted_block_end(block);
      // the sequence starts 9 edges after the block end at P1 and takes 75 cycles
      low = predicted_block_end(block - 1) + (9.0 + 80.0) * core_period;
      high = end_edge - 10.0 * core_period;
      wanted = low + ureal() * (high - low);
      start_in_window(low, high, wanted, best_start, best_edge);
      if (best_start < 0.0) begin
        fail($sformatf("no pclk edge clears rf_manual between the sequence end and the end of block %0d", block));
        break;
      end
      clear_edge = best_edge;
      current_case = $sformatf("rf_manual cleared in block %0d", block);
      $display("RF_MANUAL code %0d, manual code %0d set at %0.1f ns; cleared at %0.1f ns, %0.0f cycles after the update sequence of block %0d starts and %0.0f cycles before block %0d ends at P1 at %0.1f ns",
               code, manual, set_edge, clear_edge, (clear_edge - low) / core_period + 80.0, block - 1,
               (end_edge - clear_edge) / core_period, block, end_edge);
      loop_predicted_block = block;
      loop_predicted_end = end_edge;
      // held through the block end and the nine edges after it
      rf_manual_until = end_edge + 10.0 * core_period;
      control_write(best_start, CONTROL_AGC | CONTROL_HISTOGRAM);
      wait_block(block + 1);
      if (loop_staged_block != block - 1)
        fail($sformatf("no update applied at the end of block %0d, so the clear was not tested", block));
      #(100.0);
      rf_manual_from = -1.0;
      $display("RF_MANUAL rf_gain_code checked against the manual code %0d at %0d core edges, through the end of block %0d", manual,
               rf_manual_checked, block);
      wait_block(block + 2 + urange(0, 3));
    end
    current_case = "";
    $display("RF_MANUAL rf_gain_code moved %0d times, each at a block end where an update applies or at rf_manual's set",
             loop_rf_moves);
    if (loop_rf_moves < 12) fail($sformatf("rf_gain_code moved %0d times in the run, at least 12 wanted", loop_rf_moves));
  endtask

  // monitor and canceller helpers

  int monitor_threshold = 20;
  realtime assign_time [3];
  int assigned_tone [3];
  real worst_frequency_error = 0.0;

  // canceller model, stepped once per core cycle in the cycle of the P1 register

  class canceller_model;
    static int table_sine [128];
    static int table_cosine [128];

    localparam int IDLE = 0;
    localparam int MULTIPLY = 1;
    localparam int CHECK = 2;
    localparam int NORMALIZE = 3;
    localparam int GAIN = 4;
    localparam int UPDATE = 5;
    localparam int ALIGN = 6;

    bit enable_delayed = 0;
    int step_effective = 5;
    int freq_effective = 3;
    bit average_pending = 0;
    longint phase = 0;
    longint freq = 0;
    int p2 [4] = '{0, 0, 0, 0};
    int tables [4][4];
    bit tags [4] = '{0, 0, 0, 0};
    bit c1_valid = 0;
    longint c1 [2] = '{0, 0};
    bit c2_valid = 0;
    longint c2 [2] = '{0, 0};
    longint weight [2] = '{0, 0};
    longint lead [2] = '{0, 0};
    longint smooth [2] = '{0, 0};
    int c4_exponent = 0;
    longint c4 [4] = '{0, 0, 0, 0};
    int exponent = 0;
    bit clear_delayed = 0;
    int regen [2] = '{0, 0};
    int count = 0;
    bit armed = 0;
    longint early [2] = '{0, 0};
    longint late [2] = '{0, 0};
    int state = IDLE;
    int loop_step = 0;
    int align = 0;
    longint product = 0;
    longint dot = 0;
    int gain_count = 0;

    // sample index of the pair behind each update, and upward normalizations of the dot
    longint c1_index = -1;
    longint c2_index = -1;
    longint weight_index = -1;
    longint averaged_index = -1;
    int averaged_count = 0;
    int raised = 0;

    function new();
      foreach (tables[i, j]) tables[i][j] = 0;
    endfunction

    static function void fill_table();
      real angle;
      for (int i = 0; i < 128; i++) begin
        angle = 2.0 * 3.141592653589793 * (real'(i) + 0.5) / 1024.0;
        table_sine[i] = $rtoi($floor(50.0 * $sin(angle) + 0.5));
        table_cosine[i] = $rtoi($floor(50.0 * $cos(angle) + 0.5));
      end
    endfunction

    static function longint clamp(input longint value, input int bits);
      longint high;
      high = (longint'(1) << (bits - 1)) - 1;
      if (value > high) return high;
      if (value < -high - 1) return -high - 1;
      return value;
    endfunction

    static function void sine_cosine(input longint phase_value, output int sine, output int cosine);
      int quadrant;
      int index;
      int swap;
      quadrant = int'(phase_value >> 8);
      index = int'(phase_value & 127);
      if (phase_value[7]) index = index ^ 127;
      sine = table_sine[index];
      cosine = table_cosine[index];
      if (phase_value[7] ^ quadrant[0]) begin
        swap = sine;
        sine = cosine;
        cosine = swap;
      end
      if (quadrant[1]) sine = -sine;
      if (quadrant[1] ^ quadrant[0]) cosine = -cosine;
    endfunction

    static function int exponent_of(input longint weight_i, input longint weight_q);
      longint limit;
      for (int x = 0; x < 5; x++) begin
        limit = longint'(1) << (19 + x);
        if (weight_i >= -limit && weight_i < limit && weight_q >= -limit && weight_q < limit) return x;
      end
      return 5;
    endfunction

    static function longint mantissa(input longint value, input int x);
      longint shifted;
      shifted = value >>> (12 + x);
      if (shifted < 0) shifted = -shifted;
      return shifted > 127 ? 127 : shifted;
    endfunction

    static function int scale(input longint total, input int x);
      return int'(clamp((total <<< 1) >>> (5 - x), 14));
    endfunction

    function void average(input longint high_i, input longint high_q);
      if (count < 64) begin
        early[0] = (count == 0 ? 0 : early[0]) + high_i;
        early[1] = (count == 0 ? 0 : early[1]) + high_q;
      end
      if (count >= 32 && count < 96) begin
        late[0] = (count == 32 ? 0 : late[0]) + high_i;
        late[1] = (count == 32 ? 0 : late[1]) + high_q;
      end
      if (count == 127) armed = 1;
      count = (count + 1) % 128;
    endfunction

    function void run_loop(input bit loop_start, input int gain_shift);
      longint old_i;
      longint old_q;
      longint new_i;
      longint new_q;
      case (state)
        IDLE: begin
          if (loop_start) begin
            state = ALIGN;
            align = 0;
          end
        end
        ALIGN: begin
          if (align < 5 && early[0] >= -65536 && early[0] < 65536 && early[1] >= -65536 && early[1] < 65536 &&
              late[0] >= -65536 && late[0] < 65536 && late[1] >= -65536 && late[1] < 65536) begin
            early[0] = early[0] <<< 1;
            early[1] = early[1] <<< 1;
            late[0] = late[0] <<< 1;
            late[1] = late[1] <<< 1;
            align++;
          end else begin
            state = MULTIPLY;
            loop_step = 0;
            product = 0;
          end
        end
        MULTIPLY: begin
          old_i = early[0] >>> 5;
          old_q = early[1] >>> 5;
          new_i = late[0] >>> 5;
          new_q = late[1] >>> 5;
          if (loop_step == 13) begin
            dot = old_i * new_i + old_q * new_q;
            product = 0;
          end
          if (loop_step == 26) begin
            product = old_q * new_i - old_i * new_q;
            state = CHECK;
          end
          loop_step++;
        end
        CHECK: state = dot < (longint'(32) << (2 * align)) ? IDLE : NORMALIZE;
        NORMALIZE: begin
          if (dot >= 65536) begin
            dot = dot >>> 1;
            product = product >>> 1;
          end else if (dot < 32768) begin
            dot = dot <<< 1;
            raised++;
            if (product >= -(longint'(1) << 25) && product < (longint'(1) << 25)) product = product <<< 1;
          end else begin
            state = GAIN;
            gain_count = gain_shift;
          end
        end
        GAIN: begin
          if (gain_count > 0) begin
            gain_count--;
            product = product >>> 1;
          end else begin
            if (dot[14:13] != 2'b11) product = product + (product >>> (dot[14:13] + 1));
            state = UPDATE;
          end
        end
        default: state = IDLE;
      endcase
    endfunction

    function void step(input bit enable, input bit assign_strobe, input longint start_freq, input int step_shift,
                       input int freq_shift, input bit p1_valid, input bit p1_first, input bit p6_valid,
                       input int p6_e0, input int p6_e1, input longint p6_index);
      int step_now;
      int gain_shift;
      bit clear_all;
      bit clear_weights;
      bit weight_update;
      bit average_now;
      bit loop_start;
      bit loop_update;
      longint next_weight [2];
      longint frequency;
      int p2_next [4];
      int sine [2];
      int cosine [2];
      int p3_tables [4];
      int p6_tables [4];
      bit c1_valid_next;
      longint c1_next [2];
      bit c2_valid_next;
      longint c2_next [2];
      longint high_i;
      longint high_q;
      int exponent_next;
      longint magnitude_i;
      longint magnitude_q;
      longint sign_i;
      longint sign_q;
      longint c4_next [4];
      int regen_next [2];
      longint half;

      if (!(enable || enable_delayed || assign_strobe)) begin
        enable_delayed = enable;
        step_effective = step_shift < 5 ? 5 : step_shift;
        freq_effective = freq_shift < step_effective - 2 ? step_effective - 2 : freq_shift;
        return;
      end
      step_now = step_effective;
      gain_shift = freq_effective;
      enable_delayed = enable;
      step_effective = step_shift < 5 ? 5 : step_shift;
      freq_effective = freq_shift < step_effective - 2 ? step_effective - 2 : freq_shift;

      clear_all = assign_strobe || !enable;
      clear_weights = clear_all || (p2[0] != 0 && p2[1] != 0);

      // weights from C2
      weight_update = c2_valid && !clear_weights;
      next_weight[0] = clamp(weight[0] + c2[0], 25);
      next_weight[1] = clamp(weight[1] + c2[1], 25);
      average_now = average_pending && !clear_weights;
      loop_start = average_now && armed && count == 95 && state == IDLE;
      loop_update = state == UPDATE && !clear_weights;

      // nco
      frequency = freq;
      p2_next[0] = p1_valid && !clear_all;
      p2_next[1] = p1_first;
      p2_next[2] = int'(phase >> 14);
      p2_next[3] = int'(((phase + frequency) & 24'hFF_FFFF) >> 14);
      if (p1_valid) phase = (phase + 2 * frequency) & 24'hFF_FFFF;
      if (assign_strobe) freq = start_freq;
      else if (loop_update) freq = (frequency + clamp(product, 16)) & 24'hFF_FFFF;

      // table values and correlation
      sine_cosine(longint'(p2[2]), sine[0], cosine[0]);
      sine_cosine(longint'(p2[3]), sine[1], cosine[1]);
      p3_tables = tables[0];
      p6_tables = tables[3];
      c2_valid_next = c1_valid && !clear_weights;
      c2_next[0] = (c1[0] <<< 4) >>> step_now;
      c2_next[1] = (c1[1] <<< 4) >>> step_now;
      c1_valid_next = p6_valid && tags[3] && !clear_weights;
      c1_next[0] = longint'(p6_tables[0]) * p6_e0 + longint'(p6_tables[2]) * p6_e1;
      c1_next[1] = longint'(p6_tables[1]) * p6_e0 + longint'(p6_tables[3]) * p6_e1;

      // regenerator
      high_i = weight[0] >>> 13;
      high_q = weight[1] >>> 13;
      exponent_next = exponent_of(lead[0], lead[1]);
      magnitude_i = mantissa(lead[0], exponent);
      magnitude_q = mantissa(lead[1], exponent);
      sign_i = lead[0] < 0 ? -1 : 1;
      sign_q = lead[1] < 0 ? -1 : 1;
      c4_next[0] = sign_i * magnitude_i * p3_tables[0];
      c4_next[1] = sign_q * magnitude_q * p3_tables[1];
      c4_next[2] = sign_i * magnitude_i * p3_tables[2];
      c4_next[3] = sign_q * magnitude_q * p3_tables[3];
      half = longint'(16) >> (c4_exponent + 1);
      regen_next[0] = scale(c4[0] + c4[1] + half, c4_exponent);
      regen_next[1] = scale(c4[2] + c4[3] + half, c4_exponent);
      if (clear_all || clear_delayed) regen_next = '{0, 0};

      // frequency loop
      if (clear_weights) begin
        count = 0;
        armed = 0;
        state = IDLE;
      end else begin
        if (average_now) begin
          averaged_index = weight_index;
          averaged_count = count;
          average(high_i, high_q);
        end
        run_loop(loop_start, gain_shift);
      end

      // registers
      tags[3] = tags[2] && !clear_weights;
      tags[2] = tags[1] && !clear_weights;
      tags[1] = tags[0] && !clear_weights;
      tags[0] = p2[0] != 0 && !clear_all;
      tables[3] = tables[2];
      tables[2] = tables[1];
      tables[1] = tables[0];
      tables[0] = '{cosine[0], sine[0], cosine[1], sine[1]};
      if (clear_weights) begin
        weight = '{0, 0};
        lead = '{0, 0};
        smooth = '{0, 0};
      end else if (weight_update) begin
        weight_index = c2_index;
        for (int i = 0; i < 2; i++) begin
          lead[i] = clamp(weight[i] + 4 * c2[i] + (smooth[i] >>> 1), 25);
          smooth[i] = smooth[i] + c2[i] - (smooth[i] >>> 3);
        end
        weight = next_weight;
      end
      p2 = p2_next;
      c2_index = c1_index;
      c1_index = p6_index;
      c1_valid = c1_valid_next;
      c1 = c1_next;
      c2_valid = c2_valid_next;
      c2 = c2_next;
      c4 = c4_next;
      c4_exponent = exponent;
      exponent = exponent_next;
      clear_delayed = clear_all;
      regen = regen_next;
      average_pending = weight_update;
    endfunction
  endclass

  class regen_candidate;
    canceller_model unit [3];
    longint assign_at [3];
    bit p6_valid;
    int p6_e [2];
    longint p6_index;
  endclass

  // the units of the first surviving candidate, for cases that aim at the loop's update count
  canceller_model regen_unit [3];


  // the strobe cycles are not seen at the ports, so one model runs for every pair of strobe cycles that fits
  // the first changed output and is dropped at its first miss
  task automatic check_regeneration(input longint span);
    regen_candidate candidates [$];
    regen_candidate survivors [$];
    regen_candidate candidate;
    int units [$];
    longint first_change;
    longint t;
    longint index;
    int slot;
    int regen_sum [2];
    bit next_valid;
    int next_e [2];
    int predicted [2];
    string last_miss;
    canceller_model::fill_table();
    for (int k = 0; k < CANCELLERS; k++) if (assigned_tone[k] >= 0) units.push_back(k);
    if (units.size() == 0 || units.size() > 2 || history_cycle < 4000) begin
      fail($sformatf("canceller model: %0d assigned cancellers and %0d cycles of history", units.size(), history_cycle));
      regen_done = 1;
      return;
    end

    // first output that differs from the uncancelled stream
    first_change = -1;
    for (longint u = history_cycle - 4000; u < history_cycle && first_change < 0; u++) begin
      slot = int'(u % HISTORY);
      index = history_index[slot];
      if (history_valid[slot] && (history_data[slot][0] != 12'(expected_output(index)) || history_data[slot][1] != 12'(expected_output(index + 1))))
        first_change = u;
    end
    if (first_change < 0) begin
      fail("canceller model: no output changed by the cancellers in the 30 us before the assignment was read");
      regen_done = 1;
      return;
    end

    // strobe candidates around the first change
    for (longint a = first_change - 28; a <= first_change - 10; a++) begin
      for (int which = 0; which < units.size(); which++) begin
        for (longint b = a; b <= (units.size() == 1 ? a : a + 80); b++) begin
          if (which == 1 && b == a) continue;
          candidate = new();
          foreach (units[i]) candidate.unit[units[i]] = new();
          candidate.assign_at[units[which]] = a;
          if (units.size() == 2) candidate.assign_at[units[1 - which]] = b;
          candidates.push_back(candidate);
        end
      end
    end
    t = first_change - 30;
    slot = int'((t + 1) % HISTORY);
    foreach (candidates[c]) begin
      candidates[c].p6_valid = history_valid[slot];
      candidates[c].p6_index = history_index[slot];
      for (int s = 0; s < 2; s++) candidates[c].p6_e[s] = history_valid[slot] ? expected_p5(history_index[slot] + s) : 0;
    end
    $display("REGEN first change at %0d cycles before the assignment was read, %0d candidates", history_cycle - first_change,
             candidates.size());

    while (candidates.size() > 0 && t < first_change + span) begin
      while (t + 7 >= history_cycle) @(posedge core_clk);
      survivors.delete();
      foreach (candidates[c]) begin
        candidate = candidates[c];

        // P6 of cycle t against the output of cycle t + 1
        slot = int'((t + 1) % HISTORY);
        if (candidate.p6_valid) begin
          for (int s = 0; s < 2; s++) predicted[s] = saturate(round_shift(longint'(candidate.p6_e[s]), 2), 12);
          if (history_data[slot][0] != 12'(predicted[0]) || history_data[slot][1] != 12'(predicted[1])) begin
            last_miss = $sformatf("strobes at %0d and %0d cycles after the first change, %0d cycles on: expected %0d %0d, seen %0d %0d",
                                  candidate.assign_at[units[0]] - first_change,
                                  candidate.assign_at[units[units.size() - 1]] - first_change, t - first_change,
                                  predicted[0], predicted[1], $signed(history_data[slot][0]), $signed(history_data[slot][1]));
            continue;
          end
        end

        // P5 of cycle t less the regenerated tones
        slot = int'((t + 2) % HISTORY);
        regen_sum = '{0, 0};
        foreach (units[i]) for (int s = 0; s < 2; s++) regen_sum[s] += candidate.unit[units[i]].regen[s];
        next_valid = history_valid[slot];
        for (int s = 0; s < 2; s++) next_e[s] = next_valid ? saturate(longint'(expected_p5(history_index[slot] + s) - regen_sum[s]), 14) : 0;

        foreach (units[i])
          candidate.unit[units[i]].step(t >= candidate.assign_at[units[i]], t == candidate.assign_at[units[i]],
                                        longint'(assign_word[units[i]]), 5, 3, history_valid[int'((t + 6) % HISTORY)], 0,
                                        candidate.p6_valid, candidate.p6_e[0], candidate.p6_e[1], candidate.p6_index);
        candidate.p6_valid = next_valid;
        candidate.p6_e = next_e;
        candidate.p6_index = history_index[slot];
        survivors.push_back(candidate);
      end
      candidates = survivors;
      if (candidates.size() > 0) foreach (units[i]) regen_unit[units[i]] = candidates[0].unit[units[i]];
      t++;
    end
    if (candidates.size() == 0)
      fail($sformatf("canceller model: the output differs from every start of the cancellers, the last to fail with %s", last_miss));
    else
      $display("REGEN %0d cycles from the first change match the canceller model, %0d candidates left (strobes %0d and %0d)",
               t - first_change, candidates.size(), candidates[0].assign_at[units[0]] - first_change,
               candidates[0].assign_at[units[units.size() - 1]] - first_change);
    regen_done = 1;
  endtask

  function automatic int tone_word(input real frequency);
    return $rtoi(frequency * 16777216.0 + 0.5);
  endfunction

  // index of the highest window of a tone, -1 where no window ends in the span
  function automatic int highest_window(input int tone, input realtime from, input realtime to);
    int highest;
    highest = -1;
    for (int w = 0; w < meter_end_time.size(); w++)
      if (meter_end_time[w] >= from && meter_end_time[w] <= to && (highest < 0 || meter_history[tone][w] > meter_history[tone][highest]))
        highest = w;
    return highest;
  endfunction

  function automatic real peak_level(input int tone, input realtime from, input realtime to);
    int highest;
    highest = highest_window(tone, from, to);
    return highest < 0 ? 0.0 : meter_history[tone][highest];
  endfunction

  function automatic bit tone_free(input int tone);
    for (int k = 0; k < CANCELLERS; k++) if (assigned_tone[k] == tone) return 0;
    return 1;
  endfunction

  function automatic int windows_in(input realtime from, input realtime to);
    int count;
    count = 0;
    for (int w = 0; w < meter_end_time.size(); w++)
      if (meter_end_time[w] >= from && meter_end_time[w] <= to) count++;
    return count;
  endfunction

  // waits for the monitor to assign the cancellers and notes which tone each one took
  task automatic wait_assignments(input int wanted, input real timeout_ns);
    logic [31:0] data;
    int assigned;
    int best;
    real distance;
    for (int k = 0; k < 3; k++) assigned_tone[k] = -1;
    assigned = 0;
    while (assigned < wanted && $realtime < timeout_ns) begin
      for (int k = 0; k < CANCELLERS; k++) begin
        if (assigned_tone[k] >= 0) continue;
        apb_read(ADDR_CANCELLER + 16 * k + 8, data);
        if (!data[0]) continue;
        assign_time[k] = $realtime;
        apb_read(ADDR_CANCELLER + 16 * k, data);
        assign_word[k] = int'(data[23:0]);
        best = 0;
        distance = 1.0e30;
        for (int t = 0; t < tone_count; t++)
          if (magnitude(real'(data[23:0]) - tone_freq[t] * 16777216.0) < distance) begin
            distance = magnitude(real'(data[23:0]) - tone_freq[t] * 16777216.0);
            best = t;
          end
        assigned_tone[k] = best;
        assigned++;
        $display("CANCEL canceller %0d assigned at %0.0f ns, frequency word %0d, tone %0d (%0d)",
                 k, $realtime, data[23:0], best, tone_word(tone_freq[best]));
      end
      #(500.0);
    end
    if (assigned < wanted) fail($sformatf("%0d of %0d cancellers assigned by %0.0f ns", assigned, wanted, timeout_ns));
  endtask

  // one canceller against its figures: depth, frequency and never above the input
  task automatic check_canceller(input int k, input real applied [4], input real limit_db, input real depth_from,
                                 input real stop_at, input string where);
    logic [31:0] data;
    int tone;
    real peak;
    tone = assigned_tone[k];
    if (tone < 0) return;
    peak = peak_level(tone, assign_time[k] + depth_from, assign_time[k] + stop_at);
    for (int w = 0; w < meter_end_time.size(); w++)
      if (meter_end_time[w] >= assign_time[k] - 20000.0 && meter_end_time[w] <= assign_time[k] + stop_at)
        $display("CANCEL window %8.1f us after assignment  tone %0d  %6.1f dB", (meter_end_time[w] - assign_time[k]) / 1000.0,
                 tone, db(meter_history[tone][w] / applied[tone]));
    $display("CANCEL %s canceller %0d tone %0d: applied %0.1f, worst %0.1f dB from %0.0f to %0.0f us after assignment, limit %0.1f dB",
             where, k, tone, applied[tone], db(peak / applied[tone]), depth_from / 1000.0, stop_at / 1000.0, limit_db);
    if (windows_in(assign_time[k] + depth_from, assign_time[k] + stop_at) == 0)
      fail($sformatf("%s: no meter window between %0.0f and %0.0f us after assignment", where, depth_from / 1000.0, stop_at / 1000.0));
    else if (db(peak / applied[tone]) > limit_db)
      fail($sformatf("%s: canceller %0d leaves tone %0d at %0.1f dB between %0.0f and %0.0f us after assignment, limit %0.1f dB",
                     where, k, tone, db(peak / applied[tone]), depth_from / 1000.0, stop_at / 1000.0, limit_db));
  endtask

  // the meter window whose end lies nearest to the given time after assignment
  task automatic check_depth_at(input int k, input real applied [4], input real limit_db, input real after, input string where);
    int tone;
    int nearest;
    real level;
    tone = assigned_tone[k];
    if (tone < 0) return;
    nearest = -1;
    for (int w = 0; w < meter_end_time.size(); w++)
      if (nearest < 0 || magnitude(meter_end_time[w] - assign_time[k] - after) < magnitude(meter_end_time[nearest] - assign_time[k] - after))
        nearest = w;
    if (nearest < 0 || magnitude(meter_end_time[nearest] - assign_time[k] - after) > 10000.0) begin
      fail($sformatf("%s: no meter window ending %0.0f us after assignment", where, after / 1000.0));
      return;
    end
    level = db(meter_history[tone][nearest] / applied[tone]);
    $display("CANCEL %s canceller %0d tone %0d: %0.1f dB in the window ending %0.1f us after assignment, limit %0.1f dB",
             where, k, tone, level, (meter_end_time[nearest] - assign_time[k]) / 1000.0, limit_db);
    if (level > limit_db)
      fail($sformatf("%s: canceller %0d leaves tone %0d at %0.1f dB in the window ending %0.0f us after assignment, limit %0.1f dB",
                     where, k, tone, level, after / 1000.0, limit_db));
  endtask

  task automatic check_frequency(input int k, input real limit);
    logic [31:0] data;
    int tone;
    real error;
    tone = assigned_tone[k];
    if (tone < 0) return;
    apb_read(ADDR_CANCELLER + 16 * k, data);
    error = real'(data[23:0]) - tone_freq[tone] * 16777216.0;
    $display("CANCEL canceller %0d frequency word %0d, %0.0f units from tone %0d", k, data[23:0], error, tone);
    if (magnitude(error) > worst_frequency_error) worst_frequency_error = magnitude(error);
    if (magnitude(error) > limit)
      fail($sformatf("canceller %0d frequency word %0d, %0.0f units from tone %0d, limit %0.0f", k, data[23:0], error, tone, limit));
  endtask

  task automatic check_never_above(input real applied [4], input realtime from, input realtime to, input string where);
    real peak;
    for (int t = 0; t < tone_count; t++) begin
      peak = peak_level(t, from, to);
      if (tone_free(t)) $display("CANCEL %s free tone %0d: highest %0.2f dB over its level, limit 0.20 dB", where, t, db(peak / applied[t]));
      if (db(peak / applied[t]) > 0.2)
        fail($sformatf("%s: tone %0d reaches %0.2f dB over its uncancelled level", where, t, db(peak / applied[t])));
    end
  endtask

  task automatic start_tones(input real bin_list [4], input real amplitudes [4], input int count);
    tone_count = count;
    meter_count = count;
    for (int t = 0; t < count; t++) begin
      tone_freq[t] = bin_list[t] / 512.0;
      meter_freq[t] = tone_freq[t];
      tone_amp[t] = amplitudes[t];
      tone_phase[t] = 6.2831853 * ureal();
    end

    // half an LSB of noise makes the converter's quantization error random, as in the depth figures
    noise_amp = 0.5;
    tuner_on = 0;
    bring_up(KIND_TONES);
    apb_write(ADDR_CONTROL, CONTROL_CANCEL | CONTROL_MONITOR | CONTROL_HISTOGRAM);
    apb_write(ADDR_MONITOR_CONFIG, monitor_threshold << 8);
    apb_write(ADDR_TILT, 0);
    read_gains();
  endtask

  // three_windows selects the figures of the canceller section, the crowded case keeps its own
  task automatic canceller_case(input real bin_list [4], input real amplitudes [4], input int count,
                                input real limit_db [4], input real depth_from [4], input bit three_windows,
                                input bit model_check);
    real applied [4];
    realtime resync_time;
    realtime settled;
    int wanted;
    int latest;
    start_tones(bin_list, amplitudes, count);
    if (model_check) begin
      scoreboard_exact(1);
      regen_mode = 1;
      history_on = 1;
    end
    for (int t = 0; t < 4; t++) applied[t] = t < count ? amplitudes[t] * real'(expected_gain[t % 4]) / real'(UNITY_GAIN) : 1.0;

    // uncancelled level during the first sweep
    #(200000.0);
    for (int t = 0; t < count; t++) begin
      real level;
      level = peak_level(t, 50000.0, 200000.0);
      $display("CANCEL tone %0d at bin %0.2f: applied %0.1f, measured %0.1f before assignment", t, bin_list[t], applied[t], level);
      if (magnitude(db(level / applied[t])) > 0.5) fail($sformatf("tone %0d measures %0.1f before assignment, applied %0.1f", t, level, applied[t]));
    end

    wanted = count < CANCELLERS ? count : CANCELLERS;
    wait_assignments(wanted, 1500000.0);
    if (model_check) begin
      if (!locked) fail("canceller model: the output stream was never aligned");
      fork
        check_regeneration(13333);
      join_none
    end
    latest = 0;
    for (int k = 0; k < CANCELLERS; k++)
      if (assigned_tone[k] >= 0 && assign_time[k] > assign_time[latest]) latest = k;
    settled = assign_time[latest];
    if (three_windows) begin
      #(settled + 100000.0 - $realtime);
      for (int k = 0; k < CANCELLERS; k++) check_frequency(k, 200.0);
      #(settled + 160000.0 - $realtime);
      for (int k = 0; k < CANCELLERS; k++) begin
        check_frequency(k, 200.0);
        check_depth_at(k, applied, limit_db[assigned_tone[k] < 0 ? 0 : assigned_tone[k]], 60000.0, "after assignment");
        check_depth_at(k, applied, limit_db[assigned_tone[k] < 0 ? 0 : assigned_tone[k]], 100000.0, "after assignment");
        check_depth_at(k, applied, limit_db[assigned_tone[k] < 0 ? 0 : assigned_tone[k]], 150000.0, "after assignment");
      end
    end else begin
      #(60000.0);
      for (int k = 0; k < CANCELLERS; k++) check_frequency(k, 160.0);
      #(90000.0);
      for (int k = 0; k < CANCELLERS; k++) begin
        check_frequency(k, 160.0);
        if (assigned_tone[k] >= 0)
          check_canceller(k, applied, limit_db[assigned_tone[k]], depth_from[assigned_tone[k]], 150000.0, "after assignment");
      end
    end
    check_never_above(applied, 0.0, $realtime, "up to the resync");
    if (model_check) begin
      wait (regen_done);
      history_on = 0;
      regen_mode = 0;
      check_exact = 0;
    end

    // resync under converged cancellers
    resync_time = $realtime;
    apb_write(ADDR_CONTROL, CONTROL_CANCEL | CONTROL_MONITOR | CONTROL_HISTOGRAM | CONTROL_RESYNC);
    #(three_windows ? 110000.0 : 90000.0);
    check_never_above(applied, resync_time, $realtime, "after a resync");
    for (int k = 0; k < CANCELLERS; k++) begin
      if (assigned_tone[k] < 0) continue;
      assign_time[k] = resync_time;
      if (three_windows) begin
        check_depth_at(k, applied, limit_db[assigned_tone[k]], 100000.0, "after a resync");
        check_frequency(k, 200.0);
      end else begin
        check_canceller(k, applied, limit_db[assigned_tone[k]], 60000.0, 90000.0, "after a resync");
        check_frequency(k, 160.0);
      end
    end
    if (settled == 0.0) fail("no canceller was assigned");

    // weights against the tone in e
    if (!three_windows) return;
    for (int k = 0; k < CANCELLERS; k++) begin
      logic [31:0] data;
      real amplitude;
      if (assigned_tone[k] < 0) continue;
      apb_read(ADDR_CANCELLER + 16 * k + 4, data);
      amplitude = 0.390625 * $sqrt(real'($signed(data[31:16])) ** 2 + real'($signed(data[15:0])) ** 2);
      $display("CANCEL canceller %0d WEIGHT 0x%08h, regenerated amplitude %0.1f against %0.1f of tone %0d in e", k, data, amplitude,
               4.0 * applied[assigned_tone[k]], assigned_tone[k]);
      if (amplitude <= 0.0 || magnitude(db(amplitude / (4.0 * applied[assigned_tone[k]]))) > 0.5)
        fail($sformatf("canceller %0d WEIGHT 0x%08h regenerates %0.1f for tone %0d of %0.1f in e", k, data, amplitude, assigned_tone[k],
                       4.0 * applied[assigned_tone[k]]));
    end

    // weights and frequency with the tones off
    for (int t = 0; t < tone_count; t++) tone_amp[t] = 0.0;
    #(10000.0);
    for (int k = 0; k < CANCELLERS; k++) begin
      logic [31:0] data;
      logic [31:0] frequency;
      real amplitude;
      if (assigned_tone[k] < 0) continue;
      apb_read(ADDR_CANCELLER + 16 * k, frequency);
      #(20000.0);
      apb_read(ADDR_CANCELLER + 16 * k + 4, data);
      amplitude = 0.390625 * $sqrt(real'($signed(data[31:16])) ** 2 + real'($signed(data[15:0])) ** 2);
      if (amplitude > 8.0) fail($sformatf("canceller %0d WEIGHT 0x%08h regenerates %0.1f in e with its tone off", k, data, amplitude));
      apb_read(ADDR_CANCELLER + 16 * k, data);
      if (data[23:0] != frequency[23:0])
        fail($sformatf("canceller %0d frequency word moved from %0d to %0d with its tone off", k, frequency[23:0], data[23:0]));
    end

    // weights while disabled
    apb_write(ADDR_CONTROL, CONTROL_MONITOR | CONTROL_HISTOGRAM);
    #(1000.0);
    for (int k = 0; k < CANCELLERS; k++) expect_register(ADDR_CANCELLER + 16 * k + 4, '1, 32'h0, $sformatf("CANCELLER %0d WEIGHT while disabled", k));
  endtask

  // clipped full-scale tone
  // The phase is turned by half a cycle whenever the Q weight reads negative, which drives it to its upper limit.
  // A half turn leaves the frequency loop idle, because its dot product is then negative.
  task automatic clipped_tone_case();
    logic [31:0] data;
    logic [31:0] frequency;
    int unit;
    bit q_high;
    current_case = "clipped tone";
    tone_count = 1;
    meter_count = 0;
    tone_freq[0] = 80.3 / 512.0;
    tone_amp[0] = 100.0;
    tone_phase[0] = 6.2831853 * ureal();
    noise_amp = 0.5;
    release_resets();
    apb_write(ADDR_CONTROL, CONTROL_CANCEL | CONTROL_MONITOR | CONTROL_HISTOGRAM);
    apb_write(ADDR_AGC_CONFIG, 32'h7F0B_0238);

    // threshold code 800, between the fundamental (about 850) and its third harmonic (about 750)
    apb_write(ADDR_MONITOR_CONFIG, 32'h0080_0000 << 8);
    #(64.0 * core_period);
    read_gains();
    for (int c = 0; c < 4; c++)
      if (expected_gain[c] != gain_of_level(127))
        fail($sformatf("CHANNEL_GAIN%0d reads %0d at manual level 127, %0d expected", c, expected_gain[c], gain_of_level(127)));

    // aligned on the unclipped tone, because clipped samples repeat and could match a wrong marker group
    scoreboard_exact(1);
    wait_lock(5000.0, "clipped tone start");
    regen_mode = 1;
    history_on = 1;
    regen_done = 0;
    tone_amp[0] = 2000.0;

    wait_assignments(1, $realtime + 800000.0);
    unit = -1;
    for (int k = 0; k < CANCELLERS; k++) if (assigned_tone[k] >= 0) unit = k;
    if (unit < 0) begin
      fail("no canceller assigned to the clipped tone");
      regen_mode = 0;
      history_on = 0;
      check_exact = 0;
      return;
    end
    fork
      check_regeneration(13333);
    join_none

    q_high = 0;
    for (int step = 0; step < 6; step++) begin
      #(12000.0);
      apb_read(ADDR_CANCELLER + 16 * unit + 4, data);
      apb_read(ADDR_CANCELLER + 16 * unit, frequency);
      $display("CLIPPED canceller %0d WEIGHT 0x%08h frequency word %0d", unit, data, frequency[23:0]);
      if ($signed(data[15:0]) > 16'sh7000) q_high = 1;
      if ($signed(data[15:0]) < 0) tone_phase[0] += 3.14159265;
    end
    if (!q_high) fail($sformatf("the Q weight of canceller %0d never came within 1/8 of its upper limit", unit));
    wait (regen_done);
    history_on = 0;
    regen_mode = 0;
    check_exact = 0;
    current_case = "";
  endtask

  // DR-13 and DR-5: quarter and half a bin off centre, then a resync
  task automatic run_canceller();
    real bin_list [4] = '{40.25, 150.5, 0.0, 0.0};
    real amplitudes [4] = '{440.0, 62.5, 0.0, 0.0};
    real limits [4] = '{-45.0, -40.0, 0.0, 0.0};
    real from [4] = '{60000.0, 60000.0, 0.0, 0.0};
    canceller_case(bin_list, amplitudes, 2, limits, from, 1, 1);
    clipped_tone_case();
  endtask

  // DR-12: as many tones four bins apart as there are cancellers (1000 in e for two, 672 for three)
  task automatic run_canceller_close();
    real bin_list [4] = '{60.5, 64.5, 68.5, 0.0};
    real amplitudes [4] = '{250.0, 250.0, 0.0, 0.0};
    real limits [4] = '{-40.0, -40.0, -40.0, 0.0};
    real from [4] = '{60000.0, 60000.0, 60000.0, 0.0};
    if (CANCELLERS >= 3) amplitudes = '{168.0, 168.0, 168.0, 0.0};
    if (CANCELLERS == 1) begin
      amplitudes = '{500.0, 0.0, 0.0, 0.0};
      limits = '{-45.0, 0.0, 0.0, 0.0};
    end
    canceller_case(bin_list, amplitudes, CANCELLERS < 3 ? CANCELLERS : 3, limits, from, 1, CANCELLERS <= 2);
    returning_tone_case();
  endtask

  // strong tone back from silence, its first update the last one of the early sum
  // that one update keeps the early average so small that the loop's dot product is normalized upwards with cross.
  // the first pair of the tone is aimed from the update count of the bench model, and the tone comes back near full
  // scale so that the sums stop aligning at three bits
  task automatic returning_tone_case();
    int unit;
    int raised;
    longint latest;
    longint start_index;
    current_case = "returning tone";
    unit = CANCELLERS >= 2 ? 1 : 0;
    tone_count = unit + 1;
    meter_count = 0;

    // the weaker tone goes to the last canceller
    tone_freq[0] = 30.5 / 512.0;
    tone_amp[0] = 300.0;
    tone_freq[unit] = 64.5 / 512.0;
    tone_amp[unit] = 150.0;
    for (int t = 0; t <= unit; t++) begin
      tone_phase[t] = 6.2831853 * ureal();
      tone_from[t] = 0;
    end
    noise_amp = 0.5;
    release_resets();
    apb_write(ADDR_CONTROL, CONTROL_CANCEL | CONTROL_MONITOR | CONTROL_HISTOGRAM);
    apb_write(ADDR_AGC_CONFIG, 32'h7F0B_0238);
    apb_write(ADDR_MONITOR_CONFIG, monitor_threshold << 8);
    apb_write(ADDR_TILT, 0);
    #(64.0 * core_period);
    read_gains();
    scoreboard_exact(1);
    wait_lock(5000.0, "returning tone start");
    regen_mode = 1;
    history_on = 1;
    regen_done = 0;
    regen_unit = '{default: null};

    wait_assignments(unit + 1, $realtime + 800000.0);
    if (assigned_tone[unit] != unit)
      fail($sformatf("canceller %0d took tone %0d, the returning tone is %0d", unit, assigned_tone[unit], unit));
    fork
      check_regeneration(16000);
    join_none

    // silence freezes every weight below one unit of the sums
    noise_amp = 0.0;
    for (int t = 0; t <= unit; t++) tone_amp[t] = 0.0;
    for (int r = 0; r < 6; r++) begin
      #(12000.0);
      if (regen_unit[unit] == null) break;
      raised = regen_unit[unit].raised;
      latest = 0;
      for (int lane = 0; lane < 4; lane++)
        if (4 * longint'(lane_word[lane]) + lane > latest) latest = 4 * longint'(lane_word[lane]) + lane;
      start_index = regen_unit[unit].averaged_index + 2 * longint'((63 - regen_unit[unit].averaged_count + 128) % 128);
      while (start_index <= latest + 64) start_index += 256;
      tone_from[unit] = start_index;
      tone_phase[unit] = 6.2831853 * ureal();
      tone_amp[unit] = 505.0;
      #(4000.0);
      tone_amp[unit] = 0.0;
      $display("RETURN %0d: tone %0d back from sample %0d, canceller %0d normalized its dot upwards %0d times", r, unit,
               start_index, unit, regen_unit[unit].raised - raised);
    end
    wait (regen_done);
    if (regen_unit[unit] == null || regen_unit[unit].raised == 0)
      fail($sformatf("returning tone: the frequency loop of canceller %0d never normalized its dot upwards", unit));
    history_on = 0;
    regen_mode = 0;
    check_exact = 0;
    current_case = "";
  endtask

  // a further order of the crowded case from a new bring-up, with the levels chosen to leave free_tone unassigned
  // the frequency words are read every frequency_step from frequency_from to 150 us after the last assignment
  task automatic crowded_order(input real bin_list [4], input real amplitudes [4], input int free_tone, input real limits [4],
                               input real from [4], input string where, input int count = 3, input real frequency_from = 60000.0,
                               input real frequency_step = 90000.0, input real frequency_limit = 160.0);
    real applied [4];
    realtime start;
    realtime settled;
    int wanted;
    int window;
    start_tones(bin_list, amplitudes, count);
    start = $realtime;
    for (int t = 0; t < 4; t++) applied[t] = t < count ? amplitudes[t] * real'(expected_gain[t % 4]) / real'(UNITY_GAIN) : 1.0;

    #(200000.0);
    for (int t = 0; t < count; t++) begin
      real level;
      level = peak_level(t, start + 50000.0, start + 200000.0);
      $display("CANCEL %s, tone %0d at bin %0.2f: applied %0.1f, measured %0.1f before assignment", where, t, bin_list[t], applied[t], level);
      if (magnitude(db(level / applied[t])) > 0.5) fail($sformatf("tone %0d measures %0.1f before assignment, applied %0.1f", t, level, applied[t]));
    end

    wanted = CANCELLERS < count ? CANCELLERS : count;
    wait_assignments(wanted, start + 1500000.0);
    settled = 0.0;
    for (int k = 0; k < CANCELLERS; k++) begin
      if (assigned_tone[k] < 0) continue;
      if (assign_time[k] > settled) settled = assign_time[k];
      if (CANCELLERS == count - 1 && assigned_tone[k] == free_tone)
        fail($sformatf("%s: canceller %0d took tone %0d, which must stay free", where, k, free_tone));
    end
    worst_frequency_error = 0.0;
    for (real after = frequency_from; after <= 150000.0; after += frequency_step) begin
      #(settled + after - $realtime);
      for (int k = 0; k < CANCELLERS; k++) check_frequency(k, frequency_limit);
    end
    if ($realtime < settled + 150000.0) #(settled + 150000.0 - $realtime);
    for (int k = 0; k < CANCELLERS; k++)
      if (assigned_tone[k] >= 0)
        check_canceller(k, applied, limits[assigned_tone[k]], from[assigned_tone[k]], 150000.0, where);
    check_never_above(applied, start, $realtime, where);

    // worst figures of the order
    for (int k = 0; k < CANCELLERS; k++) begin
      if (assigned_tone[k] < 0) continue;
      window = highest_window(assigned_tone[k], assign_time[k] + from[assigned_tone[k]], assign_time[k] + 150000.0);
      if (window >= 0)
        $display("CROWDED %s: assigned tone %0d at bin %0.1f, worst %0.1f dB in the window ending %0.1f us after assignment, limit %0.1f dB",
                 where, assigned_tone[k], bin_list[assigned_tone[k]], db(meter_history[assigned_tone[k]][window] / applied[assigned_tone[k]]),
                 (meter_end_time[window] - assign_time[k]) / 1000.0, limits[assigned_tone[k]]);
    end
    for (int t = 0; t < count; t++) begin
      if (!tone_free(t)) continue;
      window = highest_window(t, start, $realtime);
      if (window >= 0)
        $display("CROWDED %s: free tone %0d at bin %0.1f, highest %0.2f dB in the window ending %0.1f us after the last assignment (%0.2f dB from 60 us), limit 0.20 dB",
                 where, t, bin_list[t], db(meter_history[t][window] / applied[t]), (meter_end_time[window] - settled) / 1000.0,
                 db(peak_level(t, settled + 60000.0, $realtime) / applied[t]));
    end
    $display("CROWDED %s: frequency words at most %0.0f units from their tones from %0.0f us, limit %0.0f", where, worst_frequency_error,
             frequency_from / 1000.0, frequency_limit);
  endtask

  // three tones four bins apart whatever the canceller count, the strongest first at 60.5, then at 68.5 bins,
  // then the weakest in the middle
  task automatic run_canceller_crowded();
    real bin_list [4] = '{60.5, 64.5, 68.5, 0.0};
    real amplitudes [4] = '{172.0, 168.0, 164.0, 0.0};
    real limits [4] = '{-50.0, -50.0, -50.0, 0.0};
    real from [4] = '{60000.0, 60000.0, 60000.0, 0.0};
    // three bring-ups do not fit the watchdog of the run selection, which is
    // read after the first nanosecond, so the run sets its own before that
    watchdog_ns = 3400000.0;
    canceller_case(bin_list, amplitudes, 3, limits, from, 0, 1);
    crowded_order(bin_list, '{164.0, 168.0, 172.0, 0.0}, 0, limits, from, "levels reversed");
    // The middle tone is set 0.6 dB below the weaker outer tone, because a power code can be 0.26 dB off and a
    // step of 0.2 dB can let the monitor give the middle tone a canceller.
    crowded_order(bin_list, '{172.0, 156.0, 168.0, 0.0}, 1, limits, from, "outer pair");
  endtask

  // the outer pair order at a lowest bin from +band_bin, or at a half bin drawn from the seed, and with +band_inner=1
  // four tones between three cancellers with the second one free
  task automatic run_canceller_band();
    real lowest;
    int inner;
    int count;
    real bin_list [4] = '{0.0, 0.0, 0.0, 0.0};
    real amplitudes [4] = '{172.0, 156.0, 168.0, 0.0};
    real limits [4] = '{-50.0, -50.0, -50.0, -50.0};
    real from [4] = '{60000.0, 60000.0, 60000.0, 60000.0};
    inner = 0;
    void'($value$plusargs("band_inner=%d", inner));
    count = inner != 0 ? 4 : 3;
    if (inner != 0 && CANCELLERS != 3) begin
      fail($sformatf("the inner case needs three cancellers, the design has %0d", CANCELLERS));
      return;
    end
    if (inner != 0) begin
      amplitudes = '{123.0, 114.0, 129.0, 132.0};
      monitor_threshold = 32'h0020_0000 >> 8;
    end

    if ($value$plusargs("band_bin=%f", lowest)) begin
      $display("BAND lowest tone at bin %0.1f, %0d tones, %0d cancellers", lowest, count, CANCELLERS);
    end else begin
      lowest = 0.5 + real'(urange(0, 255 - 4 * (count - 1)));
      $display("BAND lowest tone at bin %0.1f drawn from the seed, %0d tones, %0d cancellers", lowest, count, CANCELLERS);
    end
    for (int t = 0; t < count; t++) bin_list[t] = lowest + 4.0 * real'(t);
    crowded_order(bin_list, amplitudes, 1, limits, from, $sformatf("lowest bin %0.1f", lowest), count, 100000.0, 10000.0, 200.0);
  endtask

  // peak search and interpolation applied to the model's completed table

  int expected_peak [3];
  int expected_start [3];

  function automatic longint table_power(input longint power_table [256], input int bin);
    if (bin < 0 || bin > 255) return 0;
    return power_table[bin];
  endfunction

  function automatic int offset_entry(input int gap);
    real ratio;
    real fraction;
    int offset;
    if (gap >= 63) return 0;
    ratio = 2.0 ** (-real'(gap) / 64.0);
    fraction = (2.0 * ratio - 1.0) / (1.0 + ratio);
    offset = round_real(128.0 * fraction);
    return offset < 0 ? 0 : offset;
  endfunction

  // start word of a qualifying bin, between it and its larger neighbour
  function automatic int start_word(input longint power_table [256], input int bin);
    int neighbour;
    int gap;
    neighbour = table_power(power_table, bin + 1) > table_power(power_table, bin - 1) ? bin + 1 : bin - 1;
    gap = int'(power_table[bin] - table_power(power_table, neighbour));
    if (gap > 63) gap = 63;
    return (bin * 32768 + (neighbour > bin ? 1 : -1) * offset_entry(gap) * 256) & 32'h00FF_FFFF;
  endfunction

  // Peaks within three bins are one tone unless their start words lie 3.75 bins (480 << 8) or more apart, which
  // only peaks exactly three bins apart can reach. Start words are compared modulo 2^24.
  function automatic bit near_peak(input int bin, input int word, input int other_bin, input int other_word);
    int distance;
    if (bin - other_bin > 3 || other_bin - bin > 3) return 0;
    distance = (word - other_word) & 32'h00FF_FFFF;
    if (distance > 32'h0080_0000) distance = 32'h0100_0000 - distance;
    return distance < (480 << 8);
  endfunction

  // takes the assignment before the search from expected_peak and expected_start
  task automatic expected_assignment(input longint power_table [256], input int threshold);
    int threshold_code;
    bit kept [3];
    bit given [3];
    int candidate [$];
    int candidate_word [$];
    int picked [$];
    int picked_word [$];
    int word;
    int place;
    bit near;
    threshold_code = power_code(4 * longint'(threshold));
    for (int k = 0; k < 3; k++) begin
      kept[k] = 0;
      given[k] = 0;
    end

    // scan, kept cancellers and the sorted candidate list
    for (int bin = 0; bin < 256; bin++) begin
      if (!(power_table[bin] > longint'(threshold_code) && power_table[bin] > table_power(power_table, bin - 1)
            && power_table[bin] >= table_power(power_table, bin + 1))) continue;
      word = start_word(power_table, bin);
      near = 0;
      for (int k = 0; k < CANCELLERS; k++)
        if (expected_peak[k] >= 0 && near_peak(bin, word, expected_peak[k], expected_start[k])) begin
          kept[k] = 1;
          near = 1;
        end
      if (near) continue;
      place = candidate.size();
      for (int c = candidate.size() - 1; c >= 0; c--)
        if (power_table[bin] > power_table[candidate[c]]) place = c;
      candidate.insert(place, bin);
      candidate_word.insert(place, word);
      if (candidate.size() > 3 * CANCELLERS - 2) begin
        void'(candidate.pop_back());
        void'(candidate_word.pop_back());
      end
    end

    // walk from the strongest candidate
    foreach (candidate[c]) begin
      int free;
      near = 0;
      foreach (picked[p])
        if (near_peak(candidate[c], candidate_word[c], picked[p], picked_word[p])) near = 1;
      if (near) continue;
      free = -1;
      for (int k = CANCELLERS - 1; k >= 0; k--)
        if (!kept[k] && !given[k]) free = k;
      if (free < 0) break;
      picked.push_back(candidate[c]);
      picked_word.push_back(candidate_word[c]);
      given[free] = 1;
      expected_peak[free] = candidate[c];
      expected_start[free] = candidate_word[c];
    end
    for (int k = 0; k < 3; k++)
      if (k >= CANCELLERS || (!kept[k] && !given[k])) begin
        expected_peak[k] = -1;
        expected_start[k] = -1;
      end
  endtask

  task automatic check_assignment(input string where);
    logic [31:0] status;
    logic [31:0] frequency;
    for (int k = 0; k < CANCELLERS; k++) begin
      apb_read(ADDR_CANCELLER + 16 * k + 8, status);
      apb_read(ADDR_CANCELLER + 16 * k, frequency);
      if (expected_peak[k] < 0) begin
        if (status[0]) fail($sformatf("%s: canceller %0d assigned to bin %0d, no tone left for it", where, k, status[15:8]));
      end else if (!status[0] || int'(status[15:8]) != expected_peak[k] || int'(frequency[23:0]) != expected_start[k]) begin
        fail($sformatf("%s: canceller %0d expected bin %0d start frequency %0d, seen assigned %0d bin %0d frequency %0d",
                       where, k, expected_peak[k], expected_start[k], status[0], status[15:8], frequency[23:0]));
      end
      $display("MONITOR %s: canceller %0d assigned %0d bin %0d frequency %0d (expected bin %0d frequency %0d)",
               where, k, status[0], status[15:8], frequency[23:0], expected_peak[k], expected_start[k]);
    end
  endtask

  task automatic read_table(output logic [31:0] words [256], output realtime read_time [256]);
    for (int k = 0; k < 256; k++) begin
      apb_read(ADDR_SPECTRUM + 4 * k, words[k]);
      read_time[k] = apb_start_edge;
    end
  endtask

  task automatic compare_table(input logic [31:0] words [256], input realtime read_time [256], input longint power_table [256],
                               input realtime from, input string where);
    int compared;
    int mismatches;
    compared = 0;
    mismatches = 0;
    for (int k = 0; k < 256; k++) begin
      if (read_time[k] < from) continue;
      compared++;
      if (longint'(words[k]) != power_table[k]) begin
        mismatches++;
        if (mismatches <= 5) fail($sformatf("%s: spectrum bin %0d reads %0d, expected %0d", where, k, words[k], power_table[k]));
      end
    end
    $display("MONITOR %s: %0d bins compared, %0d mismatches", where, compared, mismatches);
    if (mismatches > 5) fail($sformatf("%s: %0d spectrum bins differ in all", where, mismatches));
  endtask

  // DR-11 and DR-14
  task automatic run_monitor();
    logic [31:0] words [256];
    realtime read_time [256];
    longint first_table [256];
    logic [31:0] count_before;
    logic [31:0] count_after;
    realtime sweep_start;
    realtime swap_time;
    int control;
    int threshold;
    logic [31:0] status;
    logic [31:0] frequency;
    bit weak_found;
    bit strong_found;
    int strong_bin;
    tone_count = 2;
    tone_freq = '{100.5 / 512.0, 200.0 / 512.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
    tone_phase = '{1.0, 2.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};

    // noise per bin reads about 64 (sigma 18.5 at the input, 74 at P5), the tones 40 dB and 10 dB above it
    tone_amp = '{200.0, 6.32, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
    noise_amp = 18.5;
    threshold = 64;
    tuner_on = 0;
    bring_up(KIND_TONES);
    control = CONTROL_HISTOGRAM;
    apb_write(ADDR_CONTROL, control);
    apb_write(ADDR_MONITOR_CONFIG, threshold << 8);
    apb_write(ADDR_TILT, 0);
    read_gains();
    scoreboard_exact(1);
    wait_lock(5000.0, "monitor start");

    // the first group after this resync starts the dwell of bin 0
    control |= CONTROL_MONITOR;
    apb_write(ADDR_CONTROL, control);
    monitor_model_armed = 1;
    jump_allowed = 1;
    apb_write(ADDR_CONTROL, control | CONTROL_RESYNC);
    wait (monitor_model_on);
    sweep_start = $realtime;

    // readback across the first swap without hold_swap
    #(sweep_start + 630000.0 - $realtime);
    apb_read(ADDR_MONITOR_STATUS, count_before);
    read_table(words, read_time);
    apb_read(ADDR_MONITOR_STATUS, count_after);
    if (monitor_sweeps < 1) fail("bench model did not complete the first sweep during the readback");
    swap_time = monitor_sweep_end[0];
    $display("MONITOR sweep count %0d before and %0d after a readback across the first swap at %0.0f ns", count_before[15:0], count_after[15:0], swap_time);
    if (count_before[15:0] != 0 || count_after[15:0] != 1)
      fail($sformatf("sweep_count %0d before and %0d after a readback across the first swap, expected 0 and 1", count_before[15:0], count_after[15:0]));
    compare_table(words, read_time, monitor_completed, swap_time + 1000.0, "readback across the first swap");
    first_table = monitor_completed;

    for (int k = 0; k < 3; k++) begin
      expected_peak[k] = -1;
      expected_start[k] = -1;
    end
    expected_assignment(first_table, threshold);
    check_assignment("after the first sweep");

    // both tones assigned, the strong one within 1/16 bin of 100.5 bins
    // a tone counts as assigned when a start frequency lies within one bin of it, because the weak tone's peak can move to bin 201
    weak_found = 0;
    strong_found = 0;
    strong_bin = -1;
    for (int k = 0; k < CANCELLERS; k++) begin
      apb_read(ADDR_CANCELLER + 16 * k + 8, status);
      apb_read(ADDR_CANCELLER + 16 * k, frequency);
      if (!status[0]) continue;
      if (magnitude(real'(frequency[23:0]) - 6553600.0) <= 32768.0) begin
        weak_found = 1;
        $display("MONITOR canceller %0d at bin %0d, start_freq %0d for the tone at bin 200 (%0d units off, limit 32768)", k, status[15:8],
                 frequency[23:0], int'(frequency[23:0]) - 6553600);
      end
      if (magnitude(real'(frequency[23:0]) - 3293184.0) <= 32768.0) begin
        strong_found = 1;
        strong_bin = int'(status[15:8]);
        $display("MONITOR canceller %0d at bin %0d, start_freq %0d for the tone at 100.5 bins (%0d units off, limit 2048)", k,
                 status[15:8], frequency[23:0], int'(frequency[23:0]) - 3293184);
        if (magnitude(real'(frequency[23:0]) - 3293184.0) > 2048.0)
          fail($sformatf("start_freq %0d for the tone at 100.5 bins, %0d units off, limit 2048", frequency[23:0],
                         int'(frequency[23:0]) - 3293184));
      end
    end
    if (CANCELLERS >= 2 && !(strong_found && weak_found))
      fail($sformatf("tone at 100.5 bins assigned %0d, tone at bin 200 assigned %0d (start frequency within 32768)", strong_found,
                     weak_found));
    read_table(words, read_time);
    compare_table(words, read_time, first_table, 0.0, "readback after the first swap");

    // weak tone off, strong tone to its zone edge
    // The second sweep is the first one searched in table 1, with back-to-back reads. A read that returns the next
    // bin places the tone outside the zone, and the canceller is then not kept.
    tone_amp[1] = 0.0;
    if (strong_bin >= 3) tone_freq[0] = real'(strong_bin - 3) / 512.0;
    else fail($sformatf("strong tone at bin %0d after the first sweep, no zone edge below it", strong_bin));
    threshold = 1024;
    apb_write(ADDR_MONITOR_CONFIG, threshold << 8);

    // readback across the second sweep end with hold_swap
    #(swap_time + 635000.0 - $realtime);
    control |= CONTROL_HOLD_SWAP;
    apb_write(ADDR_CONTROL, control);
    apb_read(ADDR_MONITOR_STATUS, count_before);
    read_table(words, read_time);
    apb_read(ADDR_MONITOR_STATUS, count_after);
    if (monitor_sweeps < 2) fail("bench model did not complete the second sweep during the held readback");
    else if (read_time[255] < monitor_sweep_end[1]) fail("held readback ended before the second sweep did");
    if (count_before[15:0] != 1 || count_after[15:0] != 1)
      fail($sformatf("sweep_count %0d before and %0d after a held readback, expected 1 and 1", count_before[15:0], count_after[15:0]));
    compare_table(words, read_time, first_table, 0.0, "held readback across the second sweep end");
    #(5000.0);
    apb_read(ADDR_MONITOR_STATUS, count_after);
    if (count_after[15:0] != 1) fail($sformatf("sweep_count %0d while hold_swap is set after the sweep ended", count_after[15:0]));

    control &= ~CONTROL_HOLD_SWAP;
    apb_write(ADDR_CONTROL, control);
    held_swap_index = next_index;
    #(4000.0);
    apb_read(ADDR_MONITOR_STATUS, count_after);
    if (count_after[15:0] != 2) fail($sformatf("sweep_count %0d after hold_swap cleared, expected 2", count_after[15:0]));
    read_table(words, read_time);
    compare_table(words, read_time, monitor_completed, 0.0, "readback after the held swap");
    expected_assignment(monitor_completed, threshold);
    check_assignment("after the second sweep, strong tone kept three bins down and weak tone gone");
    for (int k = 0; k < CANCELLERS; k++)
      if (CANCELLERS >= 2 && expected_peak[k] < 0) $display("MONITOR canceller %0d released", k);

    spacing_sweep(control, threshold);
  endtask

  // Third sweep of the monitor run. A resync in the middle of a dwell restarts that dwell at a known stream index,
  // so each later dwell can be given its own tone: a comb of peaks two bins apart, rising by one code from peak to
  // peak so that each enters the candidate list, with code gaps from 4 to 62. Two stronger tones follow at 239.72 and
  // 243.35 bins. They peak three bins apart and interpolate away from each other, with code gaps near 24 and 16, so
  // their start words lie about 3.67 bins apart and the upper peak falls in the zone of the lower one.
  task automatic spacing_sweep(input int control, input int threshold);
    longint power_table [256];
    logic [31:0] words [256];
    logic [31:0] status;
    longint position;
    longint found;
    int restart_bin;
    int peak_list [$];
    int count_before;
    int peak_count;
    int first_peak;
    int last_peak;
    int code;
    real gap;
    real level;
    bit skip;
    int gaps_seen [64];
    int distinct;
    int lower_word;
    int upper_word;
    current_case = "spacing sweep";
    tone_amp[0] = 0.0;
    tone_amp[1] = 0.0;
    for (int b = 0; b < 256; b++) begin
      craft_freq[b] = real'(b) / 512.0;
      craft_amp[b] = 0.0;
    end

    // resync about 100 samples into a dwell of the sweep that the held swap started
    // The noise stays at its level until the output has found the marker group, because near-silent groups look alike.
    while (((next_index - held_swap_index) % 512) < 80 || ((next_index - held_swap_index) % 512) > 120) #(core_period);
    position = next_index - held_swap_index;
    restart_bin = int'(position / 512);
    count_before = jump_count;
    monitor_restart_bin = restart_bin;
    monitor_sweep_limit = monitor_sweeps + 1;
    monitor_model_armed = 1;
    jump_allowed = 1;
    apb_write(ADDR_CONTROL, control | CONTROL_RESYNC);
    wait_jump(count_before, 20000.0, "spacing sweep resync");
    found = jump_to[$];
    noise_amp = 0.5;
    tone_count = 0;
    apb_write(ADDR_CONTROL, control & ~CONTROL_HISTOGRAM);
    $display("MONITOR spacing sweep: resync %0d samples into the dwell of bin %0d, first group %0d samples after its start",
             position % 512, restart_bin, found - held_swap_index - 512 * restart_bin);
    if (found - held_swap_index - 512 * restart_bin >= 480)
      fail($sformatf("first group after the resync %0d samples after the dwell of bin %0d started", found - held_swap_index - 512 * restart_bin,
                     restart_bin));

    // comb of bin-centred tones, none within reach of a canceller's zone
    first_peak = restart_bin + 3;
    for (int b = first_peak; b <= 233; b += 2) begin
      skip = 0;
      for (int k = 0; k < CANCELLERS; k++)
        if (expected_peak[k] >= 0 && b - expected_peak[k] <= 4 && expected_peak[k] - b <= 4) skip = 1;
      if (!skip) peak_list.push_back(b);
    end
    peak_count = peak_list.size();
    foreach (peak_list[j]) begin
      level = 670.0 - real'(peak_count - 1 - j);
      gap = 4.0 + 58.5 * real'(j) / real'(peak_count - 1);
      craft_amp[peak_list[j]] = 200.0 * 2.0 ** ((level - 613.0) / 64.0);
      craft_amp[peak_list[j] + 1] = craft_amp[peak_list[j]] * 2.0 ** (-gap / 64.0);
    end
    for (int b = 239; b <= 241; b++) begin
      craft_freq[b] = 239.72 / 512.0;
      craft_amp[b] = 500.0;
    end
    for (int b = 242; b <= 244; b++) begin
      craft_freq[b] = 243.35 / 512.0;
      craft_amp[b] = 480.0;
    end
    craft_base = found - 512 * longint'(restart_bin);
    craft_on = 1;

    // sweep end and search
    apb_read(ADDR_MONITOR_STATUS, status);
    while (status[15:0] == 2 && $realtime < watchdog_ns - 50000.0) begin
      #(5000.0);
      apb_read(ADDR_MONITOR_STATUS, status);
    end
    if (status[15:0] != 3) fail($sformatf("sweep_count %0d at the end of the spacing sweep, expected 3", status[15:0]));
    #(5000.0);
    craft_on = 0;
    if (monitor_model_on) fail("bench model did not complete the spacing sweep");

    // The model starts at the restarted dwell, so the bins before it are read back. The rest is taken from the model
    // because a full readback would add a tenth of the sweep to the run.
    power_table = monitor_completed;
    for (int b = 0; b < restart_bin; b++) begin
      apb_read(ADDR_SPECTRUM + 4 * b, words[b]);
      power_table[b] = longint'(words[b][9:0]);
      if (words[b][31:10] != 0) fail($sformatf("spectrum bin %0d reads 0x%08h, bits 31:10 set", b, words[b]));
    end

    // the stimulus gave the planned peaks
    for (int g = 0; g < 64; g++) gaps_seen[g] = 0;
    last_peak = -1;
    foreach (peak_list[j]) begin
      int b;
      b = peak_list[j];
      if (!(power_table[b] > power_table[b - 1] && power_table[b] >= power_table[b + 1])) continue;
      if (last_peak >= 0 && power_table[b] <= power_table[last_peak]) continue;
      code = int'(power_table[b] - (power_table[b + 1] > power_table[b - 1] ? power_table[b + 1] : power_table[b - 1]));
      gaps_seen[code > 63 ? 63 : code]++;
      last_peak = b;
    end
    distinct = 0;
    for (int g = 0; g < 64; g++) if (gaps_seen[g] > 0) distinct++;
    $display("MONITOR spacing sweep: %0d comb peaks from bin %0d, %0d distinct code gaps among rising peaks", peak_count, first_peak,
             distinct);
    lower_word = start_word(power_table, 240);
    upper_word = start_word(power_table, 243);
    $display("MONITOR spacing sweep: bins 239 to 244 read %0d %0d %0d %0d %0d %0d, start words %0d and %0d", power_table[239],
             power_table[240], power_table[241], power_table[242], power_table[243], power_table[244], lower_word, upper_word);
    if (!(power_table[240] > power_table[239] && power_table[240] >= power_table[241] && power_table[239] > power_table[241]
          && power_table[243] > power_table[242] && power_table[243] >= power_table[244] && power_table[244] > power_table[242]))
      fail("bins 240 and 243 do not peak with their interpolations pointing away from each other");
    if (!near_peak(243, upper_word, 240, lower_word))
      fail($sformatf("start words %0d and %0d of bins 240 and 243 lie 3.75 bins or more apart", lower_word, upper_word));
    if (power_table[243] <= power_table[peak_list[peak_count - 1]])
      fail("bin 243 is not stronger than every peak of the comb");

    expected_assignment(power_table, threshold);
    if (CANCELLERS >= 2 && !(expected_peak[0] == 240 && expected_peak[1] == peak_list[peak_count - 1]))
      fail($sformatf("the specification's search gives bins %0d and %0d, not 240 and the top of the comb", expected_peak[0],
                     expected_peak[1]));
    check_assignment("after the spacing sweep, bin 243 in the zone of bin 240");
    current_case = "";
  endtask

  task automatic read_histograms(input string where);
    logic [31:0] data;
    int mismatches;
    mismatches = 0;
    for (int h = 0; h < 4; h++)
      for (int bin = 0; bin < 256; bin++) begin
        apb_read(ADDR_HISTOGRAM + 'h400 * h + 4 * bin, data);
        if (data !== 32'(histogram_model[h][bin])) begin
          mismatches++;
          fail($sformatf("%s: histogram %0d bin %0d reads %0d, expected %0d", where, h, bin, data, histogram_model[h][bin]));
        end
      end
    $display("HISTOGRAM %s: 1024 bins read, %0d mismatches", where, mismatches);
  endtask

  task automatic clear_histograms(input logic [3:0] which);
    logic [31:0] data;
    realtime start;
    apb_write(ADDR_HISTOGRAM_CLEAR, 32'(which));
    start = $realtime;
    do apb_read(ADDR_HISTOGRAM_CLEAR, data);
    while ((data[3:0] & which) != 0 && $realtime - start < 20000.0);
    if ((data[3:0] & which) != 0) fail("histogram clear still busy after 20 us");
  endtask

  // the bench counts a sample when it leaves out_data, up to three updates after the SRAM did
  localparam int HISTOGRAM_LAG = 3;

  task automatic run_histogram();
    logic [31:0] data;
    int bin;
    int low;
    int high;
    int reads;

    // repeated bins and alternating pairs of bins per channel
    for (int i = 0; i < 4096; i++) begin
      case ((i / 64) % 4)
        0: pattern[i] = 10'sd100;
        1: pattern[i] = (i % 8 < 4) ? 10'sd100 : -10'sd300;
        2: pattern[i] = 10'(mix(32'(i)) % 1024);
        default: pattern[i] = ((i / 4) % 2 == 1) ? 10'sd511 : 10'sd508;
      endcase
      if (i % 128 < 2) pattern[i] = 10'(i / 128 * 8 + i % 128 - 200);
    end
    pattern_length = 4096;
    bring_up(KIND_PATTERN);
    apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM);
    apb_write(ADDR_TILT, 0);
    read_gains();
    scoreboard_exact(1);
    wait_lock(5000.0, "histogram start");

    hold_lanes(1);
    clear_histograms(4'hF);
    for (int h = 0; h < 4; h++) for (int b = 0; b < 256; b++) histogram_model[h][b] = 0;
    count_histogram = 1;
    hold_lanes(0);
    #(30000.0);

    // reads of the hot bins while they update
    // back-to-back reads keep one phase against the updates, so each read starts on a random pclk edge
    reads = 0;
    for (int i = 0; i < 40; i++) begin
      int h;
      h = i % 4;
      repeat (urange(0, 11)) @(posedge pclk);
      bin = histogram_bin(10'sd100);
      low = histogram_model[h][bin];
      apb_read(ADDR_HISTOGRAM + 'h400 * h + 4 * bin, data);
      high = histogram_model[h][bin] + HISTOGRAM_LAG;
      if (int'(data) < low || int'(data) > high)
        fail($sformatf("histogram %0d bin %0d read in traffic gives %0d, the bench counted %0d to %0d", h, bin, data, low, high));
      reads++;
    end

    hold_lanes(1);
    read_histograms("after repeated bins");

    // no counting while histogram_enable is 0
    apb_write(ADDR_CONTROL, 0);
    count_histogram = 0;
    hold_lanes(0);
    #(5000.0);
    hold_lanes(1);
    apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM);
    count_histogram = 1;
    read_histograms("after traffic with histogram_enable at 0");

    // clear while every channel clips
    for (int i = 0; i < 4096; i++) pattern[i] = (i % 128 < 2) ? 10'(i / 128 * 8 + i % 128 - 200) : (i % 8 < 4) ? 10'sd511 : -10'sd512;
    hold_lanes(0);
    #(20000.0);
    begin
      int at_write [4][256];
      int at_settle [4][256];
      int low;
      int high;
      at_write = histogram_model;
      apb_write(ADDR_HISTOGRAM_CLEAR, 32'hF);
      apb_read(ADDR_HISTOGRAM_CLEAR, data);
      if (data[3:0] != 4'hF) fail($sformatf("HISTOGRAM_CLEAR reads 0x%0h just after a clear of all four, busy expected", data));
      while (data[3:0] != 0) apb_read(ADDR_HISTOGRAM_CLEAR, data);
      at_settle = histogram_model;
      #(2000.0);
      hold_lanes(1);

      // every bin counts the updates after its own zero, which was written between the clear and the end of busy
      for (int h = 0; h < 4; h++) begin
        for (int b = 0; b < 256; b++) begin
          apb_read(ADDR_HISTOGRAM + 'h400 * h + 4 * b, data);
          low = histogram_model[h][b] - at_settle[h][b] - HISTOGRAM_LAG;
          high = histogram_model[h][b] - at_write[h][b];
          if (int'(data) < low || int'(data) > high)
            fail($sformatf("histogram %0d bin %0d reads %0d after a clear in clipping traffic, expected %0d to %0d", h, b, data, low, high));
          histogram_model[h][b] = int'(data);
        end
      end
    end
    hold_lanes(0);
    #(10000.0);
    hold_lanes(1);
    read_histograms("after clear in clipping traffic");
  endtask

  task automatic expect_error(input bit write, input int address, input string name);
    logic [31:0] data;
    bit error;
    int result;
    apb_access(write, address, 32'hFFFF_FFFF, data, error, result);
    if (result == APB_OK && !error) fail($sformatf("%s %s of 0x%03h answered without pslverr", name, write ? "write" : "read", address));
    if (result == APB_OK && !write && data !== 32'h0) fail($sformatf("%s read of 0x%03h with pslverr gave prdata 0x%08h", name, address, data));
  endtask

  task automatic run_apb();
    logic [31:0] data;
    bit error;
    int result;
    int unmapped [] = '{'h024, 'h028, 'h02C, 'h05C, 'h064, 'h070, 'h07C, 'h08C, 'h0BC, 'h0C0, 'h100, 'h3FC, 'h800, 'hFFC};
    int address [] = '{ADDR_TILT, ADDR_AGC_TARGET, ADDR_RF_CONFIG, ADDR_MONITOR_CONFIG, ADDR_AGC_CONFIG};
    logic [31:0] stored [] = '{32'h0000_0FFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FF03, 32'hFFFF_0FFF};
    bring_up(KIND_RANDOM);
    check_reset_values("after reset");
    expect_register(ADDR_HISTOGRAM_CLEAR, '1, 32'h0, "HISTOGRAM_CLEAR");

    // stored bits read back, the others read 0
    for (int i = 0; i < address.size(); i++)
      for (int pass = 0; pass < 3; pass++) begin
        logic [31:0] value;
        value = pass == 0 ? 32'hFFFF_FFFF : pass == 1 ? 32'h0 : urand();
        apb_write(address[i], value);
        expect_register(address[i], address[i] == ADDR_AGC_TARGET ? 32'h0000_FFFF : '1, value & stored[i],
                        $sformatf("register 0x%03h written 0x%08h", address[i], value));
      end
    apb_write(ADDR_CANCEL_CONFIG, 32'hFFFF_FF92);
    expect_register(ADDR_CANCEL_CONFIG, '1, 32'h95, "CANCEL_CONFIG with a step below 5");
    apb_write(ADDR_CANCEL_CONFIG, 32'h0000_0044);
    expect_register(ADDR_CANCEL_CONFIG, '1, 32'h45, "CANCEL_CONFIG with a step of 4");
    apb_write(ADDR_CANCEL_CONFIG, 32'h0000_0006);
    expect_register(ADDR_CANCEL_CONFIG, '1, 32'h06, "CANCEL_CONFIG with a step of 6");
    apb_write(ADDR_CANCEL_CONFIG, 32'h0000_0037);
    expect_register(ADDR_CANCEL_CONFIG, '1, 32'h37, "CANCEL_CONFIG");
    apb_write(ADDR_CONTROL, 32'hFFFF_FE3A);
    expect_register(ADDR_CONTROL, '1, 32'h0000_003A, "CONTROL");
    apb_write(ADDR_CONTROL, 32'h0000_010F);
    expect_register(ADDR_CONTROL, '1, 32'h0000_000F, "CONTROL after a resync write");

    // read-only registers and tables refuse writes and keep their contents
    expect_error(1, ADDR_ID, "ID");
    expect_register(ADDR_ID, '1, ID_VALUE, "ID after a write");
    expect_error(1, ADDR_STATUS, "STATUS");
    expect_error(1, ADDR_RF_STATUS, "RF_STATUS");
    expect_error(1, ADDR_CHANNEL_GAIN + 8, "CHANNEL_GAIN2");
    expect_error(1, ADDR_CHANNEL_POWER + 4, "CHANNEL_POWER1");
    expect_error(1, ADDR_MONITOR_STATUS, "MONITOR_STATUS");
    expect_error(1, ADDR_CANCELLER, "CANCELLER 0 FREQ");
    expect_error(1, ADDR_SPECTRUM + 'h10, "spectrum table");
    expect_error(1, ADDR_HISTOGRAM + 'h404, "histogram table");
    apb_read(ADDR_RF_STATUS, data);
    if (data !== 32'(rf_gain_code)) fail($sformatf("RF_STATUS 0x%08h, port rf_gain_code 0x%02h", data, rf_gain_code));
    for (int k = CANCELLERS; k < 3; k++) begin
      expect_error(0, ADDR_CANCELLER + 16 * k, $sformatf("CANCELLER %0d FREQ", k));
      expect_error(0, ADDR_CANCELLER + 16 * k + 8, $sformatf("CANCELLER %0d STATUS", k));
    end

    // sticky errors clear on a written one only, after a word slip on lane 2
    #(3000.0);
    lane_slip[2] = 1;
    #(3000.0);
    apb_read(ADDR_ERRORS, data);
    if (!data[0]) fail($sformatf("ERRORS 0x%08h after a word slip on lane 2, alignment error expected", data));
    apb_write(ADDR_ERRORS, 32'h0);
    apb_read(ADDR_ERRORS, data);
    if (!data[0]) fail("ERRORS alignment bit cleared by a written zero");
    apb_write(ADDR_ERRORS, 32'hFFFF_FFFF);
    #(3000.0);
    apb_read(ADDR_ERRORS, data);
    if (data[0]) fail($sformatf("ERRORS 0x%08h after writing ones", data));
    apb_read(ADDR_STATUS, data);
    if (!data[0] || data[7:4] != 4'hF) fail($sformatf("STATUS 0x%08h after realignment", data));

    // lane 3 stopped for one multiframe, which keeps its markers in step, with one timing for all lanes so that
    // lanes 0 to 2 reach every fill in the same core cycle
    begin
      logic [31:0] status;
      logic [3:0] flags;
      set_lane_timing('{0, 0, 0, 0}, '{6.0, 6.0, 6.0, 6.0});
      #(2000.0);
      @(negedge lane_clk[3]);
      #(5.0);
      lane_hold[3] = 1;
      #(LANE_PERIOD * MULTIFRAME_WORDS);
      lane_hold[3] = 0;
      #(3000.0);
      apb_read(ADDR_STATUS, status);
      apb_read(ADDR_ERRORS, data);
      flags = status[11:8];
      $display("APB lane 3 stopped for %0d words: STATUS 0x%08h, ERRORS 0x%08h", MULTIFRAME_WORDS, status, data);
      if (flags == 0 || flags[3]) fail($sformatf("STATUS 0x%08h after lane 3 stopped, lane_overflow expected on lanes 0 to 2 only", status));
      if (data[7:4] != flags) fail($sformatf("ERRORS 0x%08h against STATUS 0x%08h, every overflowed lane sets its error bit", data, status));
      if (!status[0]) fail($sformatf("STATUS 0x%08h, not realigned after the overflow", status));
      apb_write(ADDR_ERRORS, 32'h0000_00F0);
      apb_read(ADDR_ERRORS, data);
      if (data[7:4] != 0) fail($sformatf("ERRORS 0x%08h after writing ones to the overflow bits", data));
      apb_read(ADDR_STATUS, status);
      if (status[11:8] != flags) fail($sformatf("STATUS 0x%08h after clearing ERRORS, lane_overflow must stay until a lane reset", status));
      if (flags != 4'b0111) fail($sformatf("STATUS 0x%08h, lanes 0 to 2 in step must all overflow", status));

      // the same stop with the flags still set, so only the fill seen by the core reports the overflow
      @(negedge lane_clk[3]);
      #(5.0);
      lane_hold[3] = 1;
      #(LANE_PERIOD * MULTIFRAME_WORDS);
      lane_hold[3] = 0;
      #(3000.0);
      apb_read(ADDR_STATUS, status);
      apb_read(ADDR_ERRORS, data);
      $display("APB lane 3 stopped again: STATUS 0x%08h, ERRORS 0x%08h", status, data);
      if (data[7:4] != 4'b0111) fail($sformatf("ERRORS 0x%08h after the second stop, lanes 0 to 2 must all report the overflow", data));
      if (!status[0]) fail($sformatf("STATUS 0x%08h, not realigned after the second overflow", status));
      flags = status[11:8];
      apb_write(ADDR_ERRORS, 32'h0000_00F0);

      // overflow flags cleared by lane reset
      for (int lane = 0; lane < 4; lane++) if (flags[lane]) lane_rst_n[lane] = 0;
      #(LANE_RESET_MIN_NS);
      lane_rst_n = '1;
      #(3000.0);
      apb_read(ADDR_STATUS, status);
      if (status[11:8] != 0 || !status[0] || status[7:4] != 4'hF)
        fail($sformatf("STATUS 0x%08h after resetting the overflowed lanes, aligned and no lane overflow expected", status));
    end

    // unmapped addresses
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], "unmapped");
      expect_error(1, unmapped[i], "unmapped");
    end
    expect_register(ADDR_CONTROL, '1, 32'h0000_000F, "CONTROL after unmapped writes");

    // table regions answer reads without error
    apb_access(0, ADDR_SPECTRUM, '0, data, error, result);
    if (error) fail("spectrum table read answered pslverr");
    apb_access(0, ADDR_HISTOGRAM + 'hC00 + 'h3FC, '0, data, error, result);
    if (error) fail("histogram 3 bin 255 read answered pslverr");

    // core in reset: every access ends in its next cycle with pslverr
    apb_write(ADDR_TILT, 32'h0000_0123);
    core_rst_n = 0;
    #(100.0);
    for (int i = 0; i < 6; i++) begin
      realtime start;
      start = $realtime;
      apb_access(1'(i % 2), (i % 2 == 1) ? ADDR_TILT : ADDR_ID, 32'h0000_0456, data, error, result);
      if (!error) fail($sformatf("access %0d while the core is in reset completed without pslverr", i));
      if ($realtime - start > 3.5 * PCLK_PERIOD) fail($sformatf("access %0d while the core is in reset took %0.0f ns", i, $realtime - start));
    end
    #(CORE_RESET_MIN_NS);
    core_rst_n = 1;
    #(1000.0);
    check_reset_values("after a core reset with refused writes");
  endtask

  // DR-2 and DR-3: single and joint resets in traffic and in APB accesses

  logic [31:0] shadow_target = AGC_TARGET_RESET;
  logic [31:0] shadow_alternate = 0;
  bit shadow_unsure = 0;
  bit tracked_error = 0;

  task automatic tracked_write(input bit first_cycle, output int result);
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    value = 32'(urange(1, 32'hFFFF));
    apb_access(1, ADDR_AGC_TARGET, value, data, error, result);
    tracked_error = error;
    if (result == APB_OK && !error) begin
      shadow_target = value;
      shadow_unsure = 0;
    end else if (result == APB_ABORTED) begin
      shadow_alternate = value;
      shadow_unsure = 1;
    end
  endtask

  task automatic tracked_check(input string where);
    logic [31:0] data;
    bit error;
    int result;
    apb_access(0, ADDR_AGC_TARGET, '0, data, error, result);
    if (result != APB_OK) return;
    if (error) begin
      fail($sformatf("%s: read of AGC_TARGET answered pslverr", where));
      return;
    end
    if (data[15:0] !== shadow_target[15:0] && !(shadow_unsure && data[15:0] === shadow_alternate[15:0]))
      fail($sformatf("%s: AGC_TARGET reads 0x%04h, expected 0x%04h%s", where, data[15:0], shadow_target[15:0],
                     shadow_unsure ? $sformatf(" or 0x%04h", shadow_alternate[15:0]) : ""));
    shadow_target = data;
    shadow_unsure = 0;
    expect_register(ADDR_ID, '1, ID_VALUE, {where, " ID"});
  endtask

  task automatic random_state();
    int skew [4];
    real phase [4];
    for (int lane = 0; lane < 4; lane++) begin
      skew[lane] = urange(0, 6);
      phase[lane] = 20.0 * ureal();
    end
    skew[urange(0, 3)] = 0;
    set_lane_timing(skew, phase);
    apb_write(ADDR_CONTROL, (urand() & CONTROL_HISTOGRAM) | CONTROL_MONITOR * (urand() % 2));
    #(100.0 + 600.0 * ureal());
  endtask

  task automatic expect_restart(input int count_before, input string where);
    wait_jump(count_before, 8000.0, where);
  endtask

  task automatic after_core_reset(input string where);
    int count_before;
    realtime deadline;
    logic [31:0] data;
    bit error;
    int result;
    count_before = jump_count;
    jump_allowed = 1;
    shadow_target = AGC_TARGET_RESET;
    shadow_unsure = 0;

    // first access right after release may be refused but must end
    deadline = $realtime + 2000.0;
    do begin
      apb_access(0, ADDR_AGC_TARGET, '0, data, error, result);
    end while (error && $realtime < deadline);
    if (error) fail($sformatf("%s: accesses still refused 2 us after core reset release", where));
    else if (data !== AGC_TARGET_RESET) fail($sformatf("%s: AGC_TARGET 0x%08h after core reset, an earlier write landed again", where, data));
    check_reset_values(where);
    apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM);
    read_gains();
    expect_restart(count_before, where);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit error;
    int result;
    int count_before;
    real offset;

    bring_up(KIND_RANDOM);
    apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM);
    read_gains();
    scoreboard_exact(1);
    wait_lock(5000.0, "resets start");

    // each lane alone, stepping the reset through the lane clock period
    for (int step = 0; step < 8; step++) begin
      int lane;
      lane = step % 4;
      current_case = $sformatf("lane %0d reset, step %0d", lane, step);
      random_state();
      count_before = jump_count;
      @(posedge lane_clk[lane]);
      #(2.5 * step + 0.3);
      jump_allowed = 1;
      lane_rst_n[lane] = 0;
      #(LANE_RESET_MIN_NS);
      lane_rst_n[lane] = 1;
      expect_restart(count_before, $sformatf("lane %0d reset alone, step %0d", lane, step));
      tracked_write(0, result);
      tracked_check($sformatf("lane %0d reset", lane));
    end

    // core alone in traffic, then an access in the first pclk cycle after release
    for (int step = 0; step < 4; step++) begin
      current_case = $sformatf("core reset, step %0d", step);
      random_state();
      tracked_write(0, result);
      #(urange(0, 200) * 1.0);
      jump_allowed = 1;
      core_rst_n = 0;
      #(CORE_RESET_MIN_NS);
      core_rst_n = 1;
      after_core_reset($sformatf("core reset alone, step %0d", step));
      if (valid_seen_in_reset) fail("out_valid high while core_rst_n was low");
      valid_seen_in_reset = 0;
    end

    // presetn alone and core_rst_n alone at every point of a write
    for (int step = 0; step < 24; step++) begin
      bit core_side;
      core_side = (step % 2) == 1;
      current_case = $sformatf("%s in a write, step %0d", core_side ? "core reset" : "presetn", step);
      random_state();
      tracked_write(0, result);
      offset = PCLK_PERIOD * (step / 2) / 3.0 + 0.7;
      jump_allowed = core_side;
      fork
        tracked_write(0, result);
        begin
          #(offset);
          if (core_side) core_rst_n = 0;
          else presetn = 0;
          #(core_side ? CORE_RESET_MIN_NS : PRESET_MIN_NS);
          if (core_side) core_rst_n = 1;
          else presetn = 1;
        end
      join
      if (core_side) begin
        after_core_reset($sformatf("core reset %0.1f ns into a write", offset));
      end else begin
        wait (presetn);
        tracked_write(1, result);
        if (result != APB_OK || tracked_error) fail($sformatf("write in the first cycle after presetn, %0.1f ns into a write, did not complete without pslverr", offset));
        tracked_check($sformatf("presetn %0.1f ns into a write", offset));
      end
    end

    // resets together from a random state
    for (int step = 0; step < 6; step++) begin
      current_case = $sformatf("joint reset, step %0d", step);
      random_state();
      tracked_write(0, result);
      jump_allowed = 1;
      fork
        tracked_write(0, result);
        begin
          #(ureal() * 200.0);
          core_rst_n = 0;
          if (step % 3 != 1) presetn = 0;
          for (int lane = 0; lane < 4; lane++) if (step % 3 != 0 || lane == step % 4) lane_rst_n[lane] = 0;
          #(CORE_RESET_MIN_NS > PRESET_MIN_NS ? CORE_RESET_MIN_NS : PRESET_MIN_NS);
          #(LANE_RESET_MIN_NS);
          lane_rst_n = '1;
          #(ureal() * 30.0);
          presetn = 1;
          core_rst_n = 1;
        end
      join
      after_core_reset($sformatf("joint reset %0d", step));
    end

    // lane reset during a hunt
    for (int step = 0; step < 2; step++) begin
      int lane;
      int lowest;
      logic [31:0] status;
      lane = 2 * step + 1;
      current_case = $sformatf("lane %0d reset during a hunt", lane);
      random_state();
      apb_read(ADDR_STATUS, status);
      count_before = jump_count;

      // every lane past its marker, so the next one is at least 25 words away
      do begin
        @(posedge lane_clk[0]);
        lowest = lane_word[0];
        for (int other = 1; other < 4; other++) if (lane_word[other] < lowest) lowest = lane_word[other];
      end while (lowest % MULTIFRAME_WORDS != 1);
      jump_allowed = 1;
      apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM | CONTROL_RESYNC);
      lane_rst_n[lane] = 0;
      #(LANE_RESET_MIN_NS);
      lane_rst_n[lane] = 1;
      expect_restart(count_before, current_case);
      apb_read(ADDR_STATUS, data);
      if (data[31:16] != status[31:16] + 16'd1)
        fail($sformatf("resync_count %0d before and %0d after a resync with a lane reset during its hunt, one completed hunt expected",
                       status[31:16], data[31:16]));
    end

    // core reset in each cycle of a read
    begin
      int cycles;
      int shortest;
      logic [31:0] value;
      shortest = 1000;
      for (int i = 0; i < 3; i++) begin
        apb_access(0, ADDR_ID, '0, value, error, result);
        cycles = $rtoi(($realtime - 1.0 - apb_start_edge) / PCLK_PERIOD + 0.5);
        if (cycles < shortest) shortest = cycles;
      end
      $display("RESETS a register read ends %0d pclk cycles after its first edge", shortest);
      for (int step = 0; step <= shortest + 1; step++) begin
        current_case = $sformatf("core reset in cycle %0d of a read", step);
        jump_allowed = 1;
        fork
          apb_access(0, ADDR_ID, '0, value, error, result);
          begin
            @(posedge pclk);
            #(PCLK_PERIOD * step + 0.5 * PCLK_PERIOD);
            core_rst_n = 0;
            #(CORE_RESET_MIN_NS);
            core_rst_n = 1;
          end
        join

        // the bridge takes the read data two edges before pready, so a later reset may let the read
        // complete, but with the identification value and never with cleared data
        if (result != APB_OK) fail("read of ID did not complete");
        else if (error && value !== 32'h0) fail($sformatf("read ended with pslverr and prdata 0x%08h", value));
        else if (!error && value !== ID_VALUE) fail($sformatf("read of ID completed without pslverr and gave 0x%08h", value));
        else if (!error && step + 3 <= shortest) fail($sformatf("read completed without pslverr, the core reset came %0d cycles before its end", shortest - step));
        after_core_reset(current_case);
      end
    end
    current_case = "";

    apb_read(ADDR_ERRORS, data);
    $display("RESETS errors register at the end 0x%08h", data);
  endtask

  function automatic int read_value(input string text, input string key);
    int file;
    string line;
    string name;
    int value;
    file = $fopen(text, "r");
    if (file == 0) return -1;
    value = -1;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      name = "";
      if ($sscanf(line, "%s 0x%h", name, value) == 2 && name == key) break;
      if ($sscanf(line, "%s %d", name, value) == 2 && name == key) break;
      value = -1;
    end
    $fclose(file);
    return value;
  endfunction

  // one reference case: stream the model's input from a marker group and compare every output sample
  task automatic vector_case(input string name);
    string stem;
    int file;
    int samples;
    int control_run;
    int control_setup;
    int marker_word;
    logic [31:0] data;
    stem = {"tests/cases/", name};
    file = $fopen({stem, ".txt"}, "r");
    if (file == 0) begin
      fail($sformatf("reference case %s.txt not found", stem));
      return;
    end
    $fclose(file);
    samples = read_value({stem, ".txt"}, "samples");
    control_setup = read_value({stem, ".txt"}, "control_setup");
    control_run = read_value({stem, ".txt"}, "control_run");
    if (samples <= 0 || samples > 65536 || samples % 4 != 0 || control_setup < 0 || control_run < 0) begin
      fail($sformatf("%s.txt: sample count or control words missing", stem));
      return;
    end
    for (int i = 0; i < samples; i++) begin
      vector_in[i] = 'x;
      vector_out[i] = 'x;
    end
    $readmemh({stem, ".input.hex"}, vector_in, 0, samples - 1);
    $readmemh({stem, ".output.hex"}, vector_out, 0, samples - 1);
    for (int i = 0; i < samples; i++)
      if ($isunknown(vector_in[i]) || $isunknown(vector_out[i])) begin
        fail($sformatf("%s: vector files hold fewer than %0d samples", name, samples));
        return;
      end

    // lanes stop a few words past a marker, so that the marker after the restart is the case's group 0
    if (!(lane_hold[0] && lane_hold[1] && lane_hold[2] && lane_hold[3])) begin
      marker_word = lane_word[0];
      for (int lane = 1; lane < 4; lane++) if (lane_word[lane] > marker_word) marker_word = lane_word[lane];
      lane_stop_word = (marker_word / MULTIFRAME_WORDS + 1) * MULTIFRAME_WORDS + 3;
      wait (lane_hold[0] && lane_hold[1] && lane_hold[2] && lane_hold[3]);
    end
    marker_word = (lane_word[0] / MULTIFRAME_WORDS + 1) * MULTIFRAME_WORDS;
    for (int lane = 0; lane < 4; lane++)
      if (lane_word[lane] % MULTIFRAME_WORDS > MULTIFRAME_WORDS - 12 || lane_word[lane] / MULTIFRAME_WORDS != marker_word / MULTIFRAME_WORDS - 1)
        fail($sformatf("%s: lane %0d stopped at word %0d, too close to marker word %0d", name, lane, lane_word[lane], marker_word));

    // from reset: configuration, then the lanes
    #(200.0);
    core_rst_n = 0;
    #(CORE_RESET_MIN_NS);
    core_rst_n = 1;
    #(1000.0);
    vector_length = samples;
    vector_base = 4 * longint'(marker_word);
    vector_checked = 0;
    signal_kind = KIND_VECTOR;
    vector_mode = 1;
    check_exact = 1;
    locked = 0;
    acquire = 1;
    jump_allowed = 1;
    apb_write(ADDR_CONTROL, control_setup);
    apb_write(ADDR_AGC_CONFIG, read_value({stem, ".txt"}, "agc_config"));
    apb_write(ADDR_AGC_TARGET, read_value({stem, ".txt"}, "agc_target"));
    apb_write(ADDR_RF_CONFIG, read_value({stem, ".txt"}, "rf_config"));
    apb_write(ADDR_TILT, read_value({stem, ".txt"}, "tilt"));
    #(64.0 * core_period);
    apb_write(ADDR_CONTROL, control_run);
    lane_stop_word = marker_word + samples / 4 + 3;
    hold_lanes(0);

    wait (lane_hold[0] && lane_hold[1] && lane_hold[2] && lane_hold[3]);
    #(60.0 * core_period + 3.0 * LANE_PERIOD);
    if (vector_checked != samples)
      fail($sformatf("%s: %0d of %0d output samples compared, the stream did not start at sample %0d (vector starts %0d %0d, last pair seen %0d %0d)",
                     name, vector_checked, samples, vector_base, $signed(vector_out[0]), $signed(vector_out[1]),
                     $signed(last_ignored[23:12]), $signed(last_ignored[11:0])));
    $display("DATAPATH %s: %0d samples compared, %0d misses so far", name, vector_checked, errors);

    for (int c = 0; c < 4; c++) begin
      expect_register(ADDR_CHANNEL_GAIN + 4 * c, 32'h0000_0FFF, read_value({stem, ".txt"}, $sformatf("expect_channel_gain%0d", c)), {name, $sformatf(" CHANNEL_GAIN%0d", c)});
      expect_register(ADDR_CHANNEL_POWER + 4 * c, '1, read_value({stem, ".txt"}, $sformatf("expect_channel_power%0d", c)), {name, $sformatf(" CHANNEL_POWER%0d", c)});
    end
    expect_register(ADDR_RF_STATUS, 32'hFF, read_value({stem, ".txt"}, "expect_rf_status"), {name, " RF_STATUS"});

    check_exact = 0;
    vector_mode = 0;
    lane_stop_word = -1;
  endtask

  task automatic run_datapath();
    string cases [] = '{"datapath_unity", "datapath_tilt", "datapath_saturate", "loops_rf_manual", "loops_low_target"};
    bring_up(KIND_RANDOM);
    #(2000.0);
    foreach (cases[i]) vector_case(cases[i]);
  endtask

  // in capture the bench drives core_clk and the lane clocks with the scan_clk edges, so every domain takes one
  // edge per scan_clk cycle and the lanes present their next words as after a lane edge
  task automatic scan_capture(input int edges, output longint pairs);
    longint pairs_before;
    hold_lanes(1);
    @(negedge scan_clk);
    scan_clock_hold = 1;
    core_clock_hold = 1;
    #(2.0 * core_period);
    wait (!pclk);
    scan_mode = 1;
    #(SCAN_PERIOD);
    pairs_before = output_pairs;
    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      scan_clk = 1;
      core_clk = 1;
      lane_clk = '1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 0;
      core_clk = 0;
      lane_clk = '0;
      #(SCAN_PERIOD / 2.0);
    end
    pairs = output_pairs - pairs_before;
    wait (!pclk);
    scan_mode = 0;
    scan_clock_hold = 0;
    core_clock_hold = 0;
    hold_lanes(0);
  endtask

  // cases taken from the protocol model of the elastic buffer and aligner

  task automatic wait_write_pointer(input int lane, input int pointer, input longint release_edge);
    while ((lane_edges[lane] - release_edge - 3) % 32 != longint'(pointer) || lane_edges[lane] - release_edge < 4)
      @(posedge lane_clk[lane]);
  endtask

  // first core edge at or after the given time
  function automatic real next_core_edge(input real after);
    return core_start + core_period * $ceil((after - core_start) / core_period);
  endfunction

  task automatic first_stored_word(input int lane, output int word);
    repeat (3) @(posedge lane_clk[lane]);
    #(0.1);
    word = last_captured[lane];
  endtask

  task automatic run_protocol();
    int skew [4];
    real phase [4];
    int count_before;
    int marker_word;
    longint release_edge;
    real edge_time;
    int first_stored [4];
    logic [31:0] data;
    longint pairs_before;
    longint capture_pairs;

    bring_up(KIND_RANDOM);
    apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM);
    read_gains();
    scoreboard_exact(1);
    wait_lock(5000.0, "protocol start");

    // uneven release after core reset: lanes 0 to 2 store the marker first, lane 3 one word later
    // lane 3 runs 1 ns ahead and the release falls between its edge and that of lanes 0 to 2.
    // a zero-delay simulation has no late capture, so this order stands in for a release captured late by lane 3.
    current_case = "uneven release after core reset";
    $display("PROTOCOL case %s from %0.1f ns", current_case, $realtime);
    skew = '{0, 0, 0, 0};
    phase = '{1.0, 1.0, 1.0, 0.0};
    set_lane_timing(skew, phase);
    #(2000.0);
    marker_word = (lane_word[0] / MULTIFRAME_WORDS + 2) * MULTIFRAME_WORDS;
    while (lane_word[3] < marker_word - 8) @(posedge lane_clk[3]);
    core_rst_n = 0;
    #(CORE_RESET_MIN_NS);

    // release after lane 3 captures word M - 2 and before lanes 0 to 2 do
    do begin
      @(posedge lane_clk[3]);
      #(0.05);
    end while (last_captured[3] != marker_word - 2);
    edge_time = lane_word_time(0, marker_word - 2);
    for (int lane = 1; lane < 3; lane++) if (lane_word_time(lane, marker_word - 2) < edge_time) edge_time = lane_word_time(lane, marker_word - 2);
    edge_time = (edge_time + capture_time[3][(marker_word - 2) % WORD_LOG]) / 2.0;
    $display("PROTOCOL %s: lane 3 captured word %0d at %0.2f ns, release at %0.2f ns", current_case, marker_word - 2,
             capture_time[3][(marker_word - 2) % WORD_LOG], edge_time);
    if (edge_time <= $realtime) fail($sformatf("%s: lanes 0 to 2 captured word %0d with lane 3", current_case, marker_word - 2));
    else #(edge_time - $realtime);
    count_before = jump_count;
    jump_allowed = 1;
    core_rst_n = 1;

    // the third lane edge after the release captures the first word stored
    fork
      first_stored_word(0, first_stored[0]);
      first_stored_word(1, first_stored[1]);
      first_stored_word(2, first_stored[2]);
      first_stored_word(3, first_stored[3]);
    join
    $display("PROTOCOL %s: first words stored %0d %0d %0d %0d, marker word %0d", current_case, first_stored[0], first_stored[1],
             first_stored[2], first_stored[3], marker_word);
    if (first_stored[0] != marker_word || first_stored[1] != marker_word || first_stored[2] != marker_word || first_stored[3] != marker_word + 1)
      fail($sformatf("%s: stimulus missed its timing, first words stored %0d %0d %0d %0d for marker word %0d", current_case,
                     first_stored[0], first_stored[1], first_stored[2], first_stored[3], marker_word));

    #(1500.0);
    apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM);
    wait_jump(count_before, 4000.0, current_case);
    #(1000.0);
    apb_read(ADDR_ERRORS, data);
    $display("PROTOCOL %s: first group at lane word %0d, expected %0d, ERRORS 0x%08h, %0d misses so far", current_case,
             jump_count > count_before ? jump_to[$] / 4 : -1, marker_word + MULTIFRAME_WORDS, data, errors);
    if (jump_count > count_before && jump_to[$] != 4 * longint'(marker_word + MULTIFRAME_WORDS))
      fail($sformatf("%s: first group at lane word %0d, expected the markers of word %0d", current_case, jump_to[$] / 4,
                     marker_word + MULTIFRAME_WORDS));
    if (data[7:4] != 0) fail($sformatf("overflow error after the uneven release, ERRORS 0x%08h", data));
    if (!data[1]) fail($sformatf("hunt window closed bit not set after the uneven release, ERRORS 0x%08h", data));
    apb_write(ADDR_ERRORS, 32'hFF);

    // hunt between markers: lane 0 six words ahead of lane 3, resync one word after lane 0 stored its marker
    current_case = "hunt between markers";
    $display("PROTOCOL case %s from %0.1f ns", current_case, $realtime);
    skew = '{0, 2, 4, 6};
    phase = '{3.0, 3.0, 3.0, 3.0};
    set_lane_timing(skew, phase);
    #(2000.0);
    calibrate_apb(CONTROL_HISTOGRAM);
    marker_word = (lane_word[0] / MULTIFRAME_WORDS + 2) * MULTIFRAME_WORDS;
    edge_time = lane_word_time(0, marker_word) + 2.0 * LANE_PERIOD;
    if (edge_time - apb_latency - PCLK_PERIOD > $realtime) #(edge_time - apb_latency - PCLK_PERIOD - $realtime);
    count_before = jump_count;
    jump_allowed = 1;
    apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM | CONTROL_RESYNC);
    wait_jump(count_before, 4000.0, current_case);
    $display("PROTOCOL %s: request estimated %0.1f ns after lane 0 wrote marker word %0d, first group at lane word %0d",
             current_case, apb_start_edge + apb_latency - (edge_time - LANE_PERIOD), marker_word,
             jump_count > count_before ? jump_to[$] / 4 : -1);

    // lane 2 reset alone at write pointer 11, 0.5 ns before a core edge
    current_case = "lane 2 reset at write pointer 11";
    $display("PROTOCOL case %s from %0.1f ns", current_case, $realtime);
    skew = '{1, 0, 3, 2};
    phase = '{5.0, 9.0, 0.0, 13.0};
    set_lane_timing(skew, phase);
    core_rst_n = 0;
    #(CORE_RESET_MIN_NS);
    count_before = jump_count;
    jump_allowed = 1;
    core_rst_n = 1;
    @(posedge lane_clk[2]);
    release_edge = lane_edges[2] - 1;
    #(1500.0);
    apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM);
    wait_jump(count_before, 4000.0, {current_case, ", restart after the core reset"});
    #(1000.0);
    wait_write_pointer(2, 11, release_edge);
    edge_time = next_core_edge($realtime + 1.0);
    if (edge_time - 0.5 - $realtime > LANE_PERIOD - 2.0) edge_time -= core_period;
    #(edge_time - 0.5 - $realtime);
    count_before = jump_count;
    jump_allowed = 1;
    lane_rst_n[2] = 0;
    #(LANE_RESET_MIN_NS);
    lane_rst_n[2] = 1;
    wait_jump(count_before, 4000.0, current_case);

    // core reset during release, one core period as the model asks and then the 60 ns minimum
    for (int length = 0; length < 2; length++) begin
      current_case = length == 0 ? "core reset of one core period" : "core reset of 60 ns";
      $display("PROTOCOL case %s from %0.1f ns", current_case, $realtime);
      skew = '{6, 3, 2, 0};
      phase = '{0.0, 7.0, 11.0, 19.0};
      set_lane_timing(skew, phase);
      #(2000.0);
      count_before = jump_count;
      jump_allowed = 1;
      core_rst_n = 0;
      #(length == 0 ? core_period : CORE_RESET_MIN_NS);
      core_rst_n = 1;
      #(1500.0);
      apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM);
      wait_jump(count_before, 4000.0, current_case);
      apb_read(ADDR_ERRORS, data);
      if (data[7:4] != 0) fail($sformatf("overflow error, ERRORS 0x%08h", data));
      apb_write(ADDR_ERRORS, 32'hFF);
    end

    // repeated resync, each request right after the first group of the one before
    current_case = "repeated resync";
    $display("PROTOCOL case %s from %0.1f ns", current_case, $realtime);
    skew = '{6, 4, 2, 0};
    phase = '{0.0, 5.0, 10.0, 15.0};
    set_lane_timing(skew, phase);
    #(2000.0);
    for (int request = 0; request < 8; request++) begin
      count_before = jump_count;
      jump_allowed = 1;
      apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM | CONTROL_RESYNC);
      wait_jump(count_before, 4000.0, $sformatf("%s, request %0d", current_case, request));
    end

    // and back to back, each write starting as the one before completes
    for (int request = 0; request < 8; request++) begin
      jump_allowed = 1;
      apb_write(ADDR_CONTROL, CONTROL_HISTOGRAM | CONTROL_RESYNC);
    end
    #(4000.0);
    apb_read(ADDR_ERRORS, data);
    if (data[7:4] != 0) fail($sformatf("overflow error after repeated resyncs, ERRORS 0x%08h", data));
    apb_read(ADDR_STATUS, data);
    if (data[11:8] != 0 || !data[0]) fail($sformatf("STATUS 0x%08h after repeated resyncs, aligned and no lane overflow expected", data));

    // capture cycles with scan_mode high and the stream running on
    current_case = "scan capture";
    $display("PROTOCOL case %s from %0.1f ns", current_case, $realtime);
    set_lane_timing('{0, 0, 0, 0}, '{3.0, 8.0, 13.0, 18.0});
    #(2000.0);
    apb_write(ADDR_ERRORS, 32'hFF);
    pairs_before = output_pairs;
    scan_capture(16, capture_pairs);
    #(3000.0);
    $display("PROTOCOL %0d output pairs in 16 capture cycles, %0d after them", capture_pairs, output_pairs - pairs_before - capture_pairs);
    if (capture_pairs == 0) fail("no output pair in 16 capture cycles");
    if (!locked || output_pairs - pairs_before - capture_pairs < 200) fail("the stream did not continue after the capture cycles");
    apb_read(ADDR_ERRORS, data);
    if (data[7:0] != 0) fail($sformatf("ERRORS 0x%08h after the capture cycles", data));
    apb_read(ADDR_STATUS, data);
    if (data[11:8] != 0 || !data[0]) fail($sformatf("STATUS 0x%08h after the capture cycles, aligned and no lane overflow expected", data));
    current_case = "";
  endtask

  // watchdog and run selection

  real watchdog_ns = 2.0e6;

  initial begin
    #(1.0);
    forever begin
      #(watchdog_ns);
      if (!finished) begin
        $display("MISS %0.1f ns %s: watchdog after %0.0f ns", $realtime, test_name, watchdog_ns);
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    end
  end

  bit run_selected = 0;

  task automatic end_run();
    finished = 1;
    $display("run %s ended at %0.0f ns, %0d output pairs, %0d APB accesses (%0d with pslverr)",
             test_name, $realtime, output_pairs, apb_accesses, apb_errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d misses", test_name, errors);
    $finish;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = mix(32'(seed) ^ 32'(test_name.len() * 7919) ^ {test_name.getc(0), test_name.getc(1), 16'h5EED});
    for (int i = 0; i < LOG_SIZE; i++) sample_log[i] = '0;
    for (int lane = 0; lane < 4; lane++) lane_data[lane] = '0;
    $display("run %s, core period %0.3f ns, canceller count %0d", test_name, core_period, CANCELLERS);

    case (test_name)
      "workload": watchdog_ns = 800000.0;
      "resync": watchdog_ns = 300000.0;
      "agc_step": watchdog_ns = 600000.0;
      "canceller": watchdog_ns = 2000000.0;
      "canceller_close": watchdog_ns = 2200000.0;
      "canceller_crowded": watchdog_ns = 1500000.0;
      "canceller_band": watchdog_ns = 2000000.0;
      "monitor": watchdog_ns = 2300000.0;
      "histogram": watchdog_ns = 1200000.0;
      "apb": watchdog_ns = 100000.0;
      "resets": watchdog_ns = 600000.0;
      "datapath": watchdog_ns = 300000.0;
      "protocol": watchdog_ns = 200000.0;
      "agc_off_block_end": watchdog_ns = 300000.0;
      "agc_off_request": watchdog_ns = 300000.0;
      "agc_off_on_update": watchdog_ns = 300000.0;
      "rf_manual_release": watchdog_ns = 300000.0;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
    run_selected = 1;
  end

  // Every run is its own process, because Verilator inlines every task into the process that calls it and one
  // process holding all twelve runs made a single coroutine too large to compile in reasonable time.
  initial begin wait (run_selected); if (test_name == "workload") begin run_workload(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "resync") begin run_resync(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "agc_step") begin run_agc_step(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "canceller") begin run_canceller(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "canceller_close") begin run_canceller_close(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "canceller_crowded") begin run_canceller_crowded(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "canceller_band") begin run_canceller_band(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "monitor") begin run_monitor(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "histogram") begin run_histogram(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "apb") begin run_apb(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "resets") begin run_resets(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "datapath") begin run_datapath(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "protocol") begin run_protocol(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "agc_off_block_end") begin run_agc_off_block_end(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "agc_off_request") begin run_agc_off_request(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "agc_off_on_update") begin run_agc_off_on_update(); end_run(); end end
  initial begin wait (run_selected); if (test_name == "rf_manual_release") begin run_rf_manual_release(); end_run(); end end

endmodule
