+test=canceller_close +seed=1
+test=canceller_close +seed=2
+test=canceller_close +seed=3
+test=canceller_close +seed=4
+test=canceller_close +seed=5
+test=canceller_close +seed=6
+test=canceller_close +seed=7
+test=canceller_close +seed=8
+test=canceller_crowded +seed=1
+test=canceller_crowded +seed=2
+test=canceller_crowded +seed=3
+test=canceller_crowded +seed=4
+test=canceller_crowded +seed=5
+test=canceller_crowded +seed=6
+test=canceller_crowded +seed=7
+test=canceller_crowded +seed=8
