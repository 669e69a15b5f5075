# the reset pin's entry comes before the block's, because the first entry that matches takes a crossing
include = ["signoff/daugava_wqs.limits.toml", "signoff/daugava_wqs_gate_enable_reset.toml", "signoff/daugava_wqs_block.toml"]
name = "daugava_wqs-gate_enable"
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/daugava_wqs.v"
odb = "build/eco/final/daugava_wqs.odb"
gds = "build/eco/final/daugava_wqs.gds"

[frozen]
start = "build/final/daugava_wqs.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the ECO adds one AND gate in front of the group clock gates' enable and routes its three nets, and every other cell stays where it was"

# the ECO's own targets: one cell added, no cell of the frozen design moved, removed or resized, and only the
# three nets at the new cell routed again
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3
