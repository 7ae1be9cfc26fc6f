package polonaise_pkg;

  // canceller count, set from the first synthesis (allowed 1 to 3)
  parameter int CANCELLERS = 2;

  localparam int LANES = 4;
  localparam int SAMPLE_BITS = 10;
  localparam int WORD_BITS = 14;
  localparam int OUT_BITS = 12;
  localparam int BUFFER_DEPTH = 16;
  localparam int POINTER_BITS = 5;

endpackage
