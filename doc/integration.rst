Zincite-ITP integration notes
=============================

``zincite_itp`` is a flat ASAP7 hard block with 12 SRAM macros and 87,184
standard cells after the hold ECO. Its die is 150.768 x 224.640 um, with the
core 2.16 um inside each edge, and its core clock runs at 900 MHz. The
behaviour at the ports is given in the Zincite-ITP interface, and the budgets
and margins are derived in the Zincite-ITP specification. Measured figures
come from the layout that commit a024ec1 builds, judged in the run record
Repairs run, unless a figure names another record.

Clocks
------

Each clock is created on its port in every mode, and the three are
asynchronous to each other. Every crossing between them is synchronized inside
the block, and the chip therefore needs no phase or frequency relation.

============ ============================================= ======================================
clock        period                                        driven by
============ ============================================= ======================================
``core_clk`` 1.111 ns (900 MHz), 4.0 ns (250 MHz) in shift the core clock, and the tester in shift
``fab_clk``  2.0 ns (500 MHz)                              the AHB-Lite fabric
``tck``      40 ns (25 MHz)                                the chip's IEEE 1149.1 test access
============ ============================================= ======================================

The constraints take a setup uncertainty of 3% of each period, a hold
uncertainty of 8 ps and 5% OCV early and late on cells and nets at every
corner. In functional mode the core clock reaches the scan flops 327.5 to
353.7 ps after its pin at SS, with group means of 335.5 to 347.0 ps (run
record Repairs run, section Project scripts). The chip's timing must take that arrival, not
the pin, as the block's clock edge, because the port budgets below count from
it.

========== ============= =========== ========== ======================= ================
mode       ``test_mode`` ``scan_en`` core clock group clocks            fabric flops on
========== ============= =========== ========== ======================= ================
func       0             0           1.111 ns   undelayed               ``fab_clk``
shift      1             1           4.0 ns     delay line taps         ``clk_g[3]``
capture    1             0           1.111 ns   undelayed               ``clk_g[3]``
mbist      0             0           1.111 ns   undelayed               ``fab_clk``
========== ============= =========== ========== ======================= ================

Stagger in shift
~~~~~~~~~~~~~~~~

The registers fall into four stagger groups by unit. G0 is the walker pool, G1
the prefetch TLB, G2 the walk cache and the L2 port, and G3 the scanner, the
delta engine, the registers, MBIST and the clock and reset logic, with the
370 fabric flops in test mode. A delay line of three segments, each of four
``HB4xp67_ASAP7_75t_L``, gives four taps of the core clock. One group mux per
group selects its tap while ``test_mode`` and ``scan_en`` are both high, and
the undelayed clock otherwise. G0 passes through a mux as well, which gives
all four groups the same cell delay. The arrivals below are the late rising
edges at the mux outputs without derate (``make check-stagger``, run record
Repairs run). The check fails a step at SS more than 10%
away from 250 ps.

====== ======== ======== ======== ======== ===================
corner G0 (ps)  G1 (ps)  G2 (ps)  G3 (ps)  steps (ps)
====== ======== ======== ======== ======== ===================
SS     116.6    380.3    650.5    910.2    263.7, 270.2, 259.7
TT     85.4     268.9    456.4    637.0    183.5, 187.5, 180.6
FF     67.2     207.4    350.1    488.4    140.2, 142.7, 138.3
====== ======== ======== ======== ======== ===================

The group muxes and the fabric clock mux are plain AND-OR cells without glitch
protection. ``scan_en`` must therefore change only while ``core_clk`` is
stopped low, and ``test_mode`` only while every clock is stopped.

Scan timing for the tester
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has 16 chains of 934 to 935 flops, ``scan_in[i]`` to
``scan_out[i]``. Each chain runs from G3 to G0 and starts with a lockup latch
(``scan_lockup_i``, a ``DLLx1_ASAP7_75t_L``) that is transparent while the
undelayed ``core_clk`` is low. The tester shifts at 250 MHz (4 ns) and
launches ``scan_in`` from the rising edge of the undelayed clock. A new bit
passes the latch at the falling edge 2 ns later, after the first G3 flop has
taken the previous bit.

The shift constraints give ``scan_in`` and ``scan_out`` 2.0 ns of the 4.0 ns
period, counted from the clock pin of ``scan_lockup_0``, and count the
earliest change of ``scan_in`` (a minimum of 0) from the ``core_clk`` edge at
the block's pin. The chip may therefore change ``scan_in`` at that edge: the
hold repair delays each ``scan_in`` so that the new bit reaches its latch
after the latch has closed, and the timed shift simulation at FF with
``scan_in`` changed at the pin's edge passes every chain (run record Timed
shift simulation at FF). A ``scan_in`` that changes before the block's
``core_clk`` edge is not allowed.
The sixteen latches hang on one buffer at the top of the clock tree, and their
clocks arrive 84 to 100 ps after the pin at SS and within 16 ps of each other
(run record Stagger root, lockup latch clock and shift-mode repair). Each
``scan_out`` is launched by the last G0 flop of its chain. Every flop passes
its bit on from QN, so a chain of odd length inverts, and the chain definition
file gives each chain's polarity.

Capture runs at 1.111 ns with every group on the undelayed clock. In test
mode the core and fabric reset synchronizers pass their pins straight through,
so the patterns control ``core_rst_n`` and ``fab_rst_n``. The TAP and the SRAM
macros are not on the chains. In shift the SRAM wrappers stop the macro
clocks, and the macros are tested by March C- through the TAP. The zero-delay
shift simulation of the final netlist flushes all 16 chains (``make
scan-sim``). The timed shift simulation (``make scan-sim-timed``) shifts a
random pattern through all 16 chains with the layout's delays at FF, with
``scan_in`` changed at the ``core_clk`` edge at the pin, and every chain
passes (run record Repairs run). SS and TT are not simulated with
delays.

Resets
------

Each domain has an active-low reset pin that may fall and rise at any time.
``core_rst_n`` and ``fab_rst_n`` must stay low for at least two periods of
their clock, since their synchronizers sample them on its edges, and a shorter
pulse may be ignored. Behind
the core and fabric synchronizers the scan flops reset synchronously, because
the kit's scan flops have no reset pin, so both the assertion and the release
of ``core_rst_n`` and ``fab_rst_n`` pass two synchronizer stages clocked in
their domain. The core and fabric clocks must therefore run while their resets
are held. The TAP's registers have asynchronous reset pins, so ``trst_n`` is
asserted asynchronously and released through two stages on ``tck``. In the
functional modes the constraints give ``core_rst_n`` and ``fab_rst_n`` no hold
check and bound their paths to the first synchronizer stage by one period of
its clock. Any one domain can be reset while the others run, and
the interface, section Resets, gives what each reset does at every port.

============== ================================= ================== =====================
reset          synchronizer clock                in test mode       resets
============== ================================= ================== =====================
``core_rst_n`` ``clk_g[3]``                      taken from the pin core domain, MBIST
``fab_rst_n``  ``fab_clk``, ``clk_g[3]`` in test taken from the pin AHB-Lite registers
``trst_n``     ``tck``                           synchronized       TAP, asynchronously
============== ================================= ================== =====================

Every core-domain ready and valid falls at the third ``core_clk`` edge after
``core_rst_n`` falls (the fourth when the pin falls inside the first edge's
setup and hold window), and the ports stay closed until the L2 flush handshake
has ended. A fabric reset holds ``ahb_hreadyout`` low from the third
``fab_clk`` edge after ``fab_rst_n`` falls until the third edge after it
rises, which departs from the AHB-Lite convention of a high HREADYOUT in
reset.

L2 flush handshake
~~~~~~~~~~~~~~~~~~

The L2 keeps running through a core reset, and the block reuses its walker IDs
(``l2_req_id``) afterwards. The four-phase handshake keeps a line read before
the reset from reaching a walk started after it:

1. ``l2_flush_req`` rises at the third ``core_clk`` edge after ``core_rst_n``
   falls.
2. The L2 drops every read the block sent before, answers none of them, and
   raises ``l2_flush_ack``. Merges it already accepted stand.
3. Once the reset synchronizer has released and the ack is seen high,
   ``l2_flush_req`` falls.
4. The L2 lowers ``l2_flush_ack``, and the core logic leaves reset at the
   second ``core_clk`` edge after the ack is low at the pin.

``l2_flush_ack`` must be low whenever ``l2_flush_req`` has been low, and it may
rise while ``core_rst_n`` is still low. If the reset falls again during the
handshake, the request rises again or stays high, and the L2 keeps the ack
high until the request falls.

Port budgets
------------

The constraints set every input and output delay through ``port_budget`` in
``constraints/budgets.tcl``, from the mean clock arrival at the registers
behind the ports (after the tree, a reference pin at that arrival at each
corner). A budget is thus the outside share of the period, counted from the
edge as the block's registers see it. The maximum delay is the budget and the
minimum is 0 in every mode. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and
outputs carry 6 fF. Every input is registered next to its pin and every output
comes from a flop.

================================================== ============ ====================== ====================
ports                                              clock        outside                modes
================================================== ============ ====================== ====================
``ftq_*``, ``redir_*``                             ``core_clk`` 500 ps                 func, capture, mbist
``itlb_*``                                         ``core_clk`` 445 ps                 func, capture, mbist
``l2_*``                                           ``core_clk`` 610 ps                 func, capture, mbist
``ahb_*``, ``fab_rst_n``                           ``fab_clk``  1.0 ns                 func, mbist
``ahb_*``, ``fab_rst_n``                           ``core_clk`` 555.5 ps, half period  capture
``core_rst_n``, ``test_mode``, ``scan_en``,        ``core_clk`` 555.5 ps, half period  func, capture, mbist
``scan_in``, ``scan_out``
``tms``, ``tdi``, ``trst_n``                       ``tck``      20 ns                  every mode
``tdo``, from the falling edge                     ``tck``      20 ns                  every mode
every port but the TAP's                           see below    2.0 ns                 shift
================================================== ============ ====================== ====================

After uncertainty the block keeps 578 ps for ``ftq_`` and ``redir_``, 633 ps
for ``itlb_``, 468 ps for ``l2_`` and 940 ps for ``ahb_`` (the specification,
section Timing budgets at the slow corner). With a minimum of 0, hold at the
boundary is met only while the chip's flops on these paths are clocked with
the block's registers.

In shift the test and scan ports count from the clock pin of
``scan_lockup_0``, as given under Scan timing for the tester. Every other port
counts from the generated clock of the stagger group behind it
(``core_clk_g0`` to ``core_clk_g3``). An input that reaches several groups
counts from the latest, and an output from the earliest, because hold binds
and the 4 ns period leaves room for setup. A port with no register behind it
counts from G3.

Pins
----

``flow/pins.tcl`` assigns each port group to an edge region, and the pin
placer chooses the order inside a region, so the positions of a build are
those of its abstract LEF. Pins stay 2.16 um clear of the corners of the die.
Signals are routed on M2 to M7 inside the block, and M8 and M9 carry power
only.

====== ======================================================== ==== ======
edge   ports                                                    pins layers
====== ======================================================== ==== ======
west   ``itlb_*``, from the core's south end to 14 um above the 284  M4, M6
       prefetch-TLB macros
west   ``ftq_*``, ``redir_*``, north of the ITLB pins           103  M4, M6
east   ``l2_*``, over the whole edge                            676  M4, M6
south  ``ahb_*`` (106), test and scan (34), TAP (5), clocks and 149  M5, M7
       resets (4)
north  none                                                     0
====== ======================================================== ==== ======

Power grid and bumps
--------------------

``flow/grid.tcl`` builds the grid. M1 rails with M2 followpins carry the
cells, straps on M5, M6 and M7 connect them and the macros' M4 supply pins,
and M8 and M9 form a mesh of 2 um straps, VDD and VSS alternating every 4 um.
The M8 and M9 straps are the supply pins of the abstract LEF.

The bumps lie on a 50 um checkerboard, VDD where column plus row is even, with
a 16 um pad. One column runs down the channel of the PDE-level macros and one
row across the middle of the prefetch-TLB macros, so that each group of
macros has a bump of each rail nearby. On the current die this gives 15
bumps, 8 of VDD and 7 of VSS, in columns at x = 32.691, 82.691 and 132.691 um
and rows at y = 16.360, 66.360, 116.360, 166.360 and 216.360 um, as listed
in ``signoff/zincite_itp.toml``. On the die of the repairs run the grid's M9
straps lie 0.054 um further east (``make bump-feeds`` writes x = 32.745,
82.745 and 132.745 um), so the listed feed points sit 0.054 um off the
centres of their 2 um straps; the list was not rewritten for that run.

Each bump feeds its rail at three points on each M9 strap of that rail under
its pad, 48 points of VDD and 42 of VSS. ``make bump-feeds`` writes them, and
the ``[power]`` section of ``signoff/zincite_itp.toml`` lists them as the
only sources. The IR figures below are therefore counted from the bumps, and
they belong to the block alone. The drop above the bumps, in the bumps and the
package, is the chip's to add on top of them.

The limit is 3% of 0.7 V (21.0 mV) per rail at 1.25 times the testbench's
full-load power. Static drop is linear in current, so a figure at 1.25 times
is the figure at 1.0 times multiplied by 1.25, and the limit at 1.0 times is
2.4% (16.8 mV), which is the bar of the limits file. The table gives both. The
power is what each analysis was given at 1.0 times, macros included.

============================== ======= ============ ============ ============ ============
workload and analysis          power   VDD, 1.0x    VSS, 1.0x    VDD, 1.25x   VSS, 1.25x
                               (mW)    (mV)         (mV)         (mV)         (mV)
============================== ======= ============ ============ ============ ============
full load, sign-off            41.59   5.63 (0.80%) 7.98 (1.14%) 7.04 (1.01%) 9.98 (1.43%)
full load, ``make ir-maps``    48.82   5.96 (0.85%) 8.39 (1.20%) 7.45 (1.06%) 10.49 (1.50%)
shift, ``make check-shift-ir`` 19.51   2.16 (0.31%) 2.74 (0.39%) 2.70 (0.39%) 3.43 (0.49%)
============================== ======= ============ ============ ============ ============

Every figure comes from the layout of the run record Repairs run, the
full-load rows with the testbench of the same commit. Sign-off takes the
standard-cell power averaged over the whole workload test and the macros'
28.01 mW, 41.59 mW in all. ``make ir-maps`` takes the standard-cell power of
the load window alone (20.817 mW), the 2,000 cycles of the same test with a
request in every cycle, and 28.0 mW of macros, so its figure is the higher
one. The release record compares the two analyses. ``doc/ir_load.png`` is
drawn at 1.0 times, 48.82 mW, and ``doc/ir_shift.png`` at 1.0 times, 19.51
mW. All rows rest on the estimated macro power below.

Views for the chip
------------------

``make views`` builds the views into ``build/views/`` from the final layout:

- the GDS of the block
- an abstract LEF, with the power pins on M8 and M9
- Liberty timing models at SS, TT and FF
- the final scan netlist
- the SPEF of the routed layout
- the SDC of each mode (func, shift, capture, mbist)
- the scan chain definition file, whose format is given in the document
  Hand-off views

Estimates
---------

Two inputs to the figures above are estimates, and they stay in the views:

- The SRAM macros have typical views only. Every mode's constraints derate
  them by 10%, early and late, at every corner, and their 218 ps
  clock-to-output counts as 240 ps late (the specification, section Timing
  budgets at the slow corner). Paths through the macros are estimates at
  every corner, in the timing reports and the Liberty models alike.
- Macro power is the specification's, not measured. The ``[power]`` section
  sets ``macro_mw`` to 3.0 mW per ``fakeram_256x64`` and 2.0 mW per
  ``fakeram7_128x64``, and sign-off reads copies of the macro Liberty without
  their power tables (``make macro-views``), so that no macro is counted
  twice. The shift IR check takes 0.3 mW per macro. Power and every IR figure
  are estimates.

The block is not signed off. The repairs run ended SIGNOFF OPEN with 23
checks passed, the four checks of the constraint audit open on the tool rows
of the pending list, because shift's audit does not finish, and the goal of
one request a cycle open on its row (run record Repairs run). Idle power
misses its limit too. Shift's audit would take about 11 hours, and stands
open with the checks that stand in for it (run record Cost of the
constraint audit).
