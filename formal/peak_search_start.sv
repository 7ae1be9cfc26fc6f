module peak_search_start_props (
  input logic       rst_n,
  input logic       start,
  input logic [2:0] state,
  input logic [8:0] issue_count,
  input logic [8:0] return_count,
  input logic [2:0] tags,
  input logic [9:0] middle_power,
  input logic       middle_valid
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SCAN = 3'd1;
  localparam logic [2:0] CONVERT = 3'd5;

  logic [8:0] in_flight;

  assign in_flight = 9'(tags[0]) + 9'(tags[1]) + 9'(tags[2]);

  // checks, asserted in peak_search_start.sby while rst_n is high
  logic window_clear_at_start;
  logic issue_bounded;
  logic reads_counted;
  logic issue_cleared;
  logic tags_idle;
  logic window_idle;

  // no window is left when a search starts
  assign window_clear_at_start = !(start && state == IDLE) || (middle_power == '0 && !middle_valid);

  // every read returns before the scan ends
  assign issue_bounded = issue_count <= 9'd256;
  assign reads_counted = !(state == SCAN || state == CONVERT) || issue_count == return_count + in_flight;
  assign issue_cleared = state != CONVERT || issue_count == '0;
  assign tags_idle = state == SCAN || tags == '0;
  assign window_idle = state == SCAN || (middle_power == '0 && !middle_valid);

endmodule

bind spectrum_monitor peak_search_start_props u_peak_search_start_props (
  .rst_n       (rst_n),
  .start       (u_monitor_peak_search.start),
  .state       (u_monitor_peak_search.state),
  .issue_count (u_monitor_peak_search.issue_count),
  .return_count(u_monitor_peak_search.return_count),
  .tags        ({read_search[2], read_search[1], read_search[0]}),
  .middle_power(u_monitor_peak_search.middle_power),
  .middle_valid(u_monitor_peak_search.middle_valid)
);
