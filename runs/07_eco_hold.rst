Hold ECO on the routed database
===============================

The routed layout of run 5 met setup but missed hold at 144 ends at SS and 170
at FF once the wires were extracted (layout with the PDE-level macros one
pitch apart, commit 00105df; the router left 0 markers). The ECO stage
``flow/eco.tcl`` repairs hold on the routed database, routes the changed nets
and fills again. It took three tries to get right.

=================================== ============ ============ ============ ==========
ECO version                         hold SS      hold FF      failing ends buffers
=================================== ============ ============ ============ ==========
none (6_final)                      -28.5 ps     -20.1 ps     144 / 170    --
repair on the session's estimates   -28.5 ps     -20.1 ps     144 / 167    86
repair on the extracted SPEF        -55.0 ps     +10.0 ps     3 / 3        2,871
plus delay cells at lockup latches  +35.8 ps     +10.0 ps     0 / 0        2,903
=================================== ============ ============ ============ ==========

Hold figures outside the lockup latches; the failing ends count them too.

- The first version extracted the wires but never read them back, so the
  repair fell back to placement estimates (``EST-0328``), found hold within
  4 ps of met and inserted only 86 buffers.
- With the extraction written and read back for both corners the repair saw
  1,183 ends under its 15 ps margin and inserted 2,871 buffers (+1.3% of cell
  area), but stopped short at the 16 lockup latches (``RSZ-0064``). Their data
  comes straight from ``scan_in`` while their clock comes about 270 ps down the
  tree.
- Two HB4xp67 delay cells ahead of each latch close them at both corners.

After the ECO, func mode with extracted wires at both corners::

    slow setup: worst slack 64.1 ps, total negative 0.0 ps, 0 failing ends
    slow hold: worst slack 35.8 ps, total negative 0.0 ps, 0 failing ends
    fast setup: worst slack 283.3 ps, total negative 0.0 ps, 0 failing ends
    fast hold: worst slack 10.0 ps, total negative 0.0 ps, 0 failing ends

The router reports 0 markers after the ECO route and after fill. These are the
flow's own figures (OpenROAD extraction with the kit's rules, func mode only);
shift, capture and mbist are not repaired here and no sign-off timing run has
judged this layout yet.
