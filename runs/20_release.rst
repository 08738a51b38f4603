Release 1.0 run
===============

Release 1.0 is the layout that commit 86bb38e builds. Its design files are
those of commit 4c60d03, the layout judged in ``runs/19_make_signoff.rst``;
the commits between them change records and documents only. ``make
signoff THREADS=8`` ran once in a clean clone of 86bb38e, with no ``build/``
folder at the start and an empty ``HOME``, from 14:04:19 on 2026-12-21. It
rebuilt every stage from synthesis to the GDS in 5 minutes (to 14:09:23), then ran
``signoff run signoff/zincite_itp.toml -j 8 --record --out
build/signoff/full``, and after it every project script, and it ended at
18:32:45. Nothing else ran on the machine meanwhile except short reads of the
run's reports and logs and the document builds. The clone sat beside the
project's locked limits, so the lock check compared them; in runs 17 and 19
it found none and had nothing to judge.

The rebuilt netlist ``build/flow/7_eco.v`` has sha256 5d85579d..., and
``build/flow/7_eco.def`` is byte for byte that of run 19, so the flow
repeated exactly.

Verdict, the last line of the run::

    SIGNOFF OPEN zincite_itp (not signed off): 24 passed; open: clocks, sdc,
    constrained, exceptions; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The four open checks are the 'tool:' rows of ``signoff/pending``. Each
ended in the error ``openroad had not finished after 180 minutes`` from
shift's audit, as in runs 17 and 19. Every other check passed or had nothing
to judge, and the run exited 0. No check failed, so ``signoff/pending`` is
unchanged.

``signoff run signoff/zincite_itp.toml --release`` was not run, because the
release bars let no pending row stand and ``signoff/pending`` lists four
'tool:' rows.

=============== ======= ======== =============================================
check           result  minutes  note
=============== ======= ======== =============================================
lock            PASS    0        2 of 2, no locked file missing or changed
goals           PASS    0        4 of 4, die 33,856 um2
size            PASS    0.5      2 of 2
structure       PASS    0.7      16 latches and 80 unread inputs, each listed
bench           PASS    0.9      17 of 17, testbench of 6e25a2c
placement       PASS    1.1      4 of 4
design          PASS    1.2      14 of 14
coverage        PASS    1.7      3 of 3
crossings       PASS    2.7      10 of 10
equiv           PASS    4.7      compared with scan_en = 0
grid            PASS    8.7      7 of 7
lvs             PASS    9.4      macros taken as their LEF pins
rtl             PASS    14.5     6 of 6
macros          PASS    16.4     11 of 11
power           PASS    20.2     39.82 mW
gatesim         PASS    22.7     24 of 24
ir              PASS    23.4     5.85 mV (0.835%) VDD, 5.65 mV VSS
drc             PASS    24.7     0 violations in 74 of 368 windows
parasitics      PASS    26.2     3 of 3
electrical      PASS    26.3     25 of 25
corners         PASS    26.3     17 of 17
slack           PASS    26.3     93 of 93
routing         PASS    28.1     5 of 5, 0 router violations
mutants         PASS    29.4     3 of 3; survivors 4 and 98 as in run 13
clocks          OPEN    206.2    shift's audit stopped at 180 minutes
sdc             OPEN    206.2    shift's audit stopped at 180 minutes
constrained     OPEN    206.2    shift's audit stopped at 180 minutes
exceptions      OPEN    206.2    shift's audit stopped at 180 minutes
record          N/A     0        28 figures written to ``runs/signoff.csv``
=============== ======= ======== =============================================

Frozen, antenna, rebuilt, levels and faults had nothing to judge, as in
runs 13, 17 and 19. The figures that ``--record`` wrote to
``runs/signoff.csv`` equal those of run 19 in every row.

Minutes are ``report.json``'s seconds for each check, which for the checks
that run tools is the time from the run's start to the check's end; the
checks overlap.

Slack
-----

Worst slack over every end that sign-off's timing runs list
(``timing/MODE/CORNER/sta.tsv``), leaving out the latch setup rows of the
lockup latch inputs, which borrow time and read 0 (ns). The latch inputs'
hold is included::

    mode     corner  setup    hold
    func     SS      0.0248   0.0387
    func     TT      0.1677   0.0251
    func     FF      0.2305   0.0169
    capture  SS      0.0213   0.0387
    capture  TT      0.1659   0.0251
    capture  FF      0.2320   0.0169
    shift    SS      0.8413   0.0387
    shift    TT      1.1543   0.0251
    shift    FF      1.3299   0.0147
    mbist    SS      0.0248   0.0387
    mbist    TT      0.1677   0.0251
    mbist    FF      0.2305   0.0169

Every slack row of the twelve timing runs equals that of run 19. The worst
setup in func and mbist at SS is the L2 line register
``u_l2_port.line_q[39]`` (24.8 ps), and in capture the enable of the fabric
clock gate ``u_regs.u_fab_gate.u_icg`` (21.3 ps). The worst hold is at the
input of ``scan_lockup_15`` from ``scan_in[15]`` in shift at FF (14.7 ps).

At the pins of the four prefetch-TLB macros, func, capture and mbist read
the same slack (ps)::

    macro            input setup SS  input hold FF  read setup SS
    u_ptlb.u_data0   +98.5           +25.4          +425.7
    u_ptlb.u_data1   +87.4           +26.1          +335.2
    u_ptlb.u_tag0    +135.0          +22.4          +139.8
    u_ptlb.u_tag1    +108.9          +24.1          +338.1

Input setup and hold are the worst rows whose end is a macro input pin, and
read setup the worst setup row that starts at a macro output
(``doc/plan.rst``, section Macro clocks, gives the clock arrivals and the
hold buffers).

Constraint audit
----------------

The timing runs of the four modes at three corners ended at 14:35. The
audits of func, capture and shift then started at once, and mbist's waited
for a slot, as in runs 17 and 19. The multicycle paths from ``scan_in`` to
the latches each covered 16 ends in func's census (``audit.tsv``, ``covers``
rows).

=======  =====================  ==============  =================================
mode     audit                  minutes         census written (``audit.tsv``)
=======  =====================  ==============  =================================
func     14:35:33 to 15:35:02   59.5            all, 1,127 setup rows at ports
capture  14:35:34 to 15:33:52   58.3            all, 1,129 setup rows at ports
mbist    15:33:53 to 16:37:49   64.0            all, 1,127 setup rows at ports
shift    from 14:35:34          180, stopped    19 clock pairs, 300 rows at ports
=======  =====================  ==============  =================================

Shift's audit wrote the census of 19 clock pairs with ends and 10 clocks
inside, and then 300 setup rows from ports before the exceptions (the last
at 17:14), until sign-off stopped it at 180 minutes. The pairs after the
exceptions and about 1,950 further port searches remained, as in runs 17
and 19.

Own checks
----------

After the whole run, ``make signoff`` ran the project scripts of 86bb38e on
the same layout, one after another, from 17:37:

=========================== ====================================================== ========
check                       figure                                                 result
=========================== ====================================================== ========
``vt-final``                SLVT 2.35% of 84,164 cells (limit 28%)                 PASS
``check-chains``            24 items of the stitched placement                     PASS
``check-chains-final``      9 scan items of the final layout, lockup_loads too     PASS
``scan-sim``                16 chains shift through the final netlist              PASS
``sim-four-state``          12 testbench runs in four-state simulation             PASS
``check-xprop``             13 control outputs known after reset                   PASS
``check-mbist-netlist``     March C- through the TAP, fail bits 0                  PASS
``check-idle-power``        idle 1.195 of 21.283 mW, 5.6% (limit 15%)              PASS
``check-shift-ir``          2.40 mV VDD, 2.39 mV VSS (limit 16.8 mV)               PASS
``ir-maps``                 full load 6.87 mV VDD, 6.42 mV VSS                     written
``check-stagger``           SS steps 234.7, 258.5, 246.2 ps (250 ps +-10%)         PASS
``check-clock-tree``        skew G0 7.6, G1 13.0, G2 11.3, G3 14.2 ps (30 ps)      PASS
``check-shift-spread``      G0 4.3, G1 9.6, G2 5.6, G3 10.5 ps (limit 200 ps)      PASS
``scan-sim-timed``          16 chains shift at FF, ``scan_in`` at the pin's edge   PASS
``views-check``             every hand-off view loads and holds what it must       PASS
=========================== ====================================================== ========

``make signoff`` then printed ``make signoff: PASS`` and exited 0 at
18:32:45, 4 hours and 28 minutes after it started. Every figure in the
table equals run 19's. The views check rebuilt the hand-off views of this
layout into ``build/views`` and timed the hand-off netlist, SPEF and SDC at
SS with a worst setup of 18.1 ps in func and mbist and 18.2 ps in capture,
and a worst hold of 40.0 ps, on the views' own extraction. The clock tree
check reads the core clock at the scan flops in func at SS 341.4 to 362.3 ps
after the pin, with group means of 346.5 to 360.0 ps, and a utilization of
56.1% (limit 70%). The stagger steps at TT and FF are 165.5, 179.7, 172.3
and 128.8, 137.8, 133.0 ps.

IR at the specification's condition
-----------------------------------

The limit is 3% of 0.7 V (21.0 mV) per rail at 1.25 times the testbench's
full-load power. Static drop is linear in current, so the figures at 1.25
times are those of the run at 1.0 times multiplied by 1.25, and the limits
file holds the same bar as 2.4% (16.8 mV) at 1.0 times.

============================== ======= ============ ============ ============ ============
workload and analysis          power   VDD, 1.0x    VSS, 1.0x    VDD, 1.25x   VSS, 1.25x
                               (mW)    (mV)         (mV)         (mV)         (mV)
============================== ======= ============ ============ ============ ============
full load, sign-off            39.82   5.85 (0.84%) 5.65 (0.81%) 7.31 (1.04%) 7.06 (1.01%)
full load, ``make ir-maps``    49.30   6.87 (0.98%) 6.42 (0.92%) 8.59 (1.23%) 8.03 (1.15%)
shift, ``make check-shift-ir`` 19.61   2.40 (0.34%) 2.39 (0.34%) 3.00 (0.43%) 2.99 (0.43%)
============================== ======= ============ ============ ============ ============

The same layout gives two full-load figures, 5.85 mV on VDD by sign-off and
6.87 mV by ``make ir-maps``. They differ in the power they are given:

=========================== ================================== ==================================
input                       sign-off ``ir``                    ``make ir-maps``
=========================== ================================== ==================================
activity                    the whole workload test, 7,639 ns  the 2,000-cycle load window, 2,586
                                                               to 4,810 ns
standard cells at TT (mW)   11.80                              21.28
of which clock (mW)         3.93                               6.78
macros (mW)                 28.01                              28.00
total (mW)                  39.82                              49.30
source points               48 VDD and 42 VSS, each a 2 um     the same points, each at its
                            square on M9                       centre
grid resistance             sign-off's own sheet and via       the kit's RC table, M8 and M9 from
                            values for each layer              the extraction rules
solver                      OpenROAD 26Q2's static grid        the same, on four threads
                            analysis, on one thread
worst node                  ``clkbuf_2_0__f__015788_``, VDD at the same cell and point
                            (49.248, 62.910) um
worst drop VDD / VSS (mV)   5.85 / 5.65                        6.87 / 6.42
mean drop VDD (mV)          1.89                               2.38
=========================== ================================== ==================================

The power is the main cause. Sign-off averages the standard cells over the
whole test, which includes reset, the drain and the idle window, while the
map takes the window in which a request arrives every cycle; the macros,
which draw most of the current, get the same 28 mW in both. With 24% more
power the map's mean drop is 26% higher and its worst drop 17% higher, at
the same cell. The difference in the grid resistance was not measured on
its own. The testbench's full load is its load window, so the map's figure
is the nearer to the specification's condition. Both meet the limit, the
map's with 8.59 mV against 21.0 mV at 1.25 times.

``doc/ir_load.png`` and ``doc/ir_shift.png`` are drawn by ``scripts/ir_map.py``
from the node voltages that ``make ir-maps`` and ``make check-shift-ir``
wrote in this run, with a title that names the power::

    python3 scripts/ir_map.py build/flow/7_eco.def \
        build/checks/7_eco/shift_ir/load_VDD.volt build/checks/7_eco/shift_ir/load_VSS.volt \
        "static IR at full load, 1.0 times its power (49.30 mW), 7_eco, make ir-maps" doc/ir_load.png
    python3 scripts/ir_map.py build/flow/7_eco.def \
        build/checks/7_eco/shift_ir/shift_VDD.volt build/checks/7_eco/shift_ir/shift_VSS.volt \
        "static IR in shift, 1.0 times its power (19.61 mW), 7_eco, make check-shift-ir" doc/ir_shift.png

Their colour scale spans the worst drop of both rails and names the limit at
1.0 times, 16.8 mV. ``doc/layout.png`` is ``make picture``'s
``build/flow/7_eco.png`` of this run's DEF, byte for byte the picture of
run 19.

Before and after
----------------

Against run 19 (``runs/19_make_signoff.rst``, a clean clone of 4c60d03 with
the same design files):

=================================== ======================== ========================
figure                              run 19                   release run
=================================== ======================== ========================
verdict                             OPEN, 23 passed          OPEN, 24 passed
lock                                N/A, no limits beside it PASS, 2 of 2
netlist sha256, DEF                 5d85579d...              the same, DEF byte equal
layout rebuild (minutes)            7                        5
whole sign-off run (minutes)        209                      206
audits of func, capture, mbist      65.1, 63.1, 61.6         59.5, 58.3, 64.0
(minutes)
shift's audit                       stopped at 180 minutes,  the same
                                    19 pairs, 300 port rows
setup, func and mbist SS (ps)       +24.8                    +24.8
setup, capture SS (ps)              +21.3                    +21.3
hold, worst (ps)                    +14.7, shift FF          +14.7, shift FF
power (mW)                          39.82                    39.82
IR, sign-off, VDD and VSS (mV)      5.85, 5.65               5.85, 5.65
project scripts                     every one passed                  every one passed, same figures
``runs/signoff.csv``                28 figures               the same 28 figures
=================================== ======================== ========================

The one new pass is the lock check, which compares the project's copy of
the locked limits only where the locked originals sit beside the checkout;
this clone was placed there, and run 19's was not. The layout was rebuilt
2 minutes faster because run 19 shared its first 9 minutes with the landing
checks of 4c60d03, and this run had the machine alone. The audit times move
by a few minutes between runs with the load of the audits that run beside
them; their censuses are the same. Every figure of the layout is unchanged.

Run times
---------

========================================  ================  =========
part                                      time              minutes
========================================  ================  =========
layout from synthesis to the GDS          14:04 to 14:09    5
timing runs, four modes at 3 corners      14:09 to 14:35    26
checks without the audit                  14:09 to 14:39    29
audits of func and capture                14:35 to 15:35    60
audit of mbist, after capture's           15:34 to 16:38    64
audit of shift, stopped                   14:35 to 17:36    180
whole sign-off run                        14:09 to 17:36    206
project scripts                           17:37 to 18:33    56
========================================  ================  =========

Memory in use on the machine read 16 to 27 GB at the times it was looked
at during the run. Nothing was left unrun that ``make signoff`` runs; what
stays unjudged is shift's constraint audit, as above, and the SS and TT
corners of the timed shift simulation, which the project does not run.
