include = "signoff/zincite_itp.limits.toml"
design = "design.json"
# Sign-off stops a tool after 60 minutes times patience. The audit of the
# constraints runs one thread a mode after the timing runs, as many at once
# as sign-off's memory allowance lets. In the whole runs of
# runs/17_make_signoff.rst to runs/20_release.rst func's, capture's and
# mbist's took 58 to 71 minutes: 120 minutes covers them. Shift's would take
# about 11 hours alone, which no allowance of practical length serves
# (signoff/pending); at 2 it stops after 120 minutes and the whole run ends.
patience = 2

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
sources.VDD = [["M9", 37.691, 10.360], ["M9", 37.691, 16.360], ["M9", 37.691, 22.360], ["M9", 29.691, 10.360], ["M9", 29.691, 16.360], ["M9", 29.691, 22.360], ["M9", 37.691, 110.360], ["M9", 37.691, 116.360], ["M9", 37.691, 122.360], ["M9", 29.691, 110.360], ["M9", 29.691, 116.360], ["M9", 29.691, 122.360], ["M9", 37.691, 210.360], ["M9", 37.691, 215.860], ["M9", 37.691, 221.360], ["M9", 29.691, 210.360], ["M9", 29.691, 215.860], ["M9", 29.691, 221.360], ["M9", 85.691, 60.360], ["M9", 85.691, 66.360], ["M9", 85.691, 72.360], ["M9", 77.691, 60.360], ["M9", 77.691, 66.360], ["M9", 77.691, 72.360], ["M9", 85.691, 160.360], ["M9", 85.691, 166.360], ["M9", 85.691, 172.360], ["M9", 77.691, 160.360], ["M9", 77.691, 166.360], ["M9", 77.691, 172.360], ["M9", 133.691, 10.360], ["M9", 133.691, 16.360], ["M9", 133.691, 22.360], ["M9", 125.691, 10.360], ["M9", 125.691, 16.360], ["M9", 125.691, 22.360], ["M9", 133.691, 110.360], ["M9", 133.691, 116.360], ["M9", 133.691, 122.360], ["M9", 125.691, 110.360], ["M9", 125.691, 116.360], ["M9", 125.691, 122.360], ["M9", 133.691, 210.360], ["M9", 133.691, 215.860], ["M9", 133.691, 221.360], ["M9", 125.691, 210.360], ["M9", 125.691, 215.860], ["M9", 125.691, 221.360]]
sources.VSS = [["M9", 33.691, 60.360], ["M9", 33.691, 66.360], ["M9", 33.691, 72.360], ["M9", 25.691, 60.360], ["M9", 25.691, 66.360], ["M9", 25.691, 72.360], ["M9", 33.691, 160.360], ["M9", 33.691, 166.360], ["M9", 33.691, 172.360], ["M9", 25.691, 160.360], ["M9", 25.691, 166.360], ["M9", 25.691, 172.360], ["M9", 89.691, 10.360], ["M9", 89.691, 16.360], ["M9", 89.691, 22.360], ["M9", 81.691, 10.360], ["M9", 81.691, 16.360], ["M9", 81.691, 22.360], ["M9", 89.691, 110.360], ["M9", 89.691, 116.360], ["M9", 89.691, 122.360], ["M9", 81.691, 110.360], ["M9", 81.691, 116.360], ["M9", 81.691, 122.360], ["M9", 89.691, 210.360], ["M9", 89.691, 213.860], ["M9", 89.691, 217.360], ["M9", 81.691, 210.360], ["M9", 81.691, 213.860], ["M9", 81.691, 217.360], ["M9", 137.691, 60.360], ["M9", 137.691, 66.360], ["M9", 137.691, 72.360], ["M9", 129.691, 60.360], ["M9", 129.691, 66.360], ["M9", 129.691, 72.360], ["M9", 137.691, 160.360], ["M9", 137.691, 166.360], ["M9", 137.691, 172.360], ["M9", 129.691, 160.360], ["M9", 129.691, 166.360], ["M9", 129.691, 172.360]]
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

# The reset pins are asynchronous in the functional modes, where each reaches
# only the first stage of its two-stage synchronizer. The test modes take them
# from the pin as timed inputs.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func", "mbist"]
reason = "core and fabric reset pins, asserted and released through two stages of their own clock"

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
reason = "fail bits change only where a run ends, before done rises, and no reset clears them, so they are fixed whenever the TAP's synchronized done is high; the TAP captures them only then"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one lockup latch after each scan input, transparent while the undelayed core clock is low, so that the first G3 flop of each chain never captures a bit a cycle early"

[[allow]]
what = "unread_input"
names = [
    "ahb_htrans[0]",
    "ahb_hwdata[3]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[12]", "ahb_hwdata[13]",
    "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]",
    "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
    "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
    "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "the register map uses write data bits 0 to 2, 4, 5 and 8 to 11 only, and every transfer that is not IDLE is taken alike, so SEQ and NONSEQ need not be told apart"

[[allow]]
what = "unread_input"
names = [
    "l2_rsp_data[9]", "l2_rsp_data[10]", "l2_rsp_data[11]", "l2_rsp_data[59]", "l2_rsp_data[60]",
    "l2_rsp_data[61]", "l2_rsp_data[62]", "l2_rsp_data[73]", "l2_rsp_data[74]", "l2_rsp_data[75]",
    "l2_rsp_data[123]", "l2_rsp_data[124]", "l2_rsp_data[125]", "l2_rsp_data[126]",
    "l2_rsp_data[137]", "l2_rsp_data[138]", "l2_rsp_data[139]", "l2_rsp_data[187]",
    "l2_rsp_data[188]", "l2_rsp_data[189]", "l2_rsp_data[190]", "l2_rsp_data[201]",
    "l2_rsp_data[202]", "l2_rsp_data[203]", "l2_rsp_data[251]", "l2_rsp_data[252]",
    "l2_rsp_data[253]", "l2_rsp_data[254]", "l2_rsp_data[265]", "l2_rsp_data[266]",
    "l2_rsp_data[267]", "l2_rsp_data[315]", "l2_rsp_data[316]", "l2_rsp_data[317]",
    "l2_rsp_data[318]", "l2_rsp_data[329]", "l2_rsp_data[330]", "l2_rsp_data[331]",
    "l2_rsp_data[379]", "l2_rsp_data[380]", "l2_rsp_data[381]", "l2_rsp_data[382]",
    "l2_rsp_data[393]", "l2_rsp_data[394]", "l2_rsp_data[395]", "l2_rsp_data[443]",
    "l2_rsp_data[444]", "l2_rsp_data[445]", "l2_rsp_data[446]", "l2_rsp_data[457]",
    "l2_rsp_data[458]", "l2_rsp_data[459]", "l2_rsp_data[507]", "l2_rsp_data[508]",
    "l2_rsp_data[509]", "l2_rsp_data[510]",
]
reason = "bits 11:9 and 62:59 of each PTE are ignored by the page-table format this block walks; bits 58:52 are the payload and are read"
