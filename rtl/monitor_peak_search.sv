module monitor_peak_search
  import polonaise_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [23:0] threshold,
  output logic        table_request,
  output logic [7:0]  table_bin,
  input  logic        table_grant,
  input  logic        table_valid,
  input  logic [9:0]  table_data,
  output logic        assigned [CANCELLERS],
  output logic        assign_strobe [CANCELLERS],
  output logic [23:0] start_freq [CANCELLERS],
  output logic [7:0]  peak_bin [CANCELLERS]
);

  // each pick excludes at most two other local maxima, so the 3n - 2
  // strongest candidates are enough for n cancellers
  localparam int CANDIDATES = 3 * CANCELLERS - 2;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    DRAIN,
    WALK,
    APPLY,
    CONVERT,
    FINISH
  } state_t;

  state_t      state;
  logic [8:0]  issue_count;
  logic [8:0]  return_count;
  logic        flushed;
  logic [9:0]  limit;

  // read issue
  assign table_request = (state == SCAN) & ~issue_count[8];
  assign table_bin = issue_count[7:0];

  // window of three bins
  // bins outside the table read as zero, and a plateau is reported at its
  // lowest bin because only the left compare is strict
  logic        step;
  logic        flush;
  logic [9:0]  right_power;
  logic [9:0]  left_power;
  logic [9:0]  middle_power;
  logic [7:0]  middle_bin;
  logic        middle_valid;

  assign flush = (state == SCAN) & return_count[8] & ~flushed;
  assign step = table_valid | flush;
  assign right_power = table_valid ? table_data : 10'd0;

  logic        found;
  logic [9:0]  found_power;
  logic [7:0]  found_bin;
  logic [5:0]  found_gap;
  logic        found_up;
  logic [CANCELLERS-1:0] found_near;
  logic [CANCELLERS-1:0] found_above;
  logic [CANCELLERS-1:0] found_below;
  logic        right_larger;
  logic [5:0]  right_gap;
  logic [5:0]  left_gap;

  function automatic logic [5:0] clamp_gap(input logic [9:0] gap);
    clamp_gap = (gap > 10'd63) ? 6'd63 : gap[5:0];
  endfunction

  assign right_larger = right_power > left_power;
  assign right_gap = clamp_gap(middle_power - right_power);
  assign left_gap = clamp_gap(middle_power - left_power);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_power <= '0;
      middle_power <= '0;
      middle_bin <= '0;
      middle_valid <= 1'b0;
      found <= 1'b0;
      found_power <= '0;
      found_near <= '0;
      found_above <= '0;
      found_below <= '0;
      found_bin <= '0;
      found_gap <= '0;
      found_up <= 1'b0;
    end else if (start & (state == IDLE)) begin
      left_power <= '0;
      middle_power <= '0;
      middle_valid <= 1'b0;
      found <= 1'b0;
    end else if (step) begin
      found <= middle_valid & (middle_power > limit) & (middle_power > left_power) & (middle_power >= right_power);
      found_power <= middle_power;
      found_bin <= middle_bin;
      found_up <= right_larger;
      found_gap <= right_larger ? right_gap : left_gap;
      // peak_bin only changes in APPLY, never in a cycle with a step
      for (int k = 0; k < CANCELLERS; k++) begin
        found_near[k] <= near(middle_bin, peak_bin[k]);
        found_above[k] <= bin_difference(middle_bin, peak_bin[k]) == 9'd3;
        found_below[k] <= bin_difference(middle_bin, peak_bin[k]) == 9'h1FD;
      end
      left_power <= middle_power;
      middle_power <= right_power;
      middle_bin <= return_count[7:0];
      middle_valid <= table_valid;
    end else begin
      found <= 1'b0;
    end
  end

  // zone of each assigned canceller
  logic [CANCELLERS-1:0] zone_hit;
  logic [CANCELLERS-1:0] kept;

  function automatic logic [8:0] bin_difference(input logic [7:0] a, input logic [7:0] b);
    bin_difference = {1'b0, a} - {1'b0, b};
  endfunction

  function automatic logic near(input logic [7:0] a, input logic [7:0] b);
    near = ($signed(bin_difference(a, b)) <= 9'sd3) & ($signed(bin_difference(a, b)) >= -9'sd3);
  endfunction

  // Peaks exactly three bins apart whose interpolations point away from each other are two tones when their start
  // words lie 3.75 bins or more apart. A tone at a half bin peaks in either neighbour, so tones four bins apart can
  // peak three bins apart. The partner entry of the other peak is one more than the largest code gap at which this
  // peak's start word is that far out.
  function automatic logic apart_by(input logic above, input logic below, input logic [5:0] this_gap,
                                    input logic this_up, input logic other_up, input logic [5:0] other_partner);
    apart_by = (this_gap < other_partner) & ((above & this_up & ~other_up) | (below & ~this_up & other_up));
  endfunction

  function automatic logic apart(input logic [7:0] this_bin, input logic [5:0] this_gap, input logic this_up,
                                 input logic [7:0] other_bin, input logic other_up, input logic [5:0] other_partner);
    apart = apart_by(bin_difference(this_bin, other_bin) == 9'd3, bin_difference(this_bin, other_bin) == 9'h1FD,
                     this_gap, this_up, other_up, other_partner);
  endfunction

  logic       peak_up [CANCELLERS];
  logic [5:0] peak_partner [CANCELLERS];

  always_comb begin
    for (int k = 0; k < CANCELLERS; k++) begin
      zone_hit[k] = assigned[k] & found_near[k]
                  & ~apart_by(found_above[k], found_below[k], found_gap, found_up, peak_up[k], peak_partner[k]);
    end
  end

  // candidates, strongest first, lower bin first on equal power
  logic        candidate_valid [CANDIDATES];
  logic [9:0]  candidate_power [CANDIDATES];
  logic [7:0]  candidate_bin [CANDIDATES];
  logic [5:0]  candidate_gap [CANDIDATES];
  logic        candidate_up [CANDIDATES];
  logic        candidate_stays [CANDIDATES];
  logic        insert;

  assign insert = found & ~(|zone_hit);

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      candidate_stays[i] = candidate_valid[i] & (candidate_power[i] >= found_power);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        candidate_valid[i] <= 1'b0;
        candidate_power[i] <= '0;
        candidate_bin[i] <= '0;
        candidate_gap[i] <= '0;
        candidate_up[i] <= 1'b0;
      end
    end else if (start & (state == IDLE)) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        candidate_valid[i] <= 1'b0;
      end
    end else if (insert) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        if (candidate_stays[i]) begin
          candidate_valid[i] <= candidate_valid[i];
        end else if (i == 0 || candidate_stays[(i == 0) ? 0 : i - 1]) begin
          candidate_valid[i] <= 1'b1;
          candidate_power[i] <= found_power;
          candidate_bin[i] <= found_bin;
          candidate_gap[i] <= found_gap;
          candidate_up[i] <= found_up;
        end else begin
          candidate_valid[i] <= candidate_valid[(i == 0) ? 0 : i - 1];
          candidate_power[i] <= candidate_power[(i == 0) ? 0 : i - 1];
          candidate_bin[i] <= candidate_bin[(i == 0) ? 0 : i - 1];
          candidate_gap[i] <= candidate_gap[(i == 0) ? 0 : i - 1];
          candidate_up[i] <= candidate_up[(i == 0) ? 0 : i - 1];
        end
      end
    end
  end

  // walk over the candidates
  logic [3:0]            walk_index;
  logic                  walk_done;
  logic                  entry_valid;
  logic [7:0]            entry_bin;
  logic [5:0]            entry_gap;
  logic                  entry_up;
  logic                  picked [CANDIDATES];
  logic [CANDIDATES-1:0] excluded;
  logic                  conflict;
  logic [CANCELLERS-1:0] taken;
  logic [CANCELLERS-1:0] free;
  logic [1:0]            first_free;

  assign walk_done = walk_index >= 4'(CANDIDATES);

  always_comb begin
    entry_valid = 1'b0;
    entry_bin = '0;
    entry_gap = '0;
    entry_up = 1'b0;
    conflict = 1'b0;
    for (int i = 0; i < CANDIDATES; i++) begin
      if (walk_index == 4'(i)) begin
        entry_valid = candidate_valid[i];
        entry_bin = candidate_bin[i];
        entry_gap = candidate_gap[i];
        entry_up = candidate_up[i];
        conflict = excluded[i];
      end
    end
  end

  always_comb begin
    free = ~kept & ~taken;
    first_free = '0;
    for (int k = CANCELLERS - 1; k >= 0; k--) begin
      if (free[k]) begin
        first_free = 2'(k);
      end
    end
  end

  // threshold code, normalized serially before the scan
  logic [25:0] threshold_shift;
  logic [4:0]  threshold_lead;

  // interpolation from the code gap to the larger neighbour
  logic [5:0]  target_gap;
  logic [7:0]  target_bin;
  logic        target_up;
  logic [1:0]  target;
  logic [6:0]  offset;
  logic [5:0]  partner;
  logic [23:0] base_word;
  logic [23:0] offset_word;

  monitor_offset_table u_offset_table (
    .gap   (target_gap),
    .offset(offset)
  );

  monitor_partner_table u_partner_table (
    .gap    (target_gap),
    .partner(partner)
  );

  assign base_word = {1'b0, target_bin, 15'd0};
  assign offset_word = {9'd0, offset, 8'd0};

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      issue_count <= '0;
      return_count <= '0;
      flushed <= 1'b0;
      limit <= '0;
      threshold_shift <= '0;
      threshold_lead <= '0;
      kept <= '0;
      taken <= '0;
      walk_index <= '0;
      excluded <= '0;
      target_gap <= '0;
      target_bin <= '0;
      target_up <= 1'b0;
      target <= '0;
      for (int i = 0; i < CANDIDATES; i++) begin
        picked[i] <= 1'b0;
      end
      for (int k = 0; k < CANCELLERS; k++) begin
        assigned[k] <= 1'b0;
        assign_strobe[k] <= 1'b0;
        start_freq[k] <= '0;
        peak_bin[k] <= '0;
        peak_up[k] <= 1'b0;
        peak_partner[k] <= '0;
      end
    end else begin
      for (int k = 0; k < CANCELLERS; k++) begin
        assign_strobe[k] <= 1'b0;
      end

      if (found) begin
        kept <= kept | zone_hit;
      end

      if (table_grant) begin
        issue_count <= issue_count + 9'd1;
      end

      if (table_valid) begin
        return_count <= return_count + 9'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= CONVERT;
            issue_count <= '0;
            return_count <= '0;
            flushed <= 1'b0;
            threshold_shift <= {threshold, 2'd0};
            threshold_lead <= 5'd25;
            kept <= '0;
            taken <= '0;
            walk_index <= '0;
            excluded <= '0;
            for (int i = 0; i < CANDIDATES; i++) begin
              picked[i] <= 1'b0;
            end
          end
        end

        SCAN: begin
          if (flush) begin
            flushed <= 1'b1;
            state <= DRAIN;
          end
        end

        DRAIN: begin
          state <= WALK;
        end

        WALK: begin
          if (walk_done) begin
            state <= FINISH;
          end else if (entry_valid & ~conflict & (|free)) begin
            for (int i = 0; i < CANDIDATES; i++) begin
              if (walk_index == 4'(i)) begin
                picked[i] <= 1'b1;
              end
            end
            target <= first_free;
            target_bin <= entry_bin;
            target_up <= entry_up;
            target_gap <= entry_gap;
            state <= APPLY;
          end else begin
            walk_index <= walk_index + 4'd1;
          end
        end

        CONVERT: begin
          if (threshold_shift[25] | (threshold_lead == 5'd0)) begin
            state <= SCAN;
            limit <= threshold_shift[25] ? {threshold_lead, threshold_shift[24:20]} : 10'd0;
          end else begin
            threshold_shift <= threshold_shift << 1;
            threshold_lead <= threshold_lead - 5'd1;
          end
        end

        APPLY: begin
          for (int k = 0; k < CANCELLERS; k++) begin
            if (target == 2'(k)) begin
              assigned[k] <= 1'b1;
              assign_strobe[k] <= 1'b1;
              peak_bin[k] <= target_bin;
              peak_up[k] <= target_up;
              peak_partner[k] <= partner;
              start_freq[k] <= target_up ? (base_word + offset_word) : (base_word - offset_word);
            end
          end
          taken <= taken | (CANCELLERS'(1) << target);

          // The zone of the pick is marked here from the target registers, so the walk reads one bit per entry
          // instead of comparing it with every picked candidate. The list no longer changes after DRAIN.
          for (int i = 0; i < CANDIDATES; i++) begin
            if (near(candidate_bin[i], target_bin)
                & ~apart(candidate_bin[i], candidate_gap[i], candidate_up[i], target_bin, target_up, partner)) begin
              excluded[i] <= 1'b1;
            end
          end

          walk_index <= walk_index + 4'd1;
          state <= WALK;
        end

        FINISH: begin
          for (int k = 0; k < CANCELLERS; k++) begin
            if (~kept[k] & ~taken[k]) begin
              assigned[k] <= 1'b0;
            end
          end
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // registered zone terms against their source
  // The checks start at the first reset, because a register that no reset has set yet can hold anything.
  logic checks_on = 1'b0;

  always_ff @(negedge rst_n) checks_on <= 1'b1;

  logic [5:0]            candidate_partner [CANDIDATES];
  logic [CANDIDATES-1:0] picked_zone;

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_candidate_partner
    monitor_partner_table u_partner_table (
      .gap    (candidate_gap[i]),
      .partner(candidate_partner[i])
    );
  end

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      picked_zone[j] = 1'b0;
      for (int i = 0; i < CANDIDATES; i++) begin
        if (picked[i] & near(candidate_bin[i], candidate_bin[j])
            & ~apart(candidate_bin[j], candidate_gap[j], candidate_up[j], candidate_bin[i], candidate_up[i],
                     candidate_partner[i])) begin
          picked_zone[j] = 1'b1;
        end
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  excluded_matches : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                                      (state == WALK) |-> excluded == picked_zone);

  for (genvar k = 0; k < CANCELLERS; k++) begin : g_zone_check
    found_zone_matches : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
        found |-> found_near[k] == near(found_bin, peak_bin[k])
                  && found_above[k] == (bin_difference(found_bin, peak_bin[k]) == 9'd3)
                  && found_below[k] == (bin_difference(found_bin, peak_bin[k]) == 9'h1FD));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
