diff --git a/model/cgp_model.py b/model/cgp_model.py
index 4956a50..10d6e09 100644
--- a/model/cgp_model.py
+++ b/model/cgp_model.py
@@ -736,8 +736,9 @@ class CgpModel:
                 figure = wear(height, pair.widths, changes)
             stagger, height = rotate(stagger, height, self.roll.cosine, self.roll.sine)
             last = int(k == len(pairs) - 1)
+            worn = int(pair.layer == 0 and figure > self.wear_limit)
             words.append(pack_point(height, stagger, pair.track, pair.new, first.number, q, last,
-                                    figure, int(figure > self.wear_limit)))
+                                    figure, worn))
         return words
 
     # imu
diff --git a/model/test_model.py b/model/test_model.py
index 3e85cc3..55041fe 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -518,10 +518,46 @@ def test_wear_limit_at_and_either_side():
         words = points(sum((model.event(item)[0] for item in pair), []))
         assert model.read(cgp.COMMIT) == 0 and model.wear_limit == limits[k]
         assert [p["wear"] for p in words] == [p["wear"] for p in first]
-        assert [p["worn"] for p in words] == [int(p["wear"] > limits[k]) for p in words]
+        assert [p["worn"] for p in words] == [int(p["wear"] > limits[k]) for p in words[:3]] + [0]
         assert words[1]["worn"] == (k == 1)
 
 
+# A contact and a messenger candidate in each view, with the same width everywhere. The pass
+# that matches a point decides its layer, whatever layer its new track takes from the boundary.
+def test_worn_on_contact_layer_only():
+    rig = scene.Rig(1.0)
+    model = cgp.CgpModel(8)
+    for camera in (0, 1):
+        model.calibration[camera][:] = rig.cameras[camera].calibration()
+    matcher = {cgp.MATCH_W: 3000 | 16 << 16 | 16 << 24, cgp.MATCH_OCC: 200,
+               cgp.LAYER0: (rig.disparity(0.0, 1.30) & 0xFFFF) | 800 << 16,
+               cgp.LAYER1: (rig.disparity(0.0, 2.70) & 0xFFFF) | 800 << 16}
+    for address, value in matcher.items():
+        model.write(address, value)
+    model.write(cgp.COMMIT, 2)
+    model.write(cgp.BASELINE, 10000)
+    views = [sorted((round(16 * rig.pixels(0.0, height)[camera]), 2000, 60) for height in (1.30, 2.70))
+             for camera in (0, 1)]
+    pairs = cgp.match_line(*views, cgp.MatcherSet(*matcher.values()), NO_TRACKS)
+    assert [pair.layer for pair in pairs] == [0, 1]
+
+    for number, (limit, boundary, worn, tracks) in enumerate([
+            (cgp.WEAR_MAX, 20000, [0, 0], [0, 1]),
+            (0, 20000, [1, 0], [0, 1]),
+            (0, 10000, [1, 0], [1, 1]),
+            (0, 30000, [1, 0], [0, 0]),
+    ]):
+        model.write(cgp.WEAR_LIMIT, limit)
+        model.write(cgp.COMMIT, 4)
+        model.write(cgp.TRACK_CFG, boundary | 4 << 16)
+        model.write(cgp.CTRL, 4)
+        words = points(model.line_pair(cgp.ListEntry(views[0], 0, number), cgp.ListEntry(views[1], 37, number)))
+        assert all(p["q"] and p["new"] and p["wear"] for p in words)
+        assert words[1]["h"] > 20000 > words[0]["h"]
+        assert [p["worn"] for p in words] == worn
+        assert [track.layer for track in model.tracks.tracks if track.valid] == tracks
+
+
 def test_wear_limit_register():
     model = cgp.CgpModel(12)
     assert model.read(cgp.WEAR_LIMIT) == 0x3FF and model.read(cgp.COMMIT) == 0
@@ -559,7 +595,11 @@ def test_wear_limit_taken_by_marker_word(cases):
     assert words[2] == cgp.marker_word(1)
     assert [read["data"] for read in reads] == [4, 0] and model.wear_limit == 0
     assert not any(p["worn"] for p in points(words[:2]))
-    assert all(p["worn"] for p in points(words[3:]) if p["q"])
+
+    # the messenger points keep their wear and are not flagged
+    later = [p for p in points(words[3:]) if p["q"]]
+    assert all(p["worn"] == (p["h"] < 20000) for p in later)
+    assert any(p["wear"] for p in later if p["h"] > 20000)
 
 
 def test_wear_of_quality_zero(cases):
@@ -584,8 +624,9 @@ def test_wear_limit_kept_over_dropped_pair(cases):
     case["events"].insert(lines[3] + 1, {"op": "read", "addr": cgp.COMMIT})
     words, reads, _ = cgp.run_case(case)
     assert [read["data"] for read in reads] == [4, 4, 0, 0]
-    worn = {p["line"]: p["worn"] for p in points(words) if p["last"]}
+    worn = {p["line"]: p["worn"] for p in points(words) if not p["last"]}
     assert worn == {0: 0, 2: 1, 3: 1}
+    assert not any(p["worn"] for p in points(words) if p["last"])
 
 
 def test_base_bits_unchanged(cases):
diff --git a/tb/README.rst b/tb/README.rst
index 4ae29e8..1a5206c 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -647,3 +647,87 @@ cgp_peak_detect.sv left edge ``<=`` to ``<``         wear_widths            wear
 cgp_peak_detect.sv right lane ``>`` to ``>=``        wear, wear_widths      wear 333 (1023 expected)
 cgp_peak_detect.sv left lane ``>`` to ``>=``         wear, wear_widths      wear 171 (129 expected)
 ==================================================== ====================== ========================
+
+Layer cases of change 1
+-----------------------
+
+Change 1 of the wear revision sets ``worn`` on points of the contact layer only. A point's
+layer is the matcher pass that made it (pass 0 for the contact layer, pass 1 for the
+messenger layer), not the layer bit of its track entry. A messenger point keeps its wear
+figure in bits 57:48, and its ``worn`` bit is 0 at every limit.
+
+The run ``wear_layers`` is written by eco/wear_eco1_cases.py, which ``make eco1-src`` copies
+to tb/wear_eco1_cases.py in build/eco1/src and runs after tb/wear_cases.py (log in
+wear_eco1_cases.log). It reuses the run classes of tb/gen_cases.py and keeps, for each line
+pair, the limit in use and the pairs that the model's matcher made. In that tree tb/run.sh
+runs ``wear_widths``, ``matcher_ties`` and ``wear_layers`` by default after the other runs,
+as eco/wear_eco1.json lists them::
+
+    cd build/eco1/src && sh tb/run.sh wear_layers
+
+================ ======= ============================================================================
+Run              Cycles  Content
+================ ======= ============================================================================
+``wear_layers``  81,000  The worn wires of the ``wear`` run (contact wires of 8, 12 and 16 mm at
+                         1.30 m, a messenger of 11 mm at 2.70 m) under WEAR_LIMIT 50, from cleared
+                         tracks. Two line pairs each with the layer boundary at 1.0 m and at 3.0 m.
+                         Under a limit of 0, a marker word, a line pair under ``cal_update`` and a
+                         contact wire without width in either view. A limit of 0 committed while a
+                         full-list pair passes the rotation stage. A core reset between the
+                         matcher's two passes, then the configuration again and two line pairs.
+================ ======= ============================================================================
+
+The figures of the worn wires are 43, 64 and 88 for the contact wires and 62 for the
+messenger, so the limit of 50 leaves the messenger and two contact wires above it in
+every line pair. With the boundary at 1.0 m the contact wires make tracks of layer 1, and
+with it at 3.0 m the messenger makes a track of layer 0, which the next line pair's
+contact pass then takes. The generator computes every point's pass from the model, checks
+``worn`` against the rule word by word, and stops when a case misses what it is built
+for:
+
+* a contact point and a messenger point above the limit in one line pair, with ``worn``
+  1 and 0, and new-track points of both layers in the first line pair
+* a flagged contact point on a track of layer 1, and an unflagged messenger point on a
+  track of layer 0
+* the marker word and the ``cal_update`` points with 0 in both fields under a limit of 0
+* an unflagged contact point with quality above 0 and a wear of 0 under a limit of 0
+* the full-list pair keeping the limit of 1023 while the next pair takes 0, with the
+  testbench checking that the commit ended after the first word and before the last two
+* a lost line pair with pairs in both passes, and both layers above the limit after the
+  reset
+
+The reset is placed from the matcher's schedule (doc/specification.rst, section Matcher
+fold). The contact decision comes SWEEP + 22 cycles after the later last beat, and the
+messenger decision 2 SWEEP + 25 cycles or later. ``rst_n`` falls at the middle of that
+window less the three cycles of the reset synchronizer, 52 cycles after the last beat at
+N = 8 and F = 2, and ``pts_tready`` is held low until the release. The words of that
+line pair are lost to the reset, and the generator removes them from the expected words.
+
+Mutations of change 1
+~~~~~~~~~~~~~~~~~~~~~
+
+Each change below was made in one line of the changed RTL in a copy of build/eco1/src, and
+every run was made against it. The first row is the wear revision's RTL, with the RTL hunks
+of eco/wear_eco1.patch reverted.
+
+==================================================== ====================== =========================
+Change                                               Failing runs           First error
+==================================================== ====================== =========================
+eco/wear_eco1.patch reverted                         wear, wear_limit,      messenger worn 1
+                                                     wear_layers            (0 expected)
+cgp_rotate.sv ``~point_layer`` dropped from ``worn`` wear, wear_limit,      messenger worn 1
+                                                     wear_layers            (0 expected)
+cgp_rotate.sv ``~point_layer`` to ``point_layer``    queue, wear,           contact worn 0
+                                                     wear_limit,            (1 expected)
+                                                     wear_widths,
+                                                     wear_layers
+cgp_rotate.sv ``point_wear > entry_limit`` to ``>=`` wear, wear_limit,      worn 1 at a wear of 0
+                                                     wear_layers            under a limit of 0
+cgp_triangulate.sv ``point_layer <= result_layer``   wear, wear_limit,      last contact word worn 0
+                                                     wear_layers            (1 expected)
+cgp_matcher.sv reset of ``result_layer`` removed     none                   survives
+==================================================== ====================== =========================
+
+The last mutant gives the same port values as the change for every input. ``result_layer``
+is written with every contact and messenger word, and triangulation takes it only with a
+word, so the value that a reset would leave is never read.
diff --git a/tb/gen_cases.py b/tb/gen_cases.py
index 1eb76fa..7289d65 100644
--- a/tb/gen_cases.py
+++ b/tb/gen_cases.py
@@ -1787,7 +1787,7 @@ def wear():
                 marker = pairs[1]["words"] == [cgp.marker_word(pairs[1]["numbers"][0])]
                 quiet = all(p["q"] == 0 and p["wear"] == 0 and p["worn"] == 0
                             for line in points[2:4] for p in line)
-                worn = all(p["worn"] for p in points[0] + points[4])
+                worn = all(p["worn"] == (p["h"] < 20000) for p in points[0] + points[4])
                 require(marker and quiet and worn and points[2] and points[3], f"limit 0: {points}")
     run.checks = [check]
     return run
@@ -1928,9 +1928,10 @@ def wear_limit():
             require(len(line) == length and all(p["q"] and p["wear"] for p in line), f"wear_limit: {line}")
             if length == len(WORN_WIRES):
                 require(line[REFERENCE_WORD]["wear"] == figure, f"wear_limit: {line}")
-            require([p["worn"] for p in line] == [int(p["wear"] > limit) for p in line],
+            require([p["worn"] for p in line] == [int(p["wear"] > limit and p["h"] < 20000) for p in line],
                     f"wear_limit: line pair {k}, limit {limit}, {line}")
-        require(max(p["wear"] for p in points[4]) < figure and all(p["worn"] for p in points[5]),
+        require(max(p["wear"] for p in points[4]) < figure
+                and all(p["worn"] for p in points[5] if p["h"] < 20000),
                 "wear_limit: the mid-line commit does not tell the two limits apart")
         require(any(p["worn"] for p in points[7]) and not any(p["worn"] for p in points[8] + points[9]),
                 "wear_limit: the reset case does not tell a kept limit from the reset value")
diff --git a/tb/run.sh b/tb/run.sh
index 0a7d2b5..b2da047 100755
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -4,7 +4,7 @@ set -eu
 cd "$(dirname "$0")/.."
 
 build=build/tb
-runs=${*:-"workload latency resets pairing geometry sets queue registers wear wear_limit"}
+runs=${*:-"workload latency resets pairing geometry sets queue registers wear wear_limit wear_widths matcher_ties wear_layers"}
 kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
 sram=$kit/sg13g2_sram/verilog
 cells=$kit/sg13g2_stdcell/verilog
