# The eight 512x32 macros of every level but the memory derivative.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
