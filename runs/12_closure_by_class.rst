Closure by class
================

The third whole run (``runs/11_whole_signoff.rst``) left four timing checks
without a verdict, one electrical item failed, seven rows in
``signoff/pending``, a clock skew miss in our own checks, five surviving
mutants and a sustained workload that left the delta engine idle. We took
them down by class on the frozen RTL (commit c28b1a8). The layout that
commit 296ed68 builds carries every layout fix, and the fourth whole run
(``runs/13_whole_signoff.rst``) judged it: every class below is closed but
the constraint audit, which still has no verdict in shift, capture and
mbist.

Constraint audit time-out
-------------------------

Before (run 11)::

    error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log

The audit of the constraints runs once a mode on one thread, and its census
times every port and every pair of clocks before and after the exceptions.
In shift, the hold exception ran from every edge-triggered register and
input to the D pin of every scan flop (14,951 pins), which made each census
step large. The early run of the landing checks showed the cost on the same
constraints: its shift audit took 16.2 minutes against 4.4 for func (clean
clone of 862b440).

The exception stood in for a fact that the timer could not see: the SDFH
check arcs from CLK to D carry no scan-enable condition, so scan_en at 1 does
not deselect D for the timer. Commit af81957 states that fact at its cause:
shift mode disables the CLK to D arcs of the scan-flop masters
(``set_disable_timing -from CLK -to D``), with the proof beside it (the
SDFH function, check_layout's scan/enable item and the shift simulation of
the final netlist). The exception and its pin list are gone. The crossing
bound from ``tck`` into the core clocks ended only at a synchronizer's D
pin in this mode, so it went too.

After, early run on the placement (``build/signoff/early``, 4_global.def),
audit minutes by mode::

    mode     before (862b440)   after (af81957)
    func     4.4                3.9
    shift    16.2               6.4
    capture  4.2                4.0
    mbist    4.4                2.1

A first measurement of the routed layout's audit alone
(``--only clocks,sdc,constrained,exceptions``) was lost: the kernel ran out
of memory while other runs shared the machine and killed its shift timer.

The fourth whole run then measured the audits on the routed layout. Func's
finished in 140 minutes: the census searches from each of the 1,212 ports
one at a time, before and after the exceptions, at 1.4 to 3.3 s a port.
Shift's had written 19 of its 49 clock pairs after 143 minutes and was
stopped, and capture's and mbist's were stopped as they started, so the
four checks still have no verdict (``runs/13_whole_signoff.rst``). The
configuration then set ``patience = 9``, taken as 180 minutes; sign-off
in fact allows 60 minutes times patience, 540 minutes at 9, and the
configuration now sets 3 (``runs/15_audit_cost.rst``). The shift audit's
clock-pair census was then taken for the open cost; ``runs/15_audit_cost.rst``
shows that its searches from the ports cost the most. ``signoff/pending`` lists the four checks
with these figures.

Shift port hold
---------------

Before, ``signoff/pending`` held two rows for 783 functional ports whose
only shift-mode paths ended at scan-flop D pins, with setup timed and hold
cut. With the D arcs disabled those ports have no timed path in shift at
all, setup and hold alike, and no port is left half-timed. The early run
on the new constraints reported::

    fail pending/port_hold: nothing fails under the pending row early/zincite_itp:constrained:port_hold: remove the row

Both rows are removed.

Early blanket exception
-----------------------

The early run judged the placement before the chains are stitched. Without
the SI paths, no path inside ``core_clk_g0`` to ``core_clk_g2`` stayed timed
in shift, and the exceptions check reported a blanket::

    fail blanket: core_clk_g0 hold in shift, core_clk_g1 hold in shift, core_clk_g2 hold in shift: exceptions leave no path inside the clock timed against it

That was a fault of the input, not of the constraints. ``make early`` now
takes the stitched placement (``5_1_chains.def``), which costs the landing
checks the detailed placement and the stitching, about two minutes.

Scan input port buffers
-----------------------

Before (run 11)::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[10], scan_in[1]

Commit 4d99cfa places a buffer beside each scan_in pin in the ECO stage,
ahead of the hold repair. The fourth whole run judged that layout.

Clock skew inside stagger groups
--------------------------------

Before, ``make check-clock-tree`` on the routed layout of db487f4::

    clock_tree: G1     3820   348.3   353.3   383.9    35.7
    clock_tree: FAIL group G1 skew 35.7 ps over 30 ps
    clock_tree: G2     4791   347.0   360.9   380.4    33.5
    clock_tree: FAIL group G2 skew 33.5 ps over 30 ps

Cause: after the tree is built, ``flow/cts.tcl`` moves each SRAM wrapper's
clock gate up the tree so that the macro clock leads its registers. The
gates hung straight on upper nets of the balanced group trees, and nothing
balanced the tree again. Their pins and wires slowed the buffers that drove
those nets, so every register below arrived late:

=== =========================== ===================================== ================= ====================
grp net                         added load                            buffer output     registers below
=== =========================== ===================================== ================= ====================
G1  ``clkbuf_2_0_0__015778_``   3 PTLB gates, 144.5 um, fanout 7      243.0 ps          368 to 386.5 ps
G1  ``clkbuf_3_1_0__015778_``   PTLB data0 gate, 33 um                293.6 ps          ``test_wbit`` 386.5
G2  ``clkbuf_1_0_0__015779_``   7 walk-cache gates, 191.1 um, fan 10  266.1 ps          366 to 383 ps
=== =========================== ===================================== ================= ====================

With the 12 gate clock pins taken off in a scratch session, the skew fell to
4.7 ps in G1 and 7.4 in G2, and the tree builder's own log gave 8.9 ps, so
the builder did honour ``-max_skew`` and the leaf clustering was sound.

Fix (commit f91583b): each gate hangs on a copy of the driver of the net it
chooses (``macro_clock_buffer_N``), placed beside that driver and fed from
the same input, so a register trunk gains one buffer input only. Every
gate's place is chosen on the built tree before any gate moves.

After, ``make check-clock-tree`` on the layout of 296ed68 (skew in ps, func
at SS)::

    clock_tree: G0     1999   354.5   359.6   362.8     8.2
    clock_tree: G1     3820   347.5   352.8   360.4    12.9
    clock_tree: G2     4791   345.4   350.9   355.8    10.3
    clock_tree: G3     3971   341.8   346.9   355.7    13.9
    clock_tree: PASS

Insertion delay is now 341.8 to 362.8 ps (340.1 to 383.9 before). The
stagger steps at SS are 234.4, 260.6 and 246.3 ps (236.2, 261.0, 246.4
before), so ``make check-stagger`` still passes.

A side effect stays open: three PTLB macro clocks (data1, tag0, tag1) now
arrive 30 to 40 ps later than before, close to their registers instead of
60 ps ahead. The lead was not met before either (data0 was 396 ps, and the
walk-cache macros 356 to 376 ps), because the gate-moving step does not
count the wire to each gate. Hold into the macros is repaired by the ECO,
and their reads keep about 430 ps of setup margin in the plan.

Sustained workload
------------------

Before, ``runs/signoff.csv`` of run 11 gave ``bench_walks_delta`` 0,
``bench_merges_sent`` 4 and ``bench_walks_demand`` 4, so idle power and both
IR figures were measured against a full load without the delta engine or
the miss path.

Cause: the testbench let a new miss start only while fewer than four were
outstanding. A walk's response leaves only in a cycle without a hit, which
at one request a cycle is the cycle of a later miss, so the first four
answers waited in the response queue for the rest of the window and no
further miss started. The page tables held no deltas either.

Fix (commit 670c879, testbench only): misses are paced to keep four demand
walks in flight, with one more offered when an answered walk waits; each
leaf line of the 256 cold regions names two delta targets (confidence 3 and
2); the target regions crowd two PDE-level walk-cache sets; and the bench
sets lookahead, delta and learning on through the registers. The plan's
section Sustained workload describes it.

Figures of ``+test=workload`` in Verilator, before (7684e7f) and after
(670c879):

========================== ========= =========
figure                     before    after
========================== ========= =========
requests_per_cycle         1.000     1.000
hit_latency_max            4         4
walks_outstanding_max      6         6
walks_demand               4         137
walks_lookahead            198       29
walks_delta                0         24
merges_sent                4         136
fills_written, dropped     26, 176   235, 699
========================== ========= =========

Lookahead walks fell, because lookahead and delta walks share the
``la_limit`` walkers and a delta walk holds one for up to six reads. Raising
``la_limit`` would change the configuration that the plan specifies, so the
lookahead stream is now the least loaded unit.

Surviving mutants
-----------------

Run 11's mutant check left five survivors. Commit 894f499 adds three tests
to existing runs (the bench has its twelve runs already), and two mutants
are equivalent. ``signoff run ... --only mutants`` on that commit passed::

    PASS  mutants   3 of 3 items passed

with 29 of 30 mutants caught over all modules and 19 of 20 in control logic.

``rtl/itp_walk_cache.sv:617``, bit 4 of ``s1_set`` stuck at 0 in the PDE-level tree update
    Killed by ``test=review``: in all 128 sets it fills four ways, hits ways 1
    and 3, then fills four new tags and probes the first two, which fails if
    a fill left any tree bit unchanged. The mutant gives
    ``BENCH FAIL PDE-level probe of a new tag, set 89 ... saw 2 L2 reads,
    expected 1``.

``rtl/itp_clock_reset.sv:23``, the delay line's input stuck at 1
    Killed by ``test=capture``: it now ends with a shift phase at 4 ns, with
    scan_en changed while every group clock is low, 1,024 shift cycles and a
    core reset pulsed in shift, after which the flush handshake must finish
    and a walk and a hit are checked in capture. On the stitched netlist
    every chain must also pass an alternating scan_in to scan_out. The
    mutant gives ``BENCH FAIL l2_flush_req is low while the core reset is
    asserted``.

``rtl/itp_walker_fsm.sv:236``, ``linger_q != 0`` stuck at 1 in walker 3
    Killed by ``test=basic``: six held demands take every walker, a seventh
    waits, and held hits fill the response slots; once the response port
    opens, the waiting demand must read the L2 within 16 cycles (14 at
    most on the RTL). The mutant gives ``BENCH FAIL held walker release 3,
    delay 2 ... 20 cycles after the response port opened``.

``rtl/itp_clock_mux.sv:19``, group 0's select stuck at 1, equivalent
    Tap 0 of the delay line is its input with no cell between, so both data
    inputs of ``u_group_mux0`` carry ``core_clk``. The mux gives
    ``core_clk`` for either select, at every instant, in every mode. The
    proof step of the check could not show it because it cuts out the kept
    ``itp_delay_line`` instance and leaves tap 0 free.

``rtl/itp_walker_pool.sv:823``, ``!ev_walk_lookahead`` inverted in ``idle``, equivalent
    ``ev_walk_lookahead`` is high only in the cycle after a lookahead walk
    starts, when a walker is busy and ``quiet_now`` is low, so the mutant
    holds ``idle`` low and the pool's clock gate never closes. The gate
    closes only while ``idle`` holds and every other term of its enable is
    low, and under those conditions every flop of the pool, its queue,
    arbiters and walkers keeps its value: each updates only on a valid
    input, a grant or a busy walker. An extra clock edge while idle
    therefore changes no flop and no output, only the power.

The new tests lengthen the runs: ``review`` takes about 3 s in RTL, and on
the final netlist one random start of ``basic`` took 73 s (57 s before).

Whole sign-off and project scripts in one command
-------------------------------------------------

``make signoff`` was declared without a recipe. It now rebuilds every stage
to the GDS, runs the whole ``signoff run ... -j 4 --record`` alone, then
every project script in turn (SLVT share of the final netlist, chain checks,
scan shift simulation, four-state runs of RTL and netlist, MBIST through the
TAP, idle power, shift IR, the IR maps, stagger steps, utilization with
skew and insertion delay), and fails when any part fails. Its parts then
ran one by one, with the project scripts beside the whole run on
other CPUs (``runs/13_whole_signoff.rst``), not the single command from a
clean checkout.

Landing time
------------

The landing checks took 23 to 25 minutes, and the early run's constraint
audit was their longest step (20.8 minutes on the clean clone of 862b440,
16.2 of them in shift's audit). With the shift exception gone that audit
takes 6.4 minutes, and the early run now starts beside the placement
checks instead of after them. The landing checks passed on a clean clone of
commit 6fc70c1 with an empty ``HOME`` in 12.6 minutes (754 s) on a free
machine, against the aim of 20; the mutant run took 7.4 minutes of it and
the early run 10.8, side by side. An earlier clone of 8a98723 took 35
minutes with two threads beside the fourth whole run's audits.
