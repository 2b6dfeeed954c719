module engine_pair (
  input wire clk,
  input wire test_mode,
  input wire scan_en
);

  wire [71:0]  chain_data;
  wire         chain_hold;
  wire [137:0] scan_link;

  // The row's ends and every port but the clock, the test controls and the scan ports are
  // left open, so that the chain nets and the scan links carry the only timed paths. Each
  // scan chain of the west engine continues in the same chain of the east one, as in an
  // NPU that concatenates the engines' chains.
  dcn_engine u_west (
    .clk            (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (),
    .scan_out       (scan_link),
    .chain_in_data  (),
    .chain_hold_out (),
    .chain_out_data (chain_data),
    .chain_hold_in  (chain_hold)
  );

  dcn_engine u_east (
    .clk            (clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_link),
    .scan_out       (),
    .chain_in_data  (chain_data),
    .chain_hold_out (chain_hold),
    .chain_out_data (),
    .chain_hold_in  ()
  );

endmodule
