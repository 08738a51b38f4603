Cost of the constraint audit
============================

The fourth whole run (``runs/13_whole_signoff.rst``) left clocks, sdc,
constrained and exceptions without a verdict: sign-off's audit of the
constraints finished in func after 140 minutes, and shift's had written 19
of its 49 clock pairs after 143 minutes. This record measures where the
audit's time goes, runs the audits of func, capture and mbist to a verdict,
and states why shift's cannot finish.

How the audit spends its time
-----------------------------

The audit runs once a mode, at the first corner (SS), in one thread. After
reading the layout, the parasitics and the constraints, it times the whole
design once, and then makes one path search after another:

- all ends between each ordered pair of the mode's clocks, before the
  exceptions and again after them (9 pairs in func, 49 in shift);
- the ends from each clock's registers back to the same clock, for setup and
  hold;
- the worst setup and hold path from each input port and to each output
  port, one port at a time, before the exceptions and again after them (891
  inputs and 321 outputs);
- the ends that each exception covers.

A search from an input port costs nearly as much as timing the design again,
while a search to an output port reads arrivals that exist. So the audit
takes about 2 x 891 input searches, whatever the mode.

``make query-cost`` (``scripts/query_cost.tcl``) measures each kind of
search in a session set up as sign-off's (the routed layout of 296ed68 at
SS with the project's extraction, the sequential libraries of the whole run,
clocks propagated, on-chip variation, one thread), first with clock
reconvergence pessimism removal (CRPR) on, as sign-off times, and then with
it off. It ran at low priority with the audits below and two other timing
sessions beside it, so absolute times are about twice those of an idle
machine; the ratios hold. From ``build/checks/7_eco/query_cost/*.log``:

=============================== ========= ========= =========
step (s)                        func      capture   shift
=============================== ========= ========= =========
read the constraints            488.1     516.3     1723.9
time the design, CRPR on        297.9     287.7     1580.4
core clock pair, CRPR on        36.9      40.0      31.6
from l2_rsp_data[5], CRPR on    6.5       4.7       49.1
from ahb_haddr[4], CRPR on      7.3       6.0       40.5
to itlb_rsp_ppn[3], CRPR on     0.0       0.0       0.0
time the design, CRPR off       19.5      15.5      10.4
core clock pair, CRPR off       2.3       1.9       0.5
from l2_rsp_data[5], CRPR off   0.4       0.4       0.8
from ahb_haddr[4], CRPR off     0.5       0.4       0.8
=============================== ========= ========= =========

(The pair is core_clk to itself in func and capture, and group 0's clock,
core_clk_g0, to itself in shift.)

Findings:

- CRPR takes over 90% of every search. With it on, the timer keeps, at each
  point of the logic, a separate arrival for each launching clock path whose
  pessimism credit could still change the result, and the credit it must
  allow for is the early-to-late spread of the launch clock's whole path.
- Capture and shift use the same netlist, the same test_mode and the same
  tree; they differ in the stagger muxes, which in shift take the delay
  line's taps. Every register's clock path then holds up to twelve more
  delay cells, about 750 ps at SS. With early and late derates of 5%, the
  spread that CRPR must allow for is about a tenth of the clock's latency:
  about 35 ps at func's 350 ps, and up to about 107 ps at the 1,068 ps of
  group 3 in shift (``make check-shift-spread``). Each point of the logic
  then keeps several times as many arrivals. Each search from an input port in
  shift costs 7 to 10 times the same search in capture, and timing the
  whole design 5.5 times.
- Reading shift's constraints took 17 to 29 minutes in these sessions (17
  in ``make check-shift-spread``), most of it in ``at_mean_arrival``, which
  reads the clock latency of every register at each call; shift calls it once
  for each of its four group clocks.

Estimate for a whole audit: run 13's func audit took 140 minutes for its
2 x 891 input searches, or 4.7 s a search beside the rest of a whole run.
At 7 to 10 times that, shift's audit would take 16 to 23 hours in a whole
run; even at half those times, on an idle machine, it would take about 11
hours. (A diagnostic timing session on the idle machine, not kept in the
project, measured 20 to 23 s for such searches in shift, which agrees.)

The audits of func, capture and mbist
-------------------------------------

To give those three modes a verdict, one run audited them alone, from a
configuration that differs from ``signoff/zincite_itp.toml`` only in leaving
out the shift mode and in patience 12 (kept in the uncommitted
``build/diag/fcm.toml``)::

    signoff run build/diag/fcm.toml --only clocks,sdc,constrained,exceptions -j 8 --out build/signoff/aud_fcm

With ``-j 8`` the run timed the three modes at three corners in 20 minutes
(23:38 to 23:58) and then started all three audits at once, where ``-j 4`` had
run two at a time.

The audits of func, capture and mbist spent their first 77 minutes on the
census before the exceptions (23:58 to about 01:15). At 02:06 the census
after the exceptions had written 1,716 lines in func, 1,885 in capture and
1,785 in mbist. The machine was then restarted at 02:19, which stopped the
run, so it gave no verdict and wrote no report. With three at once and the
query-cost sessions beside them, each audit had run 128 minutes by 02:06
without finishing. The
whole run of ``runs/17_make_signoff.rst``, from ``make signoff`` on a clean
checkout, then audited func, capture and mbist to the end in 64 to 71
minutes each, three at a time at most.

Shift
-----

No configuration of sign-off's audit finishes shift within a run of
practical length: at the measured cost it needs about 11 hours alone, and
a whole run with it would take longer still. Sign-off stops each tool after 60
minutes times ``patience``, so a longer allowance only makes the whole run
longer. Each of the three ways
tried leaves the cost where it is:

1. The hold cut from every register to about 15,000 scan-flop D pins became a
   shift-mode disable of the scan flops' D check arcs (commit af81957),
   which took the early audit of shift from 16.2 to 6.4 minutes but not the
   routed one, whose cost is in the port searches.
2. Fewer clocks: a variant of the shift constraints without the four group
   clocks (every functional port on core_clk) still took 15 to 18 s a search
   in a diagnostic timing session on the idle machine, not kept in the
   project, since the group clocks are not what widens the
   CRPR spread; it would also break the port budgets against their own
   group's mean.
3. More patience: 3 (180 minutes) covers func, capture and mbist; shift would
   need 12 alone and 16 to 23 beside the rest of a whole run, which would
   then take more than 11 hours.

The cost follows from the stagger itself (the delay line in every shift
clock path), the 5% derates that sign-off requires, and CRPR, which
sign-off keeps on; none of them is the project's to change for the audit's
sake. The four checks therefore stay in ``signoff/pending`` with a reason
that starts with 'tool:', and these stand in for shift's audit:

- the early run (``make early``, sign-off's own audit on the stitched
  placement with ideal clocks) judges sdc, constrained and exceptions of the
  shift constraints and passes them at every landing;
- ``make check-shift-spread`` (``scripts/shift_spread.tcl``) holds every
  edge-triggered register in shift to within 5% of its clock's period, or
  30 ps, of that clock's mean arrival, on the routed layout at SS: the bound
  that sign-off's clocks check sets on registers at ports, applied to all of
  them. Its case, a 1,000 fF load on a group 0 clock leaf
  (``make check-shift-spread-case``), fails it at 432.7 ps. On the layout
  of 296ed68 it passes::

      shift_spread: clock          registers  mean (ps)  furthest (ps)  limit (ps)
      shift_spread: core_clk_g0         1999      276.2            4.0       200.0
      shift_spread: core_clk_g1         3820      558.7            8.5       200.0
      shift_spread: core_clk_g2         4791      816.7            4.5       200.0
      shift_spread: core_clk_g3         4345     1068.2           10.0       200.0
      shift_spread: tck                   49      152.1            2.4      2000.0
      shift_spread: PASS

  The fabric registers, which shift on group 3 through the fabric clock
  mux, are among G3's 4,345. The twelve SRAM macros are reached by no clock
  in shift, since their wrappers stop the macro clocks, and are listed
  apart.
- ``make check-clock-tree`` and ``make check-stagger`` hold the skew inside
  each stagger group and the steps between groups.

What they leave unjudged in shift: whether every exception still matches a
path and every end is constrained on the routed netlist with its hold
buffers and clock tree, which only the early run judges, before the tree.
