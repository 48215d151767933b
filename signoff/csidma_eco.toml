# A metal-only change on the release's routed database, rehearsed with the
# patch in tests/cases/eco
include = ["signoff/csidma.limits.toml", "signoff/csidma.bumps.toml", "signoff/csidma.common.toml"]
design = "$build/eco_metal/design.json"

[vars]
build = "build/flow"

[files]
synth = "$build/eco_metal/synth/csidma.v"
def = "$build/eco_metal/layout/final.def"
gds = "$build/eco_metal/layout/final.gds"

[frozen]
start = "$build/layout/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: the patch is made from spare cells placed in the release, and only their nets are routed again"
