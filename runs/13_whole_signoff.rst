Fourth whole sign-off run
=========================

The fourth whole run, ``signoff run signoff/zincite_itp.toml -j 4 --record
--out build/signoff/full5`` (the command that ``make signoff`` runs, in a
folder of its own), judged the
layout that commit 296ed68 builds in every mode (func, shift, capture,
mbist) at SS, TT and FF. That layout carries the skew fix of f91583b, the
scan_in buffers of 4d99cfa and the hold ECO under the shift constraints of
af81957 (1,368 hold buffers for 76 failing ends, 0 router markers after the
ECO). The run
started at 17:59 and ended at 21:44 (225 minutes), with ``--record``
writing ``runs/signoff.csv`` (27 figures; that file is sign-off's own
output). Beside it, on CPUs 0-5 and at low priority,
ran the early run on the stitched placement, the project scripts, the
hand-off views (``runs/14_handoff_views.rst``) and the landing checks on a
clean clone.

Verdict: SIGNOFF FAIL, 24 checks passed; clocks, sdc, constrained and
exceptions ended in an error, because the audit of the constraints did not
finish in every mode. ``signoff/pending`` was empty.

=============== ======= ==================================================
check           result  note
=============== ======= ==================================================
lock            PASS    2 of 2
design          PASS    14 of 14
size            PASS    2 of 2
structure       PASS    16 latches and 80 unread inputs, each listed
equiv           PASS    compared with scan_en = 0
crossings       PASS    10 of 10
grid            PASS    7 of 7
placement       PASS    4 of 4
lvs             PASS    macros taken as their LEF pins; metal and vias traced
rtl             PASS    6 of 6
bench           PASS    17 of 17
coverage        PASS    3 of 3
power           PASS    5 of 5
ir              PASS    2 of 2
macros          PASS    11 of 11
parasitics      PASS    3 of 3
electrical      PASS    25 of 25, the scan_in port buffers among them
slack           PASS    93 of 93
corners         PASS    17 of 17
routing         PASS    5 of 5
gatesim         PASS    24 of 24
drc             PASS    3 of 3
mutants         PASS    3 of 3; two survivors, both shown equivalent
goals           PASS    4 of 4, the die area of 33,856 um2 among them
clocks          ERROR   the audit of the constraints did not finish
sdc             ERROR   the audit of the constraints did not finish
constrained     ERROR   the audit of the constraints did not finish
exceptions      ERROR   the audit of the constraints did not finish
record          N/A     27 figures written, not compared
=============== ======= ==================================================

The bench, coverage, gate-level and power checks ran the testbench of
296ed68. Commit 6e25a2c later changed only the idle phase of
``+test=workload`` (the idle window now waits for the prefetch walks to
drain), which moves the idle window and adds about 1,200 cycles of
prefetch activity to the run; no sign-off check has run that testbench yet.

Slack
-----

Worst slack from sign-off's path reports of this run (ns), leaving out the
lockup latch inputs, which borrow time and show exactly 0::

    mode     corner  setup    hold
    func     SS      0.0428   0.0445
    func     TT      0.1891   0.0273
    func     FF      0.2734   0.0166
    capture  SS      0.0248   0.0445
    capture  TT      0.1731   0.0273
    capture  FF      0.2588   0.0166
    shift    SS      0.8637   0.0445
    shift    TT      1.1645   0.0273
    shift    FF      1.3334   0.0166
    mbist    SS      0.0428   0.0445
    mbist    TT      0.1891   0.0273
    mbist    FF      0.2734   0.0166

Sign-off's own worst hold, recorded in ``runs/signoff.csv``, is 16.2 ps
(``hold_slack_ns`` 0.016233), below the 16.6 ps of the paths that the
reports print; the recorded worst setup is 0, the lockup latches'.

Against run 11, setup in capture at SS fell from 43.3 to 24.8 ps and in func
from 48.4 to 42.8 ps; the clock tree's SRAM gate buffers and the new hold
repair moved the worst paths, and none failed. The port buffer item that
failed in run 11 passes::

    PASS  electrical   25 of 25 items passed

Static IR at full load, sign-off's own analysis at the bump points of
``[power]`` with the specification's macro power (estimates)::

    VDD  worst drop 6.30 mV (0.90%), average 2.03 mV
    VSS  worst drop 5.21 mV (0.74%), average 2.19 mV

The drop rose from 5.77 and 5.09 mV in run 11, since the workload now loads
the miss path and the delta engine.

Constraint audit
----------------

The four checks share one audit of the constraints a mode, on one thread.
After the timing runs of every mode and corner, which ended at 19:20, the
run started the audits of func and shift, two at a time::

    error run: openroad exited with -15: no output; see .../timing/shift/SS/audit.log

- func finished its audit after 140 minutes (19:20 to 21:40). It searched
  from every clock pair and then from each of the 1,212 ports one at a time,
  before the exceptions and again after them, at 1.4 to 3.3 s a port
  depending on the load beside it.
- shift had written 19 of its 49 clock pairs after 143 minutes, and was
  stopped then: at that rate its audit would have taken several hours
  more.
- capture and mbist had not started when func finished; they were stopped
  as they started, for the same reason. Their constraints are
  func's with test_mode held, so each would take about as long as func's.

The configured time-out (patience 6) did not end either audit. Sign-off
stops a tool after 60 minutes times patience, 360 minutes here, not after
the 120 minutes that this record first gave (corrected in
``runs/15_audit_cost.rst``), so func's 140 minutes were within it. The early run of the same
constraints on the stitched placement passed all three of its constraint
checks, on a clean clone and in ``build/signoff/early8``, but the whole run
has no verdict on them yet.

Own checks
----------

The project scripts ran on the same layout beside the whole run (CPUs 0-3),
with the testbench of 6e25a2c for the idle and full-load activity:

=========================== ====================================================== ========
check                       figure                                                 result
=========================== ====================================================== ========
``vt-final``                SLVT 2.75% of 84,131 cells (limit 28%)                 PASS
``check-chains``            23 items of the stitched placement                     PASS
``scan-sim``                16 chains shift through the final netlist              PASS
``sim-four-state``          12 testbench runs in four-state simulation             PASS
``check-xprop``             13 control outputs known after reset                   PASS
``check-mbist-netlist``     March C- through the TAP, fail bits 0                  PASS
``check-idle-power``        idle 1.207 of 21.319 mW, 5.7% (limit 15%)              PASS
``check-shift-ir``          2.43 mV VDD, 2.42 mV VSS (limit 16.8 mV)               PASS
``ir-maps``                 full load 7.19 mV VDD, 5.84 mV VSS                     written
``check-stagger``           SS steps 234.4, 260.6, 246.3 ps (250 ps +-10%)         PASS
``check-clock-tree``        skew G0 8.2, G1 12.9, G2 10.3, G3 13.9 ps (30 ps);     PASS
                            insertion 341.8 to 362.8 ps; utilization 56.2%
``views-check``             every hand-off view loads and holds what it must       PASS
=========================== ====================================================== ========

The idle check failed first, at 66.9%, with the testbench of 296ed68: the
delta walks queued during the load window ran on for 1,226 cycles into the
window that the bench called idle. Commit 6e25a2c makes the idle window wait
until the L2 has seen no read for 100 cycles and fails the run on any read
inside it; with it the check passes at 5.7% (7.3% in run 10, whose full load
was 16.827 mW).

Stagger arrivals at the group mux outputs (ps)::

    SS  rise   119.9  354.3  614.9  861.2  steps 234.4 260.6 246.3
    TT  rise    85.1  250.4  431.2  603.5  steps 165.3 180.8 172.3
    FF  rise    64.9  193.7  331.4  464.4  steps 128.8 137.7 133.0

Pictures of this layout: ``doc/layout.png``, ``doc/ir_load.png`` and
``doc/ir_shift.png``.

Run times
---------

Minutes from the start of the run at which each check ended (from
``report.json``; with ``-j 4`` the checks overlap)::

    size 1.4, structure 1.8, design 2.3, placement 2.3, equiv 18.9,
    grid 22.2, crossings 22.8, lvs 24.6, rtl 31.6, bench 45.5,
    coverage 46.8, power 51.0, ir 60.7, macros 63.6, parasitics 81.8,
    electrical 81.8, slack 82.0, corners 82.0, routing 85.6, gatesim 85.9,
    drc 108.5, mutants 116.7, clocks, sdc, constrained, exceptions 224.9

The timing runs took 12 to 26 minutes a corner in func and capture and 39 to
42 minutes in shift, and ran from 18:00 to 19:20. A whole run with the four
audits finished needs the timing runs (80 minutes), func's and shift's
audits side by side, then capture's and mbist's side by side (about 140
minutes each pair if shift's audit were as fast as func's, which it is
not). The memory peak was near 30 GB with the machine shared.
