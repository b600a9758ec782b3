diff -ruN a/tb/equalizer_tb.sv b/tb/equalizer_tb.sv
--- a/tb/equalizer_tb.sv
+++ b/tb/equalizer_tb.sv
@@ -15,6 +15,9 @@
   localparam real REG_PERIOD_NS = 20.0;
   localparam real REG_PHASE_NS = 3.3;
   localparam real WATCHDOG_NS = 1.0e6;
+  localparam real ALIGN_FROM_NS = 2.5;      // first timed request's reg_clk edge after its clk edge
+  localparam real ALIGN_TO_NS = 4.5;
+  localparam real EDGE_CLEARANCE_NS = 1.0;  // least distance of a timed request's reg_clk edge from clk edges
 
   localparam int ADDRESS_CARRIER = 'h010;
   localparam int ADDRESS_COEF = 'h200;
@@ -223,7 +226,10 @@
     OP_RESET_ACCESS,
     OP_PORT_RESET,
     OP_HELD_RESET,
-    OP_CROSSING_RESET
+    OP_CROSSING_RESET,
+    OP_EITHER,
+    OP_OUTCOME,
+    OP_PORT_RESET_READ
   } op_kind_t;
 
   typedef struct {
@@ -246,6 +252,8 @@
     int start;                              // ns from a falling reg_clk edge to a short reg_rst_n pulse
     int width;                              // ns of that pulse, 0 for three reg_clk cycles
     bit test;                               // test_mode during the access
+    real raise_time;                        // ns, 0 for as soon as the host is free
+    int masks [CARRIERS];                   // bits that differ where a carrier's read returned the older sum
   } op_t;
 
   op_t operations [$];
@@ -269,6 +277,78 @@
     return (value & 'h800000) != 0 ? (value | 32'hFF000000) : (value & 'hFFFFFF);
   endfunction
 
+  // MSE_NEW SWEEPS
+  // A sweep moves a window's end by one clk cycle from point to point against a read of MSE_LOW or a RESTART
+  // write. Each point records whether the carrier's older sum was read, and later reads expect the register
+  // values of that outcome.
+  bit older [CARRIERS];
+  bit outcomes [CARRIERS][$];
+
+  function automatic int outcome_value(op_t op);
+    int value = op.expect_a;
+    for (int c = 0; c < CARRIERS; c++)
+      if (older[c])
+        value ^= op.masks[c];
+    return value;
+  endfunction
+
+  // Across a sweep the newer sum is read up to one point and the older sum from the next point on.
+  function automatic void end_sweep(int carrier);
+    int changes = 0;
+    int older_points = 0;
+    string points = "";
+    for (int k = 0; k < outcomes[carrier].size(); k++) begin
+      points = {points, outcomes[carrier][k] ? "o" : "n"};
+      older_points += outcomes[carrier][k];
+      if (k > 0 && outcomes[carrier][k] != outcomes[carrier][k - 1])
+        changes++;
+    end
+    $display("sweep of carrier %0d: %s (n newer sum, o older sum)", carrier, points);
+    if (older_points == 0 || older_points == outcomes[carrier].size() || changes != 1 || outcomes[carrier][0])
+      fail($sformatf("carrier %0d: sweep outcomes %s, expected the newer sum and then the older sum", carrier,
+                     points));
+    outcomes[carrier].delete();
+  endfunction
+
+  // TIMED REQUESTS
+  // The front end passes a request on at its second rising reg_clk edge after reg_req rises, and the clk side
+  // takes it at the next clk edge. Timed requests are raised so that this reg_clk edge falls inside a given clk
+  // cycle and clear of its edges, because only then does the access reach the clk domain in the same cycle of
+  // the segment in every run, whatever the drift between the two clocks.
+  real clk_rise_time = 0.0;
+  real clk_rise_period = 0.0;
+  real reg_rise_time = 0.0;
+
+  always @(posedge clk) begin
+    if (clk_rise_time > 0.0)
+      clk_rise_period = $realtime - clk_rise_time;
+    clk_rise_time = $realtime;
+  end
+
+  always @(posedge reg_clk) begin
+    reg_rise_time = $realtime;
+  end
+
+  // Time of the first rising reg_clk edge after a given clk edge, and its distance from that clk edge
+  function automatic real reg_rise_after_edge(int edge_number, output real rise);
+    real clk_time;
+    clk_time = clk_rise_time + (edge_number - edge_count) * clk_rise_period;
+    rise = reg_rise_time;
+    while (rise <= clk_time)
+      rise += REG_PERIOD_NS;
+    return rise - clk_time;
+  endfunction
+
+  task automatic raise_at(op_t op, string what);
+    if (op.raise_time == 0.0)
+      return;
+    if ($realtime > op.raise_time + 0.01)
+      fail($sformatf("%s: the host was free only %0.1f ns after the timed request was due", what,
+                     $realtime - op.raise_time));
+    while ($realtime < op.raise_time - 0.01)
+      @(negedge reg_clk);
+  endtask
+
   task automatic wait_ack(input bit level, input int limit, input string what, output bit ok);
     int count = 0;
     ok = 1'b1;
@@ -350,6 +430,7 @@
     bit ok;
     case (op.kind)
       OP_WRITE: begin
+        raise_at(op, $sformatf("write 0x%03h", op.address));
         access(1'b1, op.address, op.data, value, ok, op.hold);
         check_deadline(op, $sformatf("write 0x%03h", op.address));
       end
@@ -374,6 +455,22 @@
       OP_PORT_RESET: port_reset(op);
       OP_HELD_RESET: held_reset_write(op);
       OP_CROSSING_RESET: crossing_reset_write(op);
+      OP_EITHER: begin
+        raise_at(op, $sformatf("read 0x%03h", op.address));
+        read_register(op.address, value, ok);
+        if (ok && value != op.expect_a && value != op.expect_b)
+          fail($sformatf("read 0x%03h: 0x%04h, expected the older sum 0x%04h or the newer 0x%04h", op.address,
+                         value, op.expect_a, op.expect_b));
+        older[op.carrier] = value == op.expect_a;
+        outcomes[op.carrier].push_back(older[op.carrier]);
+      end
+      OP_OUTCOME: begin
+        read_register(op.address, value, ok);
+        if (ok && value != outcome_value(op))
+          fail($sformatf("read 0x%03h: 0x%04h, expected 0x%04h where the older sum came back for carriers %0d%0d%0d%0d",
+                         op.address, value, outcome_value(op), older[3], older[2], older[1], older[0]));
+      end
+      OP_PORT_RESET_READ: port_reset_read(op);
       default: fail("unknown register operation");
     endcase
   endtask
@@ -473,6 +570,24 @@
     test_mode = 1'b0;
   endtask
 
+  // reg_rst_n pulses for three reg_clk cycles with no request up, and a read raised in the first reg_clk cycle
+  // after it must return the value that the reset left.
+  task automatic port_reset_read(op_t op);
+    int value;
+    bit ok;
+    reg_rst_n = 1'b0;
+    repeat (3) begin
+      @(negedge reg_clk);
+      if (reg_ack)
+        fail("reg_ack high while reg_rst_n is low");
+    end
+    reg_rst_n = 1'b1;
+    read_register(op.address, value, ok);
+    if (ok && value != op.expect_a)
+      fail($sformatf("read 0x%03h in the first cycle after reg_rst_n: 0x%04h, expected 0x%04h", op.address, value,
+                     op.expect_a));
+  endtask
+
   // A write whose reg_req stays high while rst_n pulses just after its acknowledge. The front end must not
   // offer it to the clk side again, so the write is not performed a second time after the reset, and reg_ack
   // stays high until reg_req falls.
@@ -744,6 +859,9 @@
       "v": count = 3;
       "t": count = 2;
       "g": count = 10;
+      "k": count = 6;
+      "j": count = 4;
+      "u": count = 3;
       "E": count = 1;
       default: begin
         fail({"vectors: unknown event ", ev.code});
@@ -755,21 +873,35 @@
       ev.values[k] = next_value();
   endfunction
 
-  task automatic run_segment(int minimum, bit polls, bit figure);
+  task automatic run_segment(int minimum, bit polls, bit figure, int align);
     event_t ev;
     int base;
     int current = 0;
     op_t op;
+    real phase;
+    real rise;
     if (minimum > 0)
       while (edge_count + 2 - first_edge < minimum)
         step();
     step();
+
+    // A segment with timed requests starts where the first of them finds a reg_clk edge in the middle of its
+    // clk cycle. Four reg_clk cycles last 11 clk cycles to within a few picoseconds, so later requests at
+    // multiples of 11 cycles also find their reg_clk edges clear of the clk edges.
+    if (align > 0) begin
+      phase = reg_rise_after_edge(edge_count + 1 + align, rise);
+      while (phase < ALIGN_FROM_NS || phase >= ALIGN_TO_NS) begin
+        step();
+        phase = reg_rise_after_edge(edge_count + 1 + align, rise);
+      end
+    end
     base = edge_count + 1;
     poll_enable = polls;
     read_event(ev);
     forever begin
       idle_inputs();
       while (ev.code != "E" && ev.edge_number == current) begin
+        op.raise_time = 0.0;
         case (ev.code)
           "o": begin
             int c;
@@ -829,6 +961,35 @@
             op.deadline = 0;
             push(op);
           end
+          "k", "j": begin
+            int request_edge;
+            request_edge = ev.code == "k" ? ev.values[4] : ev.values[3];
+            phase = reg_rise_after_edge(base + request_edge, rise);
+            if (phase < EDGE_CLEARANCE_NS || phase > clk_rise_period - EDGE_CLEARANCE_NS)
+              fail($sformatf("vectors: timed request at segment edge %0d finds reg_clk %0.3f ns after the clk edge",
+                             request_edge, phase));
+            op.raise_time = rise - 1.5 * REG_PERIOD_NS;
+            op.address = ev.values[1];
+            op.deadline = 0;
+            if (ev.code == "k") begin
+              op.kind = OP_EITHER;
+              op.expect_a = ev.values[2];
+              op.expect_b = ev.values[3];
+              op.carrier = ev.values[5];
+            end else begin
+              op.kind = OP_WRITE;
+              op.data = ev.values[2];
+              op.hold = -1;
+            end
+            push(op);
+          end
+          "u": begin
+            op.kind = OP_PORT_RESET_READ;
+            op.address = ev.values[1];
+            op.expect_a = ev.values[2];
+            op.deadline = 0;
+            push(op);
+          end
           default: ;
         endcase
         read_event(ev);
@@ -889,7 +1050,7 @@
     idle_inputs();
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    path = {"tests/cases/", test_name, "/stimulus.txt"};
+    path = {"build/eco1/source/tests/cases/", test_name, "/stimulus.txt"};
     vectors = $fopen(path, "r");
     if (vectors == 0) begin
       fail({"cannot open ", path});
@@ -909,6 +1070,7 @@
       end
       if (opcode == "Q")
         break;
+      op.raise_time = 0.0;
       case (opcode)
         "h": begin
           a = next_value();
@@ -924,7 +1086,7 @@
           a = next_value();
           b = next_value();
           c = next_value();
-          run_segment(a, b[0], c[0]);
+          run_segment(a, b[0], c[0], next_value());
         end
         "D": begin
           a = next_value();
@@ -982,6 +1144,33 @@
           op.expect_a = next_value();
           run_hold_operation(op);
         end
+        "K": begin
+          op.kind = OP_EITHER;
+          op.address = next_value();
+          op.expect_a = next_value();
+          op.expect_b = next_value();
+          op.carrier = next_value();
+          run_hold_operation(op);
+        end
+        "X": begin
+          op.kind = OP_OUTCOME;
+          op.address = next_value();
+          op.expect_a = next_value();
+          for (int n = 0; n < CARRIERS; n++)
+            op.masks[n] = next_value();
+          run_hold_operation(op);
+        end
+        "U": begin
+          op.kind = OP_PORT_RESET_READ;
+          op.address = next_value();
+          op.expect_a = next_value();
+          run_hold_operation(op);
+        end
+        "T": begin
+          a = next_value();
+          wait_operations();
+          end_sweep(a);
+        end
         default: fail({"vectors: unknown command ", opcode});
       endcase
     end
