Chains, clock tree and the first routing attempt
================================================

This run took the first placement (8 walkers, 87,702 instances) through scan
stitching, the clock tree and global routing, and stopped in detailed
routing. Slack is in func mode; after the tree it rests on placement
estimates, after global routing on the router's estimates.

============ ========= ========= ========= ========= ======== ========== ============
stage        setup SS  setup FF  hold SS   hold FF   overflow router DRC cell area
============ ========= ========= ========= ========= ======== ========== ============
5_1_chains   --        --        --        --        --       --         12,182 um2
5_2_cts      +3.7 ps   +207 ps   +25.7 ps  +10.0 ps  --       --         12,569 um2
5_3_groute   +8.7 ps   +216 ps   +27.4 ps  +9.3 ps   0        --         12,688 um2
5_4_route    failed    --        --        --        0        --         --
============ ========= ========= ========= ========= ======== ========== ============

Scan
----

The chains follow the groups traced from the four group mux outputs (G3 4,341,
G2 4,801, G1 3,820, G0 2,269 flops). Each of the 16 chains takes a sixteenth
of every group in location order, G3 first, and holds 951 or 952 flops
(0.11% apart). A DLLx1 lockup latch on the undelayed core clock sits after
each scan input. The shift simulation of the stitched netlist flushed every
chain, with the macros stopped and disabled in every cycle; with chain 7 cut
at position 400 (``tests/cases/scan_cut_link.txt``) it failed on chain 7.

Clock tree
----------

With the SRAM clock pins off during the build, M5 wire values for the clock
and a 30 ps skew bound, the registers land 66.5 ps apart at a mean of 253 ps
(SS). The macro clock gates were then moved up the tree to 189 ps (prefetch
TLB) and 202 ps (walk cache) against a target of 193 ps. Repair at SS and FF
took setup from -131 ps (258 ends) to +30 ps and hold from 931 failing ends to
+10 ps with 2,229 hold buffers.

Detailed routing
----------------

The router stopped at once::

    [ERROR DRT-0073] No access point for u_ptlb.u_data0.u_macro/rd_out[0] (fakeram_256x64).

All 1,660 SRAM pins had none. The macro pins are 24 nm M4 squares whose
centres lie 60 nm above the macro origin, and the M4 tracks run at
12 nm + k x 48 nm. The floorplan had put the macros on row boundaries
(y = 27.810, 69.930, 137.430 um), 6 to 18 nm off the tracks. A scratch trial
with each macro on a multiple of 48 nm found an access point on every pin.
The fix went into the floorplan: macros and the core height now keep to
the 2.16 um pitch where the 0.27 um rows and the 0.048 um M4 tracks meet.

Not run in this record: shift and mbist timing, extraction, fill and the GDS.
