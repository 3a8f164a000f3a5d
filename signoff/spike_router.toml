include = ["signoff/spike_router.limits.toml", "signoff/spike_router.common.toml"]
design = "designs/spike_router.json"

[files]
synth = "build/spike_router/synth.v"
def = "build/spike_router/final.def"
gds = "build/spike_router/final.gds"

# the updated kit's Liberty and extraction rules at each corner
[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"

[[macro]]
name = "quadrant"
lef = "build/quadrant/quadrant.lef"
gds = "build/quadrant/final.gds"
lib = { slow = "build/quadrant/quadrant_slow.lib", typical = "build/quadrant/quadrant_typ.lib", fast = "build/quadrant/quadrant_fast.lib" }

# release 1.3: no more power on the workload and no more cell area than
# release 1.2 after the kit-update ECO
[[goal]]
figure = "power_mw"
max = 64.04

[[goal]]
figure = "cell_area_um2"
max = 343221
