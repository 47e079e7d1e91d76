diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,6 +65,7 @@
       "+test=stall +case=rate +density=30 +seed=1",
       "+test=stall +case=groups +density=128 +seed=2",
       "+test=stall +density=250 +seed=3",
+      "+test=stall +case=bank1 +density=128 +seed=12",
       "+test=workload",
       "+test=resets +seed=4",
       "+test=errors +seed=5",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -74,6 +74,8 @@
                                                    stall requests fit the unstalled length.
 ``+test=stall +case=groups +density=128 +seed=2``  The same at half density.
 ``+test=stall +density=250 +seed=3``               The same on ``short`` at the highest density.
+``+test=stall +case=bank1 +density=128 +seed=12``  The same on ``bank1``, from code bank 1, so that
+                                                   each code bank is read under stalls.
 ``+test=workload``                                 The full grid of 32 passes with blocks captured at
                                                    the real rate, one strobe every 60 core cycles. The
                                                    second block is captured during the first update and
