module polonaise_agc
  import polonaise_pkg::*;
(
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [15:0] lane_data0,
  input  logic [15:0] lane_data1,
  input  logic [15:0] lane_data2,
  input  logic [15:0] lane_data3,
  input  logic        lane_somf0,
  input  logic        lane_somf1,
  input  logic        lane_somf2,
  input  logic        lane_somf3,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [11:0] out_data0,
  output logic [11:0] out_data1,
  output logic        out_valid,
  output logic [7:0]  rf_gain_code,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [12:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // lane ports as arrays
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] lane_rst_n;
  logic [15:0]      lane_data [LANES];
  logic [LANES-1:0] lane_somf;

  assign lane_clk = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_data[0] = lane_data0;
  assign lane_data[1] = lane_data1;
  assign lane_data[2] = lane_data2;
  assign lane_data[3] = lane_data3;
  assign lane_somf = {lane_somf3, lane_somf2, lane_somf1, lane_somf0};

  // clock muxes
  logic             core_clk_m;
  logic             pclk_m;
  logic [LANES-1:0] lane_clk_m;

  clock_mux u_core_clk_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (core_clk_m)
  );

  clock_mux u_pclk_mux (
    .clk_func (pclk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (pclk_m)
  );

  // reset synchronizers
  logic             core_rst_sync_n;
  logic             p_rst_sync_n;
  logic             p_core_rst_sync_n;
  logic             p_core_in_reset;
  logic [LANES-1:0] lane_side_rst_n;
  logic [LANES-1:0] lane_rst_sync_n;
  logic [LANES-1:0] storage_rst_sync_n;
  logic [LANES-1:0] lane_rst_seen_n;
  logic [LANES-1:0] lane_in_reset_core;
  logic             presetn_seen;
  logic             p_reset_core;

  reset_sync u_core_reset_sync (
    .clk      (core_clk_m),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_sync_n)
  );

  reset_sync u_pclk_reset_sync (
    .clk      (pclk_m),
    .rst_n_in (presetn),
    .scan_mode(scan_mode),
    .rst_n_out(p_rst_sync_n)
  );

  reset_sync u_pclk_core_reset_sync (
    .clk      (pclk_m),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(p_core_rst_sync_n)
  );

  assign p_core_in_reset = ~p_core_rst_sync_n;

  sync_2ff u_presetn_sync (
    .clk  (core_clk_m),
    .rst_n(core_rst_sync_n),
    .d    (presetn),
    .q    (presetn_seen)
  );

  assign p_reset_core = ~presetn_seen;

  // lane write sides
  logic [POINTER_BITS-1:0] wr_ptr_gray [LANES];
  logic [POINTER_BITS-1:0] rd_ptr_gray [LANES];
  logic [SAMPLE_BITS:0]    storage_word [LANES][BUFFER_DEPTH];
  logic [LANES-1:0]        lane_overflow_flag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    clock_mux u_lane_clk_mux (
      .clk_func (lane_clk[lane]),
      .clk_scan (scan_clk),
      .scan_mode(scan_mode),
      .clk_out  (lane_clk_m[lane])
    );

    // either reset clears the write side at once
    assign lane_side_rst_n[lane] = lane_rst_n[lane] & core_rst_n;

    reset_sync u_lane_reset_sync (
      .clk      (lane_clk_m[lane]),
      .rst_n_in (lane_side_rst_n[lane]),
      .scan_mode(scan_mode),
      .rst_n_out(lane_rst_sync_n[lane])
    );

    // the buffer entries clear on a core reset only, so a lane reset never empties words the core may still release
    reset_sync u_storage_reset_sync (
      .clk      (lane_clk_m[lane]),
      .rst_n_in (core_rst_n),
      .scan_mode(scan_mode),
      .rst_n_out(storage_rst_sync_n[lane])
    );

    sync_2ff u_lane_reset_seen (
      .clk  (core_clk_m),
      .rst_n(core_rst_sync_n),
      .d    (lane_rst_n[lane]),
      .q    (lane_rst_seen_n[lane])
    );

    assign lane_in_reset_core[lane] = ~lane_rst_seen_n[lane];

    lane_front_end u_lane_front_end (
      .lane_clk     (lane_clk_m[lane]),
      .lane_rst_n   (lane_rst_sync_n[lane]),
      .storage_rst_n(storage_rst_sync_n[lane]),
      .lane_data    (lane_data[lane]),
      .lane_somf    (lane_somf[lane]),
      .scan_en      (scan_en),
      .rd_ptr_gray  (rd_ptr_gray[lane]),
      .wr_ptr_gray  (wr_ptr_gray[lane]),
      .storage_word (storage_word[lane]),
      .overflow     (lane_overflow_flag[lane])
    );

  end

  // aligner
  logic                          resync_pulse;
  logic                          rel_valid;
  logic                          rel_pair;
  logic                          rel_first;
  logic                          rel_marker;
  logic signed [SAMPLE_BITS-1:0] rel_sample0;
  logic signed [SAMPLE_BITS-1:0] rel_sample1;
  logic                          aligned;
  logic [LANES-1:0]              lanes_present;
  logic [LANES-1:0]              lane_overflow;
  logic [15:0]                   resync_count;
  logic                          alignment_error;
  logic                          window_closed;
  logic [LANES-1:0]              overflow_error;

  lane_aligner u_lane_aligner (
    .clk               (core_clk_m),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .wr_ptr_gray       (wr_ptr_gray),
    .storage_word      (storage_word),
    .overflow          (lane_overflow_flag),
    .lane_in_reset_core(lane_in_reset_core),
    .resync_request    (resync_pulse),
    .rd_ptr_gray       (rd_ptr_gray),
    .rel_valid         (rel_valid),
    .rel_pair          (rel_pair),
    .rel_first         (rel_first),
    .rel_marker        (rel_marker),
    .rel_sample0       (rel_sample0),
    .rel_sample1       (rel_sample1),
    .aligned           (aligned),
    .lanes_present     (lanes_present),
    .lane_overflow     (lane_overflow),
    .resync_count      (resync_count),
    .alignment_error   (alignment_error),
    .window_closed     (window_closed),
    .overflow_error    (overflow_error)
  );

  // P1 pair select
  logic                          p1_valid;
  logic                          p1_pair;
  logic                          p1_first;
  logic signed [SAMPLE_BITS-1:0] p1_s0;
  logic signed [SAMPLE_BITS-1:0] p1_s1;

  always_ff @(posedge core_clk_m or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      p1_valid <= 1'b0;
      p1_pair <= 1'b0;
      p1_first <= 1'b0;
      p1_s0 <= '0;
      p1_s1 <= '0;
    end else begin
      p1_valid <= rel_valid;
      p1_pair <= rel_pair;
      p1_first <= rel_first;
      p1_s0 <= rel_sample0;
      p1_s1 <= rel_sample1;
    end
  end

  // register file fields
  logic [31:0] control;
  logic [31:0] agc_config;
  logic [31:0] agc_target;
  logic [31:0] rf_config;
  logic [31:0] tilt;
  logic [31:0] cancel_config;
  logic [31:0] monitor_config;
  logic [3:0]  histogram_clear_pulse;

  logic agc_enable;
  logic canceller_enable;
  logic monitor_enable;
  logic histogram_enable;
  logic rf_manual;
  logic hold_swap;

  assign agc_enable = control[0];
  assign canceller_enable = control[1];
  assign monitor_enable = control[2];
  assign histogram_enable = control[3];
  assign rf_manual = control[4];
  assign hold_swap = control[5];

  // clip histograms, one per sub-converter
  logic [3:0]  histogram_read_request;
  logic [3:0]  histogram_read_ack;
  logic [31:0] histogram_read_data [4];
  logic [3:0]  histogram_busy;
  logic [7:0]  table_read_bin;

  for (genvar channel = 0; channel < 4; channel++) begin : g_histogram

    logic              tap_valid;
    logic signed [9:0] tap_sample;

    assign tap_valid = p1_valid & (p1_pair == channel[1]);
    assign tap_sample = channel[0] ? p1_s1 : p1_s0;

    clip_histogram u_clip_histogram (
      .clk          (core_clk_m),
      .rst_n        (core_rst_sync_n),
      .scan_en      (scan_en),
      .enable       (histogram_enable),
      .sample_valid (tap_valid),
      .sample       (tap_sample),
      .clear_request(histogram_clear_pulse[channel]),
      .clear_busy   (histogram_busy[channel]),
      .read_request (histogram_read_request[channel]),
      .read_bin     (table_read_bin),
      .read_ack     (histogram_read_ack[channel]),
      .read_data    (histogram_read_data[channel])
    );

  end

  // gain and power loops
  logic [11:0]        channel_gain_code [4];
  logic [31:0]        channel_power [4];
  logic               p6_valid;
  logic               p6_pair;
  logic               p6_first;
  logic signed [13:0] p6_e0;
  logic signed [13:0] p6_e1;

  power_loops u_power_loops (
    .clk          (core_clk_m),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .agc_enable   (agc_enable),
    .rf_manual    (rf_manual),
    .agc_config   (agc_config),
    .agc_target   (agc_target),
    .rf_config    (rf_config),
    .p1_valid     (p1_valid),
    .p1_pair      (p1_pair),
    .p1_first     (p1_first),
    .p1_s0        (p1_s0),
    .p1_s1        (p1_s1),
    .p6_valid     (p6_valid),
    .p6_pair      (p6_pair),
    .p6_first     (p6_first),
    .p6_e0        (p6_e0),
    .p6_e1        (p6_e1),
    .channel_gain (channel_gain_code),
    .channel_power(channel_power),
    .rf_gain_code (rf_gain_code)
  );

  // P2, P3 channel gain
  logic               p3_valid;
  logic               p3_pair;
  logic               p3_first;
  logic signed [13:0] p3_s0;
  logic signed [13:0] p3_s1;

  channel_gain u_channel_gain (
    .clk     (core_clk_m),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .p1_valid(p1_valid),
    .p1_pair (p1_pair),
    .p1_first(p1_first),
    .p1_s0   (p1_s0),
    .p1_s1   (p1_s1),
    .gain    (channel_gain_code),
    .p3_valid(p3_valid),
    .p3_pair (p3_pair),
    .p3_first(p3_first),
    .p3_s0   (p3_s0),
    .p3_s1   (p3_s1)
  );

  // P4, P5 tilt
  logic               p5_valid;
  logic               p5_pair;
  logic               p5_first;
  logic signed [13:0] p5_s0;
  logic signed [13:0] p5_s1;

  tilt_equalizer u_tilt_equalizer (
    .clk     (core_clk_m),
    .rst_n   (core_rst_sync_n),
    .scan_en (scan_en),
    .p3_valid(p3_valid),
    .p3_pair (p3_pair),
    .p3_first(p3_first),
    .p3_s0   (p3_s0),
    .p3_s1   (p3_s1),
    .tilt    (tilt[11:0]),
    .p5_valid(p5_valid),
    .p5_pair (p5_pair),
    .p5_first(p5_first),
    .p5_s0   (p5_s0),
    .p5_s1   (p5_s1)
  );

  // swept spectrum monitor
  logic        spectrum_read_request;
  logic        spectrum_read_ack;
  logic [31:0] spectrum_read_data;
  logic [15:0] sweep_count;
  logic        active_table;
  logic        assigned [CANCELLERS];
  logic        assign_strobe [CANCELLERS];
  logic [23:0] start_freq [CANCELLERS];
  logic [7:0]  peak_bin [CANCELLERS];

  spectrum_monitor u_spectrum_monitor (
    .clk             (core_clk_m),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .enable          (monitor_enable),
    .hold_swap       (hold_swap),
    .average_exponent(monitor_config[1:0]),
    .threshold       (monitor_config[31:8]),
    .y_valid         (p5_valid),
    .y_first         (p5_first),
    .y0              (p5_s0),
    .y1              (p5_s1),
    .read_request    (spectrum_read_request),
    .read_bin        (table_read_bin),
    .read_ack        (spectrum_read_ack),
    .read_data       (spectrum_read_data),
    .sweep_count     (sweep_count),
    .active_table    (active_table),
    .assigned        (assigned),
    .assign_strobe   (assign_strobe),
    .start_freq      (start_freq),
    .peak_bin        (peak_bin)
  );

  // cw cancellers
  logic signed [13:0] regen0 [CANCELLERS];
  logic signed [13:0] regen1 [CANCELLERS];
  logic [31:0]        canceller_freq [3];
  logic [31:0]        canceller_weight [3];
  logic [31:0]        canceller_status [3];

  for (genvar index = 0; index < 3; index++) begin : g_canceller

    if (index < CANCELLERS) begin : g_used

      logic [23:0] freq_word;
      logic [15:0] weight_i;
      logic [15:0] weight_q;

      cw_canceller u_cw_canceller (
        .clk          (core_clk_m),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .enable       (canceller_enable & assigned[index]),
        .assign_strobe(assign_strobe[index]),
        .start_freq   (start_freq[index]),
        .step_shift   (cancel_config[3:0]),
        .freq_shift   (cancel_config[7:4]),
        .p1_valid     (p1_valid),
        .p1_first     (p1_first),
        .p6_valid     (p6_valid),
        .p6_e0        (p6_e0),
        .p6_e1        (p6_e1),
        .regen0       (regen0[index]),
        .regen1       (regen1[index]),
        .freq_word    (freq_word),
        .weight_i     (weight_i),
        .weight_q     (weight_q)
      );

      assign canceller_freq[index] = {8'd0, freq_word};
      assign canceller_weight[index] = {weight_i, weight_q};
      assign canceller_status[index] = {16'd0, peak_bin[index], 7'd0, assigned[index]};

    end else begin : g_unused

      assign canceller_freq[index] = 32'd0;
      assign canceller_weight[index] = 32'd0;
      assign canceller_status[index] = 32'd0;

    end

  end

  // P6, P7 output
  output_combiner u_output_combiner (
    .clk      (core_clk_m),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .p5_valid (p5_valid),
    .p5_pair  (p5_pair),
    .p5_first (p5_first),
    .p5_s0    (p5_s0),
    .p5_s1    (p5_s1),
    .regen0   (regen0),
    .regen1   (regen1),
    .p6_valid (p6_valid),
    .p6_pair  (p6_pair),
    .p6_first (p6_first),
    .p6_e0    (p6_e0),
    .p6_e1    (p6_e1),
    .out_data0(out_data0),
    .out_data1(out_data1),
    .out_valid(out_valid)
  );

  // APB bridge and register file
  logic        access_request;
  logic        access_write;
  logic [12:2] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        access_error;

  apb_bridge u_apb_bridge (
    .pclk             (pclk_m),
    .p_rst_n          (p_rst_sync_n),
    .p_core_in_reset  (p_core_in_reset),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .clk              (core_clk_m),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .p_reset_core     (p_reset_core),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .access_error     (access_error)
  );

  logic [31:0] status_word;
  logic [31:0] error_events;
  logic [31:0] rf_status;
  logic [31:0] monitor_status;
  logic [31:0] channel_gain_word [4];

  assign status_word = {resync_count, 4'd0, lane_overflow, lanes_present, 3'd0, aligned};
  assign error_events = {24'd0, overflow_error, 2'd0, window_closed, alignment_error};
  assign rf_status = {24'd0, rf_gain_code};
  assign monitor_status = {15'd0, active_table, sweep_count};

  for (genvar channel = 0; channel < 4; channel++) begin : g_gain_word
    assign channel_gain_word[channel] = {20'd0, channel_gain_code[channel]};
  end

  register_file u_register_file (
    .clk                   (core_clk_m),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .access_request        (access_request),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_done           (access_done),
    .access_read_data      (access_read_data),
    .access_error          (access_error),
    .spectrum_read_request (spectrum_read_request),
    .table_read_bin        (table_read_bin),
    .spectrum_read_ack     (spectrum_read_ack),
    .spectrum_read_data    (spectrum_read_data),
    .histogram_read_request(histogram_read_request),
    .histogram_read_ack    (histogram_read_ack),
    .histogram_read_data   (histogram_read_data),
    .control               (control),
    .agc_config            (agc_config),
    .agc_target            (agc_target),
    .rf_config             (rf_config),
    .tilt                  (tilt),
    .cancel_config         (cancel_config),
    .monitor_config        (monitor_config),
    .resync_pulse          (resync_pulse),
    .histogram_clear_pulse (histogram_clear_pulse),
    .status                (status_word),
    .error_events          (error_events),
    .rf_status             (rf_status),
    .monitor_status        (monitor_status),
    .channel_gain          (channel_gain_word),
    .channel_power         (channel_power),
    .histogram_busy        (histogram_busy),
    .canceller_freq        (canceller_freq),
    .canceller_weight      (canceller_weight),
    .canceller_status      (canceller_status)
  );

  // release to output: pair 0 leaves at R+7, pair 1 at R+8
  // The history clears with the pipeline, so a reset in mid-traffic never compares against releases it discarded.
  logic [6:0] release_history;

  always_ff @(posedge core_clk_m or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      release_history <= '0;
    end else begin
      release_history <= {release_history[5:0], rel_valid};
    end
  end

  // The check starts at the first reset, because a reset synchronizer that starts at 1 lets it see registers that
  // no reset has set yet.
  logic checks_on = 1'b0;

  always_ff @(negedge core_rst_sync_n) checks_on <= 1'b1;

  release_to_output : assert property (@(posedge core_clk_m) disable iff (!core_rst_sync_n || !checks_on)
                                       out_valid == release_history[6]);

endmodule
