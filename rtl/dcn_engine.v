module dcn_engine (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [137:0] scan_in,
  output wire [137:0] scan_out,

  input  wire [71:0]  chain_in_data,
  output wire         chain_hold_out,
  output wire [71:0]  chain_out_data,
  input  wire         chain_hold_in,

  input  wire         offset_valid,
  output wire         offset_ready,
  input  wire [15:0]  offset_dy,
  input  wire [15:0]  offset_dx,
  input  wire [7:0]   offset_mask,
  input  wire [13:0]  offset_y,
  input  wire [13:0]  offset_x,
  input  wire [5:0]   offset_group,
  input  wire         offset_bank,

  output wire         gather_req_valid,
  input  wire         gather_req_ready,
  output wire [13:0]  gather_req_y,
  output wire [13:0]  gather_req_x,
  output wire [5:0]   gather_req_group,
  input  wire         gather_rsp_valid,
  output wire         gather_rsp_ready,
  input  wire [31:0]  gather_rsp_data,

  input  wire         weight_valid,
  output wire         weight_ready,
  input  wire [63:0]  weight_data,
  input  wire         weight_bank,
  input  wire         weight_last,

  output wire         psum_valid,
  input  wire         psum_ready,
  output wire [127:0] psum_data,
  output wire         psum_last,

  input  wire         axi_awvalid,
  output wire         axi_awready,
  input  wire [5:0]   axi_awaddr,
  input  wire         axi_wvalid,
  output wire         axi_wready,
  input  wire [31:0]  axi_wdata,
  input  wire [3:0]   axi_wstrb,
  output wire         axi_bvalid,
  input  wire         axi_bready,
  output wire [1:0]   axi_bresp,
  input  wire         axi_arvalid,
  output wire         axi_arready,
  input  wire [5:0]   axi_araddr,
  output wire         axi_rvalid,
  input  wire         axi_rready,
  output wire [31:0]  axi_rdata,
  output wire [1:0]   axi_rresp,
  output wire         axi_clk_phase
);

  // must match the tile's own default
  localparam [3:0] OUT_CHANNELS = 4'd4;
  localparam [3:0] TILE_BEATS = 4'd2 * OUT_CHANNELS;

  // clocks and resets
  wire core_reset_n;
  wire port_reset_n;
  wire port_flush_n;
  wire tile_reset_west_n;
  wire tile_reset_east_n;
  wire register_port_reset_n;
  wire register_port_flush_n;
  wire axi_clock_enable;
  wire axi_clk;

  engine_clocking u_clocking (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .test_mode         (test_mode),
    .core_reset_n      (core_reset_n),
    .port_reset_n      (port_reset_n),
    .port_flush_n      (port_flush_n),
    .tile_reset_west_n (tile_reset_west_n),
    .tile_reset_east_n (tile_reset_east_n),
    .register_port_reset_n (register_port_reset_n),
    .register_port_flush_n (register_port_flush_n),
    .axi_clock_enable  (axi_clock_enable),
    .axi_clk_phase     (axi_clk_phase)
  );

  clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // register block and configuration copy
  wire        shadow_head;
  wire [11:0] shadow_height;
  wire [11:0] shadow_width;
  wire [10:0] shadow_channels;
  wire        apply_toggle;
  wire [2:0]  status_clear;
  wire        active_head;
  wire [11:0] active_height;
  wire [11:0] active_width;
  wire [10:0] active_channels;
  wire        config_loaded;
  wire        core_apply_toggle;
  wire        core_apply_toggle_next;
  wire [2:0]  status_sticky;
  wire        builder_idle;
  wire [15:0] tile_frame_error;
  wire        incomplete_error;
  wire        length_error;

  engine_registers u_registers (
    .axi_clk           (axi_clk),
    .register_reset_n  (register_port_flush_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .core_apply_toggle (core_apply_toggle),
    .core_apply_toggle_next (core_apply_toggle_next),
    .active_head       (active_head),
    .active_height     (active_height),
    .active_width      (active_width),
    .active_channels   (active_channels),
    .frame_error       (status_sticky[0]),
    .weight_incomplete (status_sticky[1]),
    .weight_length     (status_sticky[2]),
    .busy              (~builder_idle),
    .config_loaded     (config_loaded),
    .shadow_head       (shadow_head),
    .shadow_height     (shadow_height),
    .shadow_width      (shadow_width),
    .shadow_channels   (shadow_channels),
    .apply_toggle      (apply_toggle),
    .status_clear      (status_clear)
  );

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  engine_control u_control (
    .clk                   (clk),
    .core_reset_n          (core_reset_n),
    .axi_clock_enable      (axi_clock_enable),
    .shadow_head           (shadow_head),
    .shadow_height         (shadow_height),
    .shadow_width          (shadow_width),
    .shadow_channels       (shadow_channels),
    .apply_toggle          (apply_toggle),
    .status_clear          (status_clear),
    .idle                  (builder_idle),
    .frame_error_set       (|tile_frame_error),
    .weight_incomplete_set (incomplete_error),
    .weight_length_set     (length_error),
    .active_head           (active_head),
    .active_height         (active_height),
    .active_width          (active_width),
    .active_channels       (active_channels),
    .config_loaded         (config_loaded),
    .core_apply_toggle     (core_apply_toggle),
    .core_apply_toggle_next (core_apply_toggle_next),
    .status_sticky         (status_sticky)
  );

  // beat builder
  // a follower keeps its builder in reset, which leaves its offset and gather ports idle
  wire [71:0] builder_beat;
  wire [1:0]  set_ready;
  wire        first_set_loaded;
  wire        builder_reset_n = port_reset_n & config_loaded & active_head;

  engine_builder u_builder (
    .clk              (clk),
    .reset_n          (builder_reset_n),
    .port_flush_n     (port_flush_n),
    .offset_valid     (offset_valid),
    .offset_ready     (offset_ready),
    .offset_dy        (offset_dy),
    .offset_dx        (offset_dx),
    .offset_mask      (offset_mask),
    .offset_y         (offset_y),
    .offset_x         (offset_x),
    .offset_group     (offset_group),
    .offset_bank      (offset_bank),
    .gather_req_valid (gather_req_valid),
    .gather_req_ready (gather_req_ready),
    .gather_req_y     (gather_req_y),
    .gather_req_x     (gather_req_x),
    .gather_req_group (gather_req_group),
    .gather_rsp_valid (gather_rsp_valid),
    .gather_rsp_ready (gather_rsp_ready),
    .gather_rsp_data  (gather_rsp_data),
    .height           (active_height),
    .width            (active_width),
    .channels         (active_channels),
    .set_ready        (set_ready),
    .hold             (chain_hold_out),
    .beat             (builder_beat),
    .idle             (builder_idle)
  );

  // operand spine
  wire        select_valid;
  wire        select_bank;
  wire [71:0] op_west;
  wire [71:0] op_east;

  engine_spine u_spine (
    .clk            (clk),
    .core_reset_n   (port_reset_n),
    .port_flush_n   (port_flush_n),
    .active_head    (active_head),
    .config_loaded  (config_loaded),
    .chain_in_data  (chain_in_data),
    .builder_beat   (builder_beat),
    .select_valid   (select_valid),
    .select_bank    (select_bank),
    .op_west        (op_west),
    .op_east        (op_east),
    .chain_out_data (chain_out_data)
  );

  // weight loader
  wire [7:0]  write_west_valid;
  wire        write_west_bank;
  wire [2:0]  write_west_index;
  wire [63:0] write_west_data;
  wire [7:0]  write_east_valid;
  wire        write_east_bank;
  wire [2:0]  write_east_index;
  wire [63:0] write_east_data;

  engine_weight_loader #(.TILE_BEATS(TILE_BEATS)) u_weight_loader (
    .clk              (clk),
    .core_reset_n     (port_reset_n),
    .port_flush_n     (port_flush_n),
    .weight_valid     (weight_valid),
    .weight_ready     (weight_ready),
    .weight_data      (weight_data),
    .weight_bank      (weight_bank),
    .weight_last      (weight_last),
    .select_valid     (select_valid),
    .select_bank      (select_bank),
    .write_west_valid (write_west_valid),
    .write_west_bank  (write_west_bank),
    .write_west_index (write_west_index),
    .write_west_data  (write_west_data),
    .write_east_valid (write_east_valid),
    .write_east_bank  (write_east_bank),
    .write_east_index (write_east_index),
    .write_east_data  (write_east_data),
    .set_ready        (set_ready),
    .first_set_loaded (first_set_loaded),
    .incomplete_error (incomplete_error),
    .length_error     (length_error)
  );

  // result collector
  wire [7:0]       west_result_valid;
  wire [8*112-1:0] west_result_data;
  wire [7:0]       west_result_pop;
  wire [7:0]       east_result_valid;
  wire [8*112-1:0] east_result_data;
  wire [7:0]       east_result_pop;
  wire             west_take;
  wire             west_valid;
  wire             west_final;
  wire [111:0]     west_data;
  wire             east_take;
  wire             east_valid;
  wire             east_final;
  wire [111:0]     east_data;

  engine_collector_chain u_collector_west (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .result_valid (west_result_valid),
    .result_data  (west_result_data),
    .result_pop   (west_result_pop),
    .take         (west_take),
    .head_valid   (west_valid),
    .head_final   (west_final),
    .head_data    (west_data)
  );

  engine_collector_chain u_collector_east (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .result_valid (east_result_valid),
    .result_data  (east_result_data),
    .result_pop   (east_result_pop),
    .take         (east_take),
    .head_valid   (east_valid),
    .head_final   (east_final),
    .head_data    (east_data)
  );

  engine_psum_output u_psum_output (
    .clk        (clk),
    .reset_n    (port_reset_n),
    .port_flush_n (port_flush_n),
    .west_valid (west_valid),
    .west_final (west_final),
    .west_data  (west_data),
    .west_take  (west_take),
    .east_valid (east_valid),
    .east_final (east_final),
    .east_data  (east_data),
    .east_take  (east_take),
    .psum_valid (psum_valid),
    .psum_ready (psum_ready),
    .psum_data  (psum_data),
    .psum_last  (psum_last)
  );

  // hold chain
  wire [15:0] tile_hold;

  engine_hold u_hold (
    .clk            (clk),
    .core_reset_n   (port_reset_n),
    .port_flush_n   (port_flush_n),
    .chain_hold_in  (chain_hold_in),
    .tile_hold      (tile_hold),
    .startup_done   (config_loaded & first_set_loaded),
    .chain_hold_out (chain_hold_out)
  );

  // tiles, west half
  mac_tile u_tile_00 (
    .clk (clk), .rst_n (tile_reset_west_n), .scan_en (scan_en), .scan_in (scan_in[7:0]), .scan_out (scan_out[7:0]),
    .op_data (op_west),
    .wr_valid (write_west_valid[0]), .wr_bank (write_west_bank), .wr_index (write_west_index), .wr_data (write_west_data),
    .res_valid (west_result_valid[0]), .res_data (west_result_data[111:0]), .res_pop (west_result_pop[0]),
    .res_hold (tile_hold[0]), .frame_error (tile_frame_error[0])
  );

  mac_tile u_tile_01 (
    .clk (clk), .rst_n (tile_reset_west_n), .scan_en (scan_en), .scan_in (scan_in[15:8]), .scan_out (scan_out[15:8]),
    .op_data (op_west),
    .wr_valid (write_west_valid[1]), .wr_bank (write_west_bank), .wr_index (write_west_index), .wr_data (write_west_data),
    .res_valid (west_result_valid[1]), .res_data (west_result_data[223:112]), .res_pop (west_result_pop[1]),
    .res_hold (tile_hold[1]), .frame_error (tile_frame_error[1])
  );

  mac_tile u_tile_02 (
    .clk (clk), .rst_n (tile_reset_west_n), .scan_en (scan_en), .scan_in (scan_in[23:16]), .scan_out (scan_out[23:16]),
    .op_data (op_west),
    .wr_valid (write_west_valid[2]), .wr_bank (write_west_bank), .wr_index (write_west_index), .wr_data (write_west_data),
    .res_valid (west_result_valid[2]), .res_data (west_result_data[335:224]), .res_pop (west_result_pop[2]),
    .res_hold (tile_hold[2]), .frame_error (tile_frame_error[2])
  );

  mac_tile u_tile_03 (
    .clk (clk), .rst_n (tile_reset_west_n), .scan_en (scan_en), .scan_in (scan_in[31:24]), .scan_out (scan_out[31:24]),
    .op_data (op_west),
    .wr_valid (write_west_valid[3]), .wr_bank (write_west_bank), .wr_index (write_west_index), .wr_data (write_west_data),
    .res_valid (west_result_valid[3]), .res_data (west_result_data[447:336]), .res_pop (west_result_pop[3]),
    .res_hold (tile_hold[3]), .frame_error (tile_frame_error[3])
  );

  mac_tile u_tile_04 (
    .clk (clk), .rst_n (tile_reset_west_n), .scan_en (scan_en), .scan_in (scan_in[39:32]), .scan_out (scan_out[39:32]),
    .op_data (op_west),
    .wr_valid (write_west_valid[4]), .wr_bank (write_west_bank), .wr_index (write_west_index), .wr_data (write_west_data),
    .res_valid (west_result_valid[4]), .res_data (west_result_data[559:448]), .res_pop (west_result_pop[4]),
    .res_hold (tile_hold[4]), .frame_error (tile_frame_error[4])
  );

  mac_tile u_tile_05 (
    .clk (clk), .rst_n (tile_reset_west_n), .scan_en (scan_en), .scan_in (scan_in[47:40]), .scan_out (scan_out[47:40]),
    .op_data (op_west),
    .wr_valid (write_west_valid[5]), .wr_bank (write_west_bank), .wr_index (write_west_index), .wr_data (write_west_data),
    .res_valid (west_result_valid[5]), .res_data (west_result_data[671:560]), .res_pop (west_result_pop[5]),
    .res_hold (tile_hold[5]), .frame_error (tile_frame_error[5])
  );

  mac_tile u_tile_06 (
    .clk (clk), .rst_n (tile_reset_west_n), .scan_en (scan_en), .scan_in (scan_in[55:48]), .scan_out (scan_out[55:48]),
    .op_data (op_west),
    .wr_valid (write_west_valid[6]), .wr_bank (write_west_bank), .wr_index (write_west_index), .wr_data (write_west_data),
    .res_valid (west_result_valid[6]), .res_data (west_result_data[783:672]), .res_pop (west_result_pop[6]),
    .res_hold (tile_hold[6]), .frame_error (tile_frame_error[6])
  );

  mac_tile u_tile_07 (
    .clk (clk), .rst_n (tile_reset_west_n), .scan_en (scan_en), .scan_in (scan_in[63:56]), .scan_out (scan_out[63:56]),
    .op_data (op_west),
    .wr_valid (write_west_valid[7]), .wr_bank (write_west_bank), .wr_index (write_west_index), .wr_data (write_west_data),
    .res_valid (west_result_valid[7]), .res_data (west_result_data[895:784]), .res_pop (west_result_pop[7]),
    .res_hold (tile_hold[7]), .frame_error (tile_frame_error[7])
  );

  // tiles, east half
  mac_tile u_tile_08 (
    .clk (clk), .rst_n (tile_reset_east_n), .scan_en (scan_en), .scan_in (scan_in[71:64]), .scan_out (scan_out[71:64]),
    .op_data (op_east),
    .wr_valid (write_east_valid[0]), .wr_bank (write_east_bank), .wr_index (write_east_index), .wr_data (write_east_data),
    .res_valid (east_result_valid[0]), .res_data (east_result_data[111:0]), .res_pop (east_result_pop[0]),
    .res_hold (tile_hold[8]), .frame_error (tile_frame_error[8])
  );

  mac_tile u_tile_09 (
    .clk (clk), .rst_n (tile_reset_east_n), .scan_en (scan_en), .scan_in (scan_in[79:72]), .scan_out (scan_out[79:72]),
    .op_data (op_east),
    .wr_valid (write_east_valid[1]), .wr_bank (write_east_bank), .wr_index (write_east_index), .wr_data (write_east_data),
    .res_valid (east_result_valid[1]), .res_data (east_result_data[223:112]), .res_pop (east_result_pop[1]),
    .res_hold (tile_hold[9]), .frame_error (tile_frame_error[9])
  );

  mac_tile u_tile_10 (
    .clk (clk), .rst_n (tile_reset_east_n), .scan_en (scan_en), .scan_in (scan_in[87:80]), .scan_out (scan_out[87:80]),
    .op_data (op_east),
    .wr_valid (write_east_valid[2]), .wr_bank (write_east_bank), .wr_index (write_east_index), .wr_data (write_east_data),
    .res_valid (east_result_valid[2]), .res_data (east_result_data[335:224]), .res_pop (east_result_pop[2]),
    .res_hold (tile_hold[10]), .frame_error (tile_frame_error[10])
  );

  mac_tile u_tile_11 (
    .clk (clk), .rst_n (tile_reset_east_n), .scan_en (scan_en), .scan_in (scan_in[95:88]), .scan_out (scan_out[95:88]),
    .op_data (op_east),
    .wr_valid (write_east_valid[3]), .wr_bank (write_east_bank), .wr_index (write_east_index), .wr_data (write_east_data),
    .res_valid (east_result_valid[3]), .res_data (east_result_data[447:336]), .res_pop (east_result_pop[3]),
    .res_hold (tile_hold[11]), .frame_error (tile_frame_error[11])
  );

  mac_tile u_tile_12 (
    .clk (clk), .rst_n (tile_reset_east_n), .scan_en (scan_en), .scan_in (scan_in[103:96]), .scan_out (scan_out[103:96]),
    .op_data (op_east),
    .wr_valid (write_east_valid[4]), .wr_bank (write_east_bank), .wr_index (write_east_index), .wr_data (write_east_data),
    .res_valid (east_result_valid[4]), .res_data (east_result_data[559:448]), .res_pop (east_result_pop[4]),
    .res_hold (tile_hold[12]), .frame_error (tile_frame_error[12])
  );

  mac_tile u_tile_13 (
    .clk (clk), .rst_n (tile_reset_east_n), .scan_en (scan_en), .scan_in (scan_in[111:104]), .scan_out (scan_out[111:104]),
    .op_data (op_east),
    .wr_valid (write_east_valid[5]), .wr_bank (write_east_bank), .wr_index (write_east_index), .wr_data (write_east_data),
    .res_valid (east_result_valid[5]), .res_data (east_result_data[671:560]), .res_pop (east_result_pop[5]),
    .res_hold (tile_hold[13]), .frame_error (tile_frame_error[13])
  );

  mac_tile u_tile_14 (
    .clk (clk), .rst_n (tile_reset_east_n), .scan_en (scan_en), .scan_in (scan_in[119:112]), .scan_out (scan_out[119:112]),
    .op_data (op_east),
    .wr_valid (write_east_valid[6]), .wr_bank (write_east_bank), .wr_index (write_east_index), .wr_data (write_east_data),
    .res_valid (east_result_valid[6]), .res_data (east_result_data[783:672]), .res_pop (east_result_pop[6]),
    .res_hold (tile_hold[14]), .frame_error (tile_frame_error[14])
  );

  mac_tile u_tile_15 (
    .clk (clk), .rst_n (tile_reset_east_n), .scan_en (scan_en), .scan_in (scan_in[127:120]), .scan_out (scan_out[127:120]),
    .op_data (op_east),
    .wr_valid (write_east_valid[7]), .wr_bank (write_east_bank), .wr_index (write_east_index), .wr_data (write_east_data),
    .res_valid (east_result_valid[7]), .res_data (east_result_data[895:784]), .res_pop (east_result_pop[7]),
    .res_hold (tile_hold[15]), .frame_error (tile_frame_error[15])
  );

  // top chains are stitched after synthesis
  assign scan_out[137:128] = 10'd0;

endmodule
