include = ["signoff/spike_router.limits.toml", "signoff/spike_router.common.toml"]
design = "designs/spike_router_fix.json"

# the top after the kit-update ECO, fixed in metal on its spare cells, against
# the changed RTL
[files]
synth = "build/fix/spike_router/synth.v"
def = "build/fix/spike_router/final.def"
gds = "build/fix/spike_router/final.gds"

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

# a metal-only change: every cell at its place, fill included, and the power
# grid's masks and Metal5 as they were
[frozen]
start = "build/eco/spike_router/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the fix reconnects spare cells of the signed-off base and reroutes only the changed nets, on Metal1 to Metal4"

[[macro]]
name = "quadrant"
lef = "build/eco/quadrant/quadrant.lef"
gds = "build/eco/quadrant/final.gds"
lib = { slow = "build/eco/quadrant/quadrant_slow.lib", typical = "build/eco/quadrant/quadrant_typ.lib", fast = "build/eco/quadrant/quadrant_fast.lib" }
