module clip_histogram (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              sample_valid,
  input  logic signed [9:0] sample,
  input  logic              clear_request,
  output logic              clear_busy,
  input  logic              read_request,
  input  logic [7:0]        read_bin,
  output logic              read_ack,
  output logic [31:0]       read_data
);

  // H0 issue
  logic       update;
  logic [7:0] update_bin;
  logic       clear_active;
  logic [7:0] clear_bin;
  logic       clear_issue;

  logic       unused_sample_bits;

  assign unused_sample_bits = ^sample[1:0];
  assign update = enable & sample_valid;
  assign update_bin = {~sample[9], sample[8:2]};
  assign clear_issue = clear_active & ~update;

  // clear sweep
  // a new request restarts the sweep at bin 0, so every bin is written with
  // zero after the last request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_bin <= '0;
    end else if (clear_request) begin
      clear_active <= 1'b1;
      clear_bin <= '0;
    end else if (clear_issue) begin
      clear_bin <= clear_bin + 8'd1;
      if (clear_bin == 8'd255) begin
        clear_active <= 1'b0;
      end
    end
  end

  // port A arbitration
  // updates never wait, and a table read waits at most one cycle because
  // updates are at least two cycles apart
  logic       read_pending;
  logic [7:0] pending_bin;
  logic       read_wanted;
  logic [7:0] wanted_bin;
  logic       read_issue;

  assign read_wanted = read_request | read_pending;
  assign wanted_bin = read_pending ? pending_bin : read_bin;
  assign read_issue = read_wanted & ~update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      pending_bin <= '0;
    end else if (read_request & update) begin
      read_pending <= 1'b1;
      pending_bin <= read_bin;
    end else if (read_issue) begin
      read_pending <= 1'b0;
    end
  end

  // memory
  logic        ram_read_enable;
  logic [7:0]  ram_read_address;
  logic [31:0] ram_read_data;
  logic        ram_write_enable;
  logic [7:0]  ram_write_address;
  logic [31:0] ram_write_data;

  assign ram_read_enable = update | read_issue;
  assign ram_read_address = update ? update_bin : wanted_bin;

  histogram_ram u_histogram_ram (
    .clk          (clk),
    .read_enable  (ram_read_enable),
    .read_address (ram_read_address),
    .read_data    (ram_read_data),
    .write_enable (ram_write_enable),
    .write_address(ram_write_address),
    .write_data   (ram_write_data)
  );

  // H1
  logic       h1_valid;
  logic       h1_clear;
  logic [7:0] h1_bin;
  logic       h1_read;
  logic       h1_read_forward;
  logic       port_a_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      h1_clear <= 1'b0;
      h1_bin <= '0;
      h1_read <= 1'b0;
      h1_read_forward <= 1'b0;
      port_a_read <= 1'b0;
    end else begin
      h1_valid <= update | clear_issue;
      h1_clear <= ~update;
      h1_bin <= update ? update_bin : clear_bin;
      h1_read <= read_issue;
      h1_read_forward <= ram_write_enable & (ram_write_address == wanted_bin);
      port_a_read <= ram_read_enable;
    end
  end

  // DOUT capture
  // clocked only after a port A read, so that no enable multiplexer sits
  // between DOUT and the register
  logic        capture_clk;
  logic [31:0] read_capture;

  clock_gate u_capture_gate (
    .clk    (clk),
    .enable (port_a_read),
    .scan_en(scan_en),
    .gclk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= '0;
    end else begin
      read_capture <= ram_read_data;
    end
  end

  // write history, entry 0 is the write of the previous edge
  logic        last_valid [2];
  logic [7:0]  last_address [2];
  logic [31:0] last_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid[0] <= 1'b0;
      last_valid[1] <= 1'b0;
      last_address[0] <= '0;
      last_address[1] <= '0;
      last_data[0] <= '0;
      last_data[1] <= '0;
    end else begin
      last_valid[0] <= ram_write_enable;
      last_valid[1] <= last_valid[0];
      last_address[0] <= ram_write_address;
      last_address[1] <= last_address[0];
      last_data[0] <= ram_write_data;
      last_data[1] <= last_data[0];
    end
  end

  // H2
  // the op two ahead wrote on the edge of this op's read, which the macro
  // does not resolve, so its count is forwarded like that of the op one ahead
  logic       h2_valid;
  logic       h2_clear;
  logic [7:0] h2_bin;
  logic       h2_forward_new;
  logic       h2_forward_old;
  logic       h2_read;
  logic       h2_read_forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h2_valid <= 1'b0;
      h2_clear <= 1'b0;
      h2_bin <= '0;
      h2_forward_new <= 1'b0;
      h2_forward_old <= 1'b0;
      h2_read <= 1'b0;
      h2_read_forward <= 1'b0;
    end else begin
      h2_valid <= h1_valid;
      h2_clear <= h1_clear;
      h2_bin <= h1_bin;
      h2_forward_new <= h2_valid & (h2_bin == h1_bin);
      h2_forward_old <= last_valid[0] & (last_address[0] == h1_bin);
      h2_read <= h1_read;
      h2_read_forward <= h1_read_forward;
    end
  end

  // increment and write back
  // A forward from the op one ahead writes 1 and is selected behind the
  // incrementer to keep it off the carry chain. That op is always a clear,
  // because updates are at least two cycles apart.
  logic [31:0] count;
  logic [31:0] incremented;

  assign count = h2_forward_old ? last_data[1] : read_capture;
  assign incremented = (&count) ? count : count + 32'd1;

  assign ram_write_enable = h2_valid;
  assign ram_write_address = h2_bin;

  always_comb begin
    if (h2_clear) begin
      ram_write_data = '0;
    end else if (h2_forward_new) begin
      ram_write_data = 32'd1;
    end else begin
      ram_write_data = incremented;
    end
  end

  // table read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ack <= 1'b0;
      read_data <= '0;
    end else begin
      read_ack <= h2_read;
      if (h2_read) begin
        read_data <= h2_read_forward ? last_data[1] : read_capture;
      end
    end
  end

  assign clear_busy = clear_active | (h1_valid & h1_clear) | (h2_valid & h2_clear);

  // checks
  // They start at the first reset, because a register that no reset has set
  // yet can hold anything.
  logic checks_on = 1'b0;

  always_ff @(negedge rst_n) checks_on <= 1'b1;

  /* verilator lint_off SYNCASYNCNET */
  forward_new_is_zero : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                                         h2_valid && !h2_clear && h2_forward_new |-> last_data[0] == '0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
