--- a/rtl/fanout_lookup.sv
+++ b/rtl/fanout_lookup.sv
@@ -76,7 +76,9 @@
   logic [2:0]  check_markers;
   logic [46:0] check_word;
   logic [DELAY_BITS-1:0] delay;
+  logic        delay_zero;
   logic        delay_in_range;
+  logic [DELAY_BITS-1:0] stored_delay;
   logic        keep_0;
   logic        keep_1;
   logic        push;
@@ -210,7 +212,9 @@
 
   // delay check
   assign delay = check_word[46:42];
-  assign delay_in_range = delay != '0 && 32'(delay) < 32'(SLOT_COUNT);
+  assign delay_zero = delay == '0;
+  assign delay_in_range = 32'(delay) < 32'(SLOT_COUNT);
+  assign stored_delay = delay_zero ? DELAY_BITS'(1) : delay;
   assign keep_0 = check_good && check_word[20] && delay_in_range;
   assign keep_1 = check_good && check_word[41] && delay_in_range;
   assign push = check_valid && (keep_0 || keep_1 || check_markers != '0);
@@ -219,7 +223,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       delay_drops <= '0;
-    end else if (check_good && !delay_in_range) begin
+    end else if (check_good && (delay_zero || !delay_in_range)) begin
       delay_drops <= 2'(check_word[20]) + 2'(check_word[41]);
     end else begin
       delay_drops <= '0;
@@ -230,7 +234,7 @@
   always_ff @(posedge clk) begin
     for (int i = 0; i < DEPTH; i++) begin
       if (push && write_select[i]) begin
-        storage[i] <= {check_markers, check_parity, delay, keep_1, check_word[40:21], keep_0, check_word[19:0]};
+        storage[i] <= {check_markers, check_parity, stored_delay, keep_1, check_word[40:21], keep_0, check_word[19:0]};
       end
     end
   end
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -37,7 +37,7 @@
   input  logic [3:0]  pool_overflow
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5352_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5352_0002;
   localparam int COUNTERS = 11;
 
   logic        request;
