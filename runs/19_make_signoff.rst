Sixth whole sign-off run, from make signoff
===========================================

``make signoff`` ran as one command in a clean clone of commit 4c60d03, with
no ``build/`` folder at the start: the layout with the scan_in fix of review
case S5 (``runs/18_timed_shift.rst``). It rebuilt every stage from synthesis
to the GDS in 7 minutes (08:39:01 to 08:45:45), then ran ``signoff run
signoff/zincite_itp.toml -j 8 --record --out build/signoff/full`` from
08:45:46, and after it every project script. The rebuilt netlist is
``build/flow/7_eco.v``, sha256 5d85579d..., the same as the one that
``runs/18_timed_shift.rst`` simulated, and its DEF is byte for byte that of
the build in which the timed simulation ran. The landing checks of 4c60d03
ran beside it on a clean clone from 08:39 to 08:48, through the rebuild and
the first two minutes of the whole run; after that nothing else ran on the
machine but the short reads of its reports that this record quotes, the
document builds and one picture of the layout (11 s).

A first start of the same command on commit 4701b21, where func and capture
cut setup from ``scan_in`` to the latches with a false path, was stopped at
08:21 after its crossings check had failed (``runs/18_timed_shift.rst``,
section Fix); its figures are not used.

Verdict, the last line of the run::

    SIGNOFF OPEN zincite_itp (not signed off): 23 passed; open: clocks, sdc,
    constrained, exceptions; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

The four open checks are the 'tool:' rows of ``signoff/pending``: each
ended in the error ``openroad had not finished after 180 minutes`` from
shift's audit, as in run 17. Every other check passed or had nothing to
judge, and the run exited 0. Crossings, which the first start on 4701b21
failed, passed 10 of 10 with no new entry.

=============== ======= ======== =============================================
check           result  minutes  note
=============== ======= ======== =============================================
size            PASS    0.7      2 of 2
structure       PASS    0.9      16 latches and 80 unread inputs, each listed
bench           PASS    1.2      17 of 17, testbench of 6e25a2c
placement       PASS    1.2      4 of 4
design          PASS    1.6      14 of 14
coverage        PASS    2.8      3 of 3
crossings       PASS    2.8      10 of 10
equiv           PASS    3.5      compared with scan_en = 0
grid            PASS    4.6      7 of 7
lvs             PASS    7.6      macros taken as their LEF pins
rtl             PASS    14.8     6 of 6
macros          PASS    16.5     11 of 11
gatesim         PASS    20.7     24 of 24
drc             PASS    24.5     0 violations in 74 of 368 windows
power           PASS    25.5     39.82 mW
parasitics      PASS    28.4     3 of 3
electrical      PASS    28.4     25 of 25
slack           PASS    28.5     93 of 93
corners         PASS    28.5     17 of 17
ir              PASS    28.8     5.85 mV (0.835%)
mutants         PASS    29.0     3 of 3; survivors 4 and 98 as in run 13
routing         PASS    30.3     5 of 5, 0 router violations
goals           PASS    0        4 of 4, die 33,856 um2
clocks          OPEN    208.6    shift's audit stopped at 180 minutes
sdc             OPEN    208.6    shift's audit stopped at 180 minutes
constrained     OPEN    208.6    shift's audit stopped at 180 minutes
exceptions      OPEN    208.6    shift's audit stopped at 180 minutes
lock            N/A     0        no locked limits beside the clone
record          N/A     0        the figures written to ``runs/signoff.csv``
=============== ======= ======== =============================================

Minutes are ``report.json``'s seconds for each check, which for the checks
that run tools is the time from the run's start (08:45:46) to the check's
end; the checks overlap. Frozen, antenna, rebuilt, levels and faults had
nothing to judge, as in runs 13 and 17. The lock check found no locked
limits beside the clone, which stands alone; the project's copy of them is
compared where they exist.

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

The worst setup in func and mbist at SS is the L2 line register
``u_l2_port.line_q[39]`` (24.8 ps), and in capture the enable of the
fabric clock gate ``u_regs.u_fab_gate.u_icg`` (21.3 ps). The worst hold in
shift at FF is the input of ``scan_lockup_15`` from ``scan_in[15]``
(14.7 ps), now counted from the ``core_clk`` edge at the pin; elsewhere it
is the SI pin of ``u_scanner.beat_vpn0_q[10]``. In func the latch inputs
read at least +546.8 ps of setup at SS (two cycles) and +198.6 ps of hold
at FF. Sign-off's figures agree: ``setup_slack_func_SS_ns`` 0.024789,
``setup_slack_capture_SS_ns`` 0.021262, ``hold_slack_ns`` 0.0147.

Against run 17 (layout of fec77bc) func setup at SS is the same (24.8 ps)
at another end, capture's is 2.9 ps less, and shift's worst hold at FF is
1.5 ps less, on the latch input that the pin's edge now times.

Constraint audit
----------------

The timing runs of the four modes at three corners ended at 09:14. The
audits of func, capture and shift then started at once; mbist's waited for
a slot, as in run 17. The multicycle paths from ``scan_in`` to the latches
each covered 16 ends in func's census (``audit.tsv``, ``covers`` rows).

=======  =====================  ==============  =================================
mode     audit                  minutes         census written (``audit.tsv``)
=======  =====================  ==============  =================================
func     09:14:05 to 10:19:09   65.1            all, 1,127 setup rows at ports
capture  09:14:05 to 10:17:09   63.1            all, 1,129 setup rows at ports
mbist    10:17:10 to 11:18:43   61.6            all, 1,127 setup rows at ports
shift    from 09:14:19          180, stopped    19 clock pairs, 300 rows at ports
=======  =====================  ==============  =================================

Shift's audit wrote the census of 19 clock pairs with ends and 10 clocks
inside, and then 300 setup rows from ports before the exceptions (the last
at 11:49), until sign-off stopped it at 180 minutes. The pairs after the
exceptions and about 1,950 further port searches remained, as in run 17.

Own checks
----------

After the whole run, ``make signoff`` ran the project scripts of 4c60d03 on
the same layout, one after another, from 12:14:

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

``make signoff`` then printed ``make signoff: PASS`` at 13:20:05 and exited
0, 4 hours and 41 minutes after it started. Its whole run ended SIGNOFF
OPEN, which exits 0, and every project script passed, the timed shift
simulation of review case S5 and the scan items of the final layout among
them. The views check rebuilt the hand-off views of this layout into
``build/views`` and opened each one; it timed the hand-off netlist, SPEF
and SDC at SS with a worst setup of 18.1 ps in func and mbist and 18.2 ps
in capture, and a worst hold of 40.0 ps, on the views' own extraction
(sign-off reads 24.8 and 21.3 ps of setup on its own).

The clock tree check reads the core clock at the scan flops in func at SS
341.4 to 362.3 ps after the pin, with group means of 346.5 to 360.0 ps,
and a utilization of 56.1% (limit 70%). The stagger arrivals at TT and FF:
steps of 165.5, 179.7, 172.3 and 128.8, 137.8, 133.0 ps. ``make ir-maps``
wrote ``doc/ir_load.png`` and ``doc/ir_shift.png`` of this layout, and
``doc/layout.png`` is ``build/flow/7_eco.png`` (``make picture``) of the
same DEF.

Run times
---------

========================================  ================  =========
part                                      time              minutes
========================================  ================  =========
layout from synthesis to the GDS          08:39 to 08:46    7
timing runs, four modes at 3 corners      08:46 to 09:14    28
checks without the audit                  08:46 to 09:16    30
audits of func and capture                09:14 to 10:19    65
audit of mbist, after capture's           10:17 to 11:19    62
audit of shift, stopped                   09:14 to 12:14    180
whole sign-off run                        08:46 to 12:14    209
project scripts                           12:14 to 13:20    66
========================================  ================  =========

With ``patience = 3`` the length of a whole run is again set by shift's
audit: the timing runs and 180 minutes. Memory in use on the machine read
21 to 31 GB at the six times it was looked at during the run.
