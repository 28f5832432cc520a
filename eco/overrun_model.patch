diff --git a/model/npu_model.py b/model/npu_model.py
index e996975..0462ec8 100755
--- a/model/npu_model.py
+++ b/model/npu_model.py
@@ -239,6 +239,7 @@ class Npu:
         self.map_error = False
         self.desc_error = False
         self.frame_done = False
+        self.overrun = False
         self.frame_count = 0
         self.beat_count = 0
         self.discarding = False
@@ -263,7 +264,7 @@ class Npu:
 
     # Map stream
 
-    def map_beat(self, data, last, trace=False):
+    def map_beat(self, data, last, trace=False, locked=False):
         if self.discarding:
             if last:
                 self.discarding = False
@@ -284,6 +285,9 @@ class Npu:
         if k < MAP_BEATS - 1:
             return None
 
+        # The 384th beat is held while the frame ahead is locked, with or without TLAST
+        if locked and self.enable:
+            self.overrun = True
         self.beat_count = 0
         if not last:
             self.map_error = True
diff --git a/model/test_npu_model.py b/model/test_npu_model.py
index 54c58f7..013492a 100644
--- a/model/test_npu_model.py
+++ b/model/test_npu_model.py
@@ -334,6 +334,40 @@ def test_malformed_maps_are_dropped():
     assert engine.stream_map(beats).beats is not None
 
 
+def test_overrun_on_held_final_beat():
+    network = small_network()
+    maps = make_cases.radar_maps(np.random.default_rng(25), 1)
+    beats = make_cases.map_beats(maps[0])
+    engine = Npu()
+    make_cases.load(engine, network)
+
+    assert engine.stream_map(beats).beats is not None
+    assert not engine.overrun
+
+    for index, data in enumerate(beats):
+        engine.map_beat(data, index == len(beats) - 1, locked=True)
+    assert engine.overrun and engine.frame_done
+
+    # A map being discarded, a short map and a disabled engine are never held
+    engine.overrun = False
+    for data in beats:
+        engine.map_beat(data, False)
+    engine.map_beat(0, True, locked=True)
+    for index, data in enumerate(beats[:100]):
+        engine.map_beat(data, index == 99, locked=True)
+    engine.enable = False
+    for index, data in enumerate(beats):
+        engine.map_beat(data, index == len(beats) - 1, locked=True)
+    assert not engine.overrun
+
+    engine.enable = True
+    for index, data in enumerate(beats):
+        engine.map_beat(data, False, locked=index == len(beats) - 1)
+    assert engine.overrun and engine.discarding
+    engine.reset()
+    assert not engine.overrun
+
+
 # GENERATED CASES
 
 def test_cases_are_reproduced(tmp_path):
