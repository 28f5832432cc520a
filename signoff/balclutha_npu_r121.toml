include = ["signoff/balclutha_npu.toml"]

# Release 1.2.1 runs with -D variant=r121 -D design=build/eco/design.json, so
# that files.synth is the synthesis of the patched RTL and the bench and rtl
# checks read the patched copy.

# BASE OF RELEASE 1.2
# The layers that the changed nets need are found by the metal stage, which
# is not written yet, so only M6 and up are held here for now.
[frozen]
start = "build/flow/results/asap7/balclutha_npu/r12/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M6", "M7", "M8", "M9"]
reason = "the change is made on release 1.2's spare cells in metal alone"

# TARGETS OF THE CHANGE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
