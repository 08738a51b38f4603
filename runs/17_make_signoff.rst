Fifth whole sign-off run, from make signoff
===========================================

``make signoff`` ran as one command in a clean clone of commit fec77bc, with
no ``build/`` folder at the start. It rebuilt every stage from synthesis to
the GDS in 8 minutes (02:31:52 to 02:40:06), then ran
``signoff run signoff/zincite_itp.toml -j 8 --record --out
build/signoff/full`` from 02:40:10, and after it every project script. The
rebuilt netlist is the one of 296ed68 (``build/flow/7_eco.v``, sha256
1ee11d09...), so the layout is the one that runs 13 to 16 judged. Beside it
ran the timed shift simulation and the project scripts of
``runs/18_timed_shift.rst`` on CPUs 0-3, the landing checks on clean
clones, and the trial ECO builds of that record in folders of their own.

Verdict, the last line of the run::

    SIGNOFF OPEN zincite_itp (not signed off): 23 passed; open: clocks, sdc,
    constrained, exceptions; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

The four open checks are the 'tool:' rows of ``signoff/pending``: each
ended in the error ``openroad had not finished after 180 minutes`` from
shift's audit. Every other check passed or had nothing to judge, and the
run exited 0. Runs 11 and 13 ended SIGNOFF FAIL. This is the first whole
run whose only open items are on the pending list.

=============== ======= ======== =============================================
check           result  minutes  note
=============== ======= ======== =============================================
size            PASS    0.8      2 of 2
structure       PASS    1.2      16 latches and 80 unread inputs, each listed
placement       PASS    1.2      4 of 4
bench           PASS    1.2      17 of 17, testbench of 6e25a2c
design          PASS    1.5      14 of 14
coverage        PASS    4.3      3 of 3
equiv           PASS    4.5      compared with scan_en = 0
lvs             PASS    9.6      macros taken as their LEF pins
crossings       PASS    11.1     10 of 10
grid            PASS    15.0     7 of 7
rtl             PASS    17.1     6 of 6
power           PASS    24.0     39.84 mW
macros          PASS    25.6     11 of 11
gatesim         PASS    26.0     24 of 24
drc             PASS    26.3     0 violations in 74 of 368 windows
ir              PASS    29.2     6.14 mV (0.877%)
parasitics      PASS    29.9     3 of 3
electrical      PASS    29.9     25 of 25
slack           PASS    30.1     93 of 93
corners         PASS    30.1     17 of 17
mutants         PASS    31.5     3 of 3; survivors 4 and 98 as in run 13
routing         PASS    32.8     5 of 5, 0 router violations
goals           PASS    0        4 of 4, die 33,856 um2
clocks          OPEN    210.1    shift's audit stopped at 180 minutes
sdc             OPEN    210.1    shift's audit stopped at 180 minutes
constrained     OPEN    210.1    shift's audit stopped at 180 minutes
exceptions      OPEN    210.1    shift's audit stopped at 180 minutes
lock            N/A     0        no locked limits beside the clone
record          N/A     0        28 figures written to ``runs/signoff.csv``
=============== ======= ======== =============================================

Minutes are ``report.json``'s seconds for each check, which for the checks
that run tools is the time from the run's start (02:40:10) to the check's
end; the checks overlap. Frozen, antenna, rebuilt, levels and faults had nothing to
judge, as in run 13.

The lock check found no locked limits beside the clone, which stands
alone. The project's copy of them is compared where they exist, as in run
13.

Slack
-----

Worst slack over every end that sign-off's timing runs list
(``timing/MODE/CORNER/sta.tsv``), leaving out the lockup latch inputs, which
borrow time and read 0 (ns)::

    mode     corner  setup    hold
    func     SS      0.0248   0.0445
    func     TT      0.1614   0.0273
    func     FF      0.2260   0.0166
    capture  SS      0.0242   0.0445
    capture  TT      0.1615   0.0273
    capture  FF      0.2268   0.0166
    shift    SS      0.8637   0.0298
    shift    TT      1.1645   0.0213
    shift    FF      1.3334   0.0162
    mbist    SS      0.0248   0.0445
    mbist    TT      0.1614   0.0273
    mbist    FF      0.2260   0.0166

The worst setup in func, capture and mbist at SS is the enable of the L2
port's clock gate from ``l2_rsp_valid`` (24.8 and 24.2 ps). Run 13 took its
setup figures from the path reports, which print each path group's worst
path and leave that clock-gate check out, so its +42.8 ps in func was the
worst of the groups, not of the design; the layout is the same.

Constraint audit
----------------

The timing runs of the four modes at three corners ended at 03:09. The
audits of func, capture and shift then started at once; mbist's waited,
because sign-off starts a large step only while its memory estimate fits
80% of the machine beside its own process, which held about 14 GB. Func's
audit took 70.7 minutes (03:10:01 to 04:20:44) and capture's 68.8
(03:10:01 to 04:18:50), half of func's 140 minutes in run 13, where it ran
at ``-j 4`` beside shift's and the rest of the run. Mbist's started as
capture's ended, at 04:18:50, and took 64.4 minutes (to 05:23:13).

=======  =====================  ==============  =================================
mode     audit                  minutes         census written (``audit.tsv``)
=======  =====================  ==============  =================================
func     03:10:01 to 04:20:44   70.7            all, 1,127 setup rows at ports
capture  03:10:01 to 04:18:50   68.8            all, 1,129 setup rows at ports
mbist    04:18:50 to 05:23:13   64.4            all, 1,127 setup rows at ports
shift    from 03:10:15          180, stopped    19 clock pairs, 284 rows at ports
=======  =====================  ==============  =================================

Shift's audit wrote the census of 19 clock pairs with ends and 10 clocks
inside, about two and a quarter hours, and then 284 setup rows from ports
before the exceptions, until sign-off stopped it at 180 minutes (the last
row at 05:56). The pairs after the exceptions and about 1,970 further port
searches remained, so the audit would have needed several more hours, as
``runs/15_audit_cost.rst`` estimates. Func's audit took half of run 13's
time here; shift's pair census ran at the rate of run 13's (19 pairs in
143 minutes there). The sign-off command reported version 1.6d in this
run; the earlier records do not give theirs, so the faster audits of func,
capture and mbist may come from the command as well as from the lighter
load.

Own checks
----------

After the whole run, ``make signoff`` ran the project scripts of fec77bc on
the same layout, one after another, from 06:10:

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
``check-clock-tree``        skew G0 8.2, G1 12.9, G2 10.3, G3 13.9 ps (30 ps)      PASS
``check-shift-spread``      G0 4.0, G1 8.5, G2 4.5, G3 10.0 ps (limit 200 ps)      PASS
``views-check``             every hand-off view loads and holds what it must       PASS
=========================== ====================================================== ========

``make signoff`` then printed ``make signoff: PASS`` at 06:54:57 and exited
0, 4 hours and 23 minutes after it started. Its whole run ended SIGNOFF
OPEN, which exits 0, and every project script passed.

The timed shift simulation (``make scan-sim-timed``) came after fec77bc and
is not among that commit's project scripts. On the same layout it fails 15
of the 16 chains with ``scan_in`` changed at the clock pin's edge
(``runs/18_timed_shift.rst``), so ``make signoff`` at later commits fails
on it until review case S5 is closed.

Run times
---------

========================================  ================  =========
part                                      time              minutes
========================================  ================  =========
layout from synthesis to the GDS          02:31 to 02:40    8
timing runs, four modes at 3 corners      02:40 to 03:09    29
checks without the audit                  02:40 to 03:13    33
audits of func and capture                03:10 to 04:21    71
audit of mbist, after capture's           04:18 to 05:23    64
audit of shift, stopped                   03:10 to 06:10    180
whole sign-off run                        02:40 to 06:10    210
project scripts                           06:10 to 06:55     45
========================================  ================  =========

With ``patience = 3`` the length of a whole run is set by shift's audit:
the timing runs and 180 minutes, about three and a half hours, whatever
the other checks do. Memory in use on the machine peaked at about 37 GB
while the timing runs and the landing checks ran side by side, and
sign-off's own process held about 14 GB of it.
