First routed layout
===================

With ``NUM_WALKERS`` at 6 and the macros on the 2.16 um pitch, the flow ran
from synthesis through detailed routing, fill and the GDS merge without a
stop. Setup and hold are in func mode; after routing they rest on wires
extracted with the kit's RC rules in the flow's own session.

============== ========== ========== ========== ========== ======== ==========
stage          setup SS   hold SS    setup FF   hold FF    overflow router DRC
============== ========== ========== ========== ========== ======== ==========
5_detail       +6.3 ps    --         --         --         --       --
5_2_cts        +26.3 ps   +24.5 ps   +205.5 ps  +10.0 ps   --       --
6_final        +82.9 ps   -26.7 ps   +268.4 ps  -17.6 ps   0        6
============== ========== ========== ========== ========== ======== ==========

The netlist has 72,745 cells after synthesis. The core is 146.34 x 220.32 um
(die 150.66 x 224.64 um), and the 14,951 scan flops form 16 chains of 934 or
935. Placement times with ideal clocks, so its +6.3 ps is the figure to hold
against the 56 ps margin of this stage.

Hold after routing
------------------

138 ends at SS and 162 at FF miss hold, all by less than 30 ps apart from the
lockup latches. The worst are the lockup latches after the scan inputs::

    scan_lockup_10/D (DLLx1_ASAP7_75t_L)  291.1  211.0  -80.2 (VIOLATED)

Their data arrives straight from ``scan_in`` with no input delay, while the
latch clock comes 290 ps down the tree. The repair after global routing had
met hold on its estimates with a 10 ps margin, and the extracted wires and
clock arrivals moved by more than that. The fix is a scripted ECO stage on the
routed database (``flow/eco.tcl``): extract, repair hold with a 15 ps margin,
legalize, route the changed nets incrementally and fill again.

Router markers
--------------

Six markers remained after eleven rounds, all of one kind::

    1 at ( 73.67 157.68 ) - ( 73.69 157.73 ): pins or wires hemmed in by obstructions or supply wires

They sit at the lowest M4 pin of the three upper macros of each PDE-level
column, where the macro below abutted. The stack now keeps one 2.16 um pitch
between macros, inside the halos, which takes 8.6 um more of the core height
from the space between the two canyons.

Not run here: shift, capture and mbist timing after the tree, IR and power,
which the whole sign-off run and the project's own checks give.
