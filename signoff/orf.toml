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

# The routing stages give every SRAM input pin an antenna gate area, which the kit's view leaves out
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/orf/views/sram.lef"

# The macro's 40 ps is measured from 10% to 90%, which is 30 ps in the cells' 20% to 80%. At the
# slow corner a clkinv_16 into the pin's 6.9 fF gives 27 ps from an ideal edge and 29 to 32 ps from
# any register-fed stage tried (39 to 43 ps in the macro's terms with 3 fF of wire). Each pin has its
# own clkinv_16 beside it, fed by a buf_16. The exception holds the pins only to the constraints'
# 0.75 ns, so scripts/sram_pin_slew.tcl in make signoff bounds them to what this reason states: 41 ps
# at the slow corner and the macro's 40 ps at the typical and fast corners, failing on any pin over.
# Routed and extracted (the layout run of commit a59cfdc, the gated design), 3 of the 54 pins read
# over 40 ps at the slow corner, at most 40.43 ps; every pin reads at most 27.54 ps at the typical
# corner and 22.07 ps at the fast one. Release 1.3 (commit 9a42f97) read 40.41, 27.5 and 22.0 ps.
[[timing.macro_pin]]
name = ["u_sram_*/macro/addr0*"]
reason = "the macro's 40 ps (10% to 90%) on its address pins is missed by every cell at the slow corner; each pin is driven by its own clkinv_16 at the pin from a buf_16, and on the routed layout of commit a59cfdc 3 of the 54 pins read over 40 ps at the slow corner (at most 40.43 ps), every pin at most 27.54 ps at the typical corner and 22.07 ps at the fast one; sign-off holds the pins to the constraints' 0.75 ns, and make signoff's own pin check bounds them to 41 ps at the slow corner and 40 ps at the typical and fast corners"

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

# AXI4-Lite ports that the register map leaves without function
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every response is OKAY, so both response fields are tied to 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are word aligned with address bits 1:0 ignored, and no register is wider than 16 bits, so the upper write data bits and their byte strobes are never used"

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

# hand-off views, copied from the build by make handoff
[[rebuilt]]
committed = "views/orf.lef"
built = "build/orf/handoff/orf.lef"

[[rebuilt]]
committed = "views/orf_*.lib"
built = "build/orf/handoff/orf_*.lib"

# Dual-return twins that name one point by two fold paths, (r, e, a) and (r, 32768 - e, a + 32768),
# with a radius that only such twins meet: a converter fault that moves a point by more than a few
# units flips a hit here, while the main bench's scenes can absorb it
[[extra_bench]]
top = "orf_scene_tb"
files = ["tb/orf_model_pkg.sv", "tests/orf_scene_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4"]

# Release 1.4 gates the converter banks, stream queues and SRAM request registers to bring the
# workload power from release 1.3's 94.5 mW to this release's own target
[[goal]]
figure = "power_mw"
max = 90.0
