--- a/rtl/engine_registers.v
+++ b/rtl/engine_registers.v
@@ -46,7 +46,7 @@
   localparam [3:0] WORD_ACTIVE_CONTROL  = 4'h5;
   localparam [3:0] WORD_ACTIVE_SHAPE    = 4'h6;
   localparam [3:0] WORD_ACTIVE_CHANNELS = 4'h7;
-  localparam [31:0] IDENTIFIER          = 32'h44434E03;
+  localparam [31:0] IDENTIFIER          = 32'h44434E04;
 
   // write address
   wire       write_address_port_valid;
