+test=workload
+test=review
+test=pressure +seed=1
+test=pressure +seed=2 +drain=2
+test=errors
+test=registers
+test=resets
+test=marks
+test=mark_resets
+test=last_row
+test=core_reset
+test=bursts
