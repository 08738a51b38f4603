Third whole sign-off run
========================

The third whole run, ``signoff run signoff/zincite_itp.toml -j 4 --record``,
judged the layout that commit db487f4 builds (``build/flow/7_eco``, see
``runs/09_stagger_lockup_shift.rst``) in every mode (func, shift, capture,
mbist) at SS, TT and FF, with the configuration and ``signoff/pending`` of
that commit. It started at 12:46 and ended at 16:15 (209 minutes), beside
the own checks on CPUs 0-3 and, later, the landing checks of two clean
clones. Its folder was ``build/signoff/full4``, and with ``--record`` it wrote
``runs/signoff.csv`` (23 figures; that file is sign-off's own output). A
first start of the same run was stopped after 35 minutes, because the shift
constraints of commit 275a15b crashed its timer (commit db487f4 fixed them).

Verdict: SIGNOFF FAIL, 22 checks passed; slack and electrical failed;
clocks, sdc, constrained and exceptions ended in an error, since the audit
of the constraints did not finish within its time-out.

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
bench           PASS    17 of 17
coverage        PASS    99.2% of lines, 98.7% of branches
power           PASS    5 of 5
macros          PASS    11 of 11
ir              PASS    2 of 2
electrical      FAIL    24 of 25: port_buffers
slack           FAIL    93 of 95: the two pending rows had nothing under them
corners         PASS    17 of 17
routing         PASS    5 of 5
rtl             PASS    7 of 7
drc             PASS    3 of 3
mutants         PASS    3 of 3
gatesim         PASS
parasitics      PASS
goals           PASS    2 of 2
clocks          ERROR   the audit of the constraints timed out
sdc             ERROR   the audit of the constraints timed out
constrained     ERROR   the audit of the constraints timed out
exceptions      ERROR   the audit of the constraints timed out
record          N/A     23 figures written, not compared
=============== ======= ==================================================

Failures
--------

- ``electrical``, port_buffers::

      fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[10], scan_in[1]

  Each scan_in fed its lockup latch straight from the pin unless the hold
  repair had put a cell there; fourteen had one. Commit 4d99cfa puts a buffer
  beside every scan_in pin in the ECO stage. The flow built that layout
  (1,207 hold buffers, hold +15.2 ps in every repaired scene, 0 router
  markers), but no whole run has judged it yet.
- ``slack``: every timing item passed, and the two rows of
  ``signoff/pending`` for the lockup latch setup and the shift output hold
  had nothing left under them::

      fail pending/setup/*: nothing fails under the pending row zincite_itp:slack:setup/*: remove the row
      fail pending/output_hold/shift/*: nothing fails under the pending row zincite_itp:slack:output_hold/shift/*: remove the row

  Commit 4d99cfa removed both rows.
- ``clocks``, ``sdc``, ``constrained`` and ``exceptions``::

      error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log

  The four share one audit of the constraints, run for each mode on one
  thread. Func's ended after 62 minutes, and capture's and mbist's near the
  end of the run; shift's wrote its last line at 14:49, 35 minutes after it
  started, among the paths from the lockup latches (``core_clk``) to the
  first flops of the chains (``core_clk_g3``), and had not ended when the
  time-out came. The shift constraints' exceptions name every register and
  every scan flop's D pin, which is the likeliest cost; that was not
  measured. The landing checks' early run of the same constraints fails
  ``constrained`` on ``port_hold`` (783 ports whose hold into the scan flops'
  D pins the shift constraints cut), which ``signoff/pending`` now lists.
- Mutants passed with five survivors named in the notes (``itp_walk_cache``
  line 617, ``itp_clock_mux`` line 19, ``itp_clock_reset`` line 23,
  ``itp_walker_fsm`` line 236, ``itp_walker_pool`` line 823); each needs a
  better test.

Slack
-----

Worst slack from sign-off's reports of this run (ns), leaving out the five
lockup latch inputs in each mode, which borrow time and show exactly 0::

    mode     corner  setup    hold
    func     SS      0.0484   0.0420
    func     TT      0.1934   0.0264
    func     FF      0.2772   0.0179
    capture  SS      0.0433   0.0420
    capture  TT      0.1864   0.0264
    capture  FF      0.2693   0.0161
    shift    SS      0.8822   0.0313
    shift    TT      1.1806   0.0222
    shift    FF      1.3484   0.0161
    mbist    SS      0.0484   0.0420
    mbist    TT      0.1934   0.0264
    mbist    FF      0.2772   0.0179

Static IR at full load, from sign-off's own drop analysis with the bump
points of ``[power]`` and the specification's macro power (estimates)::

    VDD  worst drop 5.77 mV (0.82%), average 1.77 mV
    VSS  worst drop 5.09 mV (0.73%), average 1.91 mV

