Own checks on the routed layout
===============================

These checks measure what sign-off leaves to the project: idle against
full-load power, static IR in shift, the stagger steps, a four-state reset
simulation and MBIST through the TAP, all on the final netlist and layout.
They run from ``flow/checks.mk`` (``make own-checks``, and
``make own-checks-cases`` for the bad inputs) on CPUs 0-3. The layout is
``7_eco`` by default, and ``CHECK_STAGE=6_final`` takes the routed layout
before the hold ECO. Parasitics come from our own extraction of the stage's
DEF with the platform's extraction rules (``build/checks/STAGE.spef``).

We first ran everything on ``6_final``, while the ECO was still running, and
then the checks on ``7_eco``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - check
     - measure
     - 6_final
     - 7_eco
     - limit
   * - ``check-idle-power``
     - idle over full-load standard-cell power, TT
     - 7.9% pass, 79% annotated
     - 7.7% pass
     - 15%
   * - ``check-shift-ir``
     - worst static drop in shift, VDD and VSS
     - 2.84, 2.24 mV pass
     - 2.08, 2.41 mV pass
     - 16.8 mV
   * - ``check-stagger``
     - steps between group mux outputs at SS
     - 175, 241, 235 ps fail
     - 172, 237, 234 ps fail
     - plan estimate within 25%
   * - ``check-xprop``
     - control outputs known after reset, first transfers
     - pass
     - pass
     -
   * - ``check-mbist-netlist``
     - March C- through the TAP, 12 fail bits
     - pass
     - pass
     - all 0

Idle against full load
----------------------

The testbench's ``+test=workload`` runs on the netlist in the simulator's
four-state mode and passes. Its FIGURE lines give the windows, and two more
runs of the same workload write a SAIF of the design from the start of each
window and end at its close::

    workload activity: load 2504 to 4728 ns, idle 5111 to 6223 ns

OpenROAD then reads the layout at TT with the extracted parasitics and
``constraints/func.sdc``, annotates each window and reports power. Macros
are left out, and their Liberty copies carry no power anyway. On
``7_eco``::

    idle_power: load.saif annotates 100.0% of the pins
    idle_power: idle.saif annotates 100.0% of the pins
    idle_power: standard cells at TT, full load 16.235 mW, idle 1.245 mW, idle/full 7.7% (limit 15%)

The simulator writes flat instance names with escaped dots (``u_regs\.x``),
which the timer does not find. The first run on ``6_final`` annotated only
79% of the pins, and every cell that carries an RTL name was missing,
flops and clock gates included. ``scripts/saif_names.py`` now drops those
escapes and keeps the escaped brackets that the DEF has, and each power
script fails below 95% annotation.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - TT
     - full load (mW)
     - idle (mW)
     - idle/full
   * - 6_final, 79% of pins annotated
     - 16.807
     - 1.335
     - 7.9%
   * - 7_eco, 100% of pins annotated
     - 16.235
     - 1.245
     - 7.7%

The bad input ties the enables of the eight unit clock gates high
(``tests/cases/idle_gates_open.txt``), so that the idle window clocks every
flop. The workload still passes, and on ``7_eco`` the check fails::

    idle_power: standard cells at TT, full load 23.460 mW, idle 22.179 mW, idle/full 94.5% (limit 15%)
    idle_power: FAIL idle power is 94.5% of full load

Without its unit gates the block's idle power would thus be 18 times the
gated figure, so the limit rests on those gates alone.

Static IR in shift
------------------

``scripts/shift_activity_tb.sv`` holds ``test_mode`` and ``scan_en`` high,
runs the core clock at 4 ns and shifts a random bit into every chain each
cycle, 1 ns after the undelayed edge. The SAIF covers 250 cycles once the
chains are full (from 4,000 ns, beyond the 952 flops of the longest
chain). Each SRAM counts 0.3 mW, and each rail is fed at the bump points of
the ``[power]`` section only. The kit's RC table stops at M7, so M8 and M9
take the resistance of the platform's extraction rules at their drawn
width (8.4 and 8.9 ohm/um). On ``7_eco``::

    shift_ir: shift standard cells 15.778 mW at TT
    shift_ir: shift VDD worst static drop 2.08 mV (0.30% of 0.7 V) over 542569 nodes
    shift_ir: shift VSS worst static drop 2.41 mV (0.34% of 0.7 V) over 542569 nodes

Shift draws about as much standard-cell power as full load, as the plan
expected, and the drop stays well inside 16.8 mV. The maps of both
workloads are ``build/checks/ir_shift_7_eco.png`` and
``build/checks/ir_load_7_eco.png``, each titled with the stage and the make
rule that drew it. The full-load map is drawn at the testbench's full-load
activity with the ``[power]`` section's macro figures, and its drop is
sign-off's to judge.

The bad input feeds each rail at one bump point
(``tests/cases/ir_one_bump.toml``), and the check fails::

    shift_ir: shift VDD worst static drop 33.66 mV (4.81% of 0.7 V) over 547546 nodes
    shift_ir: shift VSS worst static drop 26.00 mV (3.71% of 0.7 V) over 547546 nodes
    shift_ir: FAIL static drop in shift above 16.8 mV

Stagger steps
-------------

``scripts/stagger.tcl`` propagates ``core_clk`` at 4 ns with ``test_mode``
and ``scan_en`` at 1 and reports the late arrival at each
``u_clock_reset.u_group_muxN.u_mux/Y`` at SS, TT and FF without derate. It
does not read ``constraints/shift.sdc``, whose group clocks carry latency settings
that would move these arrivals. On ``7_eco`` (ps)::

    SS  rise   167.0  338.6  575.9  809.5  steps 171.6 237.3 233.6
    TT  rise   121.4  240.0  405.8  568.8  steps 118.6 165.8 163.0
    FF  rise    94.3  186.1  314.8  440.4  steps  91.8 128.7 125.6
    stagger: FAIL 3 steps off the estimate by more than 25%

The steps from G1 to G2 and G2 to G3 lie within 8% of the plan's estimates.
The first step is about 32% short at every corner, on ``6_final`` too (175,
121 and 94 ps). The clock tree builder split the undelayed clock net, and
the delay line and group 0's mux hang on different leaves of it
(``clkbuf_leaf_1`` drives the first delay cell, ``clkbuf_leaf_4`` drives
``u_group_mux0.u_mux/B1``). On ``6_final`` the delayed mux inputs of groups
0 to 3 arrived at 125, 309, 549 and 784 ps at SS. The second and third
segments measure 240 and 235 ps between them, the first only 184 ps, so
group 0's leaf lags the first delay cell's leaf by about 55 ps and group 0
clocks late. The fix belongs to the layout flow: the delay line input and
``u_group_mux0`` B1 must share one net, kept out of the tree. The check
stays failing until then. A short first step takes hold margin from the
crossings from G1 to G0, which sign-off's shift timing judges.

The bad input holds group 2's mux on the undelayed clock
(``tests/cases/stagger_select_stuck.tcl``), and the check fails on steps of
-251 ps and 728 ps at SS.

Four-state reset simulation
---------------------------

``scripts/xprop_tb.sv`` starts the netlist from unknown flops with every
clock running, asserts all three resets, releases them together and offers
an ITLB request, an AHB read of ID and an IDCODE scan from the first cycle
after the release. No request comes in otherwise. Thirteen control outputs
are sampled between core edges from the release on. On ``7_eco``::

    xprop: first ITLB request taken 7 cycles after the release
    xprop: first AHB read of ID gave 21717001
    xprop: its walk reads the L2 after 14 cycles
    xprop: IDCODE 01717001
    xprop: 13 control outputs watched, 0 failures

The 7 cycles are the L2 flush handshake and the synchronizer. The bad input
feeds the flop behind ``ahb_hresp`` with its own value, as a cut reset
would (``tests/cases/xprop_reset_cut.txt``), and the run fails with
``ahb_hresp is x after reset``.

MBIST through the TAP
---------------------

``scripts/mbist_tap_tb.sv`` reads IDCODE, sets start in MBIST_CTRL (0100),
polls MBIST_STATUS (0101) until done and checks all 12 fail bits, on the
scan-inserted netlist of ``7_eco`` with the SRAM models of ``models/``::

    mbist: IDCODE 01717001
    mbist: done at 6583100, fail bits 000000000000 (macro 11 to 0)

With ``tests/cases/fakeram_256x64_stuck_bit.sv``, whose bit 17 of word 0x5a
reads 1, macros 0 to 3 fail and the 128x64 macros pass.

Not run or not checked
----------------------

- The IR figures rest on the typical-only SRAM views and on fixed macro
  power, so they are estimates. The voltage source size is 1 um at each
  bump point.
- Standard-cell power is at TT only. The workload runs on functional cell
  models without delays, so glitches are not counted.
- The shift workload ties every functional input low and holds the TAP in
  reset. The stagger is measured by static timing only, since the netlist
  simulations run without delays.
- The cases of ``check-shift-ir``, ``check-stagger``, ``check-xprop`` and
  ``check-mbist-netlist`` ran on ``6_final``. The flow rewrote ``6_final``
  during our runs, so the one-bump case read a newer DEF than its
  parasitics (547,546 nodes against 555,181), which does not change its
  verdict. The ``6_final`` figures above come from the earlier layout.
- The idle case ran on ``7_eco``. ``make own-checks-cases`` was not run as
  one job; each case rule ran on its own.
