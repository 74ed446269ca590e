# Sign-off configuration of the level orf
include = "signoff/orf.limits.toml"
design = "design.json"

# clk_cfg runs at exactly half of clk_core with rising edges aligned, so paths between the
# two are timed as single-cycle paths and need no synchroniser
related_clocks = [["clk_cfg", "clk_core"]]

[files]
synth = "build/orf/synth/orf.v"
odb = "build/orf/final/orf.odb"
gds = "build/orf/final/orf.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted after synthesis: flops are swapped after the floorplan and the chains stitched after global placement"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "outside pin, synchronised on assertion and release by the two-stage orf_reset_sync in the clk_core domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "outside pin, synchronised on assertion and release by the two-stage orf_reset_sync in the clk_cfg domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode bypasses both synchronisers so that the tester drives each reset straight to its registers, and in shift every register takes its scan input"
