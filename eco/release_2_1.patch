release 2.1 against release 2.0: the weight loader's owed sets and the identification (git diff a239ef4 4e3f322 -- rtl)
diff --git a/rtl/engine_registers.v b/rtl/engine_registers.v
index f8996be..eda1c75 100644
--- a/rtl/engine_registers.v
+++ b/rtl/engine_registers.v
@@ -46,7 +46,7 @@ module engine_registers (
   localparam [3:0] WORD_ACTIVE_CONTROL  = 4'h5;
   localparam [3:0] WORD_ACTIVE_SHAPE    = 4'h6;
   localparam [3:0] WORD_ACTIVE_CHANNELS = 4'h7;
-  localparam [31:0] IDENTIFIER          = 32'h44434E04;
+  localparam [31:0] IDENTIFIER          = 32'h44434E05;
 
   // write address
   wire       write_address_port_valid;
diff --git a/rtl/engine_weight_loader.v b/rtl/engine_weight_loader.v
index 1535ed6..ae1acf3 100644
--- a/rtl/engine_weight_loader.v
+++ b/rtl/engine_weight_loader.v
@@ -68,13 +68,24 @@ module engine_weight_loader #(
   // bank states
   reg [1:0] bank0_q;
   reg [1:0] bank1_q;
+  // sets owed to runs that named a bank while it was FREE: 0 to 2, and 3 once the count is lost
+  reg [1:0] owed0_q;
+  reg [1:0] owed1_q;
+  // bank of the last valid beat that entered op_s1 since the core reset
+  reg       current_bank_q;
+  reg       current_valid_q;
 
   wire [3:0] bank_state = {bank1_q, bank0_q};
+  wire [3:0] owed = {owed1_q, owed0_q};
   wire [1:0] named = {select_valid & select_bank, select_valid & ~select_bank};
   wire [1:0] other_named = {named[0], named[1]};
   wire [1:0] is_free = {bank1_q == FREE, bank0_q == FREE};
   wire [1:0] is_loaded = {bank1_q == LOADED, bank0_q == LOADED};
   wire [1:0] is_in_use = {bank1_q == IN_USE, bank0_q == IN_USE};
+  wire [1:0] is_current = {current_valid_q & current_bank_q, current_valid_q & ~current_bank_q};
+  wire [1:0] none_owed = {owed1_q == 2'd0, owed0_q == 2'd0};
+  wire [1:0] one_owed = {owed1_q == 2'd1, owed0_q == 2'd1};
+  wire [1:0] lost = {owed1_q == 2'd3, owed0_q == 2'd3};
 
   // a bank in use is freed by the first beat of the other bank as that beat enters
   // the west stage. the decision is combinational, which lets the first write of
@@ -87,12 +98,29 @@ module engine_weight_loader #(
   wire       pop_last = pop & head_last;
   wire [1:0] completes = {pop_last & head_bank, pop_last & ~head_bank};
 
+  // a beat that names a FREE bank uses the set that is still to complete there: a run
+  // that starts on a FREE bank, or any beat while the bank owes nothing, is owed that set
+  wire [1:0] claims = named & is_free & (~is_current | none_owed);
+  // the oldest owed set completes: the run that it belongs to reads it if that run is
+  // still the current one, and otherwise the set is spent and the bank stays FREE
+  wire [1:0] settles = completes & ~none_owed & ~lost;
+  wire [1:0] settles_current = settles & one_owed & is_current & ~other_named;
+
   reg [3:0] bank_next;
+  reg [3:0] owed_next;
   integer b;
 
   always @(*) begin
     for (b = 0; b < 2; b = b + 1) begin
-      if (completes[b])
+      if (lost[b])
+        bank_next[2*b +: 2] = FREE;
+      else if (completes[b] & claims[b] & none_owed[b])
+        bank_next[2*b +: 2] = IN_USE;
+      else if (settles_current[b])
+        bank_next[2*b +: 2] = IN_USE;
+      else if (settles[b])
+        bank_next[2*b +: 2] = FREE;
+      else if (completes[b])
         bank_next[2*b +: 2] = LOADED;
       else if (named[b] & is_loaded[b])
         bank_next[2*b +: 2] = IN_USE;
@@ -100,6 +128,17 @@ module engine_weight_loader #(
         bank_next[2*b +: 2] = FREE;
       else
         bank_next[2*b +: 2] = bank_state[2*b +: 2];
+
+      if (lost[b])
+        owed_next[2*b +: 2] = 2'd3;
+      else if (completes[b] & claims[b] & none_owed[b])
+        owed_next[2*b +: 2] = 2'd0;
+      else if (settles[b] & ~claims[b])
+        owed_next[2*b +: 2] = owed[2*b +: 2] - 2'd1;
+      else if (claims[b] & ~settles[b])
+        owed_next[2*b +: 2] = owed[2*b +: 2] + 2'd1;
+      else
+        owed_next[2*b +: 2] = owed[2*b +: 2];
     end
   end
 
@@ -121,12 +160,16 @@ module engine_weight_loader #(
   // because its first beat reaches the west stage after the last pop
   wire [1:0] draining = is_free & {2{head_valid}} & {head_bank, ~head_bank};
   wire       ending = head_last | (near_final & (lasts_queued_q != 4'd0));
-  wire [1:0] set_ready_next = is_loaded | is_in_use | (draining & {2{ending}});
+  wire [1:0] set_ready_next = is_loaded | is_in_use | (draining & none_owed & {2{ending}});
 
   always @(posedge clk) begin
     if (!core_reset_n) begin
       bank0_q <= FREE;
       bank1_q <= FREE;
+      owed0_q <= 2'd0;
+      owed1_q <= 2'd0;
+      current_bank_q <= 1'b0;
+      current_valid_q <= 1'b0;
       tile_q <= 4'd0;
       row_q <= 3'd0;
       overrun_q <= 1'b0;
@@ -138,6 +181,12 @@ module engine_weight_loader #(
     end else begin
       bank0_q <= bank_next[1:0];
       bank1_q <= bank_next[3:2];
+      owed0_q <= owed_next[1:0];
+      owed1_q <= owed_next[3:2];
+      if (select_valid) begin
+        current_bank_q <= select_bank;
+        current_valid_q <= 1'b1;
+      end
       if (pop_last) begin
         tile_q <= 4'd0;
         row_q <= 3'd0;
