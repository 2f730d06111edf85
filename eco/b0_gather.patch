--- a/rtl/gcu_gather.sv
+++ b/rtl/gcu_gather.sv
@@ -121,6 +121,22 @@
 
   assign mask_new   = cand_null ? 3'b000 : (~check_new[2:0] & {!(cand_share20 | cand_share21), !cand_share10, 1'b1});
 
+  // WRITE WAITS
+  // A queued write that has lost its bank in each of the last two cycles is forced: for one cycle the
+  // triangle reads as not ready, so it asks for no bank and every queued write takes its own. The ready
+  // flag's recheck and hold keep the register's value, so the triangle goes on where it stood.
+  logic [3:0] write_lost;
+  logic [3:0] waited_once;     // the queued write lost its bank in the last cycle
+  logic       write_free;      // no queued write lost its bank in each of the last two cycles
+  logic       ready_now;
+
+  always_ff @(posedge clk) begin
+    waited_once <= write_lost;
+    write_free  <= !(|(waited_once & write_lost));
+  end
+
+  assign ready_now = c_ready & write_free;
+
   // GATHER LOOP
   // Fixed priority inside the triangle: vertex 0 always has its bank.
   logic [2:0] live;
@@ -129,12 +145,12 @@
   logic       credit_ok;
   logic       load;
 
-  assign live     = c_mask & {3{c_ready}};
+  assign live     = c_mask & {3{ready_now}};
   assign grant[0] = live[0];
   assign grant[1] = live[1] & !(live[0] & c_same01);
   assign grant[2] = live[2] & !(live[0] & c_same02) & !(live[1] & c_same12);
 
-  assign done      = c_valid & c_ready & (!live[1] | grant[1]) & (!live[2] | grant[2]);
+  assign done      = c_valid & ready_now & (!live[1] | grant[1]) & (!live[2] | grant[2]);
   assign credit_ok = cand_null | credit_two | (credit_one & !(done & !c_null));
   assign load      = cand_valid & (!c_valid | done) & credit_ok;
   assign take      = load;
@@ -223,6 +239,7 @@
 
     assign request[b]      = |(live & {c_bank[2][b], c_bank[1][b], c_bank[0][b]});
     assign write_select[b] = head_valid[b] & !request[b];
+    assign write_lost[b]   = head_valid[b] & !write_select[b];
     assign bank_enable[b]  = request[b] | head_valid[b];
     assign bank_write[b]   = write_select[b];
     assign bank_address[b] = ({7{select[0]}} & c_address[0])
