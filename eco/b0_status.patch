--- a/rtl/gcu_regs.sv
+++ b/rtl/gcu_regs.sv
@@ -40,12 +40,13 @@
   // WRITE REQUESTS TO THE CORE, one axi_clk cycle long
   output logic              commit_request,
   output logic [5:0]        clear_request,
+  output logic              status_clear_request,   // high until the write response is taken
 
   // CORE STATE
   input  logic              core_ok,
   input  logic              core_rst_n,         // falls asynchronously
   input  logic              commit_pending,
-  input  logic [2:0]        status,
+  input  logic [3:0]        status,
   input  logic [31:0]       counters [6]
 );
 
@@ -213,6 +214,11 @@
     end
   end
 
+  // The STATUS clear is decoded from the write response register and the held write, not registered on
+  // its own, because every spare flop for this change is on core_clk. It rises at the edge where the
+  // counters' clear requests rise and may stay high longer, so the core takes only its rising edge.
+  assign status_clear_request = bvalid_q & (write_word_q == STATUS_WORD) & write_strobe_q[0] & write_data_q[3];
+
   // READ CHANNEL
   logic       ar_held_q;
   logic       arready_q;
@@ -263,7 +269,7 @@
       ID_WORD:       read_value = {24'h474355, 8'(SLICES)};
       CTRL_WORD:     read_value = {30'd0, run, commit_request | commit_pending};
       ENABLE_WORD:   read_value = 32'(enable);
-      STATUS_WORD:   read_value = {29'd0, status};
+      STATUS_WORD:   read_value = {28'd0, status};
       ORIGIN_X_WORD: read_value = shadow_origin_x;
       ORIGIN_Y_WORD: read_value = shadow_origin_y;
       ORIGIN_Z_WORD: read_value = shadow_origin_z;
--- a/rtl/gcu_regs_core.sv
+++ b/rtl/gcu_regs_core.sv
@@ -7,6 +7,7 @@
   // REQUESTS FROM THE AXI SIDE
   input  logic        commit_request,
   input  logic [5:0]  clear_request,
+  input  logic        status_clear_request,
   input  logic [31:0] shadow_origin_x,
   input  logic [31:0] shadow_origin_y,
   input  logic [31:0] shadow_origin_z,
@@ -33,7 +34,7 @@
 
   // TO THE AXI SIDE
   output logic        core_active,
-  output logic [2:0]  status,
+  output logic [3:0]  status,
   output logic [31:0] counters [6]
 );
 
@@ -109,7 +110,28 @@
     end
   end
 
-  assign status      = {pending_q, status_q};
+  // CLAMPED RECORD SEEN
+  // Set by every beat that counts in CLAMPED, cleared by a write of 1, and a set wins over a clear. The
+  // edge register follows the request through reset as well, so a request still high when the core leaves
+  // reset makes no second clear.
+  logic status_clear_seen;
+  logic status_clear_pulse;
+  logic clamped_seen;
+
+  always_ff @(posedge clk) begin
+    status_clear_seen <= status_clear_request;
+  end
+
+  assign status_clear_pulse = status_clear_request & !status_clear_seen;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      clamped_seen <= 1'b0;
+    else
+      clamped_seen <= (sent_clamped != 3'd0) | (clamped_seen & !status_clear_pulse);
+  end
+
+  assign status      = {clamped_seen, pending_q, status_q};
   assign core_active = active_q;
 
   // COUNTERS
--- a/rtl/gcu_top.sv
+++ b/rtl/gcu_top.sv
@@ -116,9 +116,10 @@
   logic [7:0]        shadow_shift;
   logic              commit_request;
   logic [5:0]        clear_request;
+  logic              status_clear_request;
   logic              core_active;
   logic              commit_pending;
-  logic [2:0]        status;
+  logic [3:0]        status;
   logic [31:0]       counters [6];
   logic              awready;
   logic              wready;
@@ -157,6 +158,7 @@
     .shadow_shift    (shadow_shift),
     .commit_request  (commit_request),
     .clear_request   (clear_request),
+    .status_clear_request (status_clear_request),
     .core_ok         (core_active),
     .core_rst_n      (core_rst_sync_n),
     .commit_pending  (commit_pending),
@@ -190,6 +192,7 @@
     .scan_en         (scan_en),
     .commit_request  (commit_request),
     .clear_request   (clear_request),
+    .status_clear_request (status_clear_request),
     .shadow_origin_x (shadow_origin_x),
     .shadow_origin_y (shadow_origin_y),
     .shadow_origin_z (shadow_origin_z),
