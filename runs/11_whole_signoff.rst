Third whole sign-off run
========================

The third whole run, ``signoff run signoff/zincite_itp.toml -j 4 --record``,
judged the layout that commit db487f4 builds (``build/flow/7_eco``, see
``runs/09_stagger_lockup_shift.rst``) in every mode (func, shift, capture,
mbist) at SS, TT and FF, with the configuration and ``signoff/pending`` of
that commit. It started at 12:46 and had not ended at 15:15, when this record was
written; it ran beside the own checks on CPUs 0-3
and, later, the landing checks of a clean clone. Its folder was
``build/signoff/full4``. A first start of the same run was stopped after 35
minutes, because the shift constraints of commit 275a15b crashed its timer
(commit db487f4 fixed them).

Verdict: none yet. Every check that judges the layout's timing, power, IR,
DRC, LVS, equivalence, bench, coverage and mutants had finished; the audits
of the constraints (``constrained``, ``exceptions``, ``clocks``, ``sdc``)
were still running, one mode at a time on a single thread each (func took
62 minutes; shift had run 61 minutes without reaching its ports), and
``gatesim``, ``parasitics``, ``goals`` and ``record`` had not reported. With
the run still going, ``runs/signoff.csv`` has not been written.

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
clocks          --      not finished
sdc             --      not finished
constrained     --      not finished
exceptions      --      not finished
gatesim         --      not finished
parasitics      --      not finished
goals           --      not finished
record          --      not finished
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
- ``constrained`` (not finished in this run): the landing checks' early run
  of the same constraints fails ``port_hold`` on 783 ports, whose hold into
  the scan flops' D pins the shift constraints cut. Commit 4d99cfa lists it
  in ``signoff/pending`` with the reason and the figures of the alternative
  (5,036 hold buffers that still left -116 ps at SS). This run's own
  ``constrained`` check had not reported.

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

