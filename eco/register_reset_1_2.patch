diff --git a/rtl/dcn_engine.v b/rtl/dcn_engine.v
index 89faf00..efc4e68 100644
--- a/rtl/dcn_engine.v
+++ b/rtl/dcn_engine.v
@@ -113,6 +113,7 @@ module dcn_engine (
   wire [10:0] active_channels;
   wire        config_loaded;
   wire        core_apply_toggle;
+  wire        core_apply_toggle_next;
   wire [2:0]  status_sticky;
   wire        builder_idle;
   wire [15:0] tile_frame_error;
@@ -138,6 +139,7 @@ module dcn_engine (
     .axi_rready        (axi_rready),
     .axi_rdata         (axi_rdata),
     .core_apply_toggle (core_apply_toggle),
+    .core_apply_toggle_next (core_apply_toggle_next),
     .active_head       (active_head),
     .active_height     (active_height),
     .active_width      (active_width),
@@ -178,6 +180,7 @@ module dcn_engine (
     .active_channels       (active_channels),
     .config_loaded         (config_loaded),
     .core_apply_toggle     (core_apply_toggle),
+    .core_apply_toggle_next (core_apply_toggle_next),
     .status_sticky         (status_sticky)
   );
 
diff --git a/rtl/engine_control.v b/rtl/engine_control.v
index b633dbd..7c3c8d4 100644
--- a/rtl/engine_control.v
+++ b/rtl/engine_control.v
@@ -21,6 +21,7 @@ module engine_control (
   output wire [10:0] active_channels,
   output wire        config_loaded,
   output wire        core_apply_toggle,
+  output wire        core_apply_toggle_next,
   output wire [2:0]  status_sticky
 );
 
@@ -72,6 +73,7 @@ module engine_control (
   assign active_channels = channels_q;
   assign config_loaded = loaded_q;
   assign core_apply_toggle = toggle_q;
+  assign core_apply_toggle_next = core_reset_n & (load ? apply_toggle : toggle_q);
   assign status_sticky = sticky_q;
 
 endmodule
diff --git a/rtl/engine_registers.v b/rtl/engine_registers.v
index a58170d..a7ef1d7 100644
--- a/rtl/engine_registers.v
+++ b/rtl/engine_registers.v
@@ -19,6 +19,7 @@ module engine_registers (
   output wire [31:0] axi_rdata,
 
   input  wire        core_apply_toggle,
+  input  wire        core_apply_toggle_next,
   input  wire        active_head,
   input  wire [11:0] active_height,
   input  wire [11:0] active_width,
@@ -45,7 +46,7 @@ module engine_registers (
   localparam [3:0] WORD_ACTIVE_CONTROL  = 4'h5;
   localparam [3:0] WORD_ACTIVE_SHAPE    = 4'h6;
   localparam [3:0] WORD_ACTIVE_CHANNELS = 4'h7;
-  localparam [31:0] IDENTIFIER          = 32'h44434E01;
+  localparam [31:0] IDENTIFIER          = 32'h44434E02;
 
   // write address
   wire       write_address_port_valid;
@@ -148,15 +149,15 @@ module engine_registers (
   wire write_status = write_now & (write_word == WORD_STATUS);
   wire apply_pending = apply_toggle_q ^ core_apply_toggle;
 
-  // a register-block reset copies the core's toggle, which cancels a pending apply
-  // and leaves the configuration copy alone
+  // a register-block reset takes the value that the core's toggle takes at the same
+  // edge, so that a load served at that edge is not repeated from the reset shadows
   always @(posedge axi_clk) begin
     if (!register_reset_n) begin
       head_q <= 1'b0;
       height_q <= 12'd0;
       width_q <= 12'd0;
       channels_q <= 11'd16;
-      apply_toggle_q <= core_apply_toggle;
+      apply_toggle_q <= core_apply_toggle_next;
       status_clear_q <= 3'b000;
       bvalid_q <= 1'b0;
     end else begin
