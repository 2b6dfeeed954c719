module engine_control (
  input  wire        clk,
  input  wire        core_reset_n,
  input  wire        axi_clock_enable,

  input  wire        shadow_head,
  input  wire [11:0] shadow_height,
  input  wire [11:0] shadow_width,
  input  wire [10:0] shadow_channels,
  input  wire        apply_toggle,
  input  wire [2:0]  status_clear,
  input  wire        idle,

  input  wire        frame_error_set,
  input  wire        weight_incomplete_set,
  input  wire        weight_length_set,

  output wire        active_head,
  output wire [11:0] active_height,
  output wire [11:0] active_width,
  output wire [10:0] active_channels,
  output wire        config_loaded,
  output wire        core_apply_toggle,
  output wire        core_apply_toggle_next,
  output wire [2:0]  status_sticky
);

  reg        auto_load_q;
  reg        loaded_q;
  reg        toggle_q;
  reg [2:0]  sticky_q;
  reg        head_q;
  reg [11:0] height_q;
  reg [11:0] width_q;
  reg [10:0] channels_q;

  wire load = auto_load_q | ((apply_toggle ^ toggle_q) & idle);

  // the register block holds each value for two core cycles, and a clear is taken
  // only in the cycle that ends with an axi_clk edge
  wire [2:0] clear = status_clear & {3{axi_clock_enable}};
  wire [2:0] set = {weight_length_set, weight_incomplete_set, frame_error_set};

  always @(posedge clk) begin
    if (!core_reset_n) begin
      auto_load_q <= 1'b1;
      loaded_q <= 1'b0;
      toggle_q <= 1'b0;
      sticky_q <= 3'b000;
    end else begin
      auto_load_q <= 1'b0;
      if (load)
        loaded_q <= 1'b1;
      if (load)
        toggle_q <= apply_toggle;
      sticky_q <= set | (sticky_q & ~clear);
    end
  end

  // configuration copy
  always @(posedge clk) begin
    if (core_reset_n & load) begin
      head_q <= shadow_head;
      height_q <= shadow_height;
      width_q <= shadow_width;
      channels_q <= shadow_channels;
    end
  end

  assign active_head = head_q;
  assign active_height = height_q;
  assign active_width = width_q;
  assign active_channels = channels_q;
  assign config_loaded = loaded_q;
  assign core_apply_toggle = toggle_q;
  assign core_apply_toggle_next = core_reset_n & (load ? apply_toggle : toggle_q);
  assign status_sticky = sticky_q;

endmodule
