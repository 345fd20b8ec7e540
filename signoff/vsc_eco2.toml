include = ["signoff/vsc.limits.toml", "signoff/vsc_sources.toml", "signoff/vsc_common.toml", "signoff/vsc_eco2_frozen.toml"]
design = "design_eco1.json"

[vars]
layout = "build/eco2/flow"

[files]
synth = "build/eco1/synth/vsc.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# ECO FIGURES
# Bounds from the first run on the ECO layout of release 1.2, with a fifth
# more: 86 delay cells added, none removed, and 87 nets routed again by the
# stage. No start cell may move.
[[goal]]
figure = "cells_added"
max = 103

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 104
