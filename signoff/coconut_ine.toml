include = "signoff/coconut_ine.limits.toml"
design = "design.json"

# Both clocks come from one divider, with axi_clk rising on every other clk edge.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/main/synth.v"
def = "build/flow/main/coconut_ine.def"
gds = "build/flow/main/coconut_ine.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/coconut_ine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coconut_ine_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the synthesized flops after the floorplan, and the chains are stitched by location after the first global placement; the RTL ties the scan outputs low"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by the two-stage ine_reset_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the tester drives both resets in step with the scan clocks"

# POWER
# Feed points where the chip's TopMetal2 straps cross the block's TopMetal1
# straps: VDD and VSS straps alternate every 75.6 um, so each net is fed every
# 151.2 um along each of its straps (scripts/power_sources.tcl writes the list).
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 81.64, 56.70],
    ["TopMetal1", 157.24, 56.70],
    ["TopMetal1", 232.84, 56.70],
    ["TopMetal1", 308.44, 56.70],
    ["TopMetal1", 384.04, 56.70],
    ["TopMetal1", 459.64, 56.70],
    ["TopMetal1", 535.24, 56.70],
    ["TopMetal1", 610.84, 56.70],
    ["TopMetal1", 686.44, 56.70],
    ["TopMetal1", 762.04, 56.70],
    ["TopMetal1", 837.64, 56.70],
    ["TopMetal1", 913.24, 56.70],
    ["TopMetal1", 988.84, 56.70],
    ["TopMetal1", 1064.44, 56.70],
    ["TopMetal1", 1140.04, 56.70],
    ["TopMetal1", 1215.64, 56.70],
    ["TopMetal1", 1291.24, 56.70],
    ["TopMetal1", 1366.84, 56.70],
    ["TopMetal1", 1442.44, 56.70],
    ["TopMetal1", 1518.04, 56.70],
    ["TopMetal1", 1593.64, 56.70],
    ["TopMetal1", 1669.24, 56.70],
    ["TopMetal1", 1744.84, 56.70],
    ["TopMetal1", 1820.44, 56.70],
    ["TopMetal1", 1896.04, 56.70],
    ["TopMetal1", 1971.64, 56.70],
    ["TopMetal1", 2047.24, 56.70],
    ["TopMetal1", 2122.84, 56.70],
    ["TopMetal1", 81.64, 207.90],
    ["TopMetal1", 157.24, 207.90],
    ["TopMetal1", 232.84, 207.90],
    ["TopMetal1", 308.44, 207.90],
    ["TopMetal1", 384.04, 207.90],
    ["TopMetal1", 459.64, 207.90],
    ["TopMetal1", 535.24, 207.90],
    ["TopMetal1", 610.84, 207.90],
    ["TopMetal1", 686.44, 207.90],
    ["TopMetal1", 762.04, 207.90],
    ["TopMetal1", 837.64, 207.90],
    ["TopMetal1", 913.24, 207.90],
    ["TopMetal1", 988.84, 207.90],
    ["TopMetal1", 1064.44, 207.90],
    ["TopMetal1", 1140.04, 207.90],
    ["TopMetal1", 1215.64, 207.90],
    ["TopMetal1", 1291.24, 207.90],
    ["TopMetal1", 1366.84, 207.90],
    ["TopMetal1", 1442.44, 207.90],
    ["TopMetal1", 1518.04, 207.90],
    ["TopMetal1", 1593.64, 207.90],
    ["TopMetal1", 1669.24, 207.90],
    ["TopMetal1", 1744.84, 207.90],
    ["TopMetal1", 1820.44, 207.90],
    ["TopMetal1", 1896.04, 207.90],
    ["TopMetal1", 1971.64, 207.90],
    ["TopMetal1", 2047.24, 207.90],
    ["TopMetal1", 2122.84, 207.90],
    ["TopMetal1", 81.64, 359.10],
    ["TopMetal1", 157.24, 359.10],
    ["TopMetal1", 232.84, 359.10],
    ["TopMetal1", 308.44, 359.10],
    ["TopMetal1", 384.04, 359.10],
    ["TopMetal1", 459.64, 359.10],
    ["TopMetal1", 535.24, 359.10],
    ["TopMetal1", 610.84, 359.10],
    ["TopMetal1", 686.44, 359.10],
    ["TopMetal1", 762.04, 359.10],
    ["TopMetal1", 837.64, 359.10],
    ["TopMetal1", 913.24, 359.10],
    ["TopMetal1", 988.84, 359.10],
    ["TopMetal1", 1064.44, 359.10],
    ["TopMetal1", 1140.04, 359.10],
    ["TopMetal1", 1215.64, 359.10],
    ["TopMetal1", 1291.24, 359.10],
    ["TopMetal1", 1366.84, 359.10],
    ["TopMetal1", 1442.44, 359.10],
    ["TopMetal1", 1518.04, 359.10],
    ["TopMetal1", 1593.64, 359.10],
    ["TopMetal1", 1669.24, 359.10],
    ["TopMetal1", 1744.84, 359.10],
    ["TopMetal1", 1820.44, 359.10],
    ["TopMetal1", 1896.04, 359.10],
    ["TopMetal1", 1971.64, 359.10],
    ["TopMetal1", 2047.24, 359.10],
    ["TopMetal1", 2122.84, 359.10],
    ["TopMetal1", 81.64, 510.30],
    ["TopMetal1", 157.24, 510.30],
    ["TopMetal1", 232.84, 510.30],
    ["TopMetal1", 308.44, 510.30],
    ["TopMetal1", 384.04, 510.30],
    ["TopMetal1", 459.64, 510.30],
    ["TopMetal1", 535.24, 510.30],
    ["TopMetal1", 610.84, 510.30],
    ["TopMetal1", 686.44, 510.30],
    ["TopMetal1", 762.04, 510.30],
    ["TopMetal1", 837.64, 510.30],
    ["TopMetal1", 913.24, 510.30],
    ["TopMetal1", 988.84, 510.30],
    ["TopMetal1", 1064.44, 510.30],
    ["TopMetal1", 1140.04, 510.30],
    ["TopMetal1", 1215.64, 510.30],
    ["TopMetal1", 1291.24, 510.30],
    ["TopMetal1", 1366.84, 510.30],
    ["TopMetal1", 1442.44, 510.30],
    ["TopMetal1", 1518.04, 510.30],
    ["TopMetal1", 1593.64, 510.30],
    ["TopMetal1", 1669.24, 510.30],
    ["TopMetal1", 1744.84, 510.30],
    ["TopMetal1", 1820.44, 510.30],
    ["TopMetal1", 1896.04, 510.30],
    ["TopMetal1", 1971.64, 510.30],
    ["TopMetal1", 2047.24, 510.30],
    ["TopMetal1", 2122.84, 510.30],
    ["TopMetal1", 81.64, 661.50],
    ["TopMetal1", 157.24, 661.50],
    ["TopMetal1", 232.84, 661.50],
    ["TopMetal1", 308.44, 661.50],
    ["TopMetal1", 384.04, 661.50],
    ["TopMetal1", 459.64, 661.50],
    ["TopMetal1", 535.24, 661.50],
    ["TopMetal1", 610.84, 661.50],
    ["TopMetal1", 686.44, 661.50],
    ["TopMetal1", 762.04, 661.50],
    ["TopMetal1", 837.64, 661.50],
    ["TopMetal1", 913.24, 661.50],
    ["TopMetal1", 988.84, 661.50],
    ["TopMetal1", 1064.44, 661.50],
    ["TopMetal1", 1140.04, 661.50],
    ["TopMetal1", 1215.64, 661.50],
    ["TopMetal1", 1291.24, 661.50],
    ["TopMetal1", 1366.84, 661.50],
    ["TopMetal1", 1442.44, 661.50],
    ["TopMetal1", 1518.04, 661.50],
    ["TopMetal1", 1593.64, 661.50],
    ["TopMetal1", 1669.24, 661.50],
    ["TopMetal1", 1744.84, 661.50],
    ["TopMetal1", 1820.44, 661.50],
    ["TopMetal1", 1896.04, 661.50],
    ["TopMetal1", 1971.64, 661.50],
    ["TopMetal1", 2047.24, 661.50],
    ["TopMetal1", 2122.84, 661.50],
    ["TopMetal1", 81.64, 812.70],
    ["TopMetal1", 157.24, 812.70],
    ["TopMetal1", 232.84, 812.70],
    ["TopMetal1", 308.44, 812.70],
    ["TopMetal1", 384.04, 812.70],
    ["TopMetal1", 459.64, 812.70],
    ["TopMetal1", 535.24, 812.70],
    ["TopMetal1", 610.84, 812.70],
    ["TopMetal1", 686.44, 812.70],
    ["TopMetal1", 762.04, 812.70],
    ["TopMetal1", 837.64, 812.70],
    ["TopMetal1", 913.24, 812.70],
    ["TopMetal1", 988.84, 812.70],
    ["TopMetal1", 1064.44, 812.70],
    ["TopMetal1", 1140.04, 812.70],
    ["TopMetal1", 1215.64, 812.70],
    ["TopMetal1", 1291.24, 812.70],
    ["TopMetal1", 1366.84, 812.70],
    ["TopMetal1", 1442.44, 812.70],
    ["TopMetal1", 1518.04, 812.70],
    ["TopMetal1", 1593.64, 812.70],
    ["TopMetal1", 1669.24, 812.70],
    ["TopMetal1", 1744.84, 812.70],
    ["TopMetal1", 1820.44, 812.70],
    ["TopMetal1", 1896.04, 812.70],
    ["TopMetal1", 1971.64, 812.70],
    ["TopMetal1", 2047.24, 812.70],
    ["TopMetal1", 2122.84, 812.70],
    ["TopMetal1", 81.64, 963.90],
    ["TopMetal1", 157.24, 963.90],
    ["TopMetal1", 232.84, 963.90],
    ["TopMetal1", 308.44, 963.90],
    ["TopMetal1", 384.04, 963.90],
    ["TopMetal1", 459.64, 963.90],
    ["TopMetal1", 535.24, 963.90],
    ["TopMetal1", 610.84, 963.90],
    ["TopMetal1", 686.44, 963.90],
    ["TopMetal1", 762.04, 963.90],
    ["TopMetal1", 837.64, 963.90],
    ["TopMetal1", 913.24, 963.90],
    ["TopMetal1", 988.84, 963.90],
    ["TopMetal1", 1064.44, 963.90],
    ["TopMetal1", 1140.04, 963.90],
    ["TopMetal1", 1215.64, 963.90],
    ["TopMetal1", 1291.24, 963.90],
    ["TopMetal1", 1366.84, 963.90],
    ["TopMetal1", 1442.44, 963.90],
    ["TopMetal1", 1518.04, 963.90],
    ["TopMetal1", 1593.64, 963.90],
    ["TopMetal1", 1669.24, 963.90],
    ["TopMetal1", 1744.84, 963.90],
    ["TopMetal1", 1820.44, 963.90],
    ["TopMetal1", 1896.04, 963.90],
    ["TopMetal1", 1971.64, 963.90],
    ["TopMetal1", 2047.24, 963.90],
    ["TopMetal1", 2122.84, 963.90],
    ["TopMetal1", 81.64, 1115.10],
    ["TopMetal1", 157.24, 1115.10],
    ["TopMetal1", 232.84, 1115.10],
    ["TopMetal1", 308.44, 1115.10],
    ["TopMetal1", 384.04, 1115.10],
    ["TopMetal1", 459.64, 1115.10],
    ["TopMetal1", 535.24, 1115.10],
    ["TopMetal1", 610.84, 1115.10],
    ["TopMetal1", 686.44, 1115.10],
    ["TopMetal1", 762.04, 1115.10],
    ["TopMetal1", 837.64, 1115.10],
    ["TopMetal1", 913.24, 1115.10],
    ["TopMetal1", 988.84, 1115.10],
    ["TopMetal1", 1064.44, 1115.10],
    ["TopMetal1", 1140.04, 1115.10],
    ["TopMetal1", 1215.64, 1115.10],
    ["TopMetal1", 1291.24, 1115.10],
    ["TopMetal1", 1366.84, 1115.10],
    ["TopMetal1", 1442.44, 1115.10],
    ["TopMetal1", 1518.04, 1115.10],
    ["TopMetal1", 1593.64, 1115.10],
    ["TopMetal1", 1669.24, 1115.10],
    ["TopMetal1", 1744.84, 1115.10],
    ["TopMetal1", 1820.44, 1115.10],
    ["TopMetal1", 1896.04, 1115.10],
    ["TopMetal1", 1971.64, 1115.10],
    ["TopMetal1", 2047.24, 1115.10],
    ["TopMetal1", 2122.84, 1115.10],
    ["TopMetal1", 81.64, 1266.30],
    ["TopMetal1", 157.24, 1266.30],
    ["TopMetal1", 232.84, 1266.30],
    ["TopMetal1", 308.44, 1266.30],
    ["TopMetal1", 384.04, 1266.30],
    ["TopMetal1", 459.64, 1266.30],
    ["TopMetal1", 535.24, 1266.30],
    ["TopMetal1", 610.84, 1266.30],
    ["TopMetal1", 686.44, 1266.30],
    ["TopMetal1", 762.04, 1266.30],
    ["TopMetal1", 837.64, 1266.30],
    ["TopMetal1", 913.24, 1266.30],
    ["TopMetal1", 988.84, 1266.30],
    ["TopMetal1", 1064.44, 1266.30],
    ["TopMetal1", 1140.04, 1266.30],
    ["TopMetal1", 1215.64, 1266.30],
    ["TopMetal1", 1291.24, 1266.30],
    ["TopMetal1", 1366.84, 1266.30],
    ["TopMetal1", 1442.44, 1266.30],
    ["TopMetal1", 1518.04, 1266.30],
    ["TopMetal1", 1593.64, 1266.30],
    ["TopMetal1", 1669.24, 1266.30],
    ["TopMetal1", 1744.84, 1266.30],
    ["TopMetal1", 1820.44, 1266.30],
    ["TopMetal1", 1896.04, 1266.30],
    ["TopMetal1", 1971.64, 1266.30],
    ["TopMetal1", 2047.24, 1266.30],
    ["TopMetal1", 2122.84, 1266.30]
]
sources.VSS = [
    ["TopMetal1", 43.84, 132.30],
    ["TopMetal1", 119.44, 132.30],
    ["TopMetal1", 195.04, 132.30],
    ["TopMetal1", 270.64, 132.30],
    ["TopMetal1", 346.24, 132.30],
    ["TopMetal1", 421.84, 132.30],
    ["TopMetal1", 497.44, 132.30],
    ["TopMetal1", 573.04, 132.30],
    ["TopMetal1", 648.64, 132.30],
    ["TopMetal1", 724.24, 132.30],
    ["TopMetal1", 799.84, 132.30],
    ["TopMetal1", 875.44, 132.30],
    ["TopMetal1", 951.04, 132.30],
    ["TopMetal1", 1026.64, 132.30],
    ["TopMetal1", 1102.24, 132.30],
    ["TopMetal1", 1177.84, 132.30],
    ["TopMetal1", 1253.44, 132.30],
    ["TopMetal1", 1329.04, 132.30],
    ["TopMetal1", 1404.64, 132.30],
    ["TopMetal1", 1480.24, 132.30],
    ["TopMetal1", 1555.84, 132.30],
    ["TopMetal1", 1631.44, 132.30],
    ["TopMetal1", 1707.04, 132.30],
    ["TopMetal1", 1782.64, 132.30],
    ["TopMetal1", 1858.24, 132.30],
    ["TopMetal1", 1933.84, 132.30],
    ["TopMetal1", 2009.44, 132.30],
    ["TopMetal1", 2085.04, 132.30],
    ["TopMetal1", 2160.64, 132.30],
    ["TopMetal1", 43.84, 283.50],
    ["TopMetal1", 119.44, 283.50],
    ["TopMetal1", 195.04, 283.50],
    ["TopMetal1", 270.64, 283.50],
    ["TopMetal1", 346.24, 283.50],
    ["TopMetal1", 421.84, 283.50],
    ["TopMetal1", 497.44, 283.50],
    ["TopMetal1", 573.04, 283.50],
    ["TopMetal1", 648.64, 283.50],
    ["TopMetal1", 724.24, 283.50],
    ["TopMetal1", 799.84, 283.50],
    ["TopMetal1", 875.44, 283.50],
    ["TopMetal1", 951.04, 283.50],
    ["TopMetal1", 1026.64, 283.50],
    ["TopMetal1", 1102.24, 283.50],
    ["TopMetal1", 1177.84, 283.50],
    ["TopMetal1", 1253.44, 283.50],
    ["TopMetal1", 1329.04, 283.50],
    ["TopMetal1", 1404.64, 283.50],
    ["TopMetal1", 1480.24, 283.50],
    ["TopMetal1", 1555.84, 283.50],
    ["TopMetal1", 1631.44, 283.50],
    ["TopMetal1", 1707.04, 283.50],
    ["TopMetal1", 1782.64, 283.50],
    ["TopMetal1", 1858.24, 283.50],
    ["TopMetal1", 1933.84, 283.50],
    ["TopMetal1", 2009.44, 283.50],
    ["TopMetal1", 2085.04, 283.50],
    ["TopMetal1", 2160.64, 283.50],
    ["TopMetal1", 43.84, 434.70],
    ["TopMetal1", 119.44, 434.70],
    ["TopMetal1", 195.04, 434.70],
    ["TopMetal1", 270.64, 434.70],
    ["TopMetal1", 346.24, 434.70],
    ["TopMetal1", 421.84, 434.70],
    ["TopMetal1", 497.44, 434.70],
    ["TopMetal1", 573.04, 434.70],
    ["TopMetal1", 648.64, 434.70],
    ["TopMetal1", 724.24, 434.70],
    ["TopMetal1", 799.84, 434.70],
    ["TopMetal1", 875.44, 434.70],
    ["TopMetal1", 951.04, 434.70],
    ["TopMetal1", 1026.64, 434.70],
    ["TopMetal1", 1102.24, 434.70],
    ["TopMetal1", 1177.84, 434.70],
    ["TopMetal1", 1253.44, 434.70],
    ["TopMetal1", 1329.04, 434.70],
    ["TopMetal1", 1404.64, 434.70],
    ["TopMetal1", 1480.24, 434.70],
    ["TopMetal1", 1555.84, 434.70],
    ["TopMetal1", 1631.44, 434.70],
    ["TopMetal1", 1707.04, 434.70],
    ["TopMetal1", 1782.64, 434.70],
    ["TopMetal1", 1858.24, 434.70],
    ["TopMetal1", 1933.84, 434.70],
    ["TopMetal1", 2009.44, 434.70],
    ["TopMetal1", 2085.04, 434.70],
    ["TopMetal1", 2160.64, 434.70],
    ["TopMetal1", 43.84, 585.90],
    ["TopMetal1", 119.44, 585.90],
    ["TopMetal1", 195.04, 585.90],
    ["TopMetal1", 270.64, 585.90],
    ["TopMetal1", 346.24, 585.90],
    ["TopMetal1", 421.84, 585.90],
    ["TopMetal1", 497.44, 585.90],
    ["TopMetal1", 573.04, 585.90],
    ["TopMetal1", 648.64, 585.90],
    ["TopMetal1", 724.24, 585.90],
    ["TopMetal1", 799.84, 585.90],
    ["TopMetal1", 875.44, 585.90],
    ["TopMetal1", 951.04, 585.90],
    ["TopMetal1", 1026.64, 585.90],
    ["TopMetal1", 1102.24, 585.90],
    ["TopMetal1", 1177.84, 585.90],
    ["TopMetal1", 1253.44, 585.90],
    ["TopMetal1", 1329.04, 585.90],
    ["TopMetal1", 1404.64, 585.90],
    ["TopMetal1", 1480.24, 585.90],
    ["TopMetal1", 1555.84, 585.90],
    ["TopMetal1", 1631.44, 585.90],
    ["TopMetal1", 1707.04, 585.90],
    ["TopMetal1", 1782.64, 585.90],
    ["TopMetal1", 1858.24, 585.90],
    ["TopMetal1", 1933.84, 585.90],
    ["TopMetal1", 2009.44, 585.90],
    ["TopMetal1", 2085.04, 585.90],
    ["TopMetal1", 2160.64, 585.90],
    ["TopMetal1", 43.84, 737.10],
    ["TopMetal1", 119.44, 737.10],
    ["TopMetal1", 195.04, 737.10],
    ["TopMetal1", 270.64, 737.10],
    ["TopMetal1", 346.24, 737.10],
    ["TopMetal1", 421.84, 737.10],
    ["TopMetal1", 497.44, 737.10],
    ["TopMetal1", 573.04, 737.10],
    ["TopMetal1", 648.64, 737.10],
    ["TopMetal1", 724.24, 737.10],
    ["TopMetal1", 799.84, 737.10],
    ["TopMetal1", 875.44, 737.10],
    ["TopMetal1", 951.04, 737.10],
    ["TopMetal1", 1026.64, 737.10],
    ["TopMetal1", 1102.24, 737.10],
    ["TopMetal1", 1177.84, 737.10],
    ["TopMetal1", 1253.44, 737.10],
    ["TopMetal1", 1329.04, 737.10],
    ["TopMetal1", 1404.64, 737.10],
    ["TopMetal1", 1480.24, 737.10],
    ["TopMetal1", 1555.84, 737.10],
    ["TopMetal1", 1631.44, 737.10],
    ["TopMetal1", 1707.04, 737.10],
    ["TopMetal1", 1782.64, 737.10],
    ["TopMetal1", 1858.24, 737.10],
    ["TopMetal1", 1933.84, 737.10],
    ["TopMetal1", 2009.44, 737.10],
    ["TopMetal1", 2085.04, 737.10],
    ["TopMetal1", 2160.64, 737.10],
    ["TopMetal1", 43.84, 888.30],
    ["TopMetal1", 119.44, 888.30],
    ["TopMetal1", 195.04, 888.30],
    ["TopMetal1", 270.64, 888.30],
    ["TopMetal1", 346.24, 888.30],
    ["TopMetal1", 421.84, 888.30],
    ["TopMetal1", 497.44, 888.30],
    ["TopMetal1", 573.04, 888.30],
    ["TopMetal1", 648.64, 888.30],
    ["TopMetal1", 724.24, 888.30],
    ["TopMetal1", 799.84, 888.30],
    ["TopMetal1", 875.44, 888.30],
    ["TopMetal1", 951.04, 888.30],
    ["TopMetal1", 1026.64, 888.30],
    ["TopMetal1", 1102.24, 888.30],
    ["TopMetal1", 1177.84, 888.30],
    ["TopMetal1", 1253.44, 888.30],
    ["TopMetal1", 1329.04, 888.30],
    ["TopMetal1", 1404.64, 888.30],
    ["TopMetal1", 1480.24, 888.30],
    ["TopMetal1", 1555.84, 888.30],
    ["TopMetal1", 1631.44, 888.30],
    ["TopMetal1", 1707.04, 888.30],
    ["TopMetal1", 1782.64, 888.30],
    ["TopMetal1", 1858.24, 888.30],
    ["TopMetal1", 1933.84, 888.30],
    ["TopMetal1", 2009.44, 888.30],
    ["TopMetal1", 2085.04, 888.30],
    ["TopMetal1", 2160.64, 888.30],
    ["TopMetal1", 43.84, 1039.50],
    ["TopMetal1", 119.44, 1039.50],
    ["TopMetal1", 195.04, 1039.50],
    ["TopMetal1", 270.64, 1039.50],
    ["TopMetal1", 346.24, 1039.50],
    ["TopMetal1", 421.84, 1039.50],
    ["TopMetal1", 497.44, 1039.50],
    ["TopMetal1", 573.04, 1039.50],
    ["TopMetal1", 648.64, 1039.50],
    ["TopMetal1", 724.24, 1039.50],
    ["TopMetal1", 799.84, 1039.50],
    ["TopMetal1", 875.44, 1039.50],
    ["TopMetal1", 951.04, 1039.50],
    ["TopMetal1", 1026.64, 1039.50],
    ["TopMetal1", 1102.24, 1039.50],
    ["TopMetal1", 1177.84, 1039.50],
    ["TopMetal1", 1253.44, 1039.50],
    ["TopMetal1", 1329.04, 1039.50],
    ["TopMetal1", 1404.64, 1039.50],
    ["TopMetal1", 1480.24, 1039.50],
    ["TopMetal1", 1555.84, 1039.50],
    ["TopMetal1", 1631.44, 1039.50],
    ["TopMetal1", 1707.04, 1039.50],
    ["TopMetal1", 1782.64, 1039.50],
    ["TopMetal1", 1858.24, 1039.50],
    ["TopMetal1", 1933.84, 1039.50],
    ["TopMetal1", 2009.44, 1039.50],
    ["TopMetal1", 2085.04, 1039.50],
    ["TopMetal1", 2160.64, 1039.50],
    ["TopMetal1", 43.84, 1190.70],
    ["TopMetal1", 119.44, 1190.70],
    ["TopMetal1", 195.04, 1190.70],
    ["TopMetal1", 270.64, 1190.70],
    ["TopMetal1", 346.24, 1190.70],
    ["TopMetal1", 421.84, 1190.70],
    ["TopMetal1", 497.44, 1190.70],
    ["TopMetal1", 573.04, 1190.70],
    ["TopMetal1", 648.64, 1190.70],
    ["TopMetal1", 724.24, 1190.70],
    ["TopMetal1", 799.84, 1190.70],
    ["TopMetal1", 875.44, 1190.70],
    ["TopMetal1", 951.04, 1190.70],
    ["TopMetal1", 1026.64, 1190.70],
    ["TopMetal1", 1102.24, 1190.70],
    ["TopMetal1", 1177.84, 1190.70],
    ["TopMetal1", 1253.44, 1190.70],
    ["TopMetal1", 1329.04, 1190.70],
    ["TopMetal1", 1404.64, 1190.70],
    ["TopMetal1", 1480.24, 1190.70],
    ["TopMetal1", 1555.84, 1190.70],
    ["TopMetal1", 1631.44, 1190.70],
    ["TopMetal1", 1707.04, 1190.70],
    ["TopMetal1", 1782.64, 1190.70],
    ["TopMetal1", 1858.24, 1190.70],
    ["TopMetal1", 1933.84, 1190.70],
    ["TopMetal1", 2009.44, 1190.70],
    ["TopMetal1", 2085.04, 1190.70],
    ["TopMetal1", 2160.64, 1190.70],
    ["TopMetal1", 43.84, 1341.90],
    ["TopMetal1", 119.44, 1341.90],
    ["TopMetal1", 195.04, 1341.90],
    ["TopMetal1", 270.64, 1341.90],
    ["TopMetal1", 346.24, 1341.90],
    ["TopMetal1", 421.84, 1341.90],
    ["TopMetal1", 497.44, 1341.90],
    ["TopMetal1", 573.04, 1341.90],
    ["TopMetal1", 648.64, 1341.90],
    ["TopMetal1", 724.24, 1341.90],
    ["TopMetal1", 799.84, 1341.90],
    ["TopMetal1", 875.44, 1341.90],
    ["TopMetal1", 951.04, 1341.90],
    ["TopMetal1", 1026.64, 1341.90],
    ["TopMetal1", 1102.24, 1341.90],
    ["TopMetal1", 1177.84, 1341.90],
    ["TopMetal1", 1253.44, 1341.90],
    ["TopMetal1", 1329.04, 1341.90],
    ["TopMetal1", 1404.64, 1341.90],
    ["TopMetal1", 1480.24, 1341.90],
    ["TopMetal1", 1555.84, 1341.90],
    ["TopMetal1", 1631.44, 1341.90],
    ["TopMetal1", 1707.04, 1341.90],
    ["TopMetal1", 1782.64, 1341.90],
    ["TopMetal1", 1858.24, 1341.90],
    ["TopMetal1", 1933.84, 1341.90],
    ["TopMetal1", 2009.44, 1341.90],
    ["TopMetal1", 2085.04, 1341.90],
    ["TopMetal1", 2160.64, 1341.90]
]

# DECKS
# The kit's extra DRC rules take over an hour on a die of this size, and a
# release of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false
