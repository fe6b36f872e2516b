# Modes of the levels at 120 MHz, and the settings that every level shares.
include = ["signoff/coconut_ine_common.toml", "signoff/coconut_ine_sram32.toml"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/coconut_ine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coconut_ine_shift.sdc"]
