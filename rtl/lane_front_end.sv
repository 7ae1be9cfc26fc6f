module lane_front_end
  import polonaise_pkg::*;
(
  input  logic                    lane_clk,
  input  logic                    lane_rst_n,
  input  logic                    storage_rst_n,
  input  logic [15:0]             lane_data,
  input  logic                    lane_somf,
  input  logic                    scan_en,
  input  logic [POINTER_BITS-1:0] rd_ptr_gray,
  output logic [POINTER_BITS-1:0] wr_ptr_gray,
  output logic [SAMPLE_BITS:0]    storage_word [BUFFER_DEPTH],
  output logic                    overflow
);

  logic [SAMPLE_BITS-1:0]  sample;
  logic                    marker;
  logic                    receiving;
  logic [POINTER_BITS-1:0] wr_bin;
  logic [POINTER_BITS-1:0] wr_next;
  logic [POINTER_BITS-1:0] rd_sync;
  logic [POINTER_BITS-1:0] rd_bin;
  logic [POINTER_BITS-1:0] fill;

  // input register
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      sample    <= '0;
      marker    <= 1'b0;
      receiving <= 1'b0;
    end else begin
      sample    <= lane_data[15:6];
      marker    <= lane_somf;
      receiving <= 1'b1;
    end
  end

  // storage, one gated clock per entry
  // The entries are cleared by the core reset only. A lane reset alone must leave
  // them intact because the aligner may still read them until it sees that reset.
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    logic                 entry_clk;
    logic [SAMPLE_BITS:0] entry_word;

    clock_gate u_entry_gate (
      .clk    (lane_clk),
      .enable (receiving && (wr_bin[POINTER_BITS-2:0] == (POINTER_BITS-1)'(entry))),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge storage_rst_n) begin
      if (!storage_rst_n) begin
        entry_word <= '0;
      end else begin
        entry_word <= {marker, sample};
      end
    end

    assign storage_word[entry] = entry_word;
  end

  // write pointer
  assign wr_next = wr_bin + 1'b1;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      wr_bin      <= '0;
      wr_ptr_gray <= '0;
    end else if (receiving) begin
      wr_bin      <= wr_next;
      wr_ptr_gray <= wr_next ^ (wr_next >> 1);
    end
  end

  // read pointer from the core
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_rd_sync
    sync_2ff u_rd_sync (
      .clk  (lane_clk),
      .rst_n(lane_rst_n),
      .d    (rd_ptr_gray[bit_index]),
      .q    (rd_sync[bit_index])
    );
  end

  always_comb begin
    for (int b = 0; b < POINTER_BITS; b++) begin
      rd_bin[b] = ^(rd_sync >> b);
    end
  end

  // overflow, sticky until reset
  assign fill = wr_bin - rd_bin;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      overflow <= 1'b0;
    end else if (receiving && fill[POINTER_BITS-1]) begin
      overflow <= 1'b1;
    end
  end

  logic unused;
  assign unused = ^lane_data[5:0];

endmodule
