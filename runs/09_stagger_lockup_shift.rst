Stagger root, lockup latch clock and shift-mode repair
======================================================

The second whole sign-off run (``runs/08_whole_signoff.rst``) and the own
checks on its layout (``runs/05_own_checks.rst``) left three faults in the
layout: the first stagger step was 172 ps at SS, the lockup latches reached
the first flop's SI 58.5 ps late in func, capture and mbist, and six outputs
missed output hold in shift. This run rebuilt the flow from synthesis with
the changes below (commits c28b1a8, 275a15b and db487f4; the layout that they build is
``build/flow/7_eco``, and every figure here is from it).

Causes
------

Read on the old layout with its extracted wires at SS:

- The lockup latches hung on the undelayed clock's root net. The tree
  builder balanced them, sixteen sinks spread over the die, with the deepest
  registers: their clock came 316 ps down a ten-buffer branch. That branch
  split the root net, and the delay line's input and group 0's delayed mux
  input (``B1``) ended on different leaves, which shortened the first step.
- With the latch closing 316 ps after the edge at ``core_clk`` and
  ``scan_in`` counting from the clock's source in shift (at_mean_arrival finds
  no edge-triggered register on ``core_clk`` in that mode), the latch inputs
  needed about 180 ps of delay. The two HB4 cells that gave it stood on the
  SI path too, since the latch is open when its data arrives in func.
- Each of the six outputs, ``itlb_ctx_ready`` among them, is an AND of a G1
  register and the G3 reset register. The shift SDC gave a port the group of
  the first register it found (G3), so the G1 launch missed hold by 272 ps.

Changes
-------

- ``flow/cts.tcl``: the latch clock pins leave the root net while the tree
  is built. Afterwards group 0's ``B1`` joins the net of the delay line's
  first cell (the leaf buffer it leaves is removed), and the latches take the
  clock from ``lockup_clock_buffer`` on the highest net of the tree.
  ``repair_clock_nets`` found no wire on that net to buffer.
- ``constraints/shift.sdc``: the scan ports count from the clock pin of
  chain 0's latch (commit db487f4; a first version ranked the latches by
  arrival while the constraints loaded, which crashed the open timer). A port
  that reaches registers of several groups counts from the latest group
  (inputs) or the earliest (outputs). Hold into the scan flops' D pins is
  dropped from ports as well as from registers, with the reason written
  beside the exception.
- ``flow/eco.tcl``: the hold repair runs on func, capture and shift at both
  corners. The extracted wires are read for every scene: before, only the
  two functional scenes had them, and capture was repaired on no wires.
  The fixed pair of delay cells ahead of each latch is gone; a cell goes in
  only where a latch still misses after the repair (none did).
- ``rtl/itp_delay_line.sv``: each segment is four HB4 cells (was three HB4
  and one HB3), since the steps measured 223 to 239 ps at SS once the root
  was one net.
- ``flow/timing_report.tcl``: the stage reports write the extraction and
  read it back for both corners. Before, the timer did not see the extracted
  wires (``LPN-0014``), so the figures of ``runs/07_eco_hold.rst`` that are
  marked "extracted" are placement-free estimates.

Results
-------

=========================================== ======================= ====================
figure                                      before                  this run
=========================================== ======================= ====================
stagger steps at SS (ps)                    171.6, 237.3, 233.6     236.2, 261.0, 246.4
stagger steps at TT (ps)                    118.6, 165.8, 163.0     166.6, 181.1, 172.3
stagger steps at FF (ps)                    91.8, 128.7, 125.6      130.0, 137.8, 132.9
lockup latch clock at SS, late (ps)         about 316               84 to 100
latch to first SI setup, func SS (ps)       -58.5 (sign-off)        +310 (flow)
ECO hold buffers                            2,903                   1,219
ECO hold in every repaired scene (ps)       --                      +16.7
flow func setup SS / FF after ECO (ps)      --                      +24.4 / +231.2
flow func hold SS / FF after ECO (ps)       --                      +42.0 / +17.8
router markers after the ECO                0                       0
standard cells after the ECO                --                      83,770 (12,473 um2)
die                                         150.66 x 224.64 um      150.714 x 224.640 um
=========================================== ======================= ====================

The stagger figures are ``make check-stagger`` (late rising arrival at the
group mux outputs without derate, the run's own extraction). The flow figures
are ``make stage-reports`` in func mode with the flow's extraction. The die
grew by one placement site in width, since the synthesized area changed with
the delay cells; the bump feed points of ``[power]`` did not move.

The first step is still the shortest, 236 ps at SS, 5.6% under the plan's
250 ps; where the 15 to 25 ps against the other steps goes was not traced.
All three steps lie within 10% of 250 ps, the bar of ``scripts/stagger.tcl``.
