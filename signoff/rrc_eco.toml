include = ["signoff/rrc.limits.toml", "signoff/rrc.toml"]

# run from the patched copy that make eco-change builds, where build/rrc holds the change
# and build/rrc/frozen the database that it started from
[frozen]
start = "build/rrc/frozen/rrc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "an ECO adds and resizes cells on the frozen routed database and moves no cell, pin or clock tree of it"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
