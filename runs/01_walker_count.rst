Walker count from the first synthesis
=====================================

The walker count is the block's sizing parameter. We synthesized the full RTL at
the slow corner with the flow's synthesis script at three values of
``NUM_WALKERS`` and counted the cells that synthesis reports (buffers and ties
included, macros excluded).

======= ======== ========== ============ ================================
walkers cells    registers  area (um2)   run
======= ======== ========== ============ ================================
6       71,977   15,005     15,717.6     ``build/size/w6``
8       75,111   15,285     16,012.2     ``build/flow`` (first flow run)
12      79,217   15,845     16,553.2     ``build/size/w12``
======= ======== ========== ============ ================================

Each walker costs about 1,000 cells and 140 registers, so no walker count
within 6 to 12 comes near the 50,000 cells of the plan. The other units came
out larger than planned: the prefetch TLB and the walk caches are each about
13,000 to 16,000 cells, mostly the fill buffer, the two 16-entry CAMs, the
valid bits and their enable muxes. We set ``NUM_WALKERS`` to 6, the value
nearest 50,000. All eleven testbench runs pass at 6 walkers, and the
sustained workload still gives 1.000 requests per cycle and a longest hit of
4 cycles, with at most 6 walks outstanding.

The 8-walker count came from the commit of the walker pool before its beat
register (a0f6ed8); the 6- and 12-walker counts from the same RTL with only
the parameter changed. The size limit allows 1.5 times the planned cells, so
72,000 stays well inside it, but the outline grows with the area (see the
floorplan record).
