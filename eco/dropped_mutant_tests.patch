diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1006,6 +1006,20 @@
         case.write(reg_control(6), 1, after=on_idle(0))
         append = case.append(6, after=on_idle(0))
         case.gather(6, after=on_event(append, k), probe=k)
+
+    # A window token whose beat 0 follows a sink's beat 3 at once waits for the sink store write
+    # and is released in t+7. It must not hold gathers itself, so a gather presented during a
+    # long gather and held by the sink is still accepted by t+8.
+    case.mark("window token right behind a sink, during a long gather", after=on_idle(2))
+    case.configure(7, 80, 64, 0, after=on_idle(0))
+    for delay in (0, 3, 8, 14, 20, 28, 36):
+        case.write(reg_control(6), 1, after=on_idle(0))
+        gather = case.gather(0, after=on_idle(0))
+        case.append(6, after=on_start(gather, delay))
+        case.append(7)
+        case.gather(0)
+        case.gather(6, after=on_idle(0))
+    case.gather(7, after=on_idle(0))
     case.end()
 
 
@@ -1053,6 +1067,14 @@
         case.gather(4, after=on_hold(append, k), tight=True)
         case.gather(3, after=on_idle(0))
     case.read(reg_offset(3), after=on_idle(0))
+
+    # Beat 3 of a token of the disabled layer 6 presented from h, and a gather of that layer
+    # requested at h+k. The token is dropped and has no bank write, so nothing holds the gather and
+    # it is accepted in its first cycle.
+    case.mark("gather of a disabled layer at h+k while its beat 3 is presented", after=on_idle(2))
+    for k in range(10):
+        append = case.append(6, after=on_idle(10), hold_beat=3)
+        case.gather(6, after=on_hold(append, k), tight=True, overlap=True)
     case.end()
 
 
