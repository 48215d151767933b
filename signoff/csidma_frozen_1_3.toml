# Release 2.0 against release 1.3's final DEF, built from its commit by make
# frozen-1-3: the block must drop into release 1.3's place at the chip
include = ["signoff/csidma.limits.toml", "signoff/csidma.bumps.toml", "signoff/csidma.common.toml"]
design = "design.json"

[vars]
build = "build/flow/frozen_1_3/build"

[files]
synth = "build/flow/synth/csidma.v"
def = "build/flow/layout/final.def"
gds = "build/flow/layout/final.gds"

[frozen]
start = "$build/eco_1_3/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a full-layer revision of release 1.3 on the same outline, pins and pin order, so that it drops into 1.3's place at the chip"
