diff --git a/rtl/int_issue.sv b/rtl/int_issue.sv
index 4cfb1f0..98e03bb 100644
--- a/rtl/int_issue.sv
+++ b/rtl/int_issue.sv
@@ -86,6 +86,7 @@ module int_issue
   logic [2:0][1:0]             source_ready;
   logic                        lane_disable;
 
+  logic                        head_holds_oldest;
   logic                        head_accept;
   logic [2:0]                  accept_x1;
   logic [2:0]                  accept_x2;
@@ -230,6 +231,7 @@ module int_issue
     .source_ready    (source_ready),
     .lane_disable    (lane_disable),
     .free_count      (queue_free[FREE_BITS-1:0]),
+    .head_holds_oldest (head_holds_oldest),
     .r_write         (r_write),
     .r_run_x2        (r_run_x2),
     .r_dst_tag       (r_dst_tag),
@@ -388,8 +390,6 @@ module int_issue
 
   // A queue entry belongs to an operation older than the head group, so the
   // queue is empty when the head group holds the oldest unretired operation.
-  logic head_holds_oldest;
-
   assign head_holds_oldest = (head_slot_valid[0] && (head_slot[0][ROB_ID_LSB +: ROB_ID_BITS] == rob_head))
                              || (head_slot_valid[1] && (head_slot[1][ROB_ID_LSB +: ROB_ID_BITS] == rob_head))
                              || (head_slot_valid[2] && (head_slot[2][ROB_ID_LSB +: ROB_ID_BITS] == rob_head));
diff --git a/rtl/ready_check.sv b/rtl/ready_check.sv
index 1d4ddc9..68f6956 100644
--- a/rtl/ready_check.sv
+++ b/rtl/ready_check.sv
@@ -15,6 +15,7 @@ module ready_check
   input  logic [2:0][1:0]                     source_ready,
   input  logic                                lane_disable,
   input  logic [$clog2(QUEUE_DEPTH + 1)-1:0]  free_count,
+  input  logic                                head_holds_oldest,
 
   // lane stages, lane k carries slot k
   input  logic [2:0]                          r_write,
@@ -45,6 +46,7 @@ module ready_check
   localparam int PICK_IMM = 7;
   localparam int PICK_CARRIED = 6;
   localparam int ENTRIES_PER_GROUP = 3;
+  localparam int ENTRIES_TO_ACCEPT = 5;
   localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
 
   logic [2:0][1:0][6:0] source_tag;
@@ -71,6 +73,7 @@ module ready_check
 
   logic [1:0]           claimed_by_r;
   logic                 entries_free;
+  logic                 accept_entries_free;
 
   // head fields
   always_comb begin
@@ -160,10 +163,13 @@ module ready_check
   end
 
   // head accept
-  // keep this to the free count compare and head_valid, because it sets the front
+  // keep this to compares of registers and head_valid, because it sets the front
   // queue's read address and enable for the next edge
+  // The oldest-operation term never changes the decision, because queue entries are
+  // held only by older operations. It stays, because it is part of the accept rule.
   assign entries_free = free_count >= COUNT_BITS'(claimed_by_r) + COUNT_BITS'(ENTRIES_PER_GROUP);
-  assign head_accept = head_valid && entries_free;
+  assign accept_entries_free = free_count >= COUNT_BITS'(claimed_by_r) + COUNT_BITS'(ENTRIES_TO_ACCEPT);
+  assign head_accept = head_valid && (accept_entries_free || (head_holds_oldest && entries_free));
 
   assign accept_x1 = {3{head_accept}} & go_x1;
   assign accept_x2 = {3{head_accept}} & go_x2;
