include = ["signoff/coconut_ine_sram64.limits.toml", "signoff/coconut_ine_common.toml", "signoff/coconut_ine_sram64_power.toml"]
design = "sram64/design.json"

# Both clocks come from one divider, with axi_clk rising on every other clk edge.
related_clocks = [["clk", "axi_clk"]]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[vars]
build = "build/flow/sram64"

[files]
synth = "$build/synth.v"
def = "$build/coconut_ine.def"
gds = "$build/coconut_ine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/coconut_ine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coconut_ine_shift.sdc"]
