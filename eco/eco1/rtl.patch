diff -ru a/rtl/top/equalizer.sv b/rtl/top/equalizer.sv
--- a/rtl/top/equalizer.sv
+++ b/rtl/top/equalizer.sv
@@ -81,6 +81,7 @@
   logic [CARRIERS-1:0][4:0]  main_tap;
   logic [CARRIERS-1:0][3:0]  mse_window;
   logic [CARRIERS-1:0][26:0] mse;
+  logic [CARRIERS-1:0]       mse_publish;
   logic [CARRIERS-1:0]       bank;
 
   logic                      port_request;
@@ -291,7 +292,8 @@
     .err_i    (err_i[0]),
     .err_q    (err_q[0]),
     .window   (mse_window[0]),
-    .mse      (mse[0])
+    .mse      (mse[0]),
+    .publish  (mse_publish[0])
   );
 
   mse_monitor u_mse_monitor1 (
@@ -303,7 +305,8 @@
     .err_i    (err_i[1]),
     .err_q    (err_q[1]),
     .window   (mse_window[1]),
-    .mse      (mse[1])
+    .mse      (mse[1]),
+    .publish  (mse_publish[1])
   );
 
   mse_monitor u_mse_monitor2 (
@@ -315,7 +318,8 @@
     .err_i    (err_i[2]),
     .err_q    (err_q[2]),
     .window   (mse_window[2]),
-    .mse      (mse[2])
+    .mse      (mse[2]),
+    .publish  (mse_publish[2])
   );
 
   mse_monitor u_mse_monitor3 (
@@ -327,7 +331,8 @@
     .err_i    (err_i[3]),
     .err_q    (err_q[3]),
     .window   (mse_window[3]),
-    .mse      (mse[3])
+    .mse      (mse[3]),
+    .publish  (mse_publish[3])
   );
 
   // REGISTERS
@@ -347,6 +352,7 @@
     .bank             (bank),
     .swap_overrun     (swap_overrun),
     .mse              (mse),
+    .mse_publish      (mse_publish),
     .restart          (restart),
     .qam              (cfg_qam),
     .adapt            (adapt),
diff -ru a/rtl/top/mse_monitor.sv b/rtl/top/mse_monitor.sv
--- a/rtl/top/mse_monitor.sv
+++ b/rtl/top/mse_monitor.sv
@@ -1,4 +1,4 @@
-// Mean-square error of one carrier over windows of 2^w symbols.
+// Mean-square error of one carrier over windows of 2^w symbols, with a pulse for each published sum.
 module mse_monitor (
   input  logic        clk,
   input  logic        rst_n,
@@ -8,7 +8,8 @@
   input  logic [5:0]  err_i,
   input  logic [5:0]  err_q,
   input  logic [3:0]  window,
-  output logic [26:0] mse
+  output logic [26:0] mse,
+  output logic        publish
 );
 
   logic               error_clk;
@@ -71,6 +72,8 @@
   end
 
   // WINDOW
+  // publish is high in the cycle whose edge loads mse with a sum
+  assign publish = run && square_valid && ((count == '0 && window == '0) || (count != '0 && count == last_count));
   assign last_count = 15'((32'd1 << window_taken) - 1);
   assign next_sum = (count == '0) ? 27'(square_sum) : sum + 27'(square_sum);
 
diff -ru a/rtl/top/register_file.sv b/rtl/top/register_file.sv
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -19,6 +19,7 @@
   input  logic [CARRIERS-1:0]            bank,
   input  logic [CARRIERS-1:0]            swap_overrun,
   input  logic [CARRIERS-1:0][26:0]      mse,
+  input  logic [CARRIERS-1:0]            mse_publish,
   output logic [CARRIERS-1:0]            restart,
   output logic [CARRIERS-1:0][2:0]       qam,
   output logic [CARRIERS-1:0]            adapt,
@@ -45,7 +46,8 @@
     ACKNOWLEDGE
   } state_t;
 
-  localparam logic [15:0] IDENTITY = {8'hE4, 4'(LANES), 4'd1};
+  localparam logic [3:0]  REVISION = 4'd2;
+  localparam logic [15:0] IDENTITY = {8'hE4, 4'(LANES), REVISION};
 
   state_t              state;
   logic                tag;
@@ -54,6 +56,8 @@
   logic [15:0]         data;
   logic [CARRIERS-1:0] overrun_seen;
   logic [CARRIERS-1:0] overrun;
+  logic [CARRIERS-1:0] mse_new;
+  logic [CARRIERS-1:0] mse_read;
   logic [47:16]        snapshot;
   logic [39:0]         staging;
 
@@ -89,6 +93,14 @@
   assign carrier_mse = mse[carrier];
   assign memory_access = is_coefficient && ((!write && field == 2'd0) || (write && field == 2'd3));
 
+  // MSE_LOW reads
+  // A read that takes its snapshot clears its carrier's MSE_NEW
+  always_comb begin
+    for (int n = 0; n < CARRIERS; n++) begin
+      mse_read[n] = state == ACCESS && !write && is_carrier && register_index == 4'd3 && carrier == 2'(n);
+    end
+  end
+
   always_comb begin
     register_value = '0;
     if (is_coefficient) begin
@@ -101,7 +113,7 @@
     end else if (is_global) begin
       case (field)
         2'd0: register_value = IDENTITY;
-        2'd1: register_value = {4'd0, bank, overrun, run};
+        2'd1: register_value = {mse_new, bank, overrun, run};
         default: register_value = '0;
       endcase
     end else if (is_carrier) begin
@@ -184,6 +196,7 @@
     if (!rst_n) begin
       overrun_seen <= '0;
       overrun <= '0;
+      mse_new <= '0;
       restart <= '0;
       snapshot <= '0;
       staging <= '0;
@@ -200,6 +213,10 @@
       overrun <= overrun | overrun_seen;
       restart <= '0;
 
+      // A sum published in the cycle of its clearing read sets the flag, since that read returns the older sum;
+      // a restart clears it, also against a sum published in the restart's cycle, which the old run formed
+      mse_new <= ((mse_new & ~mse_read) | mse_publish) & ~restart;
+
       if (state == MEMORY_BUSY && memory_done && !write) begin
         snapshot <= memory_read_data[47:16];
       end
