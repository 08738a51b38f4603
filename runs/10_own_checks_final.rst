Own checks on the final layout
==============================

The project's own checks (``runs/05_own_checks.rst`` describes each, its
method and its bad input) ran again on the layout that commit db487f4 builds
(``build/flow/7_eco``, ``runs/09_stagger_lockup_shift.rst``), on CPUs 0-3
beside the whole sign-off run, with ``make own-checks``, ``make scan-sim``,
``make check-chains`` and ``make stage-reports``. Parasitics are the
project's own extraction of the routed DEF (``build/checks/7_eco.spef``).

.. list-table::
   :header-rows: 1
   :widths: 24 36 22 18

   * - check
     - measure
     - result
     - limit
   * - ``check-idle-power``
     - idle over full-load standard-cell power, TT
     - 7.3% (1.221 of 16.827 mW), pass
     - 15%
   * - ``check-shift-ir``
     - worst static drop in shift, VDD and VSS
     - 2.74 and 2.19 mV, pass
     - 16.8 mV
   * - ``ir-maps``
     - worst static drop at full load, VDD and VSS
     - 6.49 and 5.81 mV (0.93%, 0.83%)
     - 16.8 mV
   * - ``check-stagger``
     - steps between group mux outputs at SS
     - 236.2, 261.0, 246.4 ps, pass
     - 250 ps within 10%
   * - ``check-clock-tree``
     - utilization; skew inside each group at SS
     - 56.3%; 8.0, 35.7, 33.5, 15.1 ps, fails
     - 70%; 30 ps
   * - ``check-xprop``
     - control outputs known after reset, first transfers
     - 13 outputs watched, 0 failures
     -
   * - ``check-mbist-netlist``
     - March C- through the TAP on the scan-inserted netlist, 12 fail bits
     - all 0, pass
     - all 0
   * - ``scan-sim``
     - a pattern flushed through every chain of the netlist
     - 16 chains, 0 failed
     -
   * - ``check-chains``
     - floorplan, scan order, chain balance and lockup latches
     - 23 passed, 0 failed
     -
   * - ``vt``
     - SLVT share of cells
     - 8.2% after synthesis, 2.1% after the ECO
     - 28%

Stagger steps at all corners (late rising arrival at the group mux outputs,
no derate)::

    SS  rise   118.5  354.7  615.7  862.1  steps 236.2 261.0 246.4
    TT  rise    83.8  250.4  431.5  603.8  steps 166.6 181.1 172.3
    FF  rise    63.7  193.7  331.5  464.4  steps 130.0 137.8 132.9

The stagger check now judges the SS steps against 250 ps within 10% and
reports TT and FF; before, it compared every corner with the first design's
Liberty estimates within 25%. Its bad input, group 2's mux held on the
undelayed clock (``tests/cases/stagger_select_stuck.tcl``), still fails
(``make check-stagger-case``)::

    stagger: FAIL SS step G1 to G2 is -252.6 ps, plan 250 ps
    stagger: FAIL SS step G2 to G3 is 760.0 ps, plan 250 ps

Flow figures of the stages in func mode (``make stage-reports``, the flow's
extraction written and read back for both corners)::

    stage 5_2_cts, constraints func, wires placement estimate
    standard cells 81694, area 12173.5 um2
    slow setup: worst slack 12.9 ps, total negative 0.0 ps, 0 failing ends
    slow hold: worst slack 21.9 ps, total negative 0.0 ps, 0 failing ends
    fast setup: worst slack 215.7 ps, total negative 0.0 ps, 0 failing ends
    fast hold: worst slack 9.1 ps, total negative 0.0 ps, 0 failing ends

    stage 6_final, constraints func, wires extracted
    standard cells 82551, area 12381.2 um2
    slow setup: worst slack 34.0 ps, total negative 0.0 ps, 0 failing ends
    slow hold: worst slack 28.9 ps, total negative 0.0 ps, 0 failing ends
    fast setup: worst slack 231.2 ps, total negative 0.0 ps, 0 failing ends
    fast hold: worst slack 10.2 ps, total negative 0.0 ps, 0 failing ends

    stage 7_eco, constraints func, wires extracted
    standard cells 83770, area 12473.2 um2
    slow setup: worst slack 24.4 ps, total negative 0.0 ps, 0 failing ends
    slow hold: worst slack 42.0 ps, total negative 0.0 ps, 0 failing ends
    fast setup: worst slack 231.2 ps, total negative 0.0 ps, 0 failing ends
    fast hold: worst slack 17.8 ps, total negative 0.0 ps, 0 failing ends

Utilization, clock skew and insertion delay
-------------------------------------------

``make check-clock-tree`` (``scripts/clock_tree.tcl``, commit 259f1d0) reads the layout in func mode at SS and takes each scan flop's
group from the chain file. The 370 fabric flops, which shift with G3 but run
on ``fab_clk`` in this mode, are left out::

    clock_tree: utilization 56.3% of 32253.5 um2 (cells 12473.2 um2, macros 5698.2 um2), limit 70%
    clock_tree: group flops  min     mean    max     skew
    clock_tree: G0     1999   354.8   360.3   362.8     8.0
    clock_tree: G1     3820   348.3   353.3   383.9    35.7
    clock_tree: FAIL group G1 skew 35.7 ps over 30 ps
    clock_tree: G2     4791   347.0   360.9   380.4    33.5
    clock_tree: FAIL group G2 skew 33.5 ps over 30 ps
    clock_tree: G3     3971   340.1   346.1   355.2    15.1
    clock_tree: FAIL 2 figures over their limits

The check fails: the skew inside G1 and G2, the spread of the flops' clock
arrival, is 35.7 and 33.5 ps against the 30 ps that the plan's timing budget
allows. The latest flop of G1 is an SRAM wrapper's test register
(``u_ptlb.u_data0.test_wbit``), the latest of G2 ``u_walk_cache.s2_tag[10]``. Sign-off's slack check times the real
arrivals, so the miss costs margin that the budget did not reserve, not a
failing path; it is listed as open. Insertion delay is 340 to 384 ps at SS.
With 100 fF more on the leaf net of a group 0 flop
(``tests/cases/clock_tree_slow_leaf.tcl``, ``make check-clock-tree-case``)
the check fails group 0 as well::

    clock_tree: FAIL group G0 skew 51.0 ps over 30 ps

Pictures: ``doc/layout.png`` (the routed layout), ``doc/ir_load.png`` and
``doc/ir_shift.png`` (the static IR maps of the two workloads), all of this
layout.

Not run again: the bad inputs of the idle power, shift IR, xprop and MBIST
checks, whose scripts did not change since ``runs/05_own_checks.rst`` saw
each fail.
