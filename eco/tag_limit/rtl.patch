diff -ruN a/rtl/doeskin_ipf.v b/rtl/doeskin_ipf.v
--- a/rtl/doeskin_ipf.v
+++ b/rtl/doeskin_ipf.v
@@ -80,6 +80,8 @@
   wire         credit_error;
   wire         l2_wait;
   wire [4:0]   free_tags;
+  wire         tag_limit_write;
+  wire [4:0]   tag_limit_wdata;
   wire [2:0]   stat_lookups;
   wire [2:0]   stat_hits;
   wire [2:0]   stat_lookup_drops;
@@ -178,6 +180,8 @@
     .credit_error         (credit_error),
     .l2_wait              (l2_wait),
     .free_tags            (free_tags),
+    .tag_limit_write      (tag_limit_write),
+    .tag_limit_wdata      (tag_limit_wdata),
     .stat_lookups         (stat_lookups),
     .stat_hits            (stat_hits),
     .stat_lookup_drops    (stat_lookup_drops),
@@ -353,6 +357,8 @@
     .credit_error     (credit_error),
     .l2_wait          (l2_wait),
     .free_tags        (free_tags),
+    .tag_limit_write  (tag_limit_write),
+    .tag_limit_wdata  (tag_limit_wdata),
     .stat_requests    (stat_requests)
   );
 
diff -ruN a/rtl/ipf_issue.v b/rtl/ipf_issue.v
--- a/rtl/ipf_issue.v
+++ b/rtl/ipf_issue.v
@@ -34,6 +34,8 @@
   output reg                                            credit_error,
   output reg                                            l2_wait,
   output reg  [4:0]                                     free_tags,
+  input  wire                                           tag_limit_write,
+  input  wire [4:0]                                     tag_limit_wdata,
   output reg  [1:0]                                     stat_requests
 );
 
@@ -158,8 +160,10 @@
   wire [1:0]  channel_free = ~skid_valid;
   wire        tag_one = |tag_free;
   wire        tag_two = |tag_next;
-  wire        allow_first = ~l2_wait & tag_one & (channel_free[0] | channel_free[1]);
-  wire        allow_second = ~l2_wait & tag_two & channel_free[0] & channel_free[1];
+  reg         limit_one;
+  reg         limit_two;
+  wire        allow_first = ~l2_wait & tag_one & limit_one & (channel_free[0] | channel_free[1]);
+  wire        allow_second = ~l2_wait & tag_two & limit_two & channel_free[0] & channel_free[1];
 
   assign grant_first = first & {T{allow_first}};
   assign grant_second = second & {T{allow_second}};
@@ -275,6 +279,39 @@
 
   wire [TAGS-1:0] tag_busy_next = (tag_busy & ~tag_release) | tag_allocate;
 
+  // TAG LIMIT
+  // The count of busy tags changes with the tag flops: grants raise it, and returns lower it only
+  // for a busy tag. The flags say whether one and two more tags fit under the limit in the next
+  // cycle, so the credit gates take them from flops. Limits above 16 act as 16. The limit is this
+  // unit's own copy of TAG_LIMIT, written by the register port's CONTROL write in the same cycle as
+  // the read-back copy there, so the two copies are equal in every cycle.
+  reg  [4:0] tag_limit_copy;
+  wire       return_first = ~l2_wait & credit_return[0] & tag_busy[credit_tag[3:0]];
+  wire       return_second = ~l2_wait & credit_return[1] & tag_busy[credit_tag[7:4]] &
+                             ~(credit_return[0] & (credit_tag[3:0] == credit_tag[7:4]));
+  wire [4:0] limit_tags = tag_limit_copy[4] ? 5'd16 : {1'b0, tag_limit_copy[3:0]};
+  wire [1:0] grants = {1'b0, channel_grant[0]} + {1'b0, channel_grant[1]};
+  wire [1:0] returns = {1'b0, return_first} + {1'b0, return_second};
+  reg  [4:0] tags_in_use;
+  wire [4:0] tags_in_use_next = tags_in_use + {3'b0, grants} - {3'b0, returns};
+  wire signed [6:0] room_next = $signed({2'b0, limit_tags}) - $signed({2'b0, tags_in_use}) +
+                                $signed({5'b0, returns}) - $signed({5'b0, grants});
+
+  always @(posedge clk) begin
+    if (core_reset) begin
+      tag_limit_copy <= 5'd16;
+      tags_in_use <= 5'd0;
+      limit_one <= 1'b1;
+      limit_two <= 1'b1;
+    end else begin
+      if (tag_limit_write)
+        tag_limit_copy <= tag_limit_wdata;
+      tags_in_use <= tags_in_use_next;
+      limit_one <= room_next >= 7'sd1;
+      limit_two <= room_next >= 7'sd2;
+    end
+  end
+
   always @(posedge clk) begin
     if (core_reset) begin
       tag_busy <= {TAGS{1'b0}};
diff -ruN a/rtl/ipf_regport.v b/rtl/ipf_regport.v
--- a/rtl/ipf_regport.v
+++ b/rtl/ipf_regport.v
@@ -29,6 +29,8 @@
 
   // CONTROL AND STATUS
   output reg          control_enable,
+  output wire         tag_limit_write,
+  output wire [4:0]   tag_limit_wdata,
   input  wire         credit_error,
   input  wire         l2_wait,
   input  wire [4:0]   free_tags,
@@ -243,13 +245,24 @@
 
   reg credit_error_sticky;
 
+  // TAG LIMIT
+  // The read-back copy of TAG_LIMIT stays here. The issue unit keeps its own copy beside the count,
+  // so the write and its five data bits cross the block, and both copies take the same write in the
+  // same cycle and reset alike.
+  reg  [4:0] control_tag_limit;
+  assign tag_limit_write = control_write & fw_wdata_high[15];
+  assign tag_limit_wdata = fw_wdata_high[12:8];
+
   always @(posedge clk) begin
     if (core_reset) begin
       control_enable <= 1'b0;
+      control_tag_limit <= 5'd16;
       credit_error_sticky <= 1'b0;
     end else begin
       if (control_write)
         control_enable <= fw_wdata_high[0];
+      if (tag_limit_write)
+        control_tag_limit <= tag_limit_wdata;
       if (credit_error)
         credit_error_sticky <= 1'b1;
       else if (status_write & fw_wdata_high[0])
@@ -315,7 +328,7 @@
     local_rdata = 64'b0;
     if (fw_addr[15:4] == 12'h300) begin
       if (fw_addr[3:0] == 4'h0)
-        local_rdata = {63'b0, control_enable};
+        local_rdata = {51'b0, control_tag_limit, 7'b0, control_enable};
       if (fw_addr[3:0] == 4'h1)
         local_rdata = {48'b0, 3'b0, free_tags, 6'b0, l2_wait, credit_error_sticky};
       for (index = 0; index < COUNTERS; index = index + 1) begin
