Release 2.2: the model counts a field's flagged points in bits 63:58 of the second summary word, and the testbench
expects REVISION 0x0202. New cases check the count; each runs after the case of an existing bench run, so the
bench keeps its twelve runs. Apply after eco/release_2_1.patch, then run python3 tests/gen_cases.py in the copy
to rebuild the cases

--- a/model/sea_model.py
+++ b/model/sea_model.py
@@ -14,7 +14,7 @@
 PROFILE_WORDS = 256
 
 LIMIT_RESET = [0x8000, 0x7FFF, 0xFFFF] * 3
-RELEASE = 0x0101
+RELEASE = 0x0202
 
 # STATUS bits
 ACTIVE = 1 << 0
@@ -41,6 +41,7 @@
 ERROR_MIN = -8192
 ERROR_MAX = 8191
 COUNT_MAX = (1 << 24) - 1
+FLAGGED_MAX = 63
 
 
 class ModelError(Exception):
@@ -93,8 +94,10 @@
         self.ma_max = [0, 0, 0]
         self.msd_max = [0, 0, 0]
         self.flags = 0
+        self.flagged = 0
 
     def add(self, averages, deviations, limits):
+        point_flags = 0
         for axis in range(3):
             average = averages[axis]
             deviation = deviations[axis]
@@ -110,11 +113,16 @@
             high = signed16(limits[3 * axis + 1])
             msd_high = limits[3 * axis + 2] & 0xFFFF
             if average < low:
-                self.flags |= 1 << (3 * axis)
+                point_flags |= 1 << (3 * axis)
             if average > high:
-                self.flags |= 2 << (3 * axis)
+                point_flags |= 2 << (3 * axis)
             if deviation > msd_high:
-                self.flags |= 4 << (3 * axis)
+                point_flags |= 4 << (3 * axis)
+
+        # Count the point from the same flags that the summary takes, so both see one set of limits
+        self.flags |= point_flags
+        if point_flags:
+            self.flagged = min(self.flagged + 1, FLAGGED_MAX)
         self.count = min(self.count + 1, COUNT_MAX)
 
     def words(self, restart):
@@ -131,6 +139,7 @@
         second |= self.flags << 48
         if restart:
             second |= 1 << 57
+        second |= self.flagged << 58
         second |= self.count << 64
         second |= KIND_SUMMARY_SECOND << 94
         return [first, second]
--- a/tb/sea_tb.sv
+++ b/tb/sea_tb.sv
@@ -3,7 +3,7 @@
 `timescale 1ns / 1ps
 
 module sea_tb #(
-  parameter logic [15:0] REVISION = 16'h0201
+  parameter logic [15:0] REVISION = 16'h0202
 );
 
   // Case commands
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1008,6 +1008,352 @@
     return case
 
 
+# Flagged points
+
+from sea_model import KIND_SUMMARY_SECOND, FieldStats, axis_moments  # noqa: E402
+
+SPREADS = (40, 400, 1500, 8191)
+
+
+def axis_flags(case, history, axis, value):
+    """Flag bits, 0 to 7, that one axis of the next point raises under the model's present limits."""
+    average, deviation = axis_moments(case.model.active_weights, [(value, value, value)] + history, axis)
+    averages = [0, 0, 0]
+    deviations = [0, 0, 0]
+    averages[axis] = average
+    deviations[axis] = deviation
+    stats = FieldStats()
+    stats.add(averages, deviations, case.model.limits)
+    return (stats.flags >> (3 * axis)) & 7
+
+
+def shaped_field(case, plan, start=True, end=True):
+    """A field whose points raise flags as planned: 0 none, 1 on one axis, 2 on two or three axes."""
+    rng = case.rng
+    history = [] if start else list(case.model.history)
+    values = []
+    for wanted in plan:
+        raised = set(rng.sample(range(3), [0, 1, rng.choice([2, 3])][wanted]))
+        sample = []
+        for axis in range(3):
+            for attempt in range(600):
+                radius = SPREADS[min(attempt // 150, len(SPREADS) - 1)]
+                value = rng.randint(-radius, radius)
+                if (axis_flags(case, history, axis, value) != 0) == (axis in raised):
+                    break
+            else:
+                raise AssertionError("%s: no value of axis %d meets the plan" % (case.name, axis))
+            sample.append(value)
+        history.insert(0, tuple(sample))
+        values.append(sample)
+    return field(values, start, end)
+
+
+def planned(flagged, total, rng, several=False):
+    """A plan of total points with flagged of them raising flags, in random order."""
+    plan = [2 if several else 1] * flagged + [0] * (total - flagged)
+    rng.shuffle(plan)
+    return plan
+
+
+def flagged_count(word):
+    return (word >> 58) & 0x3F
+
+
+def last_flagged(case):
+    """Flagged point count of the newest second summary word that the model gave."""
+    words = [word for word in case.results if record_kind(word) == KIND_SUMMARY_SECOND]
+    return flagged_count(words[-1])
+
+
+def check_plan(case, word, plan):
+    # The interface saturates the count at 63
+    expected = min(63, sum(1 for wanted in plan if wanted))
+    assert flagged_count(word) == expected, (case.name, flagged_count(word), expected)
+
+
+def stream_counted(case, plan, start=True, end=True):
+    """Stream a shaped field and check the model's count of each field that it closes against the plans."""
+    first = len(case.results)
+    case.stream(shaped_field(case, plan, start, end))
+    closed = [word for word in case.results[first:] if record_kind(word) == KIND_SUMMARY_SECOND]
+    open_plan = getattr(case, "flag_plan", None)
+    if start and open_plan is not None:
+        check_plan(case, closed.pop(0), open_plan)
+        open_plan = None
+    open_plan = plan if start else open_plan + plan
+    if end:
+        check_plan(case, closed.pop(0), open_plan)
+        open_plan = None
+    assert not closed, case.name
+    case.flag_plan = open_plan
+
+
+def flag_backlog(case, plan, hold):
+    # Queue a shaped field behind backpressure, then let it run back to back
+    case.ready(READY_LOW)
+    stream_counted(case, plan)
+    case.wait_input_full(20)
+    case.wait_clk(hold)
+    case.ready(READY_HIGH)
+
+
+FLAG_LIMITS = [-20, 20, 0xFFFF, -25, 25, 0xFFFF, -30, 30, 0xFFFF]
+
+
+def case_flag_counts():
+    case = Case("flagcount", 23, 600)
+    rng = case.rng
+    case.note("few flagged")
+    case.bring_up("flat65")
+    set_limits(case, FLAG_LIMITS)
+    modes = [(GAPS_RANDOM, 400, READY_RANDOM, 400), (GAPS_NONE, 0, READY_TOGGLE, 0),
+             (GAPS_MIXED, 500, READY_MIXED, 1500)]
+    for gaps, gap_param, ready, ready_param in modes:
+        case.gaps(gaps, gap_param)
+        case.ready(ready, ready_param)
+        stream_counted(case, [0] * 12)
+        stream_counted(case, [0] * 5 + [1] + [0] * 6)
+        stream_counted(case, [1] + [0] * 9)
+        stream_counted(case, [0] * 9 + [1])
+        stream_counted(case, [1] + planned(5, 18, rng) + [1])
+        stream_counted(case, [1])
+        stream_counted(case, [0])
+        stream_counted(case, [2])
+        case.drain()
+    case.read_status()
+
+    # One flagged field among outside samples and an end outside
+    case.note("outside")
+    case.write(STATUS, ALL)
+    case.stream(outside(drift_samples(rng, 4, amplitude=3000)))
+    stream_counted(case, [0, 1, 0])
+    case.stream(field(drift_samples(rng, 2, amplitude=3000), start=False, end=True))
+    case.drain()
+    case.read_status()
+    return case
+
+
+def case_flag_saturation():
+    case = Case("flagsat", 24, 800)
+    rng = case.rng
+    case.note("flagged at 63")
+    case.bring_up("flat65")
+    set_limits(case, FLAG_LIMITS)
+
+    case.gaps(GAPS_NONE)
+    case.ready(READY_TOGGLE)
+    stream_counted(case, planned(62, 66, rng))
+    stream_counted(case, planned(63, 68, rng))
+    case.drain()
+
+    case.note("flagged past 63")
+    case.gaps(GAPS_MIXED, 500)
+    case.ready(READY_MIXED, 1500)
+    stream_counted(case, [1] * 64)
+    stream_counted(case, [1] * 63 + [0] * 5 + [1])
+    case.drain()
+
+    case.note("backlog")
+    flag_backlog(case, planned(100, 110, rng), 900)
+    case.drain()
+    case.gaps(GAPS_RANDOM, 300)
+    case.ready(READY_RANDOM, 500)
+    stream_counted(case, planned(64, 64, rng, several=True))
+    stream_counted(case, [1])
+    case.drain()
+    case.read_status()
+    return case
+
+
+def attained(case, rows, axis, deviation):
+    """MA or MSD of one axis at each point of a field, from the model's arithmetic."""
+    history = []
+    values = []
+    for x, y, focus, start, end in rows:
+        history.insert(0, (x, y, focus))
+        average, spread = axis_moments(case.model.active_weights, history, axis)
+        values.append(spread if deviation else average)
+    return values
+
+
+def case_flag_limits():
+    case = Case("flaglimits", 25, 800)
+    rng = case.rng
+    case.note("several flags")
+    case.bring_up("flat65")
+    set_limits(case, FLAG_LIMITS)
+    case.gaps(GAPS_RANDOM, 500)
+    case.ready(READY_RANDOM, 400)
+    stream_counted(case, [2] * 9)
+    stream_counted(case, [0, 2, 0, 2, 2, 1, 0, 2])
+    case.drain()
+
+    # Each limit at a value that some points meet exactly, which raises no flag
+    case.note("limit edges")
+    case.gaps(GAPS_MIXED, 400)
+    case.ready(READY_MIXED, 1200)
+    for index in range(9):
+        axis, kind = divmod(index, 3)
+        rows = field(drift_samples(rng, 20, amplitude=90, noise=40))
+        values = attained(case, rows, axis, kind == 2)
+        edge = sorted(values)[len(values) // 2]
+        beyond = [value for value in values if (value < edge if kind == 0 else value > edge)]
+        assert beyond and len(beyond) < len(values) - 1, (index, values)
+        limits = list(LIMIT_RESET)
+        limits[index] = edge & 0xFFFF
+        set_limits(case, limits)
+        case.stream(rows)
+        assert last_flagged(case) == len(beyond), (index, last_flagged(case), len(beyond))
+        case.drain()
+
+    # The same field under two sets of limits
+    case.note("limits between")
+    case.gaps(GAPS_RANDOM, 300)
+    case.ready(READY_TOGGLE)
+    set_limits(case, FLAG_LIMITS)
+    rows = shaped_field(case, planned(9, 24, rng))
+    case.stream(rows)
+    case.drain()
+    first = last_flagged(case)
+    set_limits(case, [-60, 60, 0xFFFF, -70, 70, 0xFFFF, -80, 80, 0xFFFF])
+    case.stream(rows)
+    case.drain()
+    assert last_flagged(case) < first, (first, last_flagged(case))
+    set_limits(case, [-5, 5, 0xFFFF, -5, 5, 0xFFFF, -5, 5, 0xFFFF])
+    case.stream(rows)
+    case.drain()
+    assert last_flagged(case) > first, (first, last_flagged(case))
+
+    # Limits changed inside an open field, once its points are out
+    case.note("limits in field")
+    set_limits(case, FLAG_LIMITS)
+    case.stream(shaped_field(case, planned(4, 10, rng), end=False))
+    case.drain()
+    set_limits(case, [-8192, 8191, 60, -8192, 8191, 60, -8192, 8191, 60])
+    case.stream(field(drift_samples(rng, 14, amplitude=150, noise=60), start=False))
+    case.drain()
+    case.read_status()
+    set_limits(case, LIMIT_RESET)
+    case.stream(field(drift_samples(rng, 8, amplitude=3000)))
+    assert last_flagged(case) == 0
+    case.drain()
+    case.read_status()
+    return case
+
+
+def case_flag_restarts():
+    case = Case("flagrestart", 26, 600)
+    rng = case.rng
+    case.note("restarts")
+    case.bring_up("flat65")
+    set_limits(case, FLAG_LIMITS)
+    modes = [(GAPS_NONE, 0, READY_HIGH, 0), (GAPS_RANDOM, 400, READY_RANDOM, 400), (GAPS_NONE, 0, READY_TOGGLE, 0)]
+    for gaps, gap_param, ready, ready_param in modes:
+        case.gaps(gaps, gap_param)
+        case.ready(ready, ready_param)
+
+        # Fields closed by the next start, the last point flagged or not
+        stream_counted(case, planned(4, 9, rng) + [1], end=False)
+        stream_counted(case, [1] + planned(2, 6, rng), end=False)
+        stream_counted(case, [0] + planned(3, 7, rng) + [0], end=False)
+        stream_counted(case, [0, 0, 0])
+
+        # Fields of one sample, back to back and closed by a start
+        for wanted in (1, 0, 2, 1, 1, 0):
+            stream_counted(case, [wanted])
+        stream_counted(case, [1], end=False)
+        stream_counted(case, [0], end=False)
+        stream_counted(case, [1], end=False)
+        stream_counted(case, [1, 0])
+        case.drain()
+    case.read_status()
+    case.write(STATUS, ALL)
+
+    # A saturated field closed by a start, then a field of one unflagged sample
+    case.note("saturated")
+    case.gaps(GAPS_RANDOM, 200)
+    case.ready(READY_RANDOM, 600)
+    stream_counted(case, [1] * 70, end=False)
+    stream_counted(case, [0], end=False)
+    stream_counted(case, planned(63, 65, rng), end=False)
+    stream_counted(case, [0, 1])
+    case.drain()
+
+    # Restarts queued behind backpressure
+    case.note("backlog")
+    case.ready(READY_LOW)
+    stream_counted(case, planned(6, 8, rng) + [1], end=False)
+    stream_counted(case, [1], end=False)
+    stream_counted(case, planned(3, 5, rng))
+    case.wait_input_full(20)
+    case.wait_clk(700)
+    case.ready(READY_HIGH)
+    case.drain()
+    case.read_status()
+    return case
+
+
+def case_flag_resets():
+    case = Case("flagreset", 27, 800)
+    rng = case.rng
+    case.note("core reset")
+    case.bring_up("flat65")
+    set_limits(case, FLAG_LIMITS)
+    case.gaps(GAPS_RANDOM, 400)
+    case.ready(READY_RANDOM, 400)
+
+    # Core reset in an open field with nothing in flight
+    stream_counted(case, planned(10, 14, rng), end=False)
+    case.drain()
+    case.reset(RESET_CORE)
+    case.flag_plan = None
+    case.read_status(note="first access after rst_n")
+    case.bring_up("flat65")
+    set_limits(case, FLAG_LIMITS)
+    stream_counted(case, [0, 0] + planned(3, 9, rng))
+    case.drain()
+
+    # Core reset with flagged points in flight
+    case.note("in flight")
+    stream_counted(case, planned(5, 7, rng))
+    stream_counted(case, planned(20, 26, rng), end=False)
+    case.wait_results(len(case.results) - 12)
+    case.reset(RESET_CORE, 200, 4300)
+    case.flag_plan = None
+    case.bring_up("flat65")
+    set_limits(case, FLAG_LIMITS)
+    stream_counted(case, [0] * 6 + [1])
+    case.drain()
+
+    # Core reset while the field waits behind backpressure
+    case.note("held")
+    stream_counted(case, planned(8, 10, rng), end=False)
+    case.drain()
+    case.ready(READY_LOW)
+    stream_counted(case, planned(6, 8, rng), start=False, end=False)
+    case.wait_input_full(20)
+    case.reset(RESET_CORE, 200, 2700)
+    case.flag_plan = None
+    case.ready(READY_RANDOM, 400)
+    case.bring_up("flat65")
+    set_limits(case, FLAG_LIMITS)
+    stream_counted(case, [1, 0])
+    case.drain()
+
+    # Configuration reset in mid-field, which keeps the field and its count
+    case.note("cfg reset")
+    case.gaps(GAPS_MIXED, 500)
+    case.ready(READY_MIXED, 1200)
+    stream_counted(case, planned(30, 40, rng))
+    case.wait_results(len(case.results) - 20)
+    case.reset(RESET_CFG, 200, 3100)
+    case.read(LIMIT_BASE + 1, note="first access after cfg_rst_n")
+    case.drain()
+    case.read_status()
+    return case
+
+
 def main():
     os.makedirs(CASES_DIR, exist_ok=True)
     with open(os.path.join(CASES_DIR, "profiles.hex"), "w") as out:
@@ -1029,6 +1375,7 @@
         case_extremes(),
         case_fields(),
     ]
+    cases += [case_flag_counts(), case_flag_saturation(), case_flag_limits(), case_flag_restarts(), case_flag_resets()]
     total = len(PROFILE_TABLE)
     for case in cases:
         case.end()
--- a/design.json
+++ b/design.json
@@ -57,16 +57,16 @@
     "plusargs": [
       "+test=workload",
       "+test=rate480k",
-      "+test=stall65 +seed=1",
-      "+test=stall65 +seed=2",
+      "+test=stall65,flagcount +seed=1",
+      "+test=stall65,flagreset +seed=2",
       "+test=stall496 +seed=3",
       "+test=bringup",
-      "+test=swaps +seed=4",
-      "+test=boundary +seed=5",
-      "+test=resets +seed=6",
-      "+test=regreset +seed=7",
+      "+test=swaps,flagrestart +seed=4",
+      "+test=boundary,flaglimits +seed=5",
+      "+test=resets,flagrestart +seed=6",
+      "+test=regreset,flagcount +seed=7",
       "+test=extremes +seed=8",
-      "+test=fields +seed=9"
+      "+test=fields,flagsat +seed=9"
     ]
   },
   "spec": "doc/specification.rst",
