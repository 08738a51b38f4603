Hand-off views of the final layout
==================================

``make views`` built the hand-off views of the layout that commit 296ed68
builds into ``build/views/``, and ``make views-check`` opened each one in the
tool that reads it at the chip (doc/handoff.rst gives the files and the chain
file's format). Both ran on CPUs 0-3 beside the fourth whole run.

The final netlist the views hold is the one the simulations ran on. Its
checksum heads the logs of the scan shift simulation and the MBIST run::

    netlist: build/flow/7_eco.v sha256 1ee11d09c4b92c7b8836118f3f79aab951b08e942ebf5af9cffaa5b9b6040135
    scan shift: 16 chains, 0 failed
    mbist: done at 6583100, fail bits 000000000000 (macro 11 to 0)

and ``build/views/MANIFEST.sha256`` gives the same sum for
``zincite_itp.v``.

What each view showed
---------------------

=========================== ================================ ===============================================================
view                        opened by                        result
=========================== ================================ ===============================================================
abstract LEF                OpenROAD ``read_lef``            150.714 x 224.640 um; 1,212 signal pins for 1,212 port bits
                                                             (M4 E 384, W 220; M5 S 91; M6 E 292, W 167; M7 S 58); VDD 28
                                                             shapes on M8 and 18 on M9, VSS 27 and 18; obstructions M1 to M9
Liberty SS, TT, FF          OpenSTA ``read_liberty``, a top  2,270 arc sets each over 1,212 port bits (806 inputs with setup
                            that instances the block         and hold, 321 outputs with clock to output, 80 unconnected
                                                             inputs); in the top, worst hold at TT 74.6 ps, at FF 57.1 ps
netlist and SPEF            OpenSTA ``read_verilog``,        1,212 ports, 85,922 nets; 6 of 85,031 drivers without
                            ``read_spef``                    parasitics, all six without a load
SDC func, shift, capture,   OpenSTA ``read_sdc`` on the      func, capture and mbist: 3 clocks, worst hold 45.4 ps at SS;
mbist                       netlist and SPEF                 shift: 7 clocks, worst hold 28.6 ps at SS
GDS                         KLayout                          top ``zincite_itp``, 277 cells, outline 150.714 x 224.640 um,
                                                             shapes on M1 to M9
chain file                  ``scripts/chains_compare.py``    14,951 flops in 16 chains walked in the layout, equal to the
                                                             stitching list
=========================== ================================ ===============================================================

The worst setup of 0.0 ps that the SDC checks print is the lockup latches,
which borrow time. ``make views-check-case`` failed both planted faults, as
it must::

    views_check: FAIL lef no VDD pin
    views_check: FAIL lef no VSS pin
    chains_compare: FAIL chain 5 position 17: ...

Notes
-----

- The kit's extraction rules hold one corner, so one SPEF serves SS, TT and
  FF.
- The SDC files are written by the timer after each mode's constraints are
  read on the final layout, so that they need none of the project's helper
  scripts. The mbist file equals the func file, as ``mbist.sdc`` sources
  ``func.sdc``. The shift file lists its disabled D arcs by instance.
- The abstract LEF carries obstructions over the whole die on M8 and M9 as
  well as the power pins, and its VDD and VSS pins include the grid below
  M8. That is the writer's normal output, left as written.
- Not tried: a timed shift simulation with SDF. The simulator lists SDF
  options, but the cell models that the netlist simulations use come from
  the Liberty and have no specify blocks, and the kit's models with specify
  blocks exist for RVT at TT only, while most of the netlist is LVT and
  SLVT. The weakness of review case S5 stays listed. (A timed shift
  simulation with generated cell models was written later,
  ``runs/18_timed_shift.rst``.)
