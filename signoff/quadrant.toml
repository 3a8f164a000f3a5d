include = ["signoff/quadrant.limits.toml", "signoff/quadrant.common.toml"]
design = "designs/quadrant.json"

[files]
synth = "build/quadrant/synth.v"
def = "build/quadrant/final.def"
gds = "build/quadrant/final.gds"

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

# release 1.3: no more power on the workload and no more cell area than
# release 1.2 after the kit-update ECO
[[goal]]
figure = "power_mw"
max = 9.38

[[goal]]
figure = "cell_area_um2"
max = 268983
