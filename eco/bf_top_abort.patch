diff -ruN a/model/bf_model.py b/model/bf_model.py
--- a/model/bf_model.py
+++ b/model/bf_model.py
@@ -386,12 +386,16 @@
         self.table = [Entry(0, 0, 0, 0) for _ in range(TABLE_ENTRIES)]
         self.schedule = None
         self.latest_emission = 0
+        self.open_status = 0
+        self.skip_open = False
         self.clear()
 
     def clear(self):
         self.slots = [Slot() for _ in range(self.slot_count)]
         self.next_emission = 0
         self.latest_emission = 0
+        self.emission_open = False
+        self.open_emissions = 0
 
     def partitions_in_reset(self):
         return bool(self.ctrl & PART_RST) or not self.pgood
@@ -441,8 +445,10 @@
             self.focus = data & 0x3FF
         elif address == STATUS:
             self.status &= ~(data & STICKY)
+            self.open_status &= ~(data & STICKY)
         elif address == SKIP_COUNT:
             self.skip_count = 0
+            self.skip_open = False
         elif address == BIST_CTRL:
             raise NotModelled("memory BIST")
         elif OFFSET <= address < OFFSET + 8 or APOD <= address < APOD + 8:
@@ -475,11 +481,11 @@
             value = self.status
             value |= PGOOD if self.pgood else 0
             value |= PART_IN_RESET if self.partitions_in_reset() else 0
-            return value, STATUS_KNOWN
+            return value & ~self.open_status, STATUS_KNOWN & ~self.open_status
         if address == SKIP_COUNT:
-            return self.skip_count, 0xFFFFFFFF
+            return self.skip_count, 0 if self.skip_open else 0xFFFFFFFF
         if address == EMISSION:
-            return self.latest_emission & 0xFFFF, 0xFFFFFFFF
+            return self.latest_emission & 0xFFFF, 0 if self.emission_open else 0xFFFFFFFF
         if OFFSET <= address < OFFSET + 8 or APOD <= address < APOD + 8:
             source = self.offsets if address < APOD else self.apodization
             base = 4 * (address & 7)
@@ -559,6 +565,40 @@
         self.slots[slot] = stored
         return item
 
+    def held_line(self, words):
+        """Stage-one line that may reach the output FIFO while it is held for stage two.
+
+        The line that is sent is a prefix of its beats and its last beat, or
+        nothing, and no beat of another line comes between them. Only the
+        testbench sees where the hold ends, so the beats are marked cut and
+        droppable, and STATUS.FIFO_OVF is left open.
+        """
+        if self.ctrl & S2_EN:
+            raise ValueError("a held line needs stage-one mode")
+        line = self.emission(words)
+        for beat in line.beats():
+            beat.cut = True
+            beat.droppable = True
+        line.required = 0
+        self.open_status |= FIFO_OVF
+        return line
+
+    def open_mode_line(self, words):
+        """Line that starts too close to the write that clears S2_EN for its mode to be known.
+
+        As a stage-one line it may meet the hold. As a stage-two emission it is
+        an overrun, which goes to the next slot and empties that slot's window.
+        """
+        line = self.held_line(words)
+        taken = min(len(words), self.length())
+        self.activity.add("slot_writes", 0, (taken + 3) // 4)
+        self.uncertain.add((self.next_emission + self.open_emissions) % self.slot_count)
+        self.open_emissions += 1
+        self.open_status |= OVERRUN
+        self.skip_open = True
+        self.emission_open = True
+        return line
+
     def abort(self, delivered):
         """Abort the running schedule after that many points were delivered."""
         if self.schedule is None:
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -25,6 +25,10 @@
 FRAME_CYCLES = 42 * RING_PERIOD / CORE_PERIOD
 SETTLE_CYCLES = 64
 
+# A line whose first word comes within this many core cycles of the update
+# edge of the write that clears S2_EN may start in either mode.
+MODE_GUARD = 8
+
 # Command kinds
 WRITE = 0
 READ = 1
@@ -36,11 +40,14 @@
 WINDOW = 7
 END = 8
 JUDGE = 9
+WINDOW_WRITE = 10
+WINDOW_JUDGE = 11
 
 # TREADY modes
 HIGH = 0
 RANDOM = 1
 LOW = 2
+SPARSE = 3
 
 
 class Rng:
@@ -109,6 +116,7 @@
         self.tables = []
         self.checks = []
         self.last_schedule = None
+        self.window_classes = {"stage_two": 0, "either": 0, "stage_one": 0}
 
     # Commands
     def command(self, kind, data=0, address=0, mask=0, write=False):
@@ -197,6 +205,88 @@
         self.last_schedule = None
         self.settle = True
 
+    def window_round(self, offset, block, abort=True):
+        """Clear S2_EN with a block of ADC lines placed around the write's update edge, then judge the round.
+
+        The testbench starts the block on the first ADC edge at or after offset
+        core cycles from the update edge, so each line starts up to one ADC
+        period after its planned offset. block holds (words, gap) per line.
+        """
+        schedule = self.model.schedule
+        if not self.model.ctrl & bf.S2_EN:
+            raise ValueError(f"{self.name}: a window round needs S2_EN set")
+        if abort and (schedule is None or self.items[-1] is not schedule):
+            raise ValueError(f"{self.name}: the schedule to cut is not the latest")
+        if not -400 <= offset < 0x8000 or block[-1][1] < 8:
+            raise ValueError(f"{self.name}: window block at {offset} cannot be played")
+        self.flush()
+        first = sum(len(item.beats()) for item in (self.items[:-1] if abort else self.items))
+        scheduled = len(schedule.beats()) if abort else 0
+
+        # lay out the block, one line per emission
+        start = len(self.adc)
+        planned = []
+        for count, gap in block:
+            words = self.rng.samples(count)
+            planned.append((offset + (len(self.adc) - start) * CYCLES_PER_SAMPLE, words))
+            for samples in words:
+                self.line(samples)
+            self.idle(gap)
+        self.pending_lines = 0
+        self.command(WINDOW_WRITE, 0, bf.CTRL, (offset & 0xFFFF) << 16 | (len(self.adc) - start), write=True)
+        self.frames += 1
+
+        # Lines that surely start before the write are overruns, and those that surely start after it are
+        # stage-one lines that may meet the hold. Every line is written out, because only the testbench
+        # knows where each one starts, and it expects no beat of an overrun.
+        overruns = {}
+        for index, (planned_offset, words) in enumerate(planned):
+            if planned_offset + CYCLES_PER_SAMPLE <= -MODE_GUARD:
+                if not abort:
+                    raise ValueError(f"{self.name}: stage-two line at {planned_offset:.1f} without a schedule")
+                samples = bf.stage_one_line(words, self.model.offsets, self.model.apodization,
+                                            self.model.s1_shift(), self.model.length())
+                self.model.emission(words, during_schedule=True)
+                overruns[index] = bf.Line([bf.Beat(value, t == len(samples) - 1) for t, value in enumerate(samples)])
+                self.window_classes["stage_two"] += 1
+        self.model.write(bf.CTRL, 0)
+        if abort:
+            self.model.cut_schedule()
+        for index, (planned_offset, words) in enumerate(planned):
+            if index in overruns:
+                line = overruns[index]
+                for beat in line.beats():
+                    beat.cut = True
+                    beat.droppable = True
+            elif planned_offset < MODE_GUARD:
+                if not abort:
+                    raise ValueError(f"{self.name}: line at {planned_offset:.1f} of open mode without a schedule")
+                line = self.model.open_mode_line(words)
+                self.window_classes["either"] += 1
+            elif abort:
+                line = self.model.held_line(words)
+                self.window_classes["stage_one"] += 1
+            else:
+                line = self.model.emission(words)
+                for beat in line.beats():
+                    beat.cut = True
+            self.items.append(line)
+
+        # judge once every sample has reached the output
+        self.tready(HIGH)
+        status, _ = self.model.read(bf.STATUS)
+        count = sum(len(item.beats()) for item in self.items) - first
+        if bool(status & bf.ABORT) != abort or (abort and count <= scheduled):
+            raise ValueError(f"{self.name}: window round at {offset} does not hold what it cuts")
+        self.command(WINDOW_JUDGE, first, mask=count << 16 | (status & 0xFFFF))
+        self.model.write(bf.STATUS, bf.STICKY)
+        self.model.write(bf.SKIP_COUNT, 0)
+        self.frames += 4
+        self.required = sum(len(item.beats()) for item in self.items)
+        self.waited = self.required
+        self.last_schedule = None
+        self.settle = True
+
     def end(self):
         self.wait_output()
         self.wait(200)
@@ -729,6 +819,121 @@
     return case
 
 
+def window_sweep(offset, pattern, until=300):
+    """Block of lines from offset to past until core cycles, with (words, gap) taken in turn from pattern."""
+    block = []
+    position = 0
+    while offset + position * CYCLES_PER_SAMPLE <= until:
+        words, gap = pattern[len(block) % len(pattern)]
+        block.append((words, gap))
+        position += words + gap
+    block[-1] = (block[-1][0], 12)
+    return block
+
+
+def abort_window():
+    case = Case("abort_window", 800, "Thirty schedules at L = 2 and N = 1,024 are cut by clearing CTRL.S2_EN while "
+                "stage-one lines start from 100 core cycles before the update edge of that write to 300 after "
+                "it. Lines of 1 and 3 samples, some with words past the line length, follow each other as "
+                "closely as the sample bus allows, and between them the rounds put a line on every ADC edge "
+                "of that span. Lines of 40 and 300 samples start at single offsets. Lines that start before the "
+                "write are overruns, and those within 8 core cycles of it may start in either mode. TREADY is "
+                "held high, random, or high in one cycle of eight. Two more rounds clear S2_EN after the "
+                "schedule has ended, so that no line may be cut, and the first of them gives the testbench the "
+                "stage-one latency. Exact images at L = 1 and exact stage-one lines follow.")
+    rng = case.rng
+    lines, points, focus = 2, 1024, 48
+    case.open_up()
+    case.stage_one([rng.below(2) for _ in range(bf.CHANNELS)], random_apodization(rng), 1, 10)
+    case.stage_two(bf.geometry_table(4, focus, 1.5, bf.window("hann")), lines, points, 12, focus)
+    schedules = []
+
+    # Each round sets S2_EN, which clears the slots, so the cut schedule is
+    # the zero image of emission 0 unless a second emission follows.
+    def cut_round(tready, offset, block, length, images=1):
+        case.tready(tready)
+        case.write(bf.CTRL, bf.S2_EN)
+        if images == 2:
+            case.emission(length, 2)
+            case.wait_output()
+            case.last_schedule = None
+        schedules.append(case.emission(min(length, 16) if images == 1 else length, 2))
+        case.window_round(offset, block)
+
+    def calm_round(tready, offset, block, length):
+        case.tready(tready)
+        case.write(bf.CTRL, bf.S2_EN)
+        case.emission(min(length, 16), 2)
+        case.wait_output()
+        case.wait(64)
+        case.window_round(offset, block, abort=False)
+
+    # One-sample lines, in pairs of rounds one ADC edge apart, so that each edge gets a line
+    case.line_config(1, 10)
+    single = [(1, 1)]
+    calm_round(HIGH, 8, window_sweep(8, single), 1)
+    for tready, pattern in ((HIGH, single), (RANDOM, single), (SPARSE, [(2, 1), (1, 1)])):
+        for offset in (-100, -92):
+            cut_round(tready, offset, window_sweep(offset, pattern), 1)
+
+    # Three-sample lines with words past the line length, four rounds a quarter of the spacing apart
+    case.line_config(3, 10)
+    triple = [(3, 2), (4, 1), (5, 2), (3, 1)]
+    for offset in (-100, -92, -84, -77):
+        cut_round(HIGH, offset, window_sweep(offset, triple), 3)
+    cut_round(RANDOM, -100, window_sweep(-100, triple), 3)
+    cut_round(RANDOM, -84, window_sweep(-84, triple), 3)
+    cut_round(SPARSE, -92, window_sweep(-92, triple), 3)
+
+    # 40-sample lines, two a round; two rounds cut an image of emission 0's line
+    case.line_config(40, 10)
+    pair = [(40, 2), (40, 12)]
+    cut_round(HIGH, -100, pair, 40, images=2)
+    for offset in (-24, -6, 1, 9, 17, 33, 60):
+        cut_round(HIGH, offset, pair, 40)
+    cut_round(RANDOM, -5, pair, 40, images=2)
+    cut_round(RANDOM, 12, pair, 40)
+    cut_round(SPARSE, 0, pair, 40)
+    calm_round(RANDOM, 8, pair, 40)
+
+    # 300-sample lines; emission 0 ends early, so its schedule starts at once
+    case.line_config(300, 10)
+    long_line = [(300, 12)]
+    cut_round(HIGH, -60, long_line, 300)
+    cut_round(HIGH, -3, long_line, 300)
+    cut_round(HIGH, 12, long_line, 300)
+    cut_round(RANDOM, 4, long_line, 300)
+    cut_round(SPARSE, 25, long_line, 300)
+    cut_round(HIGH, 100, long_line, 300)
+
+    # Exact images and stage-one lines again
+    case.tready(HIGH)
+    case.line_config(64, 10)
+    case.write(bf.S2_CFG, (128 - 1) << 8 | 12 << 24)
+    case.write(bf.CTRL, bf.S2_EN)
+    case.tready(RANDOM)
+    gap = case.gap_for(64, 1, 128, rate=3)
+    images = [case.emission(64, gap) for _ in range(5)]
+    case.tready(HIGH)
+    case.wait_output()
+    case.wait(100)
+    case.read(bf.STATUS)
+    case.write(bf.CTRL, 0)
+    case.tready(RANDOM)
+    for _ in range(3):
+        case.emission(64, 8, noise=True)
+    case.tready(HIGH)
+    case.end()
+
+    first_image_zero(case, images[0])
+    case.expect(lambda: all(any(beat.data for beat in image.beats()) for image in images[1:]),
+                "an image after the rounds is zero")
+    case.expect(lambda: any(any(beat.data for beat in schedule.beats()[:600]) for schedule in schedules),
+                "no cut schedule has data before its cut")
+    case.expect(lambda: min(case.window_classes.values()) >= 6, f"too few lines of a class: {case.window_classes}")
+    return case
+
+
 CASES = {
     "s1_lines": s1_lines,
     "s2_l1": s2_l1,
@@ -740,6 +945,7 @@
     "power": power,
     "traffic": traffic,
     "aborts": aborts,
+    "abort_window": abort_window,
 }
 
 COVERAGE = {
diff -ruN a/rtl/bf_out.sv b/rtl/bf_out.sv
--- a/rtl/bf_out.sv
+++ b/rtl/bf_out.sv
@@ -9,6 +9,7 @@
   input  logic        s2_valid,
   input  logic [15:0] s2_data,
   input  logic        s2_last,
+  input  logic        s1_hold,
   output logic [5:0]  fifo_free,
   output logic        fifo_ovf_set,
   output logic [15:0] m_axis_tdata,
@@ -28,7 +29,9 @@
   logic        dropping;
 
   // Write stage-two points whenever they come, because the sequencer keeps
-  // an entry for each one in flight. A stage-one sample takes what is left.
+  // an entry for each one in flight. A stage-one sample takes what is left,
+  // and is dropped while stage two still owes beats of an image line, so
+  // that an abort never mixes two lines.
   logic       s2_write;
   logic [5:0] free_after_s2;
   logic       s1_write;
@@ -36,7 +39,7 @@
 
   assign s2_write = s2_valid && (fifo_free != 6'd0);
   assign free_after_s2 = fifo_free - 6'(s2_write);
-  assign s1_write = s1_valid && (s1_last ? (free_after_s2 != 6'd0) : (!dropping && (free_after_s2 >= 6'd2)));
+  assign s1_write = s1_valid && !s1_hold && (s1_last ? (free_after_s2 != 6'd0) : (!dropping && (free_after_s2 >= 6'd2)));
   assign s1_drop = s1_valid && !s1_write;
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/bf_s2_seq.sv b/rtl/bf_s2_seq.sv
--- a/rtl/bf_s2_seq.sv
+++ b/rtl/bf_s2_seq.sv
@@ -36,7 +36,8 @@
   output logic                                    overrun_set,
   output logic                                    skip_inc,
   output logic                                    abort_set,
-  output logic                                    s2_busy
+  output logic                                    s2_busy,
+  output logic                                    s2_draining
 );
 
   localparam int T = SLOTS;
@@ -305,6 +306,10 @@
     end
   end
 
+  // Stage two owes the FIFO beats from a schedule start until a cycle after
+  // the last issued point or close beat has been written.
+  assign s2_draining = s2_busy | (in_flight != '0);
+
   // issue and status outputs
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/bf_top.sv b/rtl/bf_top.sv
--- a/rtl/bf_top.sv
+++ b/rtl/bf_top.sv
@@ -101,6 +101,7 @@
   logic                                psum_err_set;
   logic                                skip_inc;
   logic                                s2_busy;
+  logic                                s2_draining;
   logic                                pgood;
   logic                                part_in_reset;
   logic                                top_bist_done;
@@ -407,7 +408,8 @@
     .overrun_set     (overrun_set),
     .skip_inc        (skip_inc),
     .abort_set       (abort_set),
-    .s2_busy         (s2_busy)
+    .s2_busy         (s2_busy),
+    .s2_draining     (s2_draining)
   );
 
   // Register the buses once per partition, so that each copy can sit at its
@@ -686,6 +688,7 @@
     .s2_valid     (s2_valid),
     .s2_data      (s2_data),
     .s2_last      (s2_last),
+    .s1_hold      (s2_draining),
     .fifo_free    (fifo_free),
     .fifo_ovf_set (fifo_ovf_set),
     .m_axis_tdata (m_axis_tdata),
diff -ruN a/tb/bf_tb.sv b/tb/bf_tb.sv
--- a/tb/bf_tb.sv
+++ b/tb/bf_tb.sv
@@ -5,7 +5,7 @@
 
   localparam int CMD_DEPTH = 4096;
   localparam int ADC_DEPTH = 32768;
-  localparam int EXP_DEPTH = 65536;
+  localparam int EXP_DEPTH = 131072;
   localparam int BEAT_TIMEOUT = 200000;
   localparam logic [31:0] ID_VALUE = 32'h4246_0100 + SLOTS_PER_PART;
 
@@ -109,6 +109,7 @@
 
   // run options
   string       test_name = "";
+  string       case_root = "tests/cases/";
   int unsigned bench_seed = 1;
   real         clk_period = 6.45;
   real         adc_period = 50.0;
@@ -119,6 +120,9 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "";
+    // cases of another source tree, such as the patched copy of an ECO
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases/";
     if (!$value$plusargs("seed=%d", bench_seed))
       bench_seed = 1;
     if (!$value$plusargs("period_ns=%f", clk_period))
@@ -184,8 +188,9 @@
   logic        free_last = 1'b0;
   longint      last_beat_cycle = 0;
 
-  // beats of a schedule that an abort cut, judged once it has ended
+  // beats of a schedule that an abort cut, judged once it has ended, and when each arrived
   logic [16:0] cut_beats [$];
+  realtime     cut_times [$];
 
   int          window_target = 0;
   int          window_count = 0;
@@ -208,6 +213,7 @@
     beats_free = 0;
     free_last = 1'b0;
     cut_beats.delete();
+    cut_times.delete();
     score_mode = mode;
   endtask
 
@@ -252,6 +258,7 @@
           entry = exp_mem[exp_index];
           if (entry[17]) begin
             cut_beats.push_back({last, data});
+            cut_times.push_back($realtime);
             exp_index++;
             return;
           end
@@ -375,6 +382,7 @@
       end
     end
     cut_beats.delete();
+    cut_times.delete();
     exp_index = stop;
   endtask
 
@@ -919,7 +927,7 @@
   task automatic load_case(input string name);
     string folder;
     int    lines;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, name, "/"};
     if (case_loaded && case_loaded_name == name)
       return;
     foreach (meta_mem[i])
@@ -956,10 +964,475 @@
     case_loaded_name = name;
   endtask
 
+  // abort window rounds
+
+  // A window round clears S2_EN by a ring write while a block of ADC lines
+  // is played around the update edge of that write, then judges what came
+  // out. The FIFO's hold for stage two ends at most 32 core cycles after the
+  // update edge. The write takes effect 3 to 7 core cycles after that edge
+  // and an ADC word reaches the core within 4, so a line whose first word
+  // comes within 8 core cycles of the edge may start in either mode. The
+  // stage-one latency is measured in a round without an abort, and 4 cycles
+  // come off it for the FIFO's own registers and the crossing's jitter.
+  localparam real HOLD_CYCLES = 32.0;
+  localparam real MODE_GUARD = 8.0;
+  localparam real LATENCY_MARGIN = 4.0;
+  localparam int  WINDOW_LINES = 64;
+  localparam int  MODE_TWO = 0;
+  localparam int  MODE_EITHER = 1;
+  localparam int  MODE_ONE = 2;
+
+  realtime window_update = 0.0;
+  realtime window_word_time [$];
+  bit      window_word_valid [$];
+  bit      window_armed = 1'b0;
+  bit      window_ready_dropped = 1'b0;
+  int      window_round = 0;
+  real     s1_latency_min = -1.0;
+  real     s1_latency_max = -1.0;
+
+  int      window_lines = 0;
+  int      window_line_entry [WINDOW_LINES];
+  int      window_line_beats [WINDOW_LINES];
+  int      window_line_word [WINDOW_LINES];
+  real     window_line_start [WINDOW_LINES];
+  real     window_line_finish [WINDOW_LINES];
+  int      window_line_mode [WINDOW_LINES];
+  bit      window_line_exact [WINDOW_LINES];
+  int      window_line_received [WINDOW_LINES];
+  int      window_line_at [WINDOW_LINES];
+  string   window_line_outcome [WINDOW_LINES];
+
+  always @(posedge clk) begin
+    if (window_armed && m_axis_tready !== 1'b1)
+      window_ready_dropped = 1'b1;
+  end
+
+  // Write a register and play the next block of adc.hex so that its first
+  // word is captured on the first ADC edge at least offset core cycles after
+  // the write's update edge (offset in shape[31:16], words in shape[15:0]).
+  task automatic play_window(input logic [7:0] addr, input logic [31:0] data, input logic [31:0] shape,
+                             inout int adc_pos);
+    int      words;
+    realtime target;
+    realtime update_seen;
+    words = shape[15:0];
+    if (adc_pos + words > adc_count) begin
+      fail("window block plays past the end of adc.hex");
+      return;
+    end
+    window_word_time.delete();
+    window_word_valid.delete();
+    window_ready_dropped = 1'b0;
+    window_armed = 1'b1;
+
+    // the frame shifts on the next 41 rising edges and ends on the 42nd
+    ring_align();
+    window_update = ring_rise + 42.0 * ring_period;
+    target = window_update + real'($signed(shape[31:16])) * clk_period;
+    if (target < $realtime + adc_period) begin
+      fail($sformatf("window block at %0d core cycles starts before the frame", $signed(shape[31:16])));
+      return;
+    end
+    update_seen = 0.0;
+    fork
+      ring_frame(1'b1, addr, data, expect_done(addr));
+      begin
+        @(ring_updated);
+        update_seen = $realtime;
+      end
+      begin
+        @(negedge adc_clk);
+        while ($realtime + adc_period / 2.0 < target)
+          @(negedge adc_clk);
+        for (int w = 0; w < words; w++) begin
+          logic [387:0] word;
+          if (w > 0)
+            @(negedge adc_clk);
+          word = adc_mem[adc_pos];
+          adc_valid = word[384];
+          adc_data = word[383:0];
+          adc_rst_n = !word[385];
+          window_word_time.push_back($realtime + adc_period / 2.0);
+          window_word_valid.push_back(word[384]);
+          adc_pos++;
+        end
+        adc_drive(1'b0, adc_data, 1'b0);
+      end
+    join
+    if (update_seen < window_update - 0.001 || update_seen > window_update + 0.001)
+      fail($sformatf("window write updated at %0t, not at the expected %0t", update_seen, window_update));
+  endtask
+
+  // Why received beats 0 to last do not read as the cut schedule that starts
+  // at expected beat first: its lines with TLAST on each line end, a final
+  // TLAST beat that is a line end or a closing zero, and values exact but
+  // for the last points in flight. Empty when they do.
+  function automatic string schedule_fault(input int first, input int scheduled, input int last);
+    logic [19:0] expected;
+    if (last + 1 >= scheduled)
+      return $sformatf("all %0d points and no cut", scheduled);
+    if (cut_beats[last][16] !== 1'b1)
+      return $sformatf("beat %0d ends it without TLAST", last);
+    expected = exp_mem[first + last];
+    if (!expected[16] && cut_beats[last][15:0] !== 16'h0)
+      return $sformatf("closing beat %0d carries %h, not 0", last, cut_beats[last][15:0]);
+    for (int i = 0; i < last; i++) begin
+      expected = exp_mem[first + i];
+      if (cut_beats[i][16] !== expected[16])
+        return $sformatf("beat %0d has TLAST %b, expected %b", i, cut_beats[i][16], expected[16]);
+      if (i < last - FLIGHT_POINTS && cut_beats[i][15:0] !== expected[15:0])
+        return $sformatf("point %0d is %h, expected %h", i, cut_beats[i][15:0], expected[15:0]);
+    end
+    return "";
+  endfunction
+
+  // A line that is sent is a prefix of its samples followed by its last
+  // sample with TLAST.
+  function automatic bit line_matches(input int line, input int at, input int length);
+    logic [19:0] expected;
+    if (length > window_line_beats[line])
+      return 1'b0;
+    for (int i = 0; i < length - 1; i++) begin
+      expected = exp_mem[window_line_entry[line] + i];
+      if (cut_beats[at + i][16] !== 1'b0 || cut_beats[at + i][15:0] !== expected[15:0])
+        return 1'b0;
+    end
+    expected = exp_mem[window_line_entry[line] + window_line_beats[line] - 1];
+    return cut_beats[at + length - 1][16] === 1'b1 && cut_beats[at + length - 1][15:0] === expected[15:0];
+  endfunction
+
+  // Why the beats from index from on do not read as the round's stage-one
+  // lines in order, each sent as above or not at all. Empty when they do.
+  function automatic string lines_fault(input int from);
+    int at;
+    at = from;
+    for (int line = 0; line < window_lines; line++) begin
+      int length;
+      window_line_received[line] = 0;
+      window_line_at[line] = at;
+      if (window_line_mode[line] == MODE_TWO)
+        continue;
+      length = 1;
+      while (at + length <= cut_beats.size() && cut_beats[at + length - 1][16] !== 1'b1)
+        length++;
+      if (at + length <= cut_beats.size() && line_matches(line, at, length)) begin
+        window_line_received[line] = length;
+        at += length;
+      end
+    end
+    if (at < cut_beats.size())
+      return $sformatf("beat %0d (%h last %b) belongs to no stage-one line", at, cut_beats[at][15:0],
+                       cut_beats[at][16]);
+    return "";
+  endfunction
+
+  // name the source that a received beat can come from, for failure reports
+  function automatic string beat_source(input int first, input int scheduled, input int index);
+    logic [19:0] expected;
+    for (int line = 0; line < window_lines; line++) begin
+      for (int t = 0; t < window_line_beats[line]; t++) begin
+        expected = exp_mem[window_line_entry[line] + t];
+        if (cut_beats[index][15:0] === expected[15:0] && cut_beats[index][16] === expected[16])
+          return $sformatf("stage-one line %0d (from %s cycles) sample %0d", line, offset_text(window_line_start[line]), t);
+      end
+    end
+    if (index < scheduled) begin
+      expected = exp_mem[first + index];
+      return $sformatf("point %0d of the image%s", index,
+                       cut_beats[index][16] && !expected[16] ? ", or the closing beat" : "");
+    end
+    return "no known beat";
+  endfunction
+
+  task automatic report_window_beats(input int first, input int scheduled);
+    int from;
+    int shown;
+    from = cut_beats.size();
+    for (int i = 0; i < cut_beats.size(); i++) begin
+      if (beat_source(first, scheduled, i).substr(0, 8) == "stage-one") begin
+        from = i;
+        break;
+      end
+    end
+    from = (from > 4) ? from - 4 : 0;
+    shown = 0;
+    for (int i = from; i < cut_beats.size() && shown < 16; i++) begin
+      $display("window round %0d: beat %0d at core cycle %0d: %h last %b, %s", window_round, i,
+               longint'(cut_times[i] / clk_period), cut_beats[i][15:0], cut_beats[i][16],
+               beat_source(first, scheduled, i));
+      shown++;
+    end
+  endtask
+
+  // core cycles from the update edge, with their sign
+  function automatic string offset_text(input real cycles);
+    return $sformatf("%s%.1f", cycles < 0.0 ? "" : "+", cycles);
+  endfunction
+
+  // Judge a window round whose shape[31:16] expected beats start at first.
+  // shape[10:0] holds the model's STATUS but for OVERRUN and FIFO_OVF, which
+  // the round's outcome decides. With ABORT set in it the beats of the cut
+  // schedule come first, then the block's lines, which may be cut. Without
+  // it no schedule was cut and every line is exact.
+  task automatic judge_window(input int first, input logic [31:0] shape);
+    int          scheduled;
+    int          total;
+    int          emissions;
+    int          last;
+    int          two_count;
+    int          absent_either;
+    int          must_overrun;
+    int          cut_lines;
+    int          whole_lines;
+    bit          aborted;
+    bit          held_high;
+    bit          parsed;
+    real         floor_cycles;
+    logic [31:0] status;
+    logic [31:0] skip;
+    logic [31:0] expected_status;
+    string       outcome;
+    string       summary;
+
+    window_round++;
+    total = shape[31:16];
+    aborted = shape[3];
+    wait_quiet(64);
+    held_high = !window_ready_dropped;
+    window_armed = 1'b0;
+
+    // read and clear the sticky bits and the skip count
+    ring_frame(1'b0, A_STATUS, 32'h0, expect_done(A_STATUS));
+    ring_frame(1'b0, A_SKIP, 32'h0, expect_done(A_SKIP));
+    ring_frame(1'b1, A_STATUS, 32'h1f, expect_done(A_STATUS));
+    status = ring_response[31:0];
+    ring_frame(1'b1, A_SKIP, 32'h0, expect_done(A_SKIP));
+    skip = ring_response[31:0];
+
+    // the round's expected beats, and its lines
+    scheduled = 0;
+    for (int i = first; i < first + total; i++) begin
+      if (i >= exp_count || !exp_mem[i][17]) begin
+        fail($sformatf("window round %0d: expected beat %0d is not marked for the round", window_round, i));
+        break;
+      end
+      if (aborted && scheduled == i - first && !exp_mem[i][18])
+        scheduled++;
+    end
+    if (aborted && scheduled == 0)
+      fail($sformatf("window round %0d: no cut schedule at expected beat %0d", window_round, first));
+    window_lines = 0;
+    for (int i = first + scheduled; i < first + total; i++) begin
+      if (i == first + scheduled || exp_mem[i - 1][16]) begin
+        if (window_lines == WINDOW_LINES) begin
+          fail($sformatf("window round %0d has more than %0d lines", window_round, WINDOW_LINES));
+          break;
+        end
+        window_line_entry[window_lines] = i;
+        window_line_beats[window_lines] = 0;
+        window_line_exact[window_lines] = !exp_mem[i][18];
+        window_lines++;
+      end
+      window_line_beats[window_lines - 1]++;
+    end
+    if (exp_index - first != cut_beats.size())
+      fail($sformatf("window round %0d: %0d beats buffered, %0d counted", window_round, cut_beats.size(),
+                     exp_index - first));
+
+    // match the block's emissions to the lines and place them against the update edge
+    emissions = 0;
+    for (int w = 0; w < window_word_valid.size(); w++) begin
+      if (window_word_valid[w] && (w == 0 || !window_word_valid[w - 1])) begin
+        if (emissions < window_lines)
+          window_line_word[emissions] = w;
+        emissions++;
+      end
+    end
+    if (window_lines == 0 || emissions != window_lines) begin
+      fail($sformatf("window round %0d: %0d emissions played for %0d lines", window_round, emissions,
+                     window_lines));
+      exp_index = first + total;
+      cut_beats.delete();
+      cut_times.delete();
+      return;
+    end
+    for (int line = 0; line < window_lines; line++) begin
+      int word;
+      word = window_line_word[line] + window_line_beats[line] - 1;
+      if (word >= window_word_valid.size() || !window_word_valid[word]) begin
+        fail($sformatf("window round %0d: line %0d ends early, which a window round cannot judge",
+                       window_round, line));
+        word = window_line_word[line];
+      end
+      window_line_start[line] = (window_word_time[window_line_word[line]] - window_update) / clk_period;
+      window_line_finish[line] = (window_word_time[word] - window_update) / clk_period;
+      window_line_mode[line] = (window_line_start[line] <= -MODE_GUARD) ? MODE_TWO
+                             : (window_line_start[line] >= MODE_GUARD) ? MODE_ONE : MODE_EITHER;
+      if (window_line_mode[line] != MODE_ONE && (!aborted || window_line_exact[line]))
+        fail($sformatf("window round %0d: line %0d starts at %s cycles, where no line of this round may",
+                       window_round, line, offset_text(window_line_start[line])));
+    end
+
+    // Find where the cut image line ends. Only its TLAST beats can, and the
+    // rest must then read as the stage-one lines.
+    parsed = 1'b0;
+    last = -1;
+    if (!aborted) begin
+      parsed = lines_fault(0) == "";
+    end else begin
+      for (int i = 0; i < cut_beats.size() && !parsed; i++) begin
+        if (cut_beats[i][16] === 1'b1 && schedule_fault(first, scheduled, i) == ""
+            && lines_fault(i + 1) == "") begin
+          parsed = 1'b1;
+          last = i;
+        end
+      end
+    end
+    if (!parsed) begin
+      report_window_beats(first, scheduled);
+      summary = "";
+      if (aborted) begin
+        int shown;
+        shown = 0;
+        for (int i = cut_beats.size() - 1; i >= 0 && shown < 2; i--) begin
+          if (cut_beats[i][16] === 1'b1) begin
+            outcome = schedule_fault(first, scheduled, i);
+            if (outcome == "")
+              outcome = lines_fault(i + 1);
+            summary = {summary, $sformatf("; image ending at beat %0d: %s", i, outcome)};
+            shown++;
+          end
+        end
+      end else begin
+        summary = {"; ", lines_fault(0)};
+      end
+      fail($sformatf("window round %0d: %0d beats do not read as the cut image line and then whole or cut stage-one lines%s",
+                     window_round, cut_beats.size(), summary));
+      exp_index = first + total;
+      cut_beats.delete();
+      cut_times.delete();
+      return;
+    end
+
+    // measure the stage-one latency on the lines of the first round without an abort
+    if (!aborted && held_high && s1_latency_min < 0.0) begin
+      s1_latency_min = 1.0e9;
+      s1_latency_max = 0.0;
+      for (int line = 0; line < window_lines; line++) begin
+        for (int t = 0; t < window_line_received[line]; t++) begin
+          real latency;
+          latency = (cut_times[window_line_at[line] + t] - window_word_time[window_line_word[line] + t]) / clk_period;
+          if (latency < s1_latency_min)
+            s1_latency_min = latency;
+          if (latency > s1_latency_max)
+            s1_latency_max = latency;
+        end
+      end
+      $display("window: stage-one latency from the ADC edge to the output %.2f to %.2f core cycles",
+               s1_latency_min, s1_latency_max);
+      if (s1_latency_min < 2.0 || s1_latency_max > 64.0)
+        fail($sformatf("stage-one latency of %.2f to %.2f core cycles is out of range", s1_latency_min,
+                       s1_latency_max));
+    end
+    if (aborted && s1_latency_min < 0.0)
+      fail("no stage-one latency was measured before the first cut round");
+    floor_cycles = s1_latency_min - LATENCY_MARGIN;
+
+    // Judge each line. The hold can cut a line whose first sample reaches the
+    // FIFO by the hold's end, and with TREADY high nothing else can, so such
+    // a line keeps only its last sample, and loses that only in the hold.
+    two_count = 0;
+    absent_either = 0;
+    must_overrun = 0;
+    cut_lines = 0;
+    whole_lines = 0;
+    for (int line = 0; line < window_lines; line++) begin
+      bit must_whole;
+      bit may_vanish;
+      must_whole = window_line_exact[line]
+                   || (held_high && window_line_start[line] + floor_cycles > HOLD_CYCLES);
+      may_vanish = !window_line_exact[line]
+                   && (!held_high || window_line_finish[line] + floor_cycles <= HOLD_CYCLES);
+      if (window_line_mode[line] == MODE_TWO) begin
+        two_count++;
+        window_line_outcome[line] = "overrun";
+      end else if (window_line_received[line] == window_line_beats[line]) begin
+        whole_lines++;
+        window_line_outcome[line] = "whole";
+      end else if (window_line_received[line] > 0) begin
+        cut_lines++;
+        window_line_outcome[line] = $sformatf("cut to %0d of %0d", window_line_received[line],
+                                              window_line_beats[line]);
+        if (must_whole)
+          fail($sformatf("window round %0d: line %0d from %s cycles is cut to %0d of %0d beats, but it must be whole",
+                         window_round, line, offset_text(window_line_start[line]), window_line_received[line],
+                         window_line_beats[line]));
+        else if (held_high && window_line_received[line] > 1)
+          fail($sformatf("window round %0d: line %0d from %s cycles keeps %0d samples and its last, but with TREADY high the hold leaves only the last",
+                         window_round, line, offset_text(window_line_start[line]), window_line_received[line] - 1));
+      end else if (window_line_mode[line] == MODE_EITHER) begin
+        absent_either++;
+        if (!may_vanish)
+          must_overrun++;
+        window_line_outcome[line] = "";
+      end else begin
+        cut_lines++;
+        window_line_outcome[line] = "not sent";
+        if (must_whole)
+          fail($sformatf("window round %0d: line %0d from %s cycles is not sent, but it must be whole",
+                         window_round, line, offset_text(window_line_start[line])));
+        else if (!may_vanish)
+          fail($sformatf("window round %0d: line %0d from %s to %s cycles is not sent, but its last sample reaches the FIFO after the hold",
+                         window_round, line, offset_text(window_line_start[line]),
+                         offset_text(window_line_finish[line])));
+      end
+    end
+
+    // a line of either mode that is missing was an overrun or a line the hold took whole
+    if (skip < two_count + must_overrun || skip > two_count + absent_either) begin
+      fail($sformatf("window round %0d: SKIP_COUNT reads %0d, expected %0d to %0d", window_round, skip,
+                     two_count + must_overrun, two_count + absent_either));
+    end else begin
+      cut_lines += absent_either - (skip - two_count);
+    end
+    summary = "";
+    for (int line = 0; line < window_lines; line++) begin
+      if (window_line_outcome[line] == "")
+        window_line_outcome[line] = (skip == two_count) ? "not sent" : (skip == two_count + absent_either)
+                                    ? "overrun" : "not sent or overrun";
+      summary = {summary, $sformatf(" %s %s,", offset_text(window_line_start[line]), window_line_outcome[line])};
+    end
+    expected_status = shape & 32'h71f & ~(ST_OVERRUN | ST_FIFO_OVF);
+    if (skip != 0)
+      expected_status |= ST_OVERRUN;
+    if (cut_lines != 0)
+      expected_status |= ST_FIFO_OVF;
+    if ((status & 32'h71f) !== expected_status)
+      fail($sformatf("window round %0d: STATUS reads %h, expected %h (%0d lines cut, %0d overruns)", window_round,
+                     status, expected_status, cut_lines, skip));
+
+    if (!aborted)
+      outcome = "no schedule to cut";
+    else if (exp_mem[first + last][16])
+      outcome = $sformatf("image cut after %0d points on a line end", last + 1);
+    else
+      outcome = $sformatf("image cut after %0d points and a closing beat", last);
+    $display("window round %0d: update at core cycle %0d, TREADY %s, %s, %0d lines (%0d whole, %0d cut), STATUS %h, SKIP_COUNT %0d",
+             window_round, longint'(window_update / clk_period), held_high ? "high" : "varied", outcome,
+             window_lines, whole_lines, cut_lines, status, skip);
+    $display("window round %0d: lines from the update edge in core cycles:%s", window_round,
+             summary.substr(0, summary.len() - 2));
+
+    exp_index = first + total;
+    cut_beats.delete();
+    cut_times.delete();
+  endtask
+
   task automatic play_case(input string name);
     int adc_pos;
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_root, name, "/"};
     load_case(name);
     score_reset(SCORE_EXPECT);
     $readmemh({folder, "out.hex"}, exp_mem, 0, out_count - 1);
@@ -1017,6 +1490,8 @@
           window_figure = -1;
         end
         4'd9: judge_cut(data);
+        4'd10: play_window(addr, data, mask, adc_pos);
+        4'd11: judge_window(data, mask);
         4'd8: begin
           wait_beats(exp_count);
           expect_all_received($sformatf("end of case %s", name));
@@ -1278,6 +1753,9 @@
 
     $display("resets: schedules cut by the partition reset, the clamps, power good and S2_EN");
     play_case("aborts");
+
+    $display("resets: stage-one lines around schedules cut by S2_EN");
+    play_case("abort_window");
   endtask
 
   // random activity before a reset of every domain
@@ -1597,7 +2075,8 @@
     $display("bench run %s, seed %0d, clk %0.3f ns", test_name, bench_seed, clk_period);
     run_start_cycle = cycle;
     case (test_name)
-      "s1_lines", "s2_l1", "s2_l2", "s2_l4", "workload", "backpressure", "r4_lengths", "power", "traffic": begin
+      "s1_lines", "s2_l1", "s2_l2", "s2_l4", "workload", "backpressure", "r4_lengths", "power", "traffic",
+      "abort_window": begin
         power_on();
         play_case(test_name);
         if (test_name == "workload" && window_figure < 0)
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -42,8 +42,19 @@
                  the clamps, by ``sa_pgood`` falling and by clearing
                  ``CTRL.S2_EN``, ``STATUS.ABORT``, exact images after each
                  cut, and a throughput window after the last one
+``abort_window`` Schedules cut by clearing ``CTRL.S2_EN`` with stage-one      C1
+                 lines of 1 to 300 samples starting from 100 core cycles
+                 before the write's update edge to 300 after it, the hold of
+                 the output FIFO, ``STATUS.FIFO_OVF``, ``OVERRUN`` and
+                 ``SKIP_COUNT``, TREADY high, random and sparse
 ================ ============================================================ ==============
 
+``abort_window`` follows the hold of the output FIFO that ends an abort, as
+the fixed RTL of release 1.2.1 gives it. The RTL of release 1.2 lets the
+lines interleave and fails it, so the case, its generator and its
+testbench code come with the release 1.2.1 patch and run in that release's
+sign-off.
+
 The findings are those of the design review (R1 to R11) and of its second
 round (C1 to C6). Each folder's ``NOTE.txt`` says what the case contains and
 gives its size.
@@ -81,11 +92,17 @@
 3    wait data core cycles
 4    wait until at least data beats have been received since the case began
 5    play the next data lines of ``adc.hex``, one per ``adc_clk`` cycle
-6    TREADY mode: 0 high, 1 random with 50 %, 2 low until the next kind 6
+6    TREADY mode: 0 high, 1 random with 50 %, 2 low until the next kind 6,
+     3 high in one cycle of eight on average
 7    measure the next data beats and print ``FIGURE points_per_kcycle``
 8    end of case
 9    judge the schedule cut by an abort, whose first beat is line data of
      ``out.hex``
+10   ring write to the address, and play the next mask bits 15:0 lines of
+     ``adc.hex`` from the first ``adc_clk`` edge at least mask bits 31:16
+     (signed) core cycles after the write's update edge
+11   judge a window round: mask bits 31:16 beats of ``out.hex`` from line data,
+     with the model's ``STATUS`` in mask bits 15:0
 ==== ===========================================================================
 
 The generator assumes that a play (kind 5) returns after its last line and
@@ -117,3 +134,20 @@
 open line. They must match the model except for the last 31 points, which
 may have been in flight at the abort (the FIFO less the entry kept for the
 closing beat). The rest of the schedule is then skipped.
+
+A window round (kinds 10 and 11) writes ``CTRL`` while a block of lines is
+played around the write's update edge. Its beats in ``out.hex`` are the cut
+schedule, marked cut, and then every line of the block, marked cut and
+droppable, or marked cut alone when no schedule runs and the lines are exact.
+The testbench places each line from the ADC edge of its first word. A line
+that starts 8 or more core cycles before the update edge is an overrun and
+sends nothing, and one that starts within 8 core cycles of it may be either.
+A stage-one line is sent whole, as a prefix of its samples followed by its
+last sample, or not at all. It must be whole when its first sample reaches
+the FIFO after the hold, which ends at most 32 core cycles after the update
+edge, and while TREADY is held high a cut line keeps only its last sample.
+The time a sample takes to reach the FIFO is the stage-one latency measured
+in the first round without an abort, less 4 core cycles. ``STATUS.FIFO_OVF``
+must be set exactly when a line was cut, ``OVERRUN`` when ``SKIP_COUNT``,
+which counts the lines that went to a slot, is above 0, and ``ABORT`` when a
+schedule was cut.
