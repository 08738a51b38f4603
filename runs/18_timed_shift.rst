Timed shift simulation at FF
============================

Design review case S5 asked for a shift simulation with the layout's delays,
at the fast corner, with ``scan_in`` changed at the undelayed clock edge as the tester drives it.
``make scan-sim-timed`` runs it on the final netlist. On the layout of
commit fec77bc it failed: 15 of the 16 chains did not deliver their
pattern. The cause was the hold of the lockup latches against a
``scan_in`` that changes at the edge at the ``core_clk`` port, which the
shift constraints did not time. With ``scan_in`` changed 60 ps after the
edge, every chain shifted. Commit 92ef248 counted the earliest ``scan_in``
change from the pin's edge, and every chain then shifted, but the hold
repair left four latches' func and capture setup at SS negative, so commit
1855c10 took the change back (section Attempted fix). Commit 4c60d03 counts
the change from the pin again and gives the path from ``scan_in`` to the
latches two cycles for setup in func and capture, with its proof; on that
layout every chain shifts with ``scan_in`` changed at the pin's edge
(section Fix).

What was run
------------

.. code-block:: sh

   make -o build/flow/7_eco.odb scan-sim-timed
   make -o build/flow/7_eco.odb scan-sim-timed TIMED_LAUNCH_PS=60
   make -o build/flow/7_eco.odb scan-sim-timed-case

``-o`` keeps make from rebuilding the layout. The target extracts the
parasitics of ``build/flow/7_eco.def`` with ``scripts/check_extract.tcl``,
and ``scripts/write_sdf.tcl`` reads that DEF and SPEF with the FF Liberty of
the LVT, SLVT and RVT cells and the SRAM views of the flow
(``load_routed``), reads ``constraints/shift.sdc``, propagates the clocks
and writes ``build/timed_sim/7_eco_FF.sdf``. The kit's Verilog models with
specify blocks exist for RVT at TT only, so ``scripts/timed_cells.py``
generates models of the 247 masters that the netlist uses from the same FF
Liberty, with a path for every timing arc (conditional ones included) and a
setup and hold check for every pin that the stored value depends on. The
generated models go to ``build/timed_sim/cells.v`` and are never committed.

``scripts/scan_timed_tb.sv`` runs 1,874 cycles at 250 MHz, enough for one
random pattern to go into and come out of every chain. Each new ``scan_in``
bit is applied in the same time step as the rising edge at the ``core_clk``
port, and ``scan_out`` is strobed 100 ps before the next edge. A failed
timing check makes the cell's output unknown. The simulator took the first
value of each SDF triple, the fastest at FF. The logs start with::

    netlist: build/flow/7_eco.v sha256 1ee11d09c4b92c7b8836118f3f79aab951b08e942ebf5af9cffaa5b9b6040135
    sdf: build/timed_sim/7_eco_FF.sdf sha256 fea69c0610beed268854077ca99111a43212e71df4f9d7676682664387119597

The netlist is the one of ``runs/14_handoff_views.rst``.

Annotation
----------

========================================  ==========  ==========
SDF entries                               in the SDF  applied
========================================  ==========  ==========
cells                                     84,121      84,121
path delays                               1,561,160   1,561,160
wire delays                               287,363     287,363
timing checks                             571,438     181,640
========================================  ==========  ==========

The timing checks left out are the conditional checks whose condition names
a signal of the kit's own models, the pulse widths, and the recovery and
removal of the reset flops, none of which the generated models carry. The
checks on the scan flops' D pins are absent from the SDF itself, since the
shift constraints disable them. 69,059 instances are fully annotated and
15,061 in part, and 36 paths of the models keep a zero delay, having no
entry. The clock reached ``scan_lockup_0`` 55.3 ps after the port edge in the
simulation, against 52.5 to 60.2 ps in the timer with its 5% derates.

Result
------

::

    scan timed: 16 chains, 1874 cycles of 4000 ps, scan_in 0 ps after the rising edge
    chain 5: 935 flops, 939 bits compared, 492 wrong, 0 unknown
    chain 5 does not shift its pattern through: it comes out one cycle early, a bit lost
    chain 10: 934 flops, 940 bits compared, 0 wrong, 0 unknown
    scan timed: 16 chains, 15 failed

The timer's figures below are the earliest change of each latch's data and
the rising clock at the latch, after the edge at the port
(``build/timed_sim/sdf.log``). A latch is transparent while its clock is low
and must close before the new bit arrives.

=====  =========  ==============  ==============================================
chain  data (ps)  clock (ps)      simulation
=====  =========  ==============  ==============================================
0      38.3       52.5 to 60.2    one cycle early, 464 of 939 bits wrong
1      41.5       49.7 to 56.9    setup check fails at the latch, 242 bits unknown
2      34.7       51.4 to 58.9    one cycle early, 474 wrong
3      27.0       40.4 to 46.6    one cycle early, 439 wrong
4      24.2       40.4 to 46.6    one cycle early, 480 wrong
5      23.5       40.4 to 46.6    one cycle early, 492 wrong
6      24.4       40.1 to 46.2    one cycle early, 470 wrong
7      26.0       39.2 to 45.2    one cycle early, 457 of 940 wrong
8      30.5       42.5 to 48.8    one cycle early, 457 wrong
9      32.5       41.9 to 48.2    setup check fails at the latch, 235 unknown
10     55.9       49.8 to 57.1    passes
11     39.5       54.4 to 62.1    one cycle early, 479 wrong
12     49.8       47.6 to 54.6    hold check fails at the latch, 242 unknown
13     36.2       40.6 to 46.8    setup check fails at the latch, 231 unknown
14     38.1       40.4 to 46.5    setup check fails at the latch, 236 unknown
15     34.2       40.9 to 47.1    setup check fails at the latch, 239 unknown
=====  =========  ==============  ==============================================

The new bit passes the port buffer and reaches the latch in 23 to 56 ps,
while the clock takes 40 to 62 ps through the root buffer and the latches'
own buffer. In ten chains the bit gets through the open latch before it
closes, the first G3 flop takes it in the same cycle, and the chain loses
one bit. In five it changes within the latch's setup or hold window, and the
chain carries unknowns. Only chain 10 has a data path longer than the
clock's.

The shift constraints hide this because they count ``scan_in`` from the
clock pin of chain 0's latch, about 52 ps after the port edge at FF. The
hold repair therefore met hold with 15 to 47 ps in hand, while against the
port's edge the data of chain 5 arrives 17 to 23 ps before its latch closes.
With ``TIMED_LAUNCH_PS=60``, about where the constraints place the change,
all 16 chains shift with no failed check::

    scan timed: 16 chains, 1874 cycles of 4000 ps, scan_in 60 ps after the rising edge
    scan timed: 16 chains, 0 failed

So the netlist, the chain order and the inversions hold, and the miss is the
port timing alone. Two ways out were open: count the minimum ``scan_in`` delay from the
port's edge, so that the hold repair puts up to about 35 ps of delay ahead
of the latches, or require the chip to change ``scan_in`` no earlier than
the latches' clock, about 60 ps after the block's ``core_clk`` edge at FF.
The plan has the tester launch ``scan_in`` from the undelayed clock and
keeps the latches near the root so that little hold delay is needed, so
the first was tried.

Attempted fix
-------------

Commit 92ef248 set the minimum input delay of the scan ports in shift
against ``core_clk`` without a reference pin, so it counts from the edge at
the pin; the maximum and the ``scan_out`` delays still count from
``scan_lockup_0/CLK``. Only the ECO stage reran. Its hold repair found 89
failing ends in place of 76, inserted 1,406 hold buffers in place of 1,368,
and the latch step added one delay cell ahead of each of chains 0, 1, 10
and 11. Against the previous netlist, 45 cells were added, 3 removed and 34
resized, all in the hold repair. From ``build/flow/logs/7_eco.log``, worst
hold after the repair in shift (ps)::

    scene        before (fec77bc)          after (92ef248)
    shift_slow   scan_lockup_5/D   29.7    scan_lockup_9/D   63.4
    shift_fast   scan_lockup_11/D  15.5    scan_lockup_12/D  21.7

The other scenes' worst hold did not move. The same simulation then
passes with ``scan_in`` at the port's edge::

    netlist: build/flow/7_eco.v sha256 440c400487b5061789a04ca2529febfb5e18a3ea010bcf8f3e7c0e2b34ec3fb8
    [tchk] timing checks (...): 0 violation(s) on 0 instance(s)
    scan timed: 16 chains, 1874 cycles of 4000 ps, scan_in 0 ps after the rising edge
    scan timed: 16 chains, 0 failed

=====  ===================  ===================  ==============
chain  data before (ps)     data after (ps)      clock (ps)
=====  ===================  ===================  ==============
0      38.3                 98.0                 52.5 to 60.2
1      41.5                 105.5                49.7 to 57.0
2      34.7                 64.2                 51.4 to 59.0
3      27.0                 73.8                 40.4 to 46.6
4      24.2                 82.0                 40.4 to 46.6
5      23.5                 80.1                 40.4 to 46.6
6      24.4                 81.6                 40.1 to 46.2
7      26.0                 71.9                 39.2 to 45.2
8      30.5                 74.5                 42.5 to 48.8
9      32.5                 60.6                 41.9 to 48.2
10     55.9                 129.1                49.8 to 57.1
11     39.5                 98.0                 54.4 to 62.2
12     49.8                 77.5                 47.6 to 54.6
13     36.2                 82.7                 40.6 to 46.8
14     38.1                 84.7                 40.4 to 46.5
15     34.2                 79.6                 40.9 to 47.1
=====  ===================  ===================  ==============

The closest is chain 9, whose bit arrives 12.4 ps after its latch's latest
clock.

The same delay broke the other end of those paths. In func, capture and
mbist ``scan_in`` has half the period (555.5 ps) from the mean clock
arrival, 359.5 ps at SS, while the latches, clocked from the top of the
tree, close about 100 ps after the pin's edge: the path from ``scan_in`` to
a latch has about 228 ps at SS. The four delay cells overshot it. The
views check of that layout, which times the hand-off netlist, SPEF and SDC
at SS, read::

    scan_lockup_10/D (DLLx1_ASAP7_75t_L)  1142.76 1196.93  -54.16 (VIOLATED)
    scan_lockup_1/D (DLLx1_ASAP7_75t_L)   1143.02 1144.67   -1.64 (VIOLATED)

Two further ECO runs put one HB1xp67 and then one BUFx2 in place of each
HB4xp67, the second placed beside the latch. Each single cell moved the
hold slack by about 80 ps whatever its type, and the ECO's own report then
read, as latch, hold and setup slack::

    scan_lockup_0   hold 40.3 ps  setup  -5.3 ps
    scan_lockup_1   hold 44.2 ps  setup  -8.9 ps
    scan_lockup_10  hold 68.0 ps  setup -45.4 ps
    scan_lockup_11  hold 35.0 ps  setup   0.0 ps

So no cell that these ECO steps can insert meets both the FF hold counted
from the pin and the SS setup into the same latches. Commit 1855c10 took
the constraint and the ECO back, and the layout returned to that of
fec77bc (netlist sha256 1ee11d09...). Counting ``scan_in`` in func,
capture and mbist from the latch clock, as shift does, would open the setup
window, but the specification gives those ports half the period against the
mean clock arrival. The remaining way is to cut the path from ``scan_in``
to the latches in those three modes, where ``scan_en`` is 0 and each latch
reaches only an SI pin. Like every exception inside one clock, that needs a
written proof, and it changes the func constraints, so synthesis and the
whole layout run again, followed by a whole sign-off run.

A trial build in a folder of its own, from commit ea131be with the shift
constraints and ECO of 92ef248 and a ``set_false_path`` from ``scan_in*``
to the D pins of the sixteen ``DLL*`` latches in ``func.sdc`` and
``capture.sdc`` (mbist reads ``func.sdc``), ran the flow from synthesis and
met every latch input without a delay cell.

Fix
---

Commit 4c60d03 stands on three files of constraints and one check:

- ``constraints/shift.sdc``: the minimum input delay of the scan ports
  counts from the ``core_clk`` edge at the pin (as in 92ef248); the maximum
  and the ``scan_out`` delays still count from ``scan_lockup_0/CLK``.
- ``constraints/func.sdc`` and ``constraints/capture.sdc`` (and so mbist):
  ``set_multicycle_path -setup 2`` from ``scan_in*`` to the D pins of the
  ``DLL*`` cells named ``scan_lockup_*``, and ``-hold 1`` so that hold
  stays at the launch edge. With ``scan_en`` at 0 no bit that a latch holds
  is ever captured, so any number of cycles is true there, and the one-cycle
  setup check at SS was the check that the FF hold delay broke.
- The proof, written beside the exception: each ``scan_in`` net reaches its
  chain's latch alone and the latch's output reaches only the first flop's
  SI, through buffers and delay cells (``scripts/check_layout.tcl``, new
  item ``scan/lockup_loads``); that flop's SE comes from ``scan_en`` (item
  ``scan/enable``); and an SDFH flop takes D whenever SE is 0. ``make
  check-chains-final`` runs the scan items on the final layout and is among
  the project scripts of ``make signoff``; ``make check-chains-case`` plants
  a D pin on the output of a latch in ``tests/cases/bad_chains.def`` and
  sees ``scan/lockup_loads`` fail, and now runs in the landing checks.

Commit 918f107 first cut the setup check with ``set_false_path -setup``.
Its layout also passed the timed simulation (138 failing hold ends, 1,643
hold buffers, func at SS +25.4 ps in the views check), but sign-off's
crossing check takes an input with a false path as asynchronous, and the
whole run started on 4701b21 failed crossings in func, capture and mbist::

    fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[9] (asynchronous) to scan_lockup_9 (core_clk).

That run was stopped. A listed crossing would have needed a bound on an
input that carries nothing in those modes; the multicycle path keeps the
path timed and ``scan_in`` synchronous, and ``signoff run ... --only
crossings`` on the rebuilt layout passed 10 of 10 with no new entry.

The layout was rebuilt from synthesis (``build/flow/7_eco.v``, sha256
5d85579d...). From ``build/flow/logs/7_eco.log``: the hold repair found 92
failing ends and inserted 1,579 hold buffers, and the latch step added no
delay cell; the latch inputs' hold in shift at FF, with the ECO's 15 ps
margin not yet taken off, ranges from 25.5 ps (``scan_lockup_15``) to
97.2 ps (``scan_lockup_10``). ``make scan-sim-timed``, with ``scan_in``
changed at the port's edge::

    netlist: build/flow/7_eco.v sha256 5d85579d7408a6e56b965473690c7295dac5fb78cc8bbee56313bf6b29e3fce4
    sdf: build/timed_sim/7_eco_FF.sdf sha256 fcdf3dd850ba4627a427437b7c2ef4bc04f5ffb0d30f12d2cd050d10c9b2a7ae
    scan timed: 16 chains, 1874 cycles of 4000 ps, scan_in 0 ps after the rising edge
    scan timed: the clock reaches scan_lockup_0 54.5 ps after the port
    scan timed: 16 chains, 0 failed
    [tchk] timing checks (...): 0 violation(s) on 0 instance(s)

=====  =========  ==============  ============================
chain  data (ps)  clock (ps)      data after the latest clock
=====  =========  ==============  ============================
0      107.6      51.8 to 59.4    48.2
1      103.0      48.7 to 55.9    47.1
2      101.6      50.7 to 58.2    43.4
3      92.4       39.9 to 46.1    46.3
4      90.4       40.0 to 46.1    44.3
5      87.4       40.0 to 46.1    41.3
6      85.9       39.6 to 45.7    40.2
7      83.1       38.7 to 44.7    38.4
8      88.4       42.1 to 48.4    40.0
9      90.0       41.4 to 47.7    42.3
10     109.3      49.1 to 56.4    52.9
11     110.2      53.5 to 61.2    49.0
12     92.5       47.0 to 53.9    38.6
13     83.6       40.2 to 46.2    37.4
14     84.8       39.9 to 46.0    38.8
15     79.0       40.3 to 46.6    32.4
=====  =========  ==============  ============================

The views check of the same layout (``make views-check``) timed the
hand-off netlist, SPEF and func SDC at SS with a worst setup of 18.1 ps, at
the L2 line register ``u_l2_port.line_q``, and a worst hold of 40.0 ps.
The latch inputs there read +549.0 ps of setup (two cycles, no time
borrowed) and +368.3 ps of hold.

Planted fault
-------------

``make scan-sim-timed-case`` bypasses the lockup latch of chain 10, the one
chain that passes, so that its first flop sees ``scan_in`` through the port
buffer alone (``scripts/lockup_bypass.py``, ``tests/cases/lockup_bypass.txt``).
It must fail on that chain, and does::

    chain 10 does not shift its pattern through: it comes out one cycle early, a bit lost
    the timed shift simulation fails the chain whose lockup latch is bypassed

Run time
--------

===============================  =======================
step                             time on four CPUs
===============================  =======================
extraction                       46 s
SDF at FF                        1 min 23 s
cell models                      8 s
simulation, 1,874 cycles         200 to 240 s
===============================  =======================

The simulation took under 1.4 GB. The machine ran other jobs at the same
time.

Not checked
-----------

- SS and TT, and the late value of each SDF triple.
- Pulse widths, recovery and removal, and the D pins of the scan flops.
- The SRAM models have no specify block; the macros stay stopped in shift
  and the bench checks that their clocks and enables stay low.
- One random pattern a chain. Capture is not simulated.
