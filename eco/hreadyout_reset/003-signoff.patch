--- a/signoff/rrc_eco.toml
+++ b/signoff/rrc_eco.toml
@@ -4,13 +4,18 @@
 # and build/rrc/frozen the database that it started from
 [frozen]
 start = "build/rrc/frozen/rrc.def"
-keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
-reason = "an ECO adds and resizes cells on the frozen routed database and moves no cell, pin or clock tree of it"
+keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
+reason = "a metal-only change: one spare NAND2 is wired in, and every cell, fill included, the pins and the clock tree stay as released"
 
+# no cell added, removed, resized or moved
 [[goal]]
 figure = "eco_cells_changed"
-value = "cells_added + cells_removed + cells_resized"
+value = "cells_added + cells_removed + cells_resized + cells_moved"
+max = 0
 
+# the register's QN and the buffered hresetn each gain the spare's input, the inverter's net loses
+# the output buffer, the spare's output net is new, and the group's tie net loses the spare's inputs
 [[goal]]
 figure = "eco_nets_rerouted"
 value = "nets_rerouted"
+max = 5
