module lane_aligner
  import polonaise_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [POINTER_BITS-1:0]       wr_ptr_gray [LANES],
  input  logic [SAMPLE_BITS:0]          storage_word [LANES][BUFFER_DEPTH],
  input  logic [LANES-1:0]              overflow,
  input  logic [LANES-1:0]              lane_in_reset_core,
  input  logic                          resync_request,
  output logic [POINTER_BITS-1:0]       rd_ptr_gray [LANES],
  output logic                          rel_valid,
  output logic                          rel_pair,
  output logic                          rel_first,
  output logic                          rel_marker,
  output logic signed [SAMPLE_BITS-1:0] rel_sample0,
  output logic signed [SAMPLE_BITS-1:0] rel_sample1,
  output logic                          aligned,
  output logic [LANES-1:0]              lanes_present,
  output logic [LANES-1:0]              lane_overflow,
  output logic [15:0]                   resync_count,
  output logic                          alignment_error,
  output logic                          window_closed,
  output logic [LANES-1:0]              overflow_error
);

  typedef enum logic [1:0] {
    FLUSH,
    HUNT,
    RELEASE
  } mode_t;

  localparam logic [POINTER_BITS-1:0] WINDOW_FILL = POINTER_BITS'(9);
  localparam logic [POINTER_BITS-1:0] DEPTH = POINTER_BITS'(BUFFER_DEPTH);

  mode_t                   mode;
  logic [POINTER_BITS-1:0] wr_sync [LANES];
  logic [POINTER_BITS-1:0] wr_bin [LANES];
  logic [POINTER_BITS-1:0] rd_bin [LANES];
  logic [POINTER_BITS-1:0] fill [LANES];
  logic [SAMPLE_BITS:0]    head [LANES];
  logic [LANES-1:0]        has_word;
  logic [LANES-1:0]        head_marker;
  logic [LANES-1:0]        too_full;
  logic [LANES-1:0]        window_full;
  logic [LANES-1:0]        overflow_sync;
  logic [LANES-1:0]        overflow_seen;
  logic [LANES-1:0]        advance;
  logic                    all_present;
  logic                    release_free;
  logic                    group_ready;
  logic                    group_consistent;
  logic                    release_group;
  logic                    hunt_done;
  logic                    hunt_complete;
  logic                    hunt_counted;
  logic                    window_close;
  logic                    any_overflow;
  logic                    first_pending;
  logic [SAMPLE_BITS-1:0]  pending_sample2;
  logic [SAMPLE_BITS-1:0]  pending_sample3;

  // per-lane pointers and head words
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [POINTER_BITS-1:0] wr_decoded;
    logic [POINTER_BITS-1:0] rd_next;

    for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_wr_sync
      sync_2ff u_wr_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (wr_ptr_gray[lane][bit_index]),
        .q    (wr_sync[lane][bit_index])
      );
    end

    sync_2ff u_overflow_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (overflow[lane]),
      .q    (overflow_sync[lane])
    );

    always_comb begin
      for (int b = 0; b < POINTER_BITS; b++) begin
        wr_decoded[b] = ^(wr_sync[lane] >> b);
      end
    end

    // The decoded write pointer is registered once more so that a lane reset,
    // synchronized by two flops, is always seen no later than the pointer jump.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_bin[lane] <= '0;
      end else if (lane_in_reset_core[lane]) begin
        wr_bin[lane] <= '0;
      end else begin
        wr_bin[lane] <= wr_decoded;
      end
    end

    assign fill[lane] = wr_bin[lane] - rd_bin[lane];
    assign has_word[lane] = (fill[lane] != '0) && !lane_in_reset_core[lane];
    assign too_full[lane] = (fill[lane] > DEPTH) && !lane_in_reset_core[lane];
    assign window_full[lane] = (fill[lane] >= WINDOW_FILL);
    assign head[lane] = storage_word[lane][rd_bin[lane][POINTER_BITS-2:0]];
    assign head_marker[lane] = has_word[lane] && head[lane][SAMPLE_BITS];

    // read pointer
    assign rd_next = rd_bin[lane] + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_bin[lane]      <= '0;
        rd_ptr_gray[lane] <= '0;
      end else if (lane_in_reset_core[lane]) begin
        rd_bin[lane]      <= '0;
        rd_ptr_gray[lane] <= '0;
      end else if (advance[lane]) begin
        rd_bin[lane]      <= rd_next;
        rd_ptr_gray[lane] <= rd_next ^ (rd_next >> 1);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        overflow_seen[lane] <= 1'b0;
      end else begin
        overflow_seen[lane] <= overflow_sync[lane];
      end
    end

    assign overflow_error[lane] = too_full[lane] || (overflow_sync[lane] && !overflow_seen[lane] && !lane_in_reset_core[lane]);
  end

  // group decisions
  assign all_present = (lane_in_reset_core == '0);
  assign any_overflow = |overflow_error;
  assign release_free = !(rel_valid && !rel_pair);
  assign group_ready = (has_word == '1) && release_free;
  assign group_consistent = (head_marker == '1) || (head_marker == '0);
  assign hunt_done = (head_marker == '1);
  assign window_close = |(head_marker & window_full) && !hunt_done;

  assign release_group = (mode == RELEASE) && all_present && !resync_request && !any_overflow && group_ready && group_consistent;
  assign alignment_error = (mode == RELEASE) && all_present && !resync_request && !any_overflow && group_ready && !group_consistent;
  assign window_closed = (mode == HUNT) && all_present && window_close;

  // Lanes without a marker at their head discard while hunting, and every lane
  // discards while another is absent so that no buffer fills up. A closing window
  // drops the held markers as well.
  always_comb begin
    advance = '0;
    case (mode)
      FLUSH: begin
        advance = has_word;
      end
      HUNT: begin
        if (!all_present) begin
          advance = has_word;
        end else if (window_close) begin
          advance = has_word;
        end else if (!hunt_done) begin
          advance = has_word & ~head_marker;
        end
      end
      default: begin
        if (release_group) begin
          advance = '1;
        end
      end
    endcase
  end

  // mode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= FLUSH;
    end else if (!all_present) begin
      mode <= FLUSH;
    end else begin
      case (mode)
        FLUSH: begin
          mode <= HUNT;
        end
        HUNT: begin
          if (hunt_complete) begin
            mode <= RELEASE;
          end
        end
        default: begin
          if (resync_request || any_overflow || alignment_error) begin
            mode <= HUNT;
          end
        end
      endcase
    end
  end

  assign hunt_complete = (mode == HUNT) && all_present && hunt_done && !any_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (hunt_complete) begin
      first_pending <= 1'b1;
    end else if (release_group) begin
      first_pending <= 1'b0;
    end
  end

  // counted a cycle late to keep the counter off the decision path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunt_counted <= 1'b0;
      resync_count <= '0;
    end else begin
      hunt_counted <= hunt_complete;
      if (hunt_counted) begin
        resync_count <= resync_count + 16'd1;
      end
    end
  end

  // release register, pair 0 then pair 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid       <= 1'b0;
      rel_pair        <= 1'b0;
      rel_first       <= 1'b0;
      rel_marker      <= 1'b0;
      rel_sample0     <= '0;
      rel_sample1     <= '0;
      pending_sample2 <= '0;
      pending_sample3 <= '0;
    end else if (release_group) begin
      rel_valid       <= 1'b1;
      rel_pair        <= 1'b0;
      rel_first       <= first_pending;
      rel_marker      <= head_marker[0];
      rel_sample0     <= head[0][SAMPLE_BITS-1:0];
      rel_sample1     <= head[1][SAMPLE_BITS-1:0];
      pending_sample2 <= head[2][SAMPLE_BITS-1:0];
      pending_sample3 <= head[3][SAMPLE_BITS-1:0];
    end else if (rel_valid && !rel_pair) begin
      rel_pair        <= 1'b1;
      rel_first       <= 1'b0;
      rel_sample0     <= pending_sample2;
      rel_sample1     <= pending_sample3;
    end else begin
      rel_valid       <= 1'b0;
      rel_pair        <= 1'b0;
      rel_marker      <= 1'b0;
    end
  end

  // status
  assign aligned = (mode == RELEASE);
  assign lanes_present = ~lane_in_reset_core;
  assign lane_overflow = overflow_sync;

  logic unused;
  assign unused = scan_en;

endmodule
