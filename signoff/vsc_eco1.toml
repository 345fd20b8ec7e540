include = ["signoff/vsc.limits.toml", "signoff/vsc_sources.toml", "signoff/vsc_common.toml", "signoff/vsc_eco1_frozen.toml"]
design = "design_eco1.json"

[vars]
layout = "build/eco1/flow"

[files]
synth = "build/eco1/synth/vsc.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# ECO FIGURES
# Bounds from the first run on the layout of release 1.1, with a fifth more
# for a later revision of the patch: 58 cells added and 41 removed, and 212
# nets whose wires changed (the stage routed 149 again, and the router moved
# the wires of their neighbours). No start cell may move.
[[goal]]
figure = "cells_added"
max = 70

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 255
