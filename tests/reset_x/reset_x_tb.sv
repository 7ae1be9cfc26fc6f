`timescale 1ns/1ps

module reset_x_tb;

  logic        core_clk = 0;
  logic        pclk = 0;
  logic        scan_clk = 0;
  logic [3:0]  lane_clk = 0;
  logic        core_rst_n = 1;
  logic        presetn = 1;
  logic [3:0]  lane_rst_n = 4'hF;
  logic [11:0] out_data0;
  logic [11:0] out_data1;
  logic        out_valid;
  logic [7:0]  rf_gain_code;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;
  integer      unknown = 0;

  always #3.75 core_clk = ~core_clk;
  always #12.5 pclk = ~pclk;
  always #10.0 lane_clk[0] = ~lane_clk[0];
  always #10.0 lane_clk[1] = ~lane_clk[1];
  always #10.0 lane_clk[2] = ~lane_clk[2];
  always #10.0 lane_clk[3] = ~lane_clk[3];

  polonaise_agc dut (
    .lane_clk0(lane_clk[0]), .lane_clk1(lane_clk[1]), .lane_clk2(lane_clk[2]), .lane_clk3(lane_clk[3]),
    .lane_rst_n0(lane_rst_n[0]), .lane_rst_n1(lane_rst_n[1]), .lane_rst_n2(lane_rst_n[2]), .lane_rst_n3(lane_rst_n[3]),
    .lane_data0(16'd0), .lane_data1(16'd0), .lane_data2(16'd0), .lane_data3(16'd0),
    .lane_somf0(1'b0), .lane_somf1(1'b0), .lane_somf2(1'b0), .lane_somf3(1'b0),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .out_data0(out_data0), .out_data1(out_data1), .out_valid(out_valid), .rf_gain_code(rf_gain_code),
    .pclk(pclk), .presetn(presetn), .paddr(13'd0), .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .pwdata(32'd0),
    .prdata(prdata), .pready(pready), .pslverr(pslverr),
    .scan_clk(scan_clk), .scan_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // every control output must be known once each reset has acted
  task check(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("UNKNOWN %s", name);
      unknown = unknown + 1;
    end
  endtask

  initial begin
    #20;

    // +skip_reset leaves every reset high, which must fail
    if (!$test$plusargs("skip_reset")) begin
      core_rst_n = 0;
      presetn = 0;
      lane_rst_n = 4'h0;
    end
    #100;
    core_rst_n = 1;
    presetn = 1;
    lane_rst_n = 4'hF;
    #200;
    check("out_valid", out_valid);
    check("pready", pready);
    check("pslverr", pslverr);
    for (int i = 0; i < 8; i++) check($sformatf("rf_gain_code[%0d]", i), rf_gain_code[i]);
    for (int i = 0; i < 8; i++) check($sformatf("scan_out[%0d]", i), scan_out[i]);
    if (unknown == 0) $display("PASS reset_x: every control output is known after reset");
    else $display("FAIL reset_x: %0d control outputs unknown after reset", unknown);
    $finish;
  end

endmodule
