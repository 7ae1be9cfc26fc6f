module apb_bridge (
  input  logic        pclk,
  input  logic        p_rst_n,
  input  logic        p_core_in_reset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [12:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        p_reset_core,
  output logic        access_request,
  output logic        access_write,
  output logic [12:2] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic       request;
  logic       acknowledge;
  logic       acknowledge_sync;
  logic       core_ready;
  logic       core_ready_sync;
  logic       core_reset_seen;
  logic       new_access;
  logic       can_start;
  logic       waiting;
  logic       pending;
  logic       completing;
  logic       held_clk;
  logic       held_rst_n;
  logic       request_sync;
  logic       request_core;
  logic       request_previous;
  logic [1:0] loaded;
  logic       settling;
  logic       busy;
  logic       start;

  // pclk side

  sync_2ff u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(p_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  sync_2ff u_ready_sync (
    .clk  (pclk),
    .rst_n(p_rst_n),
    .d    (core_ready),
    .q    (core_ready_sync)
  );

  // The core reset flag is asserted asynchronously, so it is registered once
  // before the handshake logic looks at it.
  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= p_core_in_reset;
    end
  end

  // An access is taken from its first cycle with psel, so that one whose setup
  // phase fell into the last cycles of presetn is still served.
  assign new_access = psel && !waiting && !pending && !completing && !pready;
  assign can_start = core_ready_sync && (acknowledge_sync == request);

  // held address and data
  // These are cleared by the core reset and never by presetn, because the core
  // may be sampling them at the moment presetn asserts.
  assign held_rst_n = !p_core_in_reset;

  clock_gate u_held_gate (
    .clk    (pclk),
    .enable (new_access),
    .scan_en(scan_en),
    .gclk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge held_rst_n) begin
    if (!held_rst_n) begin
      access_write      <= 1'b0;
      access_address    <= '0;
      access_write_data <= '0;
    end else begin
      access_write      <= pwrite;
      access_address    <= paddr[12:2];
      access_write_data <= pwdata;
    end
  end

  // access sequencing
  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      request    <= 1'b0;
      waiting    <= 1'b0;
      pending    <= 1'b0;
      completing <= 1'b0;
      pready     <= 1'b0;
      pslverr    <= 1'b0;
      prdata     <= '0;
    end else begin
      pready <= 1'b0;

      if (new_access || waiting) begin
        if (core_reset_seen) begin
          waiting <= 1'b0;
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= '0;
        end else if (can_start) begin
          request <= !request;
          waiting <= 1'b0;
          pending <= 1'b1;
        end else begin
          waiting <= 1'b1;
        end
      end

      if (pending) begin
        if (core_reset_seen) begin
          pending <= 1'b0;
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= '0;
        end else if (acknowledge_sync == request) begin
          pending    <= 1'b0;
          completing <= 1'b1;
          pslverr    <= access_error;
          prdata     <= access_read_data;
        end
      end

      // A core reset clears the read data at once but reaches core_reset_seen a
      // cycle later, so the captured word is released only after one more check.
      if (completing) begin
        completing <= 1'b0;
        pready     <= 1'b1;
        if (core_reset_seen) begin
          pslverr <= 1'b1;
          prdata  <= '0;
        end
      end
    end
  end

  // core side

  sync_2ff u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // The request passes one flop more than p_reset_core, so a toggle caused by
  // presetn always arrives while the core already sees the bridge in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_core <= 1'b0;
    end else begin
      request_core <= request_sync;
    end
  end

  // After either reset the request chain holds no valid sample for three cycles.
  // The edge detector and the acknowledge follow the request until two cycles
  // after p_reset_core falls, so a stale request is never taken for a new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 2'b00;
    end else if (p_reset_core) begin
      loaded <= 2'b00;
    end else begin
      loaded <= {loaded[0], 1'b1};
    end
  end

  assign settling = p_reset_core || !loaded[1];
  assign start = !settling && !busy && (request_core != request_previous);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b0;
      acknowledge      <= 1'b0;
      busy             <= 1'b0;
      access_request   <= 1'b0;
      core_ready       <= 1'b0;
    end else begin
      access_request <= start;
      core_ready     <= !settling;
      if (settling) begin
        request_previous <= request_core;
        acknowledge      <= request_core;
      end else if (start) begin
        request_previous <= request_core;
      end else if (access_done) begin
        acknowledge      <= request_previous;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
    end
  end

  logic unused;
  assign unused = penable ^ paddr[1] ^ paddr[0];

endmodule
