module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // behaviour of sg13g2_slgcp_1, whose enable latch is open while clk is low
  logic open;

  always_latch begin
    if (!clk) begin
      open = enable | scan_en;
    end
  end

  assign gclk = clk & open;

endmodule
