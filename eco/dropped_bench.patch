diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -44,6 +44,20 @@
 
 HEADER_WORKLOAD = 1
 
+# Checks of a DROPPED read that the testbench makes from the cycles it sees at the ports
+DROPPED_READ_TIMED = 1
+DROPPED_WRITE_TIMED = 2
+DROPPED_AFTER_RESET = 3
+
+# Delays of a DROPPED access after the append whose drop it meets, from and to
+DROPPED_WRITE_DELAYS = (3, 15)
+DROPPED_READ_DELAYS = (4, 14)
+# Delays of the resets after the first DROPPED read in mid-traffic. The core reset must end in an
+# odd cycle, at whose end the testbench drives the register port, so that the next read is
+# presented in the first cycle after the reset.
+DROPPED_CORE_RESET_DELAY = 11
+DROPPED_REGISTER_RESET_DELAY = 11
+
 CHANNEL = {OP_APPEND: "app", OP_BEAT: "app", OP_GATHER: "req", OP_WRITE: "axi",
            OP_READ: "axi", OP_BOTH: "axi", OP_RESET: "rst",
            OP_MARK: "seq", OP_END: "seq", OP_TEST: "seq"}
@@ -53,6 +67,7 @@
 
 REG_ID = 0x000
 REG_STATUS = 0x004
+REG_DROPPED = 0x008
 REG_TABLE_ADDRESS = 0x300
 REG_TABLE_LOW = 0x304
 REG_TABLE_HIGH = 0x308
@@ -183,6 +198,13 @@
         self.beats = 0
         self.test_mode = False
         self.cycle_estimate = 200
+        self.dispatched = []
+        self.started = []
+        self.dropped_open = [[] for _ in range(km.LAYERS)]
+        self.dropped_unknown = 0
+        self.dropped_reads = []
+        self.token_starts = []
+        self.control_writes = []
 
     # Data words
 
@@ -280,11 +302,15 @@
             word |= (value & km.MASK32) << (96 + 32 * slot)
         for position, character in enumerate(text[:48].encode()):
             word |= character << (128 + 8 * (47 - position))
+        self.note_start(channel, after)
         self.commands.append(word)
         self.channels.append(channel)
         self.touches.append(frozenset(touches))
         self.frontiers.append(frontier)
-        return len(self.commands) - 1
+        index = len(self.commands) - 1
+        if op == OP_RESET and args[0]:
+            self.note_core_reset(index)
+        return index
 
     def previous(self):
         return len(self.commands) - 1
@@ -325,17 +351,22 @@
             flags |= APPEND_QUIET
         quiet_start, quiet_end = quiet if quiet is not None else (0, 0)
         self.cycle_estimate += 8 + 4 * gap + (100 if outcome == "evict" else 0)
-        return self.command(OP_APPEND, (layer, address, gap, flags, hold_beat, bound, quiet_start, quiet_end),
-                            after, touches, overlap)
+        index = self.command(OP_APPEND, (layer, address, gap, flags, hold_beat, bound, quiet_start, quiet_end),
+                             after, touches, overlap)
+        self.note_token(index, layer, outcome == "drop")
+        return index
 
     def beat(self, layer, data, first, after=None, overlap=False):
         address = self.beat_word(data)
         touches = {(("layer", layer), "write")}
         if self.model.expected_beat == 3 and self.model.token_kind == "evict":
             touches |= {("frequency", "read"), ("table", "read")}
-        self.model.append_beat(first, layer, data)
+        outcome = self.model.append_beat(first, layer, data)
         self.cycle_estimate += 4
-        return self.command(OP_BEAT, (layer, address, int(first)), after, touches, overlap)
+        index = self.command(OP_BEAT, (layer, address, int(first)), after, touches, overlap)
+        if outcome == "beat0" or outcome == "drop":
+            self.note_token(index, self.model.token_layer, outcome == "drop")
+        return index
 
     def gather(self, layer, after=None, tight=False, probe=None, overlap=False, snapshot=None):
         """Gather a layer. snapshot, taken with self.model.gather(layer) earlier, gives the expected
@@ -419,11 +450,24 @@
         if responses is None:
             responses = 1 << response
         self.cycle_estimate += 24
-        return self.command(OP_WRITE, (address, data, strobes, responses, order, lead, bready_delay),
-                            after, touches, overlap)
+        index = self.command(OP_WRITE, (address, data, strobes, responses, order, lead, bready_delay),
+                             after, touches, overlap)
+        certain = apply and responses == ALL_OKAY
+        if address == REG_DROPPED and strobes & 1 and data & 0xFF:
+            self.note_dropped(index, data & 0xFF, "clear" if certain else "maybe")
+        if kind is not None and kind[0] == "control" and strobes & 1 and data & 3:
+            self.control_writes.append((index, kind[1]))
+            racing = [start for start, layer in self.token_starts
+                      if layer == kind[1] and not self.ordered_before(start, index)]
+            if racing:
+                self.note_dropped(index, 1 << kind[1], "maybe")
+        return index
 
     def read(self, address, after=None, rready_delay=0, responses=None, alternative=None,
-             mask=None, overlap=False):
+             mask=None, overlap=False, timing=()):
+        """Read a register. timing = (check, reference, write, layer) asks the testbench for a
+        DROPPED check of its own, with check one of DROPPED_READ_TIMED, DROPPED_WRITE_TIMED and
+        DROPPED_AFTER_RESET."""
         data, response, fixed = self.model.read(address)
         fixed &= self.settled_mask(address, after)
         if mask is not None:
@@ -432,8 +476,98 @@
             responses = 1 << response
         self.cycle_estimate += 24
         args = (address, data, fixed, responses, rready_delay,
-                alternative if alternative is not None else 0, int(alternative is not None))
-        return self.command(OP_READ, args, after, self.read_touches(address), overlap)
+                alternative if alternative is not None else 0, int(alternative is not None)) + tuple(timing)
+        index = self.command(OP_READ, args, after, self.read_touches(address), overlap)
+        if address == REG_DROPPED:
+            self.dropped_reads.append(index)
+            self.unfix_read(index, self.dropped_loose(index))
+        return index
+
+    # DROPPED bits that the case leaves to timing
+
+    def note_start(self, channel, after):
+        # Keep, by channel, the last command that has surely finished when this one is dispatched
+        # and when it starts. A queued command can start long after it is dispatched, so a command
+        # takes over only the dispatch set of the command before it.
+        def merge(into, other):
+            for chan, index in other.items():
+                into[chan] = max(into.get(chan, -1), index)
+
+        dispatched = dict(self.dispatched[-1]) if self.dispatched else {}
+        if after is not None and after[0] == "idle":
+            merge(dispatched, {chan: index for index, chan in enumerate(self.channels)})
+        elif after is not None:
+            merge(dispatched, self.started[after[1]])
+            if after[0] == "event":
+                merge(dispatched, {self.channels[after[1]]: after[1]})
+        started = dict(dispatched)
+        for index in range(len(self.commands) - 1, -1, -1):
+            if self.channels[index] == channel:
+                merge(started, self.started[index])
+                merge(started, {channel: index})
+                break
+        self.dispatched.append(dispatched)
+        self.started.append(started)
+
+    def ordered_before(self, earlier, later):
+        return self.started[later].get(self.channels[earlier], -1) >= earlier
+
+    def unfix_read(self, index, bits):
+        shift = 96 + 32 * 2
+        fixed = (self.commands[index] >> shift) & km.MASK32
+        self.commands[index] &= ~(km.MASK32 << shift)
+        self.commands[index] |= (fixed & ~bits & km.MASK32) << shift
+
+    def dropped_loose(self, index):
+        bits = self.dropped_unknown
+        for layer, events in enumerate(self.dropped_open):
+            if any(not self.ordered_before(event, index) for event, _ in events):
+                bits |= 1 << layer
+        return bits
+
+    def note_dropped(self, index, bits, effect):
+        """Record a change of DROPPED bits: "set" by a drop, "clear" by a write or a core reset,
+        "maybe" by a token or write that may or may not change them."""
+        for read in self.dropped_reads:
+            if not self.ordered_before(read, index):
+                self.unfix_read(read, bits)
+        for layer in range(km.LAYERS):
+            if not bits >> layer & 1:
+                continue
+
+            # Settle the bit when every earlier change is ordered before this one
+            events = self.dropped_open[layer]
+            racing = [other for event, other in events if not self.ordered_before(event, index)]
+            if not racing and effect != "maybe":
+                self.dropped_open[layer] = [(index, effect)]
+                self.dropped_unknown &= ~(1 << layer)
+                continue
+            events.append((index, effect))
+            if effect == "maybe" or any(other != effect for other in racing):
+                self.dropped_unknown |= 1 << layer
+
+    def note_token(self, index, layer, dropped):
+        # A token may fall on either side of a clear or disable, or of a core reset, that it races
+        racing = any(not self.ordered_before(write, index) for write, other in self.control_writes
+                     if other == layer)
+        if not dropped:
+            racing |= any(not self.ordered_before(event, index) for event, effect in self.dropped_open[layer]
+                          if self.channels[event] == "rst")
+        self.token_starts.append((index, layer))
+        if racing:
+            self.note_dropped(index, 1 << layer, "maybe")
+        elif dropped:
+            self.note_dropped(index, 1 << layer, "set")
+
+    def note_core_reset(self, index):
+        self.model.dropped = 0
+        self.note_dropped(index, 0xFF, "clear")
+        racing = 0
+        for start, layer in self.token_starts:
+            if not self.ordered_before(start, index):
+                racing |= 1 << layer
+        if racing:
+            self.note_dropped(index, racing, "maybe")
 
     def write_then_read(self, write_address, data, read_address, after=None):
         touches = self.write_touches(write_address, data, 0xF) | self.read_touches(read_address)
@@ -1198,9 +1332,65 @@
     traffic_layers(case)
     case.gather(0, after=on_idle(0))
     case.gather(1)
+    dropped_across_resets(case, frequencies)
     case.end()
 
 
+def dropped_traffic(case, responses):
+    # Stream a gather, append to an enabled and a disabled layer, and read, with the reset to come
+    gather = case.gather(0, after=on_idle(2))
+    case.append(6, gap=1, after=on_start(gather, 0))
+    case.append(1, gap=3)
+    anchor = case.read(REG_DROPPED, after=on_start(gather, 0), responses=responses)
+    case.read(REG_ID, responses=responses)
+    case.read(REG_DROPPED, responses=responses)
+    return anchor
+
+
+def dropped_across_resets(case, frequencies):
+    # Drops of disabled layers 4, 5 and 7
+    case.mark("DROPPED across resets: bits of disabled layers", after=on_idle(2))
+    case.read(REG_DROPPED)
+    case.write(REG_DROPPED, 0xFF)
+    for layer in (4, 5, 7):
+        case.append(layer, after=on_idle(0) if layer == 4 else None)
+    case.read(REG_DROPPED, after=on_idle(0))
+
+    # Core reset of minimum length in mid-traffic, which clears every bit
+    case.mark("DROPPED across a core reset in mid-traffic")
+    anchor = dropped_traffic(case, OKAY_OR_SLVERR)
+    reset = case.reset(core=8, after=on_event(anchor, DROPPED_CORE_RESET_DELAY))
+    case.forget_history()
+    case.read(REG_DROPPED, after=on_event(reset), overlap=True, timing=(DROPPED_AFTER_RESET, reset))
+    case.read(REG_DROPPED, after=on_idle(0))
+    case.load_frequencies(frequencies)
+    traffic_layers(case)
+
+    # Register reset of minimum length in mid-traffic, which keeps them
+    case.mark("DROPPED across a register reset in mid-traffic", after=on_idle(2))
+    case.write(REG_DROPPED, 0xFF)
+    for layer in (3, 5, 7):
+        case.append(layer, after=on_idle(0) if layer == 3 else None)
+    case.read(REG_DROPPED, after=on_idle(0))
+    anchor = dropped_traffic(case, ALL_OKAY)
+    reset = case.reset(register=4, after=on_event(anchor, DROPPED_REGISTER_RESET_DELAY))
+    case.read(REG_DROPPED, after=on_event(reset), overlap=True, timing=(DROPPED_AFTER_RESET, reset))
+    case.read(REG_DROPPED, after=on_idle(0))
+    case.gather(0, after=on_idle(0))
+    case.gather(1)
+
+    # Every bit set, then a core reset of minimum length with nothing in flight
+    case.mark("DROPPED: every bit set, then a core reset", after=on_idle(2))
+    for layer in (0, 1, 2):
+        case.write(reg_control(layer), 2)
+    for layer in range(8):
+        case.append(layer, after=on_idle(0) if layer == 0 else None)
+    anchor = case.read(REG_DROPPED, after=on_idle(0))
+    reset = case.reset(core=8, after=on_event(anchor, DROPPED_CORE_RESET_DELAY))
+    case.forget_history()
+    case.read(REG_DROPPED, after=on_event(reset), overlap=True, timing=(DROPPED_AFTER_RESET, reset))
+
+
 def run_reset_min(case):
     case.mark("both resets at minimum length from the start", after=on_idle(2))
     case.read(REG_ID)
@@ -1451,9 +1641,81 @@
             case.read(REG_TABLE_READ_LOW)
             case.read(REG_TABLE_READ_HIGH)
     case.read(reg_offset(2), after=on_idle(0))
+    check_dropped(case)
     case.end()
 
 
+def check_dropped(case):
+    # Window, sink and evicting tokens of enabled layers
+    case.mark("DROPPED: tokens of enabled layers set no bit", after=on_idle(2))
+    case.read(REG_DROPPED)
+    for layer in range(8):
+        case.configure(layer, 256 + 8 * layer, 2, 1)
+    for layer in range(8):
+        fill_layer(case, layer, 4, after=on_idle(0) if layer == 0 else None)
+    case.read(REG_DROPPED, after=on_idle(0))
+
+    # Disable one layer at a time and drop a token, then let enabled layers append
+    case.mark("DROPPED: a drop sets the bit of its layer")
+    order = (5, 0, 3, 7, 1, 6, 2, 4)
+    for position, layer in enumerate(order):
+        case.write(reg_control(layer), 2, after=on_idle(0))
+        case.append(layer, after=on_idle(0))
+        case.read(REG_DROPPED, after=on_idle(0))
+        for other in order[position + 1:position + 3]:
+            case.append(other)
+        case.gather(layer)
+        case.read(REG_DROPPED, after=on_idle(0))
+
+    # Unmapped neighbours leave the bits
+    case.mark("DROPPED: identity and unmapped neighbours", after=on_idle(0))
+    case.read(REG_ID)
+    for address in (0x00C, 0x009, 0x00A, 0x00B, 0x408, 0x808):
+        case.write(address, 0xFFFFFFFF)
+        case.read(address)
+    case.read(REG_DROPPED)
+
+    # A clear and a disable leave the bit of their layer
+    case.mark("DROPPED: clears and disables leave the bits")
+    for layer in (2, 5):
+        clear = case.configure(layer, 256 + 8 * layer, 2, 1, after=on_idle(0))
+        case.gather(layer, after=on_event(clear))
+        case.read(REG_DROPPED, after=on_idle(0))
+    disable = case.write(reg_control(2), 2, after=on_idle(0))
+    case.gather(2, after=on_event(disable))
+    case.read(REG_DROPPED, after=on_idle(0))
+    case.write(reg_control(6), 2)
+    case.read(REG_DROPPED, after=on_idle(0))
+
+    # Writes of 1 clear, and zeros, bits 31:8 and writes without strobe 0 leave the bits
+    case.mark("DROPPED: writes that clear and that do not")
+    for data, strobes in [(0x08, 0xF), (0x00, 0xF), (0xFFFFFF00, 0xF), (0xFF, 0xE), (0xFF, 0x0), (0xFF, 0x2),
+                          (0xFF, 0xC), (0xA5, 0xF), (0x02, 0x1), (0xFFFFFF41, 0x1), (0xFFFFFFFF, 0xF)]:
+        case.write(REG_DROPPED, data, strobes=strobes)
+        case.read(REG_DROPPED)
+
+    # Clearing writes accepted from before to after the meeting cycle t-1 of a drop of layer 6. The
+    # append starts 1 or 2 cycles after the anchor, so that t takes either parity against the
+    # reg_clk edges at which the write is accepted.
+    case.mark("DROPPED: clearing writes against a drop", after=on_idle(2))
+    for lead in (1, 2):
+        for delay in range(lead + DROPPED_WRITE_DELAYS[0], lead + DROPPED_WRITE_DELAYS[1]):
+            anchor = case.read(REG_ID, after=on_idle(0))
+            append = case.append(6, after=on_event(anchor, lead))
+            write = case.write(REG_DROPPED, 1 << 6, after=on_event(anchor, delay))
+            case.read(REG_DROPPED, after=on_idle(0), timing=(DROPPED_WRITE_TIMED, append, write, 6))
+
+    # Reads accepted from before to after t of a drop of layer 1
+    case.mark("DROPPED: reads against a drop", after=on_idle(2))
+    for lead in (1, 2):
+        for delay in range(lead + DROPPED_READ_DELAYS[0], lead + DROPPED_READ_DELAYS[1]):
+            clear = case.write(REG_DROPPED, 1 << 1, after=on_idle(0))
+            append = case.append(1, after=on_event(clear, lead))
+            case.read(REG_DROPPED, after=on_event(clear, delay), timing=(DROPPED_READ_TIMED, append, 0, 1))
+    case.write(REG_DROPPED, 0xFF, after=on_idle(0))
+    case.read(REG_DROPPED)
+
+
 def special_bf16(rng):
     specials = [0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x7F7F, 0xFF7F, 0x7F80,
                 0xFF80, 0x7FC0, 0x7F81, 0xFFFF, 0x3F80, 0xBF80, 0x0100, 0x00FF, 0x7E80]
diff -ruN a/model/kvc_model.py b/model/kvc_model.py
--- a/model/kvc_model.py
+++ b/model/kvc_model.py
@@ -13,7 +13,7 @@
 RESP_SLVERR = 2
 RESP_DECERR = 3
 
-ID_VALUE = 0x4B564301
+ID_VALUE = 0x4B564302
 
 MASK32 = 0xFFFFFFFF
 
@@ -237,6 +237,7 @@
         self.staged_length = [0] * LAYERS
         self.staged_sinks = [0] * LAYERS
         self.frequency = [0] * PAIRS
+        self.dropped = 0
         self.table_address = 0
         self.table_low = 0
         self.table_high = 0
@@ -287,6 +288,7 @@
     def commit(self, layer_index, kind, token):
         layer = self.layers[layer_index]
         if kind == "drop":
+            self.dropped |= 1 << layer_index
             return
         if kind == "sink":
             self.sink_store[layer_index][layer.sinks_written] = token
@@ -377,6 +379,8 @@
             return ("id", 0)
         if address == 0x004:
             return ("status", 0)
+        if address == 0x008:
+            return ("dropped", 0)
         if 0x100 <= address < 0x180:
             names = ("base", "length", "sinks", "control")
             return (names[(address >> 2) & 3], (address - 0x100) >> 4)
@@ -397,7 +401,10 @@
         name, index = kind
         if name in ("id", "status", "offset", "table_read_low", "table_read_high"):
             return RESP_SLVERR
-        if name == "base":
+        if name == "dropped":
+            if strobes & 1:
+                self.dropped &= ~data & 0xFF
+        elif name == "base":
             self.staged_base[index] = self.merge(self.staged_base[index], data, strobes) & 0x1FF
         elif name == "length":
             self.staged_length[index] = self.merge(self.staged_length[index], data, strobes) & 0x3FF
@@ -431,6 +438,8 @@
         if name == "status":
             enabled = sum(1 << i for i, layer in enumerate(self.layers) if layer.enabled)
             return enabled << 8, RESP_OKAY, MASK32 & ~0x3
+        if name == "dropped":
+            return self.dropped, RESP_OKAY, MASK32
         if name == "base":
             return self.staged_base[index], RESP_OKAY, MASK32
         if name == "length":
diff -ruN a/tb/kvc_tb.sv b/tb/kvc_tb.sv
--- a/tb/kvc_tb.sv
+++ b/tb/kvc_tb.sv
@@ -75,6 +75,12 @@
   localparam int CLEAR_TAKE_SLACK = 12;
   localparam int GAP_REPORTS = 12;
 
+  // DROPPED checks that a read asks for in field 7, and the offsets a - t that are counted
+  localparam int DROPPED_READ_TIMED = 1;
+  localparam int DROPPED_WRITE_TIMED = 2;
+  localparam int DROPPED_AFTER_RESET = 3;
+  localparam int DROPPED_SPAN = 8;
+
   // Ports
   logic clk;
   logic reg_clk;
@@ -172,6 +178,7 @@
   int start_cycle [];
   int event_cycle [];
   int hold_cycle [];
+  int accept_cycle [];
 
   function automatic logic [31:0] field(int index, int slot);
     logic [511:0] word;
@@ -323,6 +330,15 @@
   int probe_failed [0:7];
   int probe_passed [0:7];
 
+  // DROPPED against drops and resets
+  int dropped_planned;
+  int dropped_checked;
+  int dropped_reset_reads;
+  int dropped_timed_reads;
+  int dropped_timed_writes;
+  int dropped_read_offsets [0:2*DROPPED_SPAN];
+  int dropped_write_offsets [0:2*DROPPED_SPAN];
+
   // Gap check: what the ports show of the appends and clears that may make a gather wait
   typedef struct {
     int command;
@@ -373,6 +389,7 @@
     finished = 1;
     print_figures();
     if (async_seen) report_async_reset();
+    if (dropped_planned > 0) report_dropped();
     if (errors == 0) begin
       $display("kvc_tb: run %s passed after %0d cycles", test_name, cycle);
       $display("BENCH PASS");
@@ -478,6 +495,15 @@
       probe_failed[k] = 0;
       probe_passed[k] = 0;
     end
+    dropped_planned = 0;
+    dropped_checked = 0;
+    dropped_reset_reads = 0;
+    dropped_timed_reads = 0;
+    dropped_timed_writes = 0;
+    for (int k = 0; k <= 2 * DROPPED_SPAN; k++) begin
+      dropped_read_offsets[k] = 0;
+      dropped_write_offsets[k] = 0;
+    end
     gc_prev_accept = -1;
     gc_prev_beats = 0;
     gc_reset_due = -1;
@@ -504,7 +530,7 @@
     // Load the case named by +test
     $timeformat(-9, 1, " ns", 0);
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    $readmemh({"tests/cases/", test_name, ".hex"}, memory);
+    $readmemh({"build/kvc_top_eco/src/tests/cases/", test_name, ".hex"}, memory);
     command_count = int'(memory[0][63:32]);
     command_base = int'(memory[0][95:64]);
     cycle_limit = int'(memory[0][159:128]);
@@ -512,7 +538,7 @@
     initial_reg_cycles = int'(memory[0][223:192]);
     header_flags = memory[0][255:224];
     if (memory[0][31:0] !== MAGIC || command_count <= 0) begin
-      $display("ERROR: tests/cases/%s.hex is missing or not a case file", test_name);
+      $display("ERROR: build/kvc_top_eco/src/tests/cases/%s.hex is missing or not a case file", test_name);
       $display("BENCH FAIL");
       $error("no case file for run %s", test_name);
       $finish;
@@ -520,10 +546,13 @@
     start_cycle = new[command_count];
     event_cycle = new[command_count];
     hold_cycle = new[command_count];
+    accept_cycle = new[command_count];
     for (int index = 0; index < command_count; index++) begin
       start_cycle[index] = -1;
       event_cycle[index] = -1;
       hold_cycle[index] = -1;
+      accept_cycle[index] = -1;
+      if (opcode(index) == OP_READ && field(index, 7) != 0) dropped_planned++;
     end
 
     // Hold both resets from time 0 for their initial lengths
@@ -1596,6 +1625,8 @@
       axi_handshaken = 1;
       last_progress = cycle;
     end
+    if (accept_cycle[axi_command] < 0 && (op == OP_READ ? axi_ar_done : axi_aw_done && axi_w_done))
+      accept_cycle[axi_command] = cycle;
     if (handshake_b) begin
       axi_b_done = 1;
       allowed = op == OP_BOTH ? int'(field(axi_command, 6)) & 8'hFF : int'(field(axi_command, 3));
@@ -1627,6 +1658,7 @@
         fail($sformatf("read of 0x%03h (command %0d): data 0x%08h, expected 0x%08h under mask 0x%08h",
                        op == OP_BOTH ? field(axi_command, 3) : field(axi_command, 0), axi_command,
                        axi_rdata, expected, mask));
+      if (op == OP_READ && field(axi_command, 7) != 0) check_dropped_read();
     end
 
     // Transaction complete
@@ -1703,6 +1735,102 @@
     end
   endtask
 
+  // DROPPED against drops and resets
+  //
+  // The case cannot fix the cycle in which a DROPPED access meets a drop, so the bench takes the
+  // cycles from the ports. t is the cycle in which beat 3 of the dropped token is accepted, and a
+  // the cycle in which the read address, or the write address and data, are accepted. A read
+  // sees the drop when a >= t. A clearing write is performed in a + 3 and the drop sets the bit
+  // at the end of t + 2, so the bit stays set when a <= t - 1.
+
+  function automatic string offset_text(int offset);
+    return offset < 0 ? $sformatf("t-%0d", -offset) : $sformatf("t+%0d", offset);
+  endfunction
+
+  task automatic check_dropped_read();
+    int check;
+    int reference;
+    int layer;
+    int access;
+    int accepted;
+    int beat3;
+    int offset;
+    logic observed;
+    logic wanted;
+    string name;
+    string when;
+    check = int'(field(axi_command, 7));
+    reference = int'(field(axi_command, 8));
+    layer = int'(field(axi_command, 10)) & 7;
+    dropped_checked++;
+
+    // Check that the read came in the first cycle after the reset
+    if (check == DROPPED_AFTER_RESET) begin
+      dropped_reset_reads++;
+      if (start_cycle[axi_command] != event_cycle[reference] + 1)
+        fail($sformatf("DROPPED read (command %0d) presented in cycle %0d, the reset of command %0d ended in cycle %0d",
+                       axi_command, start_cycle[axi_command], reference, event_cycle[reference]));
+      else
+        $display("kvc_tb: [cycle %0d] DROPPED read presented in cycle %0d, the first after the reset, returns 0x%08h",
+                 cycle, start_cycle[axi_command], axi_rdata);
+      return;
+    end
+
+    // Compare bit L with the cycles of the drop and of the access
+    if (axi_rresp !== 2'd0) return;
+    beat3 = event_cycle[reference];
+    access = check == DROPPED_READ_TIMED ? axi_command : int'(field(axi_command, 9));
+    accepted = accept_cycle[access];
+    if (accepted < 0 || (beat3 < 0 && check == DROPPED_WRITE_TIMED)) begin
+      fail($sformatf("DROPPED read (command %0d): the access or beat 3 of append command %0d was never accepted",
+                     axi_command, reference));
+      return;
+    end
+    observed = axi_rdata[layer];
+    if (check == DROPPED_READ_TIMED) begin
+      name = "read";
+      offset = beat3 < 0 ? -2 * DROPPED_SPAN : accepted - beat3;
+      wanted = offset >= 0;
+      dropped_timed_reads++;
+      if (offset >= -DROPPED_SPAN && offset <= DROPPED_SPAN) dropped_read_offsets[offset + DROPPED_SPAN]++;
+    end else begin
+      name = "clearing write";
+      offset = accepted - beat3;
+      wanted = offset <= -1;
+      dropped_timed_writes++;
+      if (offset >= -DROPPED_SPAN && offset <= DROPPED_SPAN) dropped_write_offsets[offset + DROPPED_SPAN]++;
+    end
+    when = beat3 < 0 ? "before t" : offset_text(offset);
+    $display("kvc_tb: [cycle %0d] DROPPED bit %0d: %s accepted in cycle %0d, beat 3 of the drop in %0d (a = %s), bit %b",
+             cycle, layer, name, accepted, beat3, when, observed);
+    if (observed !== wanted)
+      fail($sformatf("DROPPED bit %0d: %s accepted in cycle %0d against a drop whose beat 3 was accepted in %0d leaves %b, expected %b",
+                     layer, name, accepted, beat3, observed, wanted));
+  endtask
+
+  // Sum up, and fail the run if the sweep missed the cycles that matter
+  task automatic report_dropped();
+    string reads;
+    string writes;
+    reads = "";
+    writes = "";
+    for (int k = 0; k <= 2 * DROPPED_SPAN; k++) begin
+      if (dropped_read_offsets[k] > 0)
+        reads = $sformatf("%s %s:%0d", reads, offset_text(k - DROPPED_SPAN), dropped_read_offsets[k]);
+      if (dropped_write_offsets[k] > 0)
+        writes = $sformatf("%s %s:%0d", writes, offset_text(k - DROPPED_SPAN), dropped_write_offsets[k]);
+    end
+    $display("kvc_tb: DROPPED: %0d of %0d checks made; reads accepted at%s; clearing writes accepted at%s; %0d reads right after a reset",
+             dropped_checked, dropped_planned, reads == "" ? " none" : reads, writes == "" ? " none" : writes,
+             dropped_reset_reads);
+    if (dropped_checked != dropped_planned)
+      fail($sformatf("DROPPED: only %0d of %0d checks were made", dropped_checked, dropped_planned));
+    if (dropped_timed_writes > 0 && dropped_write_offsets[DROPPED_SPAN - 1] == 0)
+      fail("DROPPED: no clearing write was accepted in t-1, so no write met a drop in the same cycle");
+    if (dropped_timed_reads > 0 && (dropped_read_offsets[DROPPED_SPAN - 1] == 0 || dropped_read_offsets[DROPPED_SPAN] == 0))
+      fail("DROPPED: reads were not accepted in both t-1 and t");
+  endtask
+
   // Stream checker
 
   task automatic monitor_stream();
diff -ruN a/tests/unit/kvc_regs_tb.sv b/tests/unit/kvc_regs_tb.sv
--- a/tests/unit/kvc_regs_tb.sv
+++ b/tests/unit/kvc_regs_tb.sv
@@ -6,7 +6,7 @@
 
     parameter integer RANDOM_TRANSFERS = 3000;
 
-    localparam [31:0] DEVICE_ID   = 32'h4B56_4301;
+    localparam [31:0] DEVICE_ID   = 32'h4B56_4302;
     localparam [1:0]  RESP_OKAY   = 2'd0;
     localparam [1:0]  RESP_SLVERR = 2'd2;
     localparam [1:0]  RESP_DECERR = 2'd3;
@@ -141,6 +141,7 @@
         .lay_count         (lay_count),
         .lay_sinks_written (lay_sinks_written),
         .lay_offset        (lay_offset),
+        .lay_dropped       (8'd0),
         .clear_busy        (clear_busy),
         .rewrite_busy      (rewrite_busy),
         .freq_index        (freq_index),
@@ -297,6 +298,8 @@
                 mapped = 1'b1;
                 read_only = 1'b1;
             end
+            if (a == 12'h008)
+                mapped = 1'b1;
             if (a >= 12'h100 && a < 12'h180)
                 mapped = 1'b1;
             if (a >= 12'h180 && a < 12'h1A0) begin
@@ -331,6 +334,8 @@
                 data = DEVICE_ID;
             else if (a == 12'h004)
                 data = {16'd0, lay_enabled, 6'd0, rewrite_busy, clear_busy};
+            else if (a == 12'h008)
+                data = 32'd0;
             else if (a < 12'h180) begin
                 case (a[3:2])
                     2'd0: data = {23'd0, model_base[layer]};
@@ -368,7 +373,7 @@
         resp         = classify(a, 1'b1);
         command      = 1'b0;
         disable_only = 1'b0;
-        if (resp == RESP_OKAY) begin
+        if (resp == RESP_OKAY && a != 12'h008) begin
             if (a < 12'h180) begin
                 case (a[3:2])
                     2'd0: begin
diff -ruN a/tests/unit/kvc_top_smoke_tb.sv b/tests/unit/kvc_top_smoke_tb.sv
--- a/tests/unit/kvc_top_smoke_tb.sv
+++ b/tests/unit/kvc_top_smoke_tb.sv
@@ -518,7 +518,7 @@
         repeat (4) step();
 
         $display("smoke: identification, table row 0, frequency words");
-        expect_register(12'h000, 32'h4B564301, 32'hFFFFFFFF);
+        expect_register(12'h000, 32'h4B564302, 32'hFFFFFFFF);
         write_register(12'h300, 32'd0);
         write_register(12'h304, 32'h3F80_0000);
         write_register(12'h308, 32'd0);
