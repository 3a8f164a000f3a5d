include = ["signoff/spike_router.limits.toml", "signoff/spike_router.common.toml"]
design = "designs/spike_router.json"

[files]
synth = "build/spike_router/synth.v"
def = "build/spike_router/final.def"
gds = "build/spike_router/final.gds"

[[macro]]
name = "quadrant"
lef = "build/quadrant/quadrant.lef"
gds = "build/quadrant/final.gds"
lib = { slow = "build/quadrant/quadrant_slow.lib", typical = "build/quadrant/quadrant_typ.lib", fast = "build/quadrant/quadrant_fast.lib" }
