include = ["signoff/coconut_ine_lp.limits.toml", "signoff/coconut_ine_common.toml", "signoff/coconut_ine_sram32.toml", "signoff/coconut_ine_power.toml"]
design = "lp/design.json"

# Both clocks come from one divider, with axi_clk rising on every other clk edge.
related_clocks = [["clk", "axi_clk"]]

[vars]
build = "build/flow/lp"

# The revision's netlist is compared with the patched RTL's synthesis (equiv)
# and with the patched RTL itself (rtl).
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

# FROZEN
# The revision takes the base's place in the chip, so its outline, pins and
# pin order stay the base's. Cells, placement and clock tree are its own.
[frozen]
start = "build/flow/main/coconut_ine.def"
keep = ["outline", "pins", "pin_order"]
reason = "the chip's floorplan takes the low-power revision in place of the base, on the base's outline and pins"
