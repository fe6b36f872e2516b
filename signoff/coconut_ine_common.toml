# Settings that every level and the speed grade share.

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

# DECKS
# The kit's extra DRC rules take over an hour on a die of this size, and a
# release of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false
