module engine_pair (
  input wire clk,
  input wire test_mode,
  input wire scan_en
);

  wire [71:0] chain_data;
  wire        chain_hold;

  // The row's ends and every port but the clock and the test controls are left open, so
  // that the chain nets between the engines carry the only timed paths.
  dcn_engine u_west (
    .clk            (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .chain_in_data  (),
    .chain_hold_out (),
    .chain_out_data (chain_data),
    .chain_hold_in  (chain_hold)
  );

  dcn_engine u_east (
    .clk            (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .chain_in_data  (chain_data),
    .chain_hold_out (chain_hold),
    .chain_out_data (),
    .chain_hold_in  ()
  );

endmodule
