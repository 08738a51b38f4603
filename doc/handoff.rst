Zincite-ITP hand-off views
==========================

``zincite_itp`` is handed to the chip as a hardened ASAP7 block of 150.768 x
224.640 um. The chip places it as a macro, joins its power at the M8 and M9
straps under the bumps, times it through Liberty models or flat with its
netlist and parasitics, and drives its 16 scan chains from the tester. Every
view is built from the final routed and hold-repaired layout (``7_eco``) and
from the committed constraints.

Views
-----

``make views`` writes the views to ``build/views``, together with a
``MANIFEST.sha256`` of the files handed over. They are never committed.

============================  ==============================================================
File                          Contents
============================  ==============================================================
``zincite_itp.gds``           The layout, a copy of the flow's ``7_eco.gds``
``zincite_itp.lef``           Abstract written by ``write_abstract_lef -bloat_occupied_layers``
``zincite_itp_SS.lib``        Timing model at SS, one session of its own
``zincite_itp_TT.lib``        Timing model at TT, one session of its own
``zincite_itp_FF.lib``        Timing model at FF, one session of its own
``zincite_itp.v``             The scan-inserted netlist, a copy of ``7_eco.v``
``zincite_itp.spef``          Parasitics of the final layout
``zincite_itp_func.sdc``      Constraints of each mode as written on the final layout
``zincite_itp_shift.sdc``
``zincite_itp_capture.sdc``
``zincite_itp_mbist.sdc``
``zincite_itp.chains``        Scan chain definition (see below)
============================  ==============================================================

The abstract holds every port bit as a pin on M4 to M7 at the west, east and
south edges, VDD and VSS as power pins on M1 to M9 with their M8 and M9 straps,
and obstructions over the whole outline on every layer up to M9. The chip's
power connects only to the M8 and M9 pin shapes.

The timing models are written from the functional constraints with the
``set_driving_cell`` lines removed, because ``write_timing_model`` would
otherwise count the driving cell into every arc (about 25 ps). Each corner is
written in a session of its own. With several corners loaded, the fast model
takes the slow clock-to-output, which hides hold misses at the top. The SRAMs
have one typical view, which every corner reads.

The kit's extraction rules (``rcx_patterns.rules``) hold one corner only
(``DensityModel 0``), so there is one SPEF, and every timing corner reads it.

The SDC of each mode is written by ``write_sdc`` after the mode's committed
SDC is read on the final layout with its parasitics. The committed files
source a sign-off helper, which places each port budget at the mean clock
arrival of the layout through a ``-reference_pin``. The written files keep
those reference pins and need no helper, so any SDC reader can take them.
They name leaf pins of the flat block, as sign-off and flat timing at the top
do.

Building and checking
---------------------

.. code-block:: sh

   make CPUS=10-11 THREADS=2 views
   make CPUS=10-11 THREADS=2 views-check
   make CPUS=10-11 THREADS=2 views-check-case

The views depend on ``build/flow/7_eco.odb``. To write views of a layout that
was built earlier without rerunning the flow, name it as old, for example
``make -o build/flow/7_eco.odb -o build/flow/7_eco.gds views``.

``views-check`` opens each view in the tool that reads it at the top, and
fails when a view does not load or lacks what it must hold:

- The LEF is read by ``read_lef`` in OpenROAD. Every port bit of the netlist
  must have a pin on M4 to M7 at an edge, VDD and VSS must have shapes on M8
  and M9, and M1 to M7 must be obstructed.
- Each Liberty model is read by ``read_liberty`` in ``sta`` with a wrapper that
  instances the block. Every port bit must carry an arc, except ``test_mode``
  and ``scan_en``, which the functional mode holds by case analysis, and the
  inputs that no cell of the netlist reads.
- The netlist is linked in ``sta`` and the SPEF read against it, and no driver
  may be left without parasitics. Each mode's SDC is then read, and must
  define ``core_clk``, ``fab_clk`` and ``tck``.
- The GDS is opened in KLayout. Its one top cell must be ``zincite_itp``, with
  the outline of the LEF and shapes on M1 to M9.

``views-check-case`` plants two faults and must see both fail: the LEF with
its VDD and VSS pins removed, and a chain list with two flops of chain 5
swapped.

Scan chain file
---------------

``zincite_itp.chains`` is walked in ``7_eco.odb`` from each ``scan_in``
through buffers, delay cells and inverters to the lockup latch, then from SI
to SI of every scan flop, and on to ``scan_out``. It is then compared line by
line with ``build/flow/scan_chains.txt``, written when the chains were
stitched, and the build fails on any difference.

The file is plain text with one record a line. Lines that start with ``#`` are
comments. Instance names are those of the layout database, with ``.`` as the
hierarchy separator and escaped brackets.

=====================================================================  ==========================================================
Record                                                                 Meaning
=====================================================================  ==========================================================
``group NAME CLOCK_NET STEP``                                          Stagger group, the net of its group mux output, delay step
``chain INDEX SCAN_IN LOCKUP_LATCH SCAN_OUT LENGTH POLARITY``          A chain, its ports, latch, flop count and scan_out polarity
``POSITION INSTANCE GROUP POLARITY``                                   A flop of the chain above, in shift order
=====================================================================  ==========================================================

Positions count from 0 at the flop nearest ``scan_in``. A polarity is that of
the bit held in the flop, or seen at ``scan_out``, relative to the bit applied
at ``scan_in``. ``SDFHx*`` flops pass their QN on to the next SI, so the
polarity alternates along a chain. The lockup latch (``DLLx1``) is
transparent while the undelayed core clock is low and does not invert. For
example:

.. code-block:: text

   group G0 _015797_ 0
   group G3 _015788_ 3
   chain 0 scan_in[0] scan_lockup_0 scan_out[0] 935 -
   0 u_scanner.filter_vpn_q\[7\]\[7\]$_DFFE_PP_ G3 +
   1 u_scanner.filter_vpn_q\[10\]\[10\]$_DFFE_PP_ G3 -

Every chain starts in G3 and ends in G0, so that each flop takes the old bit
before its predecessor, on an earlier group clock, changes it.

Simulation logs
---------------

The scan shift simulation (``make scan-sim``) and the MBIST simulation through
the TAP (``make check-mbist-netlist``) read ``build/flow/7_eco.v`` unless
``SCAN_NETLIST`` or ``CHECK_STAGE`` names another. The first line of each log
gives the netlist's path and its SHA-256, for example
``netlist: build/flow/7_eco.v sha256 ...``.
