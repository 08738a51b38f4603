Repairs run
===========

Three faults of release 1.0 were repaired in one round, and the repaired
design was laid out once. This record gives the tests that fail before the
repair, the whole run on the repaired layout, and the two figures that are
now measured as the requirements define them.

Faults and the tests that show them
-----------------------------------

The repairs are in commit 107a56e, the interface and plan text in c5f901f,
and the testbench of 9cbb085 and 0c8290f checks them. Each check below was
run on the RTL of release 1.0 (commit d1febea's ``rtl/``) with the testbench
of 0c8290f, and failed:

- Queued walk responses under a hit stream (``+test=review``). A request
  misses, then 3,000 requests hit in a row. On the release RTL the walk's
  answer left only when the hits stopped::

      BENCH FAIL response wait: the walk answer was offered 2980 cycles after
      its leaf line arrived, the bound is 48 (at 74517000)

  The port's wait counter ran only while a walk response waited outside the
  queue. It now runs while any response waits and holds ``itlb_req_ready``
  low for one cycle after 32 cycles. On the repaired RTL the answer is
  offered 43 cycles after its leaf line, and the run passes.
- MBIST status after a core reset (``+test=regs_mbist``). An MBIST run ends
  with a fail bit from a read-port fault in macro 3, start is held high, and
  ``core_rst_n`` falls alone. On the release RTL a capture of MBIST_STATUS
  showed done with the fail bits cleared::

      BENCH FAIL MBIST status across a core reset: 1 of 6 captures that show
      done carry other fail bits than the run's 000000001000; capture 0 at
      25423.1 ns, 75.6 ns after the core logic took the reset, shows done
      with fail bits 000000000000 (at 33543000)

  The fail bits now have no reset and change only one cycle before done
  rises.
- Reset assertion without a clocked stage. A zero-delay simulation cannot
  show it, so the check is sign-off's crossing check once the reset pins are
  asynchronous in func and mbist (``set_max_delay`` and ``set_false_path
  -hold`` from the pins) and a ``[[crossing]]`` entry takes them as
  synchronizer inputs. With the release constraints, which time both pins
  against their clocks, the check passed the release netlist (10 of 10). With
  the new constraints and entry it fails the release netlist
  (``make gds`` of d1febea, ``signoff run ... --only crossings``)::

      FAIL  crossings    8 of 11 items passed, 168 s
        fail unlisted/func: 4 crossings with no [[crossing]] entry: core_rst_n
          (asynchronous) to u_clock_reset.u_core_reset_sync.release_stage[1]
          (core_clk), fab_rst_n (asynchronous) to
          u_clock_reset.u_fab_reset_sync.release_stage[1] (fab_clk)
        fail unlisted/mbist: the same four
        fail synchroniser/core_rst_n: core_rst_n, fab_rst_n: matches no
          crossing that an earlier entry has not taken

  The pin reached the asynchronous clear of the second stage, whose output
  was the reset of the synchronous logic. On the repaired netlist, where
  each pin reaches only the D input of its first stage, the check passes
  11 of 11 in the whole run below.

The testbench's reset monitors moved with the new edges. Every ready and
valid must be low from the edge after the third ``core_clk`` edge after the
pin falls, ``l2_flush_req`` may not rise before that edge, and
``ahb_hreadyout`` must be low from the edge after the third ``fab_clk`` edge.

Two fixes came out of the first tries of the round. Sign-off's design check
failed the bench for binding the fault injector into the macro model, so
the model now holds the fault itself, armed from the bench by a package
(0c8290f). The four-state simulation then failed three RTL assertions at the
first two clock edges, where the synchronized reset is still unknown; they
now wait for a known reset, which changes no synthesized logic.

Whole run
---------

The layout inputs are those of commit 1de5d06, whose hold ECO puts a
``BUFx4_ASAP7_75t_R`` at each ``scan_in`` pin, since a ``BUFx2`` drove the
wire to the latches' hold buffers at 0.3325 ns of slew against a limit of
0.32 ns in a first run of this round. The two commits after it change only
the sign-off configuration's patience and the pending list.
``make signoff THREADS=8`` ran once in a clean clone of a024ec1, with no
``build/`` folder at the start, beside the project's locked limits, from
15:45 on 2026-12-22. It rebuilt every stage from synthesis to the GDS, and
``signoff run signoff/zincite_itp.toml -j 8 --record --out
build/signoff/full`` started at 15:58. Its tools ran on CPUs 7 to 14;
a landing check, testbench runs and the project scripts below shared the
machine on CPUs 0 to 6.

The rebuilt netlist ``build/flow/7_eco.v`` has sha256 fbfcfd0e... and
87,184 standard cells.

Verdict, the last line of the run::

    SIGNOFF OPEN zincite_itp (not signed off): 23 passed; open: clocks, sdc,
    constrained, exceptions, goals; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The four audit checks are the 'tool:' rows of ``signoff/pending``; each
ended in ``openroad had not finished after 120 minutes`` from shift's
audit. Goals is open on the row of ``bench_requests_per_cycle`` (0.984
against 1.0). Every other check passed or had nothing to judge, and the run
ended at 20:30:33, 4 hours and 32 minutes after it started. The lock check
compared the locked files and the locked pending list, which the project's
``signoff/pending`` keeps to. The locked list itself is not copied into
``tb/pending``, since sign-off refuses a project with two lists of open
items.

=============== ======= ======== =============================================
check           result  minutes  note
=============== ======= ======== =============================================
goals           OPEN    0.0      3 of 4, rate 0.984 against 1.0 (pending row)
lock            PASS    0.0      3 of 3, locked list compared with ``signoff/pending``
size            PASS    0.9      2 of 2, 72,893 cells after synthesis
structure       PASS    1.5      7 of 7
bench           PASS    1.5      17 of 17
placement       PASS    1.8      4 of 4, die 33,868.5 um2
design          PASS    1.9      14 of 14
crossings       PASS    4.8      11 of 11, reset pins as synchronizer inputs
equiv           PASS    5.9      compared with scan_en = 0
grid            PASS    10.0     7 of 7
coverage        PASS    10.4     3 of 3
lvs             PASS    13.9     macros taken as their LEF pins
rtl             PASS    25.8     6 of 6
macros          PASS    30.8     11 of 11
gatesim         PASS    34.7     24 of 24
power           PASS    35.9     41.59 mW
drc             PASS    39.3     0 violations
ir              PASS    43.3     5.63 mV VDD, 7.98 mV (1.14%) VSS
routing         PASS    45.6     5 of 5, 0 router violations
mutants         PASS    46.3     3 of 3, survivor 4 as before
parasitics      PASS    54.1     3 of 3
electrical      PASS    54.2     25 of 25
slack           PASS    54.3     93 of 93
corners         PASS    54.4     17 of 17
clocks          OPEN    272.4    shift's audit stopped at 120 minutes
sdc             OPEN    272.4    shift's audit stopped at 120 minutes
constrained     OPEN    272.4    shift's audit stopped at 120 minutes
exceptions      OPEN    272.4    shift's audit stopped at 120 minutes
frozen          N/A     0.0      nothing to judge
rebuilt         N/A     0.0      nothing to judge
levels          N/A     0.0      nothing to judge
faults          N/A     0.0      nothing to judge
record          N/A     0.0      31 figures written to ``runs/signoff.csv``
antenna         N/A     1.0      nothing to judge
=============== ======= ======== =============================================

Minutes are ``report.json``'s seconds for each check, counted from the
run's start; the checks overlap.

Slack
-----

Worst slack over every end that sign-off's timing runs list
(``timing/MODE/CORNER/sta.tsv``), leaving out the latch setup rows of the
lockup latch inputs, which borrow time and read 0 (ns)::

    mode     corner  setup    hold
    func     SS      0.0073   0.0411
    func     TT      0.1526   0.0265
    func     FF      0.2197   0.0172
    capture  SS      0.0061   0.0411
    capture  TT      0.1516   0.0265
    capture  FF      0.2201   0.0172
    shift    SS      0.8823   0.0411
    shift    TT      1.1769   0.0265
    shift    FF      1.3386   0.0172
    mbist    SS      0.0073   0.0411
    mbist    TT      0.1526   0.0265
    mbist    FF      0.2197   0.0172

The worst setup in func and mbist at SS is the L2 line register
``u_l2_port.line_q[361]`` from ``l2_rsp_valid`` (7.3 ps), and in capture
the enable of the core clock gate ``u_clock_reset.u_clock_gate.u_icg`` from
``core_rst_n`` (6.1 ps), which test mode takes from the pin past the
bypassed synchronizer. The worst hold is a scan input of ``u_ptlb.ctx_asid[0]`` at FF
(17.2 ps). Against release 1.0 the setup margins at SS fell from 24.8 and
21.3 ps, and the worst hold rose from 14.7 ps.

At the pins of the four prefetch-TLB macros, the worst of func, capture and
mbist (ps)::

    macro            input setup SS  input hold FF  read setup SS
    u_ptlb.u_data0   +142.5          +27.3          +346.4
    u_ptlb.u_data1   +161.0          +25.6          +507.2
    u_ptlb.u_tag0    +152.5          +24.8          +185.9
    u_ptlb.u_tag1    +107.2          +28.4          +464.2

``doc/plan.rst``, section Macro clocks, gives their clock arrivals and hold
buffers.

Constraint audit
----------------

The timing runs of the four modes at three corners ended at about 16:52,
and the audits of func, capture and shift started then; mbist's waited for a
slot. The audits took nearly twice as long as in the release run (58 to
64 minutes there), and with patience 2 each had 120 minutes.

=======  =====================  ==============  =================================
mode     audit                  minutes         census written (``audit.tsv``)
=======  =====================  ==============  =================================
func     16:52 to 18:44:26      112             all, 1,127 setup rows at ports
capture  16:52 to 18:41:31      109             all
mbist    18:41:32 to 20:30:31   109             all, 1,127 setup rows at ports
shift    from 16:52             120, stopped    14 clock pairs, no port rows
=======  =====================  ==============  =================================

Project scripts
---------------

The project scripts of a024ec1 ran on the same layout by ``make`` with the
targets of ``make signoff``'s loop, one after another from 18:44, beside the
last audits (they run on CPUs 0 to 3, the sign-off run's tools on 7 to 14):

=========================== ====================================================== ========
check                       figure                                                 result
=========================== ====================================================== ========
``vt-final``                SLVT 3.59% of 87,184 cells (limit 28%)                 PASS
``check-chains``            24 items of the stitched placement                     PASS
``check-chains-final``      9 scan items of the final layout                       PASS
``scan-sim``                16 chains shift through the final netlist              PASS
``sim-four-state``          12 testbench runs in four-state simulation             PASS
``check-xprop``             13 control outputs known after reset                   PASS
``check-mbist-netlist``     March C- through the TAP, fail bits 0                  PASS
``check-idle-power``        idle 15.506 of 20.817 mW, 74.5% (limit 15%)            FAIL
``check-shift-ir``          2.16 mV VDD, 2.74 mV VSS (limit 16.8 mV)               PASS
``ir-maps``                 full load 5.96 mV VDD, 8.39 mV VSS                     written
``check-stagger``           SS steps 263.7, 270.2, 259.7 ps (250 ps +-10%)         PASS
``check-clock-tree``        skew G0 11.9, G1 11.6, G2 22.1, G3 21.7 ps (30 ps)     PASS
``check-shift-spread``      G0 5.0, G1 7.5, G2 13.8, G3 16.0 ps (limit 200 ps)     PASS
``scan-sim-timed``          16 chains shift at FF, ``scan_in`` at the pin's edge   PASS
``views-check``             every hand-off view loads and holds what it must       PASS
=========================== ====================================================== ========

Every one of them ran as in the table. After sign-off, ``make signoff``'s
own loop ran the same scripts again on the same layout; when this record
was written it had reached ``check-idle-power``, which failed as above
(``make signoff: check-idle-power failed``), and the rest had not ended, so
that pass is not recorded here. ``make signoff`` therefore ends in FAIL on
idle power. The views check rebuilt the hand-off views of this layout and
timed the hand-off netlist, SPEF and SDC at SS with a worst setup of 0.3 ps
in func, capture and mbist and a worst hold of 41.5 ps, on the views' own
extraction.

The clock tree check reads the core clock at the scan flops in func at SS
327.5 to 353.7 ps after the pin, with group means of 338.8, 342.0, 347.0 and
335.5 ps, and a utilization of 56.5% (limit 70%). The stagger steps at TT
and FF are 183.5, 187.5, 180.6 and 140.2, 142.7, 138.3 ps.

Idle power is the one project script that fails. Its window is again the
1,000 cycles from the cycle after the last request of the load window, as
the requirement defines idle. The delta walks queued during the load run
through the whole window: the L2 sees 108 reads in it, and its last read
comes about 1,280 cycles after the last request (``drain_cycles`` 1,380 in
``make sim``, 1,324 to 1,421 over seeds 1 to 5). Over that drain the
standard cells draw 15.506 mW at TT, 74.5% of the load window's 20.817 mW.
It stands in ``signoff/pending`` as ``own:idle_power``.

IR
--

============================== ======= ============ ============ ============ ============
workload and analysis          power   VDD, 1.0x    VSS, 1.0x    VDD, 1.25x   VSS, 1.25x
                               (mW)    (mV)         (mV)         (mV)         (mV)
============================== ======= ============ ============ ============ ============
full load, sign-off            41.59   5.63 (0.80%) 7.98 (1.14%) 7.04 (1.01%) 9.98 (1.43%)
full load, ``make ir-maps``    48.82   5.96 (0.85%) 8.39 (1.20%) 7.45 (1.06%) 10.49 (1.50%)
shift, ``make check-shift-ir`` 19.51   2.16 (0.31%) 2.74 (0.39%) 2.70 (0.39%) 3.43 (0.49%)
============================== ======= ============ ============ ============ ============

The limit is 3% of 0.7 V (21.0 mV) at 1.25 times, 2.4% (16.8 mV) at 1.0
times. ``make ir-maps`` takes the load window's standard-cell power
(20.817 mW) and 28.0 mW of macros; shift takes 15.906 mW and 0.3 mW a
macro. The worst VSS node by sign-off is at the clock buffer
``clkbuf_3_0_0__015780_``. ``doc/ir_load.png`` and ``doc/ir_shift.png`` are
drawn from this run's voltages with ``scripts/ir_map.py`` as in
``runs/20_release.rst``, with the titles naming 48.82 and 19.51 mW, and
``doc/layout.png`` is ``make picture``'s ``build/flow/7_eco.png`` of this
layout.

The repaired RTL synthesizes to 72,893 cells, against 72,368 in the release
run, and the floorplan's 53% start utilization gives a die 0.054 um wider,
150.768 x 224.640 um (33,868.5 um2, inside the goal of 33,800 to 33,900).
The grid's M9 straps move east with it, and ``make bump-feeds`` writes the
feed points at x = ...745 um, while ``signoff/zincite_itp.toml`` still
lists them at ...691 um. Each listed point is 0.054 um off its strap's
centre, on a 2 um strap, so the IR figures of this run take their sources
on the same straps; the list was not rewritten in this round.

Workload
--------

Sign-off's own run of the testbench (``bench/run.test=workload.log``) gave
``requests_per_cycle`` 0.984, ``requests_per_cycle_plain`` 0.983,
``requests_per_cycle_paced`` 1.000, 136 demand, 32 lookahead and 45 delta
walks, 135 merges, ``drain_cycles`` 1,322 and ``idle_l2_reads`` 109.
``make sim`` at a024ec1 gives 0.986, 0.989 and 1.000, with 137, 32 and 47
walks, 136 merges and a drain of 1,380 cycles; the two builds of the
testbench draw different random streams. The unpaced rate misses the goal
of 1.0 and stands in ``signoff/pending`` with its cause.
