`timescale 1ns/1ps

module engine_shift_top;

  parameter TILES = 16;
  parameter TILE_CHAINS = 8;
  parameter TOP_CHAINS = 10;
  parameter LENGTHS = "build/checks/scan_shift/dcn_engine.lengths";

  localparam CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

  wire              clk;
  wire              scan_en;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  scan_shift_bench #(
    .CHAINS      (CHAINS),
    .LENGTHS     (LENGTHS),
    .TILES       (TILES),
    .TILE_CHAINS (TILE_CHAINS)
  ) u_bench (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // test mode keeps the register block's clock running, functional inputs idle
  dcn_engine u_dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .reg_rst_n        (1'b1),
    .test_mode        (1'b1),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .chain_in_data    (72'd0),
    .chain_hold_out   (),
    .chain_out_data   (),
    .chain_hold_in    (1'b0),
    .offset_valid     (1'b0),
    .offset_ready     (),
    .offset_dy        (16'd0),
    .offset_dx        (16'd0),
    .offset_mask      (8'd0),
    .offset_y         (14'd0),
    .offset_x         (14'd0),
    .offset_group     (6'd0),
    .offset_bank      (1'b0),
    .gather_req_valid (),
    .gather_req_ready (1'b0),
    .gather_req_y     (),
    .gather_req_x     (),
    .gather_req_group (),
    .gather_rsp_valid (1'b0),
    .gather_rsp_ready (),
    .gather_rsp_data  (32'd0),
    .weight_valid     (1'b0),
    .weight_ready     (),
    .weight_data      (64'd0),
    .weight_bank      (1'b0),
    .weight_last      (1'b0),
    .psum_valid       (),
    .psum_ready       (1'b0),
    .psum_data        (),
    .psum_last        (),
    .axi_awvalid      (1'b0),
    .axi_awready      (),
    .axi_awaddr       (6'd0),
    .axi_wvalid       (1'b0),
    .axi_wready       (),
    .axi_wdata        (32'd0),
    .axi_wstrb        (4'd0),
    .axi_bvalid       (),
    .axi_bready       (1'b0),
    .axi_bresp        (),
    .axi_arvalid      (1'b0),
    .axi_arready      (),
    .axi_araddr       (6'd0),
    .axi_rvalid       (),
    .axi_rready       (1'b0),
    .axi_rdata        (),
    .axi_rresp        (),
    .axi_clk_phase    ()
  );

endmodule
