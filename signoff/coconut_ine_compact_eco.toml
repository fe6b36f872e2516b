include = ["signoff/coconut_ine_compact_eco.limits.toml", "signoff/coconut_ine_setup.toml", "signoff/coconut_ine_compact_power.toml"]
design = "eco/design.json"

# Both clocks come from one divider, with axi_clk rising on every other clk edge.
related_clocks = [["clk", "axi_clk"]]

# The ECO's netlist is compared with the patched RTL's synthesis (equiv) and
# with the patched RTL itself (rtl).
[files]
synth = "build/flow/compact_eco/synth.v"
def = "build/flow/compact_eco/coconut_ine.def"
gds = "build/flow/compact_eco/coconut_ine.gds"

# FROZEN
# A metal-only change on the compact layout with spares: every cell and fill
# cell in its place, the pins, the outline and the clock tree stay, and so do
# the supply straps' layers above Metal5.
[frozen]
start = "build/flow/compact/coconut_ine.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
# The nine spare flops that the fix uses take the names of the RTL registers
# that they become, so the clock tree sees each as a sink removed and one
# added. Each stays on its leaf, in its place and in its chain position.
except = [
    "spare_register_bank_sg13g2_sdfrbp_1_0", "spare_register_bank_sg13g2_sdfrbp_1_2",
    "spare_register_bank_sg13g2_sdfrbp_1_3", "spare_register_bank_sg13g2_sdfrbp_1_4",
    "spare_register_bank_sg13g2_sdfrbp_1_6", "spare_register_bank_sg13g2_sdfrbp_1_7",
    "spare_register_bank_sg13g2_sdfrbp_1_9", "spare_register_bank_sg13g2_sdfrbp_1_11",
    "spare_write_back_sg13g2_sdfrbp_1_1", "u_regs.ctrl_threshold*", "u_em.s3_hold*",
]
reason = "the threshold fix may come after the compact chip's base layers are made, so it changes only Metal1 to Metal5 and Via1 to Via4; the spare flops that it uses are renamed after their RTL registers"
