include = ["signoff/vsc.limits.toml", "signoff/vsc_sources.toml", "signoff/vsc_common.toml"]
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "build/synth/vsc.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
