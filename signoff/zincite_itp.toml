include = "signoff/zincite_itp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/7_eco.def"
gds = "build/flow/7_eco.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# MACROS
# The copies drop the power tables and leakage of the fakeram views, since
# macro_mw below carries each macro's whole power.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/flow/macros/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = { typical = "build/flow/macros/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floorplan and stitches the chains after global placement"

# POWER
[power]
mode = "func"
# Three points on each M9 strap of the bump's rail under each bump of the
# 50 um checkerboard, as the grid step writes them (make bump-feeds).
sources.VDD = [["M9", 38.393, 13.870], ["M9", 38.393, 19.870], ["M9", 38.393, 25.870], ["M9", 30.393, 13.870], ["M9", 30.393, 19.870], ["M9", 30.393, 25.870], ["M9", 38.393, 113.870], ["M9", 38.393, 119.870], ["M9", 38.393, 125.870], ["M9", 30.393, 113.870], ["M9", 30.393, 119.870], ["M9", 30.393, 125.870], ["M9", 38.393, 213.870], ["M9", 38.393, 215.370], ["M9", 38.393, 216.870], ["M9", 30.393, 213.870], ["M9", 30.393, 215.370], ["M9", 30.393, 216.870], ["M9", 86.393, 63.870], ["M9", 86.393, 69.870], ["M9", 86.393, 75.870], ["M9", 78.393, 63.870], ["M9", 78.393, 69.870], ["M9", 78.393, 75.870], ["M9", 86.393, 163.870], ["M9", 86.393, 169.870], ["M9", 86.393, 175.870], ["M9", 78.393, 163.870], ["M9", 78.393, 169.870], ["M9", 78.393, 175.870], ["M9", 134.393, 13.870], ["M9", 134.393, 19.870], ["M9", 134.393, 25.870], ["M9", 126.393, 13.870], ["M9", 126.393, 19.870], ["M9", 126.393, 25.870], ["M9", 134.393, 113.870], ["M9", 134.393, 119.870], ["M9", 134.393, 125.870], ["M9", 126.393, 113.870], ["M9", 126.393, 119.870], ["M9", 126.393, 125.870], ["M9", 134.393, 213.870], ["M9", 134.393, 215.370], ["M9", 134.393, 216.870], ["M9", 126.393, 213.870], ["M9", 126.393, 215.370], ["M9", 126.393, 216.870]]
sources.VSS = [["M9", 34.393, 63.870], ["M9", 34.393, 69.870], ["M9", 34.393, 75.870], ["M9", 26.393, 63.870], ["M9", 26.393, 69.870], ["M9", 26.393, 75.870], ["M9", 34.393, 163.870], ["M9", 34.393, 169.870], ["M9", 34.393, 175.870], ["M9", 26.393, 163.870], ["M9", 26.393, 169.870], ["M9", 26.393, 175.870], ["M9", 90.393, 13.870], ["M9", 90.393, 19.870], ["M9", 90.393, 25.870], ["M9", 82.393, 13.870], ["M9", 82.393, 19.870], ["M9", 82.393, 25.870], ["M9", 90.393, 113.870], ["M9", 90.393, 119.870], ["M9", 90.393, 125.870], ["M9", 82.393, 113.870], ["M9", 82.393, 119.870], ["M9", 82.393, 125.870], ["M9", 90.393, 213.870], ["M9", 90.393, 217.370], ["M9", 90.393, 220.870], ["M9", 82.393, 213.870], ["M9", 82.393, 217.370], ["M9", 82.393, 220.870], ["M9", 138.393, 63.870], ["M9", 138.393, 69.870], ["M9", 138.393, 75.870], ["M9", 130.393, 63.870], ["M9", 130.393, 69.870], ["M9", 130.393, 75.870], ["M9", 138.393, 163.870], ["M9", 138.393, 169.870], ["M9", 138.393, 175.870], ["M9", 130.393, 163.870], ["M9", 130.393, 169.870], ["M9", 130.393, 175.870]]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0

# MUTANTS
[[mutants.keep]]
module = "itp_delay_line"
reason = "its cell delays are its function, and no RTL run shows them; the stagger steps are measured on the layout's shift-mode clock arrival"

# CROSSINGS
# The four-phase handshakes of the registers and the MBIST start and done
# levels each cross through a two-stage synchronizer whose synchronous clear
# is its own domain's synchronized reset.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.snap_req", "u_regs.cfg_ack", "u_regs.cfg_fresh", "u_regs.snap_ack", "u_tap.mbist_start", "u_mbist.mbist_done"]
gated_by = ["u_clock_reset.core_rst", "u_clock_reset.fab_rst"]
reason = "request and acknowledge levels of the four-phase handshakes, the MBIST start level from the TAP and the done level back"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_send"]
to = ["u_regs.cfg_conf_thresh", "u_regs.cfg_delta_en", "u_regs.cfg_depth_limit", "u_regs.cfg_la_limit", "u_regs.cfg_learn_en", "u_regs.cfg_lookahead_en"]
reason = "configuration held in the fabric domain until acknowledged; the core loads it when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.count_snap"]
to = ["u_regs.count_fab"]
reason = "counter snapshot held in the core domain until acknowledged; the fabric loads it when its synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_fail_all"]
to = ["u_tap.dr_shift"]
reason = "fail bits stay fixed while done is high; the TAP captures them only once its synchronized done is high"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch after each scan input, transparent while the undelayed core clock is low, so that the first G3 flop of each chain never captures a bit a cycle early"
