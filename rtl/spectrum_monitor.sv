module spectrum_monitor
  import polonaise_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               hold_swap,
  input  logic [1:0]         average_exponent,
  input  logic [23:0]        threshold,
  input  logic               y_valid,
  input  logic               y_first,
  input  logic signed [13:0] y0,
  input  logic signed [13:0] y1,
  input  logic               read_request,
  input  logic [7:0]         read_bin,
  output logic               read_ack,
  output logic [31:0]        read_data,
  output logic [15:0]        sweep_count,
  output logic               active_table,
  output logic               assigned [CANCELLERS],
  output logic               assign_strobe [CANCELLERS],
  output logic [23:0]        start_freq [CANCELLERS],
  output logic [7:0]         peak_bin [CANCELLERS]
);

  // sweep position
  logic       held;
  logic [7:0] bin;
  logic [2:0] dwell_count;
  logic [7:0] pair_count;
  logic [8:0] phase;
  logic [1:0] sweep_exponent;
  logic       accept;
  logic [7:0] pair_index;
  logic [8:0] pair_phase0;
  logic [8:0] pair_phase1;
  logic       pair_last;
  logic [2:0] dwell_limit;
  logic       bin_done;
  logic       hold_enter;

  assign accept = enable & y_valid & ~held;
  assign pair_index = y_first ? 8'd0 : pair_count;
  assign pair_phase0 = y_first ? 9'd0 : phase;
  assign pair_phase1 = pair_phase0 + {1'b0, bin};
  assign pair_last = pair_index == 8'd255;
  assign dwell_limit = (3'd1 << sweep_exponent) - 3'd1;
  assign bin_done = dwell_count == dwell_limit;

  // the NCO restarts at phase zero with every dwell, so a dwell does not
  // depend on how many pairs came before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
      dwell_count <= '0;
      pair_count <= '0;
      phase <= '0;
      sweep_exponent <= '0;
    end else if (hold_enter) begin
      bin <= '0;
      dwell_count <= '0;
      pair_count <= '0;
      phase <= '0;
    end else if (~enable | held) begin
      pair_count <= '0;
      phase <= '0;
    end else if (accept) begin
      pair_count <= pair_index + 8'd1;
      phase <= pair_last ? 9'd0 : pair_phase0 + {bin, 1'b0};
      if ((pair_index == 8'd0) & (bin == 8'd0) & (dwell_count == 3'd0)) begin
        sweep_exponent <= average_exponent;
      end
      if (pair_last & bin_done) begin
        dwell_count <= '0;
        bin <= bin + 8'd1;
      end else if (pair_last) begin
        dwell_count <= dwell_count + 3'd1;
      end
    end
  end

  // dwell result tags
  // taken with the last pair and stable for at least 256 cycles, against the
  // 75 cycles until the code is written
  logic [7:0] result_bin;
  logic       result_first;
  logic       result_last;
  logic [1:0] result_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_bin <= '0;
      result_first <= 1'b0;
      result_last <= 1'b0;
      result_exponent <= '0;
    end else if (accept & pair_last) begin
      result_bin <= bin;
      result_first <= dwell_count == 3'd0;
      result_last <= bin_done;
      result_exponent <= sweep_exponent;
    end
  end

  // M1 pair register, samples rounded to 9 bits
  logic               m1_valid;
  logic               m1_first;
  logic               m1_last;
  logic [7:0]         m1_index;
  logic [8:0]         m1_phase0;
  logic [8:0]         m1_phase1;
  logic signed [8:0]  m1_y0;
  logic signed [8:0]  m1_y1;
  logic signed [9:0]  rounded0;
  logic signed [9:0]  rounded1;

  logic               unused_sample_bits;

  assign rounded0 = 10'($signed(y0[13:5])) + 10'(y0[4]);
  assign rounded1 = 10'($signed(y1[13:5])) + 10'(y1[4]);
  assign unused_sample_bits = ^{y0[3:0], y1[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_first <= 1'b0;
      m1_last <= 1'b0;
      m1_index <= '0;
      m1_phase0 <= '0;
      m1_phase1 <= '0;
      m1_y0 <= '0;
      m1_y1 <= '0;
    end else begin
      m1_valid <= accept;
      m1_first <= pair_index == 8'd0;
      m1_last <= pair_last;
      m1_index <= pair_index;
      m1_phase0 <= pair_phase0;
      m1_phase1 <= pair_phase1;
      m1_y0 <= (rounded0 == 10'sd256) ? 9'sd255 : rounded0[8:0];
      m1_y1 <= (rounded1 == 10'sd256) ? 9'sd255 : rounded1[8:0];
    end
  end

  // window, mixer, integrator, power and its code
  logic       average_valid;
  logic [9:0] average_code;

  monitor_dwell u_monitor_dwell (
    .clk        (clk),
    .rst_n      (rst_n),
    .pair_valid (m1_valid),
    .pair_first (m1_first),
    .pair_last  (m1_last),
    .pair_index (m1_index),
    .phase0     (m1_phase0),
    .phase1     (m1_phase1),
    .y0         (m1_y0),
    .y1         (m1_y1),
    .bin_first  (result_first),
    .bin_last   (result_last),
    .exponent   (result_exponent),
    .code_valid (average_valid),
    .code       (average_code)
  );

  // swap
  // a held swap stops the sweep and drops the dwell already started on the
  // next one, because its writes would go to the table still waiting to swap
  logic final_write;
  logic swap_pending;
  logic swap;
  logic search_start;

  assign final_write = average_valid & (result_bin == 8'd255);
  assign swap = (final_write | swap_pending) & ~hold_swap;
  assign hold_enter = final_write & hold_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_table <= 1'b0;
      sweep_count <= '0;
      swap_pending <= 1'b0;
      held <= 1'b0;
      search_start <= 1'b0;
    end else begin
      search_start <= swap;
      if (swap) begin
        active_table <= ~active_table;
        sweep_count <= sweep_count + 16'd1;
        swap_pending <= 1'b0;
        held <= 1'b0;
      end else if (hold_enter) begin
        swap_pending <= 1'b1;
        held <= 1'b1;
      end
    end
  end

  // table port arbitration, table reads ahead of the peak search
  logic       search_request;
  logic [7:0] search_bin;
  logic       search_grant;
  logic       completed_table;

  assign completed_table = ~active_table;
  assign search_grant = search_request & ~read_request;

  logic        ram_enable [2];
  logic        ram_write [2];
  logic [7:0]  ram_address [2];
  logic [9:0]  ram_write_data;
  logic [31:0] ram_read_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        ram_enable[i] <= 1'b0;
        ram_write[i] <= 1'b0;
        ram_address[i] <= '0;
      end
      ram_write_data <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (average_valid & (active_table == 1'(i))) begin
          ram_enable[i] <= 1'b1;
          ram_write[i] <= 1'b1;
          ram_address[i] <= result_bin;
        end else if (read_request & (completed_table == 1'(i))) begin
          ram_enable[i] <= 1'b1;
          ram_write[i] <= 1'b0;
          ram_address[i] <= read_bin;
        end else if (search_grant & (completed_table == 1'(i))) begin
          ram_enable[i] <= 1'b1;
          ram_write[i] <= 1'b0;
          ram_address[i] <= search_bin;
        end else begin
          ram_enable[i] <= 1'b0;
          ram_write[i] <= 1'b0;
        end
      end
      if (average_valid) begin
        ram_write_data <= average_code;
      end
    end
  end

  spectrum_ram u_spectrum_ram0 (
    .clk       (clk),
    .enable    (ram_enable[0]),
    .write     (ram_write[0]),
    .address   (ram_address[0]),
    .write_data({22'd0, ram_write_data}),
    .read_data (ram_read_data[0])
  );

  spectrum_ram u_spectrum_ram1 (
    .clk       (clk),
    .enable    (ram_enable[1]),
    .write     (ram_write[1]),
    .address   (ram_address[1]),
    .write_data({22'd0, ram_write_data}),
    .read_data (ram_read_data[1])
  );

  // read tags, entry s is the read issued s + 1 cycles ago
  logic read_apb [3];
  logic read_search [3];
  logic read_table [3];
  logic capture_enable [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        read_apb[s] <= 1'b0;
        read_search[s] <= 1'b0;
        read_table[s] <= 1'b0;
      end
      capture_enable[0] <= 1'b0;
      capture_enable[1] <= 1'b0;
    end else begin
      read_apb[0] <= read_request;
      read_search[0] <= search_grant;
      read_table[0] <= completed_table;
      for (int s = 1; s < 3; s++) begin
        read_apb[s] <= read_apb[s - 1];
        read_search[s] <= read_search[s - 1];
        read_table[s] <= read_table[s - 1];
      end
      capture_enable[0] <= (read_apb[0] | read_search[0]) & ~read_table[0];
      capture_enable[1] <= (read_apb[0] | read_search[0]) & read_table[0];
    end
  end

  // DOUT capture, one gated register per macro with nothing in front of it
  logic        capture_clk [2];
  logic [9:0]  capture0;
  logic [9:0]  capture1;

  clock_gate u_capture_gate0 (
    .clk    (clk),
    .enable (capture_enable[0]),
    .scan_en(scan_en),
    .gclk   (capture_clk[0])
  );

  clock_gate u_capture_gate1 (
    .clk    (clk),
    .enable (capture_enable[1]),
    .scan_en(scan_en),
    .gclk   (capture_clk[1])
  );

  always_ff @(posedge capture_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      capture0 <= '0;
    end else begin
      capture0 <= ram_read_data[0][9:0];
    end
  end

  always_ff @(posedge capture_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      capture1 <= '0;
    end else begin
      capture1 <= ram_read_data[1][9:0];
    end
  end

  logic [9:0]  table_data;

  assign table_data = read_table[2] ? capture1 : capture0;

  // table read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ack <= 1'b0;
      read_data <= '0;
    end else begin
      read_ack <= read_apb[2];
      if (read_apb[2]) begin
        read_data <= {22'd0, table_data};
      end
    end
  end

  // peak search and assignment
  monitor_peak_search u_monitor_peak_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (search_start),
    .threshold    (threshold),
    .table_request(search_request),
    .table_bin    (search_bin),
    .table_grant  (search_grant),
    .table_valid  (read_search[2]),
    .table_data   (table_data),
    .assigned     (assigned),
    .assign_strobe(assign_strobe),
    .start_freq   (start_freq),
    .peak_bin     (peak_bin)
  );

endmodule
