include = ["signoff/coconut_ine_132mhz.limits.toml", "signoff/coconut_ine_common.toml", "signoff/coconut_ine_sram32.toml", "signoff/coconut_ine_power.toml"]
design = "grade/design.json"

# Both clocks come from one divider, with axi_clk rising on every other clk edge.
related_clocks = [["clk", "axi_clk"]]

[vars]
build = "build/flow/132mhz"

[files]
synth = "$build/synth.v"
def = "$build/coconut_ine.def"
gds = "$build/coconut_ine.gds"

# MODES
# The functional constraints take the grade's clk period from CLK_PERIOD_NS;
# scan shift is the same as the base's.
[[mode]]
name = "func"
sdc = ["constraints/coconut_ine_func.sdc"]
vars = { CLK_PERIOD_NS = "7.576" }

[[mode]]
name = "shift"
sdc = ["constraints/coconut_ine_shift.sdc"]
