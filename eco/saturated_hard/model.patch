--- a/model/met_model.py
+++ b/model/met_model.py
@@ -7,6 +7,7 @@
 ADDR_FLOOR = 73
 
 THRESHOLD_MAX = 16383
+SATURATED_ET = 1023
 SIGNED18_MIN = -(1 << 17)
 SIGNED18_MAX = (1 << 17) - 1
 UNSIGNED18_MAX = (1 << 18) - 1
@@ -71,6 +72,16 @@
 
     # one event
     def event(self, h0, h1, columns):
+        """Return the result word of one event.
+
+        From release 1.3 a saturated tower, one whose ET after the row mask and
+        the floor is 1023, is hard at every threshold: it takes its row's hard
+        weight and counts in hard_et whatever its block sum. A masked saturated
+        tower is zero like any masked tower, and the 10-bit floor never cuts a
+        tower of 1023. Block sums, and the classes of the saturated tower's
+        neighbours, are unchanged. Release 1.2 classified every tower by its
+        block sum alone.
+        """
         assert len(columns) == COLUMNS
         hard_weights = [field(h0, 8 * r, 8) for r in range(ROWS)]
         soft_weights = [field(h1, 8 * r, 8) for r in range(ROWS)]
@@ -102,7 +113,7 @@
                             block += neighbour[r + dr]
 
                 et = towers[phi][r]
-                if block >= threshold:
+                if block >= threshold or et == SATURATED_ET:
                     weighted += et * hard_weights[r]
                     hard_sum += et
                 else:
--- a/model/test_met_model.py
+++ b/model/test_met_model.py
@@ -112,21 +112,27 @@
 
 
 def test_threshold_saturation():
-    # full 3x3 patch: B = 9207 at its centre only
+    # full 3x3 patch one below saturation: B = 9198 at its centre only
     model = loaded_model()
-    towers = {(phi, r): 1023 for phi in (10, 11, 12) for r in (10, 11, 12)}
+    towers = {(phi, r): 1022 for phi in (10, 11, 12) for r in (10, 11, 12)}
     expected = {
-        0: (9207, 0),
-        9207: (1023, 8184),
-        9208: (0, 9207),
-        16383: (0, 9207),
-        16384: (0, 9207),
-        65535: (0, 9207),
+        0: (9198, 0),
+        9198: (1022, 8176),
+        9199: (0, 9198),
+        16383: (0, 9198),
+        16384: (0, 9198),
+        65535: (0, 9198),
     }
     for threshold, (hard_et, soft_et) in expected.items():
         result = run(model, towers, threshold)
         assert (result["hard_et"], result["soft_et"]) == (hard_et, soft_et), threshold
 
+    # the same patch saturated: B = 9207 at its centre, and every tower hard at every threshold
+    towers = {(phi, r): 1023 for phi in (10, 11, 12) for r in (10, 11, 12)}
+    for threshold in (0, 9207, 9208, 16383, 16384, 65535):
+        result = run(model, towers, threshold)
+        assert (result["hard_et"], result["soft_et"]) == (9207, 0), threshold
+
 
 def test_result_saturation():
     towers = {(phi, r): 1023 for phi in range(72) for r in range(24)}
@@ -135,6 +141,8 @@
     result = run(model, towers, threshold=0, hard=255, soft=255)
     assert result == {"met_x": -131072, "met_y": 131071, "hard_et": 262143, "soft_et": 0, "tag": 0}
 
+    # towers of 1022, since a saturated tower is hard at every threshold
+    towers = {(phi, r): 1022 for phi in range(72) for r in range(24)}
     model = loaded_model([(-2048, 2047)] * 72)
     result = run(model, towers, threshold=65535, hard=255, soft=255)
     assert result == {"met_x": 131071, "met_y": -131072, "hard_et": 0, "soft_et": 262143, "tag": 0}
@@ -157,6 +165,90 @@
     assert result["met_x"] == -20
 
 
+# saturated towers, hard at every threshold from release 1.3
+def test_saturated_above_block_sum():
+    # alone at 90 degrees B = 1023 is below 1024, yet the tower takes the hard weight 1.0:
+    # 1023 x 128 x 1024 / 2^16 = 2046, where release 1.2's soft weight 0.5 gave 1023
+    model = loaded_model()
+    result = run(model, {(18, 5): 1023}, threshold=1024)
+    assert result == {"met_x": 0, "met_y": -2046, "hard_et": 1023, "soft_et": 0, "tag": 0}
+
+    # its quiet neighbour is classified by its own block sum, 1033, and stays soft
+    result = run(model, {(18, 5): 1023, (18, 6): 10}, threshold=2000)
+    assert result == {"met_x": 0, "met_y": -2056, "hard_et": 1023, "soft_et": 10, "tag": 0}
+
+    result = run(model, {(18, 5): 1022}, threshold=1024)
+    assert result == {"met_x": 0, "met_y": -1022, "hard_et": 0, "soft_et": 1022, "tag": 0}
+
+
+def test_saturated_masked():
+    # row 5 masked: the saturated tower is zero and its neighbour's B is 100
+    towers = {(18, 5): 1023, (18, 6): 100}
+    result = run(loaded_model(mask=1 << 5), towers, threshold=150)
+    assert result == {"met_x": 0, "met_y": -100, "hard_et": 0, "soft_et": 100, "tag": 0}
+
+
+def test_saturated_floor():
+    # a floor of 1023 cuts the 1022 tower and keeps the saturated one
+    towers = {(0, 3): 1022, (0, 4): 1023}
+    result = run(loaded_model(floor=1023), towers, threshold=16383)
+    assert result == {"met_x": -2046, "met_y": 0, "hard_et": 1023, "soft_et": 0, "tag": 0}
+
+
+def test_saturated_beside_1022():
+    # both block sums are 2045, so only the saturated tower is hard at 2046
+    towers = {(30, 7): 1022, (31, 7): 1023}
+    result = run(loaded_model(), towers, threshold=2046)
+    assert (result["hard_et"], result["soft_et"]) == (1023, 1022)
+    result = run(loaded_model(), towers, threshold=2045)
+    assert (result["hard_et"], result["soft_et"]) == (2045, 0)
+
+
+def test_two_saturated_neighbours():
+    # B is 2051 at all three towers
+    model = loaded_model()
+    towers = {(40, 9): 1023, (40, 10): 1023, (41, 9): 5}
+    result = run(model, towers, threshold=2051)
+    assert (result["hard_et"], result["soft_et"]) == (2051, 0)
+    result = run(model, towers, threshold=2052)
+    assert (result["hard_et"], result["soft_et"]) == (2046, 5)
+
+
+def test_saturated_thresholds():
+    # A lone saturated tower (B = 1023), a lone 1022 (B = 1022) and a 3x3 patch of 1022
+    # (B = 9198 at its centre). The header carries 16 bits, so 65535 is its largest threshold,
+    # and the model limits it to 16383 as the hardware does.
+    model = loaded_model()
+    towers = {(50, 20): 1023, (60, 3): 1022}
+    towers.update({(phi, r): 1022 for phi in (10, 11, 12) for r in (10, 11, 12)})
+    expected = {
+        1022: (11243, 0),
+        1023: (10221, 1022),
+        1024: (10221, 1022),
+        9207: (1023, 10220),
+        9208: (1023, 10220),
+        16383: (1023, 10220),
+        16384: (1023, 10220),
+        65535: (1023, 10220),
+    }
+    for threshold, (hard_et, soft_et) in expected.items():
+        result = run(model, towers, threshold)
+        assert (result["hard_et"], result["soft_et"]) == (hard_et, soft_et), threshold
+    assert pack_header0([0] * 24, 65535, 0) >> 192 & 0xFFFF == 65535
+
+
+def test_saturated_across_events():
+    # the threshold changes at each event boundary, the saturated tower stays hard
+    model = loaded_model()
+    towers = {(36, 12): 1023, (36, 13): 400}
+    words = []
+    for tag, threshold in enumerate((1423, 1424, 9208, 0, 65535)):
+        words += event_words(towers, threshold, tag=tag)
+    out = model.process(words)
+    split = [(unpack_result(word)["hard_et"], unpack_result(word)["soft_et"]) for _, word in out]
+    assert split == [(1423, 0), (1023, 400), (1023, 400), (1423, 0), (1023, 400)]
+
+
 # configuration
 def test_config_registers():
     model = MetModel()
