diff -ruN a/model/equalizer_model.py b/model/equalizer_model.py
--- a/model/equalizer_model.py
+++ b/model/equalizer_model.py
@@ -8,7 +8,8 @@
 MASTER_WORDS = 32
 
 ONE = 1 << 22
-ID_VALUE = 0xE400 | (LANES << 4) | 1
+REVISION = 2
+ID_VALUE = 0xE400 | (LANES << 4) | REVISION
 CONTROL_RESET = 0x0082
 MAIN_TAP_RESET = 4
 MSE_WINDOW_RESET = 8
@@ -209,6 +210,7 @@
         self.main_tap = [MAIN_TAP_RESET] * CARRIERS
         self.mse_window = [MSE_WINDOW_RESET] * CARRIERS
         self.mse = [0] * CARRIERS
+        self.mse_new = [0] * CARRIERS
         self.overrun = 0
         self.running = [False] * CARRIERS
         self.master = [[None] * MASTER_WORDS for _ in range(CARRIERS)]
@@ -286,6 +288,7 @@
         carrier.window_count += 1
         if carrier.window_count == carrier.window_length:
             self.mse[n] = carrier.window_sum
+            self.mse_new[n] = 1
             self.mse_history[n].append(carrier.window_sum)
             carrier.window_count = 0
             carrier.window_length = None
@@ -345,8 +348,11 @@
     def status(self):
         value = 0
         for n in range(CARRIERS):
+            if self.mse_new[n] is None:
+                raise ValueError("MSE_NEW of carrier %d depends on when the bench polled its MSE" % n)
             value |= int(self.running[n]) << n
             value |= self.carriers[n].bank << (8 + n)
+            value |= self.mse_new[n] << (12 + n)
         return value | (self.overrun << 4)
 
     def read(self, address):
@@ -365,7 +371,10 @@
             if field == MSE_WINDOW:
                 return self.mse_window[n]
             if field == MSE_LOW:
+                if self.mse[n] is None:
+                    raise ValueError("MSE of carrier %d depends on the order of a restart and a window's end" % n)
                 self.snapshot = ("mse", n, self.mse[n])
+                self.mse_new[n] = 0
                 return self.mse[n] & 0xFFFF
             if field == MSE_HIGH:
                 kind, word, value = self.snapshot
@@ -420,6 +429,7 @@
 
     def restart(self, n):
         self.running[n] = False
+        self.mse_new[n] = 0
         self.start_up(n)
 
     def quiet(self, n):
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -4,14 +4,16 @@
 import equalizer_model as eq
 from equalizer_model import BLOCK, CARRIERS, LATENCY, RUN_EDGE, SPACING, TAPS
 
-COMMAND = "python3 model/make_cases.py"
+COMMAND = "make eco1-source (python3 model/make_cases.py in build/eco1/source)"
 ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 
 # Vector lines, read by tb/equalizer_tb.sv. A segment is a run of clk edges numbered from its start, and
 # between segments the bench holds every carrier's samples while it performs the hold commands.
 #   h N T RE IM                  model value of a master coefficient, for polls
 #   m N SUM                      model MSE window sum, for polls
-#   S MIN POLLS FIGURE           segment start, at least MIN edges after edge 1 of the last reset
+#   S MIN POLLS FIGURE ALIGN     segment start, at least MIN edges after edge 1 of the last reset. With ALIGN
+#                                above 0 the bench moves the start so that a request timed for edge ALIGN
+#                                is passed on at a reg_clk edge in the middle of that clk cycle.
 #   o E N I Q F K YI YQ DI DQ    sample offered at edge E, F as below, output of x(K) when F is 2
 #   r E LOW                      rst_n low from edge E for LOW edges
 #   t E LEVEL                    test_mode set to LEVEL from edge E
@@ -21,6 +23,9 @@
 #   g E A1 W1 D1 K A2 D2 S P T   access to A1, reg_rst_n K reg_clk cycles later, then a write of A2 at once and its
 #                                read back. The pulse lasts 3 reg_clk cycles when P is 0, else P ns from S ns after
 #                                a falling edge of reg_clk. test_mode is T during the access.
+#   k E A OLD NEW C N            read of A timed for edge C, expecting carrier N's older or newer MSE sum
+#   j E A D C                    write timed for edge C
+#   u E A V                      reg_rst_n pulse of 3 reg_clk cycles, then a read in the first cycle after it
 #   E LAST                       segment end
 #   D CYCLES, W A D, R A V       hold: wait, write, read
 #   L A D CYCLES                 hold: write with reg_req kept high for CYCLES reg_clk cycles after reg_ack
@@ -29,6 +34,12 @@
 #   Y A D LOW DELAY V1 V2        hold: write, rst_n low for LOW clk cycles from DELAY ns after reg_req rises. The
 #                                register reads V1 if reg_ack rose before rst_n rose, else V2.
 #   C N T RE IM, M N SUM         hold: master coefficient and MSE reads
+#   K A OLD NEW N                hold: read expecting carrier N's older or newer MSE sum
+#   X A V M0 M1 M2 M3            hold: read expecting V, with Mn inverted where carrier n's last k or K read
+#                                returned the older sum
+#   U A V                        hold: reg_rst_n pulse of 3 reg_clk cycles, then a read in the first cycle after it
+#   T N                          hold: end of a sweep of carrier N, whose k or K reads must have returned the
+#                                newer sum up to one point and the older sum from the next on
 #   Q                            end of the vectors
 
 # Offer flags
@@ -63,13 +74,18 @@
         self.polls = False
         self.events = None
         self.offer_count = [0] * CARRIERS
+        self.segment_polls = False
+        self.windows_before = None
+        self.restart_sums = {}
 
     # SEGMENTS
 
-    def begin(self, minimum=RUN_EDGE, polls=False, figure=False):
+    def begin(self, minimum=RUN_EDGE, polls=False, figure=False, align=0):
         self.events = []
-        self.header = "S %d %d %d" % (minimum, int(polls), int(figure))
+        self.header = "S %d %d %d %d" % (minimum, int(polls), int(figure), align)
         self.polls |= polls
+        self.segment_polls = polls
+        self.windows_before = [len(history) for history in self.model.mse_history]
         if minimum:
             for port in self.ports:
                 port.resume()
@@ -102,12 +118,33 @@
         self.events.append((edge, 2, "port", (address, write, data, offset, write_address, write_data, start, width,
                                               test)))
 
+    def timed_mse_read(self, edge, n, request_edge):
+        """MSE_LOW read timed for request_edge, against the end of the carrier's last window."""
+        self.events.append((request_edge, 2, "either", n, edge))
+
+    def timed_restart(self, edge, n, request_edge):
+        self.events.append((request_edge, 2, "restart", n, edge))
+
+    def port_reset_read(self, edge, address):
+        self.events.append((edge, 2, "port read", address))
+
+    def sweep_sums(self, n):
+        history = self.model.mse_history[n]
+        assert len(history) - self.windows_before[n] >= 2, "%s: carrier %d ended under two windows" % (self.name, n)
+        older, newer = history[-2:]
+        assert older & 0xFFFF != newer & 0xFFFF, "%s: carrier %d ended two windows of one sum" % (self.name, n)
+        return older, newer
+
     def end(self, last_edge):
         self.events.sort(key=lambda event: (event[0], event[1]))
-        lines = [self.header]
+        lines = []
         offers = []
         resets = []
-        for edge, _, kind, payload in self.events:
+        # A timed request is modelled at its own edge, and its line stands at the edge that queues it
+        for event in self.events:
+            edge, _, kind, payload = event[:4]
+            line_edge = event[4] if len(event) > 4 else edge
+            lines.append([line_edge, None])
             if kind == "reset":
                 low = payload
                 waiting = [event for event in self.events
@@ -118,9 +155,9 @@
                 for port in self.ports:
                     port.reset(edge + low)
                 resets.append(edge)
-                lines.append("r %d %d" % (edge, low))
+                lines[-1][1] = "r %d %d" % (edge, low)
             elif kind == "test":
-                lines.append("t %d %d" % (edge, payload))
+                lines[-1][1] = "t %d %d" % (edge, payload)
             elif kind == "offer":
                 n, x_i, x_q, expected = payload
                 record = [edge, n, x_i, x_q, DISCARDED, -2, 0, 0, 0, 0]
@@ -136,30 +173,51 @@
                         record[4] = OUTPUT
                         record[6:10] = result
                 offers.append(record)
-                lines.append(record)
+                lines[-1][1] = record
             elif kind == "write":
                 address, data, deadline = payload
                 self.model.write(address, data)
-                lines.append("w %d %d %d %d" % (edge, address, data, deadline))
+                lines[-1][1] = "w %d %d %d %d" % (edge, address, data, deadline)
             elif kind == "read":
                 address, deadline = payload
-                lines.append("x %d %d %d %d" % (edge, address, self.model.read(address), deadline))
+                lines[-1][1] = "x %d %d %d %d" % (edge, address, self.model.read(address), deadline)
             elif kind == "access":
                 address, mode = payload
-                lines.append("a %d %d %d %d" % (edge, address, self.model.read(address), mode))
+                lines[-1][1] = "a %d %d %d %d" % (edge, address, self.model.read(address), mode)
             elif kind == "waiting":
-                lines.append("v %d %d %d" % ((edge,) + payload))
+                lines[-1][1] = "v %d %d %d" % ((edge,) + payload)
             elif kind == "port":
                 write_address, write_data = payload[4:6]
                 self.model.write(write_address, write_data)
-                lines.append("g %d %d %d %d %d %d %d %d %d %d" % ((edge,) + payload))
+                lines[-1][1] = "g %d %d %d %d %d %d %d %d %d %d" % ((edge,) + payload)
+            elif kind == "either":
+                older, newer = self.sweep_sums(payload)
+                self.model.mse_new[payload] = None
+                self.model.snapshot = None
+                lines[-1][1] = "k %d %d %d %d %d %d" % (line_edge, eq.mse_address(payload), older & 0xFFFF,
+                                                        newer & 0xFFFF, edge, payload)
+            elif kind == "restart":
+                self.restart_sums[payload] = self.sweep_sums(payload)
+                self.model.write(eq.RESTART, 1 << payload)
+                self.model.mse[payload] = None
+                lines[-1][1] = "j %d %d %d %d" % (line_edge, eq.RESTART, 1 << payload, edge)
+            elif kind == "port read":
+                lines[-1][1] = "u %d %d %d" % (edge, payload, self.model.read(payload))
+
+        # Polls read MSE_LOW of any carrier at any time, so a flag that a window may have set is unknown after them
+        if self.segment_polls:
+            for n in range(CARRIERS):
+                if self.model.mse_new[n] != 0:
+                    self.model.mse_new[n] = None
         for record in offers:
             for reset_edge in resets:
                 if record[0] < reset_edge <= record[0] + LATENCY and record[4] == OUTPUT:
                     record[4] = SILENT
             self.offer_count[record[1]] += record[4] == OUTPUT
         assert last_edge > max(event[0] for event in self.events) + LATENCY
-        for line in lines:
+        lines.sort(key=lambda line: line[0])
+        self.body.append(self.header)
+        for _, line in lines:
             if isinstance(line, list):
                 line = "o " + " ".join(str(value) for value in line)
             self.body.append(line)
@@ -239,6 +297,31 @@
                 self.model.running[n] = True
         self.read(eq.STATUS)
 
+    def port_reset_read_hold(self, address):
+        self.body.append("U %d %d" % (address, self.model.read(address)))
+
+    def outcome_status(self):
+        """STATUS, with the MSE_NEW bit of each carrier whose timed read came back as the older sum set."""
+        flags = list(self.model.mse_new)
+        masks = [0] * CARRIERS
+        for n in range(CARRIERS):
+            if flags[n] is None:
+                masks[n] = 1 << (12 + n)
+                self.model.mse_new[n] = 0
+        value = self.model.status()
+        self.model.mse_new = flags
+        self.body.append("X %d %d %s" % (eq.STATUS, value, " ".join(str(mask) for mask in masks)))
+
+    def either_mse(self, n):
+        """MSE_LOW after a restart timed against the end of a window, which may or may not have been published."""
+        older, newer = self.restart_sums.pop(n)
+        assert self.model.mse_new[n] == 0
+        self.model.snapshot = None
+        self.body.append("K %d %d %d %d" % (eq.mse_address(n), older & 0xFFFF, newer & 0xFFFF, n))
+
+    def end_sweep(self, n):
+        self.body.append("T %d" % n)
+
     # OUTPUT
 
     def save(self):
@@ -628,6 +711,31 @@
         case.crossing_write_reset(eq.mse_window_address(3), 5, RESET_LOW_MIN + index % 3, delay)
     case.write(eq.mse_window_address(3), eq.MSE_WINDOW_RESET)
     case.read(eq.mse_window_address(3))
+
+    # Windows of 4 symbols set every flag, and rst_n falls two cycles after carrier 0 accepts x(19), before that
+    # window is published. A STATUS read raised in the first reg_clk cycle after the reset finds every flag clear,
+    # and MSE_WINDOW is back at 256 symbols, so no flag is set again before the hold.
+    for n in range(CARRIERS):
+        case.write(eq.mse_window_address(n), 2)
+    run_some(case, streams, range(CARRIERS), 12, True, phases)
+    case.read(eq.STATUS)
+    case.begin()
+    for stream in streams:
+        stream.resume()
+    edges = [5 + phase for phase in phases]
+    mse_reset = edges[0] + SPACING * (19 - streams[0].index - 1) + 2
+    mse_low = 12
+    for stream, edge in zip(streams, edges):
+        stream.run_edges(edge, mse_reset - 1)
+    case.reset(mse_reset, mse_low)
+    case.reset_access(mse_reset + mse_low, eq.STATUS, 0)
+    for stream in streams:
+        stream.reset(mse_reset + mse_low)
+    after = [edge + SPACING * ((mse_reset - edge) // SPACING + 1) for edge in edges]
+    last = run_all(streams, after, 12)
+    case.end(last + 40)
+    case.hold()
+    case.read(eq.STATUS)
     return case
 
 
@@ -679,6 +787,24 @@
     case.hold()
     case.read(eq.main_tap_address(0))
     case.read(eq.STATUS)
+
+    # Every flag is set by the window that ended with x(511), and the next ends with x(767). reg_rst_n pulses twice
+    # in mid-traffic, each followed by an MSE_LOW read in the first reg_clk cycle after it, which clears only its own
+    # carrier's flag. Two more pulses in the hold are followed by a STATUS and an MSE_LOW read.
+    case.begin()
+    for stream in streams:
+        stream.resume()
+    edges = [5 + phase for phase in [0, 1, 2, 3]]
+    case.port_reset_read(edges[0] + 200, eq.mse_address(1))
+    case.port_reset_read(edges[0] + 500, eq.mse_address(2))
+    last = run_all(streams, edges, streams[0].index + 96)
+    assert len(case.model.mse_history[0]) == case.windows_before[0]
+    case.end(last + 40)
+    case.hold()
+    case.read(eq.STATUS)
+    case.port_reset_read_hold(eq.STATUS)
+    case.port_reset_read_hold(eq.mse_address(3))
+    case.read(eq.STATUS)
     return case
 
 
@@ -1004,6 +1130,129 @@
     return case
 
 
+# MSE_NEW
+# A timed request reaches the register file at a fixed cycle after its segment edge, and the timed requests of one
+# segment stand a multiple of 11 cycles apart, as the bench's alignment needs. The offsets place the last sample of
+# a sweep's first point before its request so that the meeting cycle falls in the middle of the ten points. The
+# bench prints each sweep's outcomes, and only needs both outcomes to occur in one change.
+SWEEP_POINTS = 10
+SWEEP_FIRST = 240
+SWEEP_SPACING = 110
+READ_SWEEP_OFFSET = -13
+RESTART_SWEEP_OFFSET = -11
+SWEEP_LAST_SYMBOL = 23
+
+
+def mse_streams(case, seed):
+    return streams_for(case, [channel_source(random.Random(seed + n), 2, n) for n in range(CARRIERS)], seed + 100)
+
+
+def run_some(case, streams, carriers, until, restarted, phases=(0, 1, 2, 3)):
+    case.begin()
+    for n in carriers:
+        streams[n].resume(restarted=restarted)
+    last = max(streams[n].run(5 + phases[n], until) for n in carriers)
+    case.end(last + 40)
+    case.hold(engine=False)
+
+
+def mse_flags(case, streams):
+    """Each carrier's flag against its own window, its own and other carriers' reads, writes and restarts."""
+    for n in range(CARRIERS):
+        case.write(eq.control_address(n), eq.control_word(2, 0, 8, 0))
+        case.write(eq.main_tap_address(n), eq.MAIN_TAP_RESET)
+        case.write(eq.mse_window_address(n), n)
+    case.restart(0xF)
+
+    # Windows of 1, 2, 4 and 8 symbols all end by x(15)
+    run_some(case, streams, range(CARRIERS), 15, True)
+    case.read(eq.STATUS)
+    case.write(eq.STATUS, 0xFFFF)
+    case.read(eq.STATUS)
+    for n in range(CARRIERS):
+        case.write(eq.mse_address(n), 0xFFFF)
+        case.read(eq.mse_window_address(n))
+        case.read_coef(n, 0)
+    case.read(eq.STATUS)
+    for n in range(CARRIERS):
+        case.read_mse(n)
+        case.read(eq.STATUS)
+
+    # MSE_HIGH leaves the flag, and a restart clears only its own carriers' flags
+    run_some(case, streams, range(CARRIERS), SWEEP_LAST_SYMBOL, False)
+    case.read(eq.mse_address(3) + 1)
+    case.read(eq.STATUS)
+    case.write(eq.mse_window_address(0), 3)
+    case.write(eq.mse_window_address(2), 3)
+    case.restart(0x5)
+
+    # After the restart the flags stay clear until the first window of 8 symbols ends with x(7)
+    run_some(case, streams, (0, 2), 6, True)
+    case.read(eq.STATUS)
+    run_some(case, streams, (0, 2), 7, False)
+    case.read(eq.STATUS)
+
+    # MSE_WINDOW is written to 0 four symbols into a window of 8, which still ends with x(15). Windows of one symbol
+    # follow, and each sets the flag again.
+    for n in range(CARRIERS):
+        case.write(eq.mse_window_address(n), 3)
+    case.restart(0xF)
+    run_some(case, streams, range(CARRIERS), 11, True)
+    for n in range(CARRIERS):
+        case.read_mse(n)
+        case.write(eq.mse_window_address(n), 0)
+    case.read(eq.STATUS)
+    for until in (15, 16, 17):
+        run_some(case, streams, range(CARRIERS), until, False)
+        case.read(eq.STATUS)
+        for n in range(CARRIERS):
+            case.read_mse(n)
+
+
+def sweep_segment(case, streams, point, offset, timed):
+    """Every carrier runs x(-1) to x(23) with its last window ending point cycles later than at the first point,
+    against a timed request of its own."""
+    case.begin(align=SWEEP_FIRST)
+    for stream in streams:
+        stream.resume(restarted=True)
+    for n in range(CARRIERS):
+        request = SWEEP_FIRST + SWEEP_SPACING * n
+        last = streams[n].run(request + offset + point - (SWEEP_LAST_SYMBOL + 1) * SPACING, SWEEP_LAST_SYMBOL)
+        assert last < request
+        timed(request - 80, n, request)
+    case.end(request + 40)
+    case.hold(engine=False)
+
+
+def mse_sweeps(case, streams):
+    """MSE_LOW reads and restarts against the publishing of a window, swept over ten cycles."""
+    for n in range(CARRIERS):
+        case.write(eq.mse_window_address(n), 3)
+    case.restart(0xF)
+
+    # A read in the cycle of the publish or before returns the older sum and leaves the flag set
+    for point in range(SWEEP_POINTS):
+        sweep_segment(case, streams, point, READ_SWEEP_OFFSET, case.timed_mse_read)
+        case.outcome_status()
+        for n in range(CARRIERS):
+            case.read_mse(n)
+        case.restart(0xF)
+    for n in range(CARRIERS):
+        case.end_sweep(n)
+
+    # A restart in the cycle of the publish or after keeps the newer sum, and the flag is clear in every case
+    for point in range(SWEEP_POINTS):
+        sweep_segment(case, streams, point, RESTART_SWEEP_OFFSET, case.timed_restart)
+        case.wait(RESTART_WAIT)
+        for n in range(CARRIERS):
+            case.model.running[n] = True
+        case.read(eq.STATUS)
+        for n in range(CARRIERS):
+            case.either_mse(n)
+    for n in range(CARRIERS):
+        case.end_sweep(n)
+
+
 def register_map():
     case = Case("register_map")
     case.begin(minimum=0)
@@ -1050,6 +1299,10 @@
     for half in range(4):
         case.read(base + half)
     case.read(eq.STATUS)
+
+    streams = mse_streams(case, 1700)
+    mse_flags(case, streams)
+    mse_sweeps(case, streams)
     return case
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -175,6 +175,36 @@
     assert model.read(eq.mse_address(3)) == 64
 
 
+def test_mse_new_set_by_window_and_cleared_by_own_low_half():
+    model = eq.EqualizerModel()
+    model.write(eq.mse_window_address(3), 1)
+    model.accept(3, 0, 0)
+    model.accept(3, 100, 100)
+    assert model.read(eq.STATUS) >> 12 == 0
+    model.accept(3, 100, 100)
+    assert model.read(eq.STATUS) >> 12 == 0b1000
+    model.read(eq.mse_address(2))
+    model.read(eq.mse_address(2) + 1)
+    model.write(eq.STATUS, 0xFFFF)
+    model.write(eq.mse_address(3), 0xFFFF)
+    assert model.read(eq.STATUS) >> 12 == 0b1000
+    model.read(eq.mse_address(3))
+    assert model.read(eq.STATUS) >> 12 == 0
+
+
+def test_mse_new_cleared_by_restart_and_reset():
+    model = eq.EqualizerModel()
+    for n in range(eq.CARRIERS):
+        model.write(eq.mse_window_address(n), 0)
+        model.accept(n, 0, 0)
+        model.accept(n, 100, 100)
+    assert model.read(eq.STATUS) >> 12 == 0b1111
+    model.write(eq.RESTART, 0b0101)
+    assert model.read(eq.STATUS) >> 12 == 0b1010
+    model.reset()
+    assert model.read(eq.STATUS) >> 12 == 0
+
+
 # SAMPLE ACCEPTANCE
 
 
@@ -195,7 +225,7 @@
 
 def test_reset_values_and_fields():
     model = eq.EqualizerModel()
-    assert model.read(eq.ID) == 0xE421
+    assert model.read(eq.ID) == 0xE422
     assert model.read(eq.STATUS) == 0
     assert model.read(eq.control_address(0)) == 0x0082
     assert model.read(eq.main_tap_address(3)) == 4
