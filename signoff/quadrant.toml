include = ["signoff/quadrant.limits.toml", "signoff/quadrant.common.toml"]
design = "designs/quadrant.json"

[files]
synth = "build/quadrant/synth.v"
def = "build/quadrant/final.def"
gds = "build/quadrant/final.gds"
