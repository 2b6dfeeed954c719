module engine_registers (
  input  wire        axi_clk,
  input  wire        register_reset_n,

  input  wire        axi_awvalid,
  output wire        axi_awready,
  input  wire [5:0]  axi_awaddr,
  input  wire        axi_wvalid,
  output wire        axi_wready,
  input  wire [31:0] axi_wdata,
  input  wire [3:0]  axi_wstrb,
  output wire        axi_bvalid,
  input  wire        axi_bready,
  input  wire        axi_arvalid,
  output wire        axi_arready,
  input  wire [5:0]  axi_araddr,
  output wire        axi_rvalid,
  input  wire        axi_rready,
  output wire [31:0] axi_rdata,

  input  wire        core_apply_toggle,
  input  wire        core_apply_toggle_next,
  input  wire        active_head,
  input  wire [11:0] active_height,
  input  wire [11:0] active_width,
  input  wire [10:0] active_channels,
  input  wire        frame_error,
  input  wire        weight_incomplete,
  input  wire        weight_length,
  input  wire        busy,
  input  wire        config_loaded,

  output wire        shadow_head,
  output wire [11:0] shadow_height,
  output wire [11:0] shadow_width,
  output wire [10:0] shadow_channels,
  output wire        apply_toggle,
  output wire [2:0]  status_clear
);

  localparam [3:0] WORD_ID              = 4'h0;
  localparam [3:0] WORD_CONTROL         = 4'h1;
  localparam [3:0] WORD_SHAPE           = 4'h2;
  localparam [3:0] WORD_CHANNELS        = 4'h3;
  localparam [3:0] WORD_STATUS          = 4'h4;
  localparam [3:0] WORD_ACTIVE_CONTROL  = 4'h5;
  localparam [3:0] WORD_ACTIVE_SHAPE    = 4'h6;
  localparam [3:0] WORD_ACTIVE_CHANNELS = 4'h7;
  localparam [31:0] IDENTIFIER          = 32'h44434E05;

  // write address
  wire       write_address_port_valid;
  wire [3:0] write_address_port_data;
  wire       write_address_valid;
  wire [3:0] write_word;
  wire       write_now;

  engine_port_register #(.WIDTH(4)) u_write_address_port (
    .clk        (axi_clk),
    .pin_valid  (axi_awvalid),
    .pin_data   (axi_awaddr[5:2]),
    .pin_ready  (axi_awready),
    .beat_valid (write_address_port_valid),
    .beat_data  (write_address_port_data)
  );

  engine_queue #(.WIDTH(4), .DEPTH(1), .IN_FLIGHT(1)) u_write_address_queue (
    .clk        (axi_clk),
    .rst_n      (register_reset_n),
    .push       (write_address_port_valid),
    .push_data  (write_address_port_data),
    .push_ready (axi_awready),
    .pop        (write_now),
    .pop_valid  (write_address_valid),
    .pop_data   (write_word)
  );

  // write data
  wire        write_data_port_valid;
  wire [35:0] write_data_port_data;
  wire        write_data_valid;
  wire [35:0] write_beat;

  engine_port_register #(.WIDTH(36)) u_write_data_port (
    .clk        (axi_clk),
    .pin_valid  (axi_wvalid),
    .pin_data   ({axi_wstrb, axi_wdata}),
    .pin_ready  (axi_wready),
    .beat_valid (write_data_port_valid),
    .beat_data  (write_data_port_data)
  );

  engine_queue #(.WIDTH(36), .DEPTH(1), .IN_FLIGHT(1)) u_write_data_queue (
    .clk        (axi_clk),
    .rst_n      (register_reset_n),
    .push       (write_data_port_valid),
    .push_data  (write_data_port_data),
    .push_ready (axi_wready),
    .pop        (write_now),
    .pop_valid  (write_data_valid),
    .pop_data   (write_beat)
  );

  // read address
  wire       read_address_port_valid;
  wire [3:0] read_address_port_data;
  wire       read_address_valid;
  wire [3:0] read_word;
  wire       read_now;

  engine_port_register #(.WIDTH(4)) u_read_address_port (
    .clk        (axi_clk),
    .pin_valid  (axi_arvalid),
    .pin_data   (axi_araddr[5:2]),
    .pin_ready  (axi_arready),
    .beat_valid (read_address_port_valid),
    .beat_data  (read_address_port_data)
  );

  engine_queue #(.WIDTH(4), .DEPTH(1), .IN_FLIGHT(1)) u_read_address_queue (
    .clk        (axi_clk),
    .rst_n      (register_reset_n),
    .push       (read_address_port_valid),
    .push_data  (read_address_port_data),
    .push_ready (axi_arready),
    .pop        (read_now),
    .pop_valid  (read_address_valid),
    .pop_data   (read_word)
  );

  // shadow registers
  reg        head_q;
  reg [11:0] height_q;
  reg [11:0] width_q;
  reg [10:0] channels_q;
  reg        apply_toggle_q;
  reg [2:0]  status_clear_q;

  // write decode
  reg         bvalid_q;
  wire [31:0] write_data = write_beat[31:0];
  wire [3:0]  write_strobe = write_beat[35:32];

  assign write_now = write_address_valid & write_data_valid & ~bvalid_q;

  wire write_control = write_now & (write_word == WORD_CONTROL);
  wire write_shape = write_now & (write_word == WORD_SHAPE);
  wire write_channels = write_now & (write_word == WORD_CHANNELS);
  wire write_status = write_now & (write_word == WORD_STATUS);
  wire apply_pending = apply_toggle_q ^ core_apply_toggle;

  // a register-block reset takes the value that the core's toggle takes at the same
  // edge, so that a load served at that edge is not repeated from the reset shadows
  always @(posedge axi_clk) begin
    if (!register_reset_n) begin
      head_q <= 1'b0;
      height_q <= 12'd0;
      width_q <= 12'd0;
      channels_q <= 11'd16;
      apply_toggle_q <= core_apply_toggle_next;
      status_clear_q <= 3'b000;
      bvalid_q <= 1'b0;
    end else begin
      if (write_control & write_strobe[0])
        head_q <= write_data[0];
      if (write_control & write_strobe[0] & write_data[1] & ~apply_pending)
        apply_toggle_q <= ~apply_toggle_q;
      if (write_shape & write_strobe[0])
        height_q[7:0] <= write_data[7:0];
      if (write_shape & write_strobe[1])
        height_q[11:8] <= write_data[11:8];
      if (write_shape & write_strobe[2])
        width_q[7:0] <= write_data[23:16];
      if (write_shape & write_strobe[3])
        width_q[11:8] <= write_data[27:24];
      if (write_channels & write_strobe[0])
        channels_q[7:0] <= write_data[7:0];
      if (write_channels & write_strobe[1])
        channels_q[10:8] <= write_data[10:8];
      status_clear_q <= (write_status & write_strobe[0]) ? write_data[2:0] : 3'b000;
      bvalid_q <= write_now | (bvalid_q & ~axi_bready);
    end
  end

  // read data
  reg [31:0] read_data;

  always @(*) begin
    case (read_word)
      WORD_ID:              read_data = IDENTIFIER;
      WORD_CONTROL:         read_data = {30'd0, apply_pending, head_q};
      WORD_SHAPE:           read_data = {4'd0, width_q, 4'd0, height_q};
      WORD_CHANNELS:        read_data = {21'd0, channels_q};
      WORD_STATUS:          read_data = {21'd0, config_loaded, apply_pending, busy, 5'd0, weight_length, weight_incomplete, frame_error};
      WORD_ACTIVE_CONTROL:  read_data = {31'd0, active_head};
      WORD_ACTIVE_SHAPE:    read_data = {4'd0, active_width, 4'd0, active_height};
      WORD_ACTIVE_CHANNELS: read_data = {21'd0, active_channels};
      default:              read_data = 32'd0;
    endcase
  end

  wire read_ready;

  assign read_now = read_address_valid & read_ready;

  engine_queue #(.WIDTH(32), .DEPTH(1), .IN_FLIGHT(0)) u_read_data_queue (
    .clk        (axi_clk),
    .rst_n      (register_reset_n),
    .push       (read_now),
    .push_data  (read_data),
    .push_ready (read_ready),
    .pop        (axi_rready),
    .pop_valid  (axi_rvalid),
    .pop_data   (axi_rdata)
  );

  assign axi_bvalid = bvalid_q;
  assign shadow_head = head_q;
  assign shadow_height = height_q;
  assign shadow_width = width_q;
  assign shadow_channels = channels_q;
  assign apply_toggle = apply_toggle_q;
  assign status_clear = status_clear_q;

endmodule
