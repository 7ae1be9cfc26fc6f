+test=workload
+test=resync
+test=agc_step
+test=canceller
+test=canceller_close +seed=4
+test=canceller_crowded
+test=monitor
+test=histogram
+test=apb
+test=resets
+test=datapath
+test=protocol
