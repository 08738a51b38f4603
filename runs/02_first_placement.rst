First placement at 900 MHz
==========================

The first full flow run took the 8-walker netlist (75,111 cells) through the
floorplan, the power grid, the scan flop swap, global placement and detailed
placement with timing repair. Timing is read at SS in func mode with ideal
clocks, 5% OCV, the 3% setup uncertainty, scan flops and clock gates in.

================================= ======================================
item                              figure
================================= ======================================
die                               151.956 x 225.990 um (34,341 um2)
core                              147.636 x 221.670 um
instances after placement         87,702
scan flops, clock gates           15,231, 22
cell area, utilization            18,041 um2, 55%
Vt mix                            LVT 12,964, RVT 70,308, SLVT 4,418 (5.0%)
worst setup slack, TNS            +17.0 ps, 0
================================= ======================================

The ten worst paths fall into two families, both logic depth rather than
wire (net loads of 1 to 6 fF)::

    17.0  u_walker_pool.out_region[0]  -> u_delta_engine.target_region_q[2][39]
    19.5  u_walker_pool.pte_in_id[1]   -> u_walker_pool.g_walker[1].u_walker.state_q[2]

The first is the 40-bit region-plus-delta add, which synthesis built as a
ripple of about 17 full-adder and majority cells. The second is the decode of
the returning walker ID (fan-out 25) followed by about 20 levels of walker
control. Both meet, so no RTL change followed.

Capture mode at first missed by 121 ps on ``fab_rst_n`` to ``ahb_hrdata``,
because placement was timed with the func constraints only. Placement now
reads ``constraints/flow.sdc``, which leaves ``test_mode`` and ``scan_en`` free
and adds the capture-mode budgets of the ``ahb_`` ports; capture then gives the
same +17.0 ps.

Not checked in this run: hold (no clock tree yet), shift mode, and the
chain stitching, which a later stage does.
