Zincite-ITP specification
=========================

Zincite-ITP is the instruction TLB prefetch and page-walk lookahead engine of one
server core. It answers ITLB misses from its own prefetch TLB or by walking the
page table through the core's L2. Ahead of fetch it walks the pages that the fetch
target queue is about to enter, and it follows deltas between 128 KB regions that
it keeps in spare bits of the leaf PTEs. The block is one flat ASAP7 macro,
``zincite_itp``, with about 50,000 standard cells and 12 SRAM macros, and its core
clock runs at 900 MHz.

We keep the block flat. At this size a partition would cost port budgets, a split
IR limit and flat timing across levels, and would not shorten the runs. Every
figure here is a plan figure or an estimate until a run replaces it. What is seen
at the ports and registers is specified in ``interface.rst``.


Units
-----

Each unit is one module, one per file, with the prefix ``itp_``. SRAMs, clock
gates, clock muxes, delay lines and synchronizers sit behind wrappers
(``itp_sram_256x64``, ``itp_sram_128x64``, ``itp_clock_gate``, ``itp_sync`` and the
cells inside ``itp_clock_reset``). The walker count ``NUM_WALKERS`` (8 planned, 6
to 12 accepted) is the sizing parameter. It is set after the first synthesis to
bring the cell count nearest 50,000, at about 1,000 cells a walker.

.. list-table::
   :header-rows: 1
   :widths: 20 56 8 16

   * - unit
     - contents
     - group
     - plan cells
   * - ``itp_walker_pool``
     - ``NUM_WALKERS`` walkers, demand queue (8), dispatch, joins, walk-cache and
       L2 read arbitration
     - G0
     - 9,000
   * - ``itp_ptlb``
     - west ITLB ports, lookup pipeline, four ``fakeram_256x64``, fill buffer
       (16), valid bits, context register, invalidation and ASID sweep
     - G1
     - 8,500
   * - ``itp_walk_cache``
     - PML4E- and PDPTE-level caches (16 entries each, flops), PDE-level cache in
       eight ``fakeram7_128x64``
     - G2
     - 8,800
   * - ``itp_l2_port``
     - east L2 pins, 512-bit line register, PTE select, payload extract
     - G2
     - 2,300
   * - ``itp_scanner``
     - FTQ input, page-crossing detect, recent-page filter (16), lookahead queue
       (8), epoch squash
     - G3
     - 5,200
   * - ``itp_delta_engine``
     - payload decode, candidate FIFO (8), visited-region filter (16), learning,
       merge queue (4)
     - G3
     - 5,300
   * - ``itp_regs``
     - AHB-Lite slave on ``fab_clk``, registers, four-phase crossings, core-side
       counters
     - G3
     - 2,500
   * - ``itp_mbist``
     - March C- controller for all 12 macros, port closing
     - G3
     - 3,500
   * - ``itp_tap``
     - IEEE 1149.1 controller, IR, BYPASS, IDCODE, MBIST data registers (not
       scanned)
     - ``tck``
     - 400
   * - ``itp_clock_reset``
     - stagger delay line and group muxes, test clock mux, reset synchronizers,
       L2 flush handshake
     - G3
     - 200

The sum is about 46,500 cells at eight walkers, with about 12,000 flops.


Function
--------

Addresses
~~~~~~~~~

VA is 57 bits and the page table has five levels in the x86-64 format, so a walk
that misses every walk cache reads PML5E, PML4E, PDPTE, PDE and PTE. The VPN is
VA[56:12] (45 bits), the region VA[56:17] (40 bits), the PPN PA[51:12] (40 bits)
and a line address PA[51:6] (46 bits). The root PPN and the current ASID arrive on
the context port. A 1 GB leaf is returned and held as the 2 MB page that contains
the VA. The block never writes A or D bits. The PTE layout and the walk rules are
in ``interface.rst``.

Demand path and prefetch TLB
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that transfers in cycle t is registered at the west edge at the end of
that cycle. In cycle t+1 its set indexes drive the four macro addresses and it is
compared with the 16 fill-buffer entries on {ASID, VPN}. Cycle t+2 is the read
cycle: macro data, tag and ASID compare for both ways, and way select, into a
register. Cycle t+3 formats the response, and ``itlb_rsp_valid`` is high in cycle
t+4. A hit thus answers in four cycles, and the pipeline takes one request a cycle. Responses from
walks join the response queue, but a hit is never held back by a walk response,
so the hit latency stays at four whenever ``itlb_rsp_ready`` has been high.

The prefetch TLB has 512 entries in two skewed ways. Way 0 is indexed by VA[19:12]
and holds 4 KB pages. Way 1 is indexed by VA[28:21] and holds 2 MB and 4 KB pages.
Each way is a tag macro and a translation macro, so one lookup reads all four
macros. Valid bits live in flops, so invalidate-all takes one cycle. A ``G = 1``
entry matches any ASID, in the macros and in the fill buffer alike. A lookup that
misses both ways and the fill buffer is sent to the walker pool as a demand.

Demand queue depth
~~~~~~~~~~~~~~~~~~

The demand interface has no ready. The pool reports its free demand slots in
``dmd_free``, a flop that shows a demand sent in cycle c from cycle c+2, and the
prefetch TLB admits a request only when it can keep a slot for every request that
may still send a demand. The loop is seven cycles long:

- ``itlb_req_ready`` comes from a flop, so the decision to admit a request in
  cycle t is made in cycle t-1, before the request of cycle t-1 is known.
- A request of cycle t sends its demand by cycle t+4, at most three cycles after
  its stage-1 compare in cycle t+1.
- ``dmd_free`` shows that demand from cycle t+6.

The decision of cycle t-1 sees the demands of requests up to cycle t-7 only, so it
must hold slots for the requests of cycles t-6 to t, seven in all. A demand then
shows as taken in ``dmd_free`` for at least one cycle while the pool dispatches
it, which needs an eighth slot. Eight slots keep ``itlb_req_ready`` high at one
request a cycle, misses included, while the walkers take demands as they arrive.
With the four slots of the first plan a run of hits just keeps up (it frees each
slot after the stage-2 compare), but a run of misses admits about four requests
in eight cycles, and every single miss holds ``itlb_req_ready`` low for a few
cycles.

Fill buffer
~~~~~~~~~~~

Fills from walks enter a 16-entry fill buffer in flops, one a cycle, which lookups
search in stage 1. The macros are single-port, so the buffer drains only in a
cycle whose macro access is free: a cycle without a lookup, or one whose lookup
the stage-1 compare already answered. When the buffer is full the oldest prefetch
fill is dropped and counted (the oldest fill if all are demand fills). The request
port never stalls for fills.

With r requests a cycle, of which a share h hits the fill buffer, the macros are
free 1 - r(1 - h) of the cycles. Demand walks that install add m fills per
request, and lookahead and delta walks add p fills a cycle. No fill is dropped in
steady state while

   r <= (1 - p) / (1 - h + m)

and the 16 entries carry a burst above that for 16 fills. For the sustained
workload below (m = 1/16, p up to 1/8 from its lookahead stream, h near 0) the
limit is about 0.82 requests a cycle.
At one request every cycle fills are written only as fast as requests hit the fill
buffer, and the rest are dropped and counted. A delta walk writes up to 32 fills
in four bursts of eight, so its fills survive only where the request rate leaves
macro cycles free.

Walkers and walk caches
~~~~~~~~~~~~~~~~~~~~~~~

A walker takes a demand, lookahead or delta walk, looks up the walk caches, and
then reads one PTE line per remaining level from the L2, with at most one read
outstanding under its own ID. Demands go ahead of lookahead and delta walks at
dispatch, at the walk-cache port and at the L2 read port. Lookahead and delta walks
together hold at most ``cfg_la_limit`` walkers (reset ``NUM_WALKERS`` - 2), so a
demand never waits behind a pool full of prefetches. A demand that matches a walk
in flight on {ASID, VPN} joins it, and that walk is a demand walk from then on.
A walker that completes keeps its result joinable for 6 cycles after its fill
leaves the pool, which covers a demand that compared the fill buffer before the
fill was written.

The PML4E- and PDPTE-level caches are 16-entry CAMs in flops, tagged {ASID,
VA[56:39]} and {ASID, VA[56:30]}. The PDE-level cache has 128 sets of 4 ways,
indexed by VA[27:21]. Each way is a tag macro ({ASID, VA[56:28]}) and a pointer
macro ({perm, PPN}), with valid bits and pseudo-LRU in flops, and its single port
serves lookups first and fills second. Every cached pointer carries the
permissions combined over the levels above it. A walk that misses every walk
cache costs five L2 reads, and one that hits the PDE level costs one (EveryWalk's
a Hit: Making PageWalks Single-Access Cache Hits, paper summary, on five-level
tables and page walk caches).

L2 port
~~~~~~~

The 512-bit line response is registered at the east edge in the cycle it arrives.
Next to that register the PTE that the reading walker asked for is selected (64
of 512 bits) and the 56-bit payload is extracted, and only those bits and the
walker ID travel inward. A delta walk's leaf line is delivered as eight PTEs in
eight cycles, and ``l2_rsp_ready`` stays low meanwhile.

Lookahead scanner
~~~~~~~~~~~~~~~~~

The scanner takes two VAs and an epoch a cycle and never stalls the FTQ. A VA is a
candidate when its page differs from the page of the address before it. A
candidate is dropped if it hits the recent-page filter (16 VPNs), the lookahead
queue (8 entries) or a walk in flight, and a full queue drops it too. A redirect
sets a new epoch. Queued work of another epoch is removed, and lookahead walks of
another epoch in flight become stale. Delta walks follow demand history, not the
fetch path, so a redirect leaves them alone.

Region-delta engine
~~~~~~~~~~~~~~~~~~~

The engine follows Trail: Scalable and Low-Cost Temporal TLB Prefetching via
Page-Table-Embedded Deltas. The payload of a leaf line is bits 58:52 of its eight
PTEs, the bits that x86-64 leaves to software (slide "Hardware and Storage
Cost"). That gives 56 bits, so we hold three slots of a 16-bit signed delta and a
2-bit confidence instead of the four 18-bit slots of slide "What a Payload Holds".
Slide "In-PTE Trail: Number vs. Width of Deltas" puts three 16-bit deltas at 4.82%
speedup against 5.15% for four 18-bit ones. Deltas count in 128 KB regions (slide
"Region Size: Coverage vs. Accuracy"). The ITLB miss carries no PC, so we keep one
global previous-region record. Slide "Performance Decomposition" credits global
region deltas with 9.1% of the 11.1% gain.

- Prefetch. Every demand leaf line (depth 0) and every delta-walk leaf line (depth
  d) offers its confident nonzero deltas as target regions at depth d+1, up to the
  depth limit (reset 3), skipping regions in the visited-region filter (slide
  "Chained Prefetching"). A delta walk descends once to the region's page table
  and reads its four leaf lines, installs their valid PTEs and takes candidates
  from all four payloads.
- Learning. Each demand leaf line gives the delta from the previous demand region.
  The previous region's payload is updated as slide "Recording Deltas: Update PTE"
  describes (a matching slot gains confidence, else a free slot or the weakest is
  taken), and a changed payload is sent to the L2 as a merge of bits 58:52 only. A
  new slot starts at confidence 1, so with the reset threshold of 2 a delta is
  followed only once it has been seen twice.

Registers, MBIST and TAP
~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite registers run on ``fab_clk``. Configuration crosses to the core as
one bundle and counter snapshots cross back, each through a four-phase handshake
whose data is held until acknowledged. After a reset of either domain the whole
bundle is sent again, so the core's copy always ends equal to what the registers
read back. MBIST runs March C- on all 12 macros in parallel at the core clock,
through muxes inside the wrappers, started and read through TAP data registers. A
start closes the request ports and waits until no walk, ITLB response, L2 read or
merge is outstanding before the muxes switch, and at the end every valid bit,
queue and filter is cleared. The 128x64 wrappers ignore MBIST accesses with
address bit 7 set, so one 256-word pass serves both macro sizes. The TAP has
BYPASS, IDCODE and the two MBIST registers, and no boundary register because the
block has no pads.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.111 ns (900 MHz), 4.0 ns in shift
     - everything but the two below
   * - ``fab_clk``
     - 2.0 ns (500 MHz)
     - AHB-Lite slave and its registers (``core_clk`` in test mode)
   * - ``tck``
     - 40 ns (25 MHz)
     - TAP controller and its registers

The three clocks are asynchronous to each other. Setup uncertainty is 3% of each
period and hold uncertainty 8 ps, with 5% OCV early and late at every corner.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 22 42

   * - mode
     - ``test_mode``
     - ``scan_en``
     - core clock
     - notes
   * - ``func``
     - 0
     - 0
     - 1.111 ns
     - MBIST idle
   * - ``shift``
     - 1
     - 1
     - 4.0 ns on ``core_clk``
     - four stagger groups, 250 ps steps at SS
   * - ``capture``
     - 1
     - 0
     - 1.111 ns
     - unstaggered, fabric flops on the core clock
   * - ``mbist``
     - 0
     - 0
     - 1.111 ns
     - wrapper muxes select the controller

In test mode a clock mux puts the fabric flops on the undelayed core clock, so the
fabric logic must also close at 1.111 ns in capture. ``scan_en`` changes only
while the clock is stopped low.

Each domain has an active-low reset (``core_rst_n``, ``fab_rst_n``, ``trst_n``),
asserted asynchronously and released through a two-stage synchronizer in its own
domain. ``test_mode`` bypasses the synchronizers. Behind them every flop resets
synchronously, because the kit's scan flops have no reset pin, so the synchronized
reset also enables every clock gate of its domain. While a domain is in reset its
ports accept no transfer. After a core reset, ``itp_clock_reset`` holds the core
logic in reset until the L2 flush handshake has ended, so no response to a read
from before the reset can arrive afterwards. What a reset of each domain alone
does is tabulated in ``interface.rst``.

Each unit puts a clock gate at the root of its own clock, enabled while the unit
is busy or in reset, with ``scan_en`` as its test enable. Data-holding flops
(caches, queues, the line register) are written only under an enable, so an idle
block stops most of its clock tree. This carries the idle limit of 15% of
full-load standard-cell power.


Floorplan
---------

Die outline
~~~~~~~~~~~

The outline is a 1.5:1 upright rectangle at 53% starting utilization. We size it
for the 50,000 cells that the walker count aims at, with the flop share of the
unit table (26%).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - item
     - count
     - area (um2)
   * - scan flops (``SDFHx1``, 0.3645 um2)
     - 12,900
     - 4,700
   * - other cells (0.079 um2 on average, between ``NAND2xp5`` at 0.058 and
       ``XNOR2xp5`` at 0.131)
     - 37,100
     - 2,930
   * - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 4
     - 2,809
   * - ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 8
     - 2,889
   * - total
     -
     - 13,330

At 53% the core needs 25,150 um2. The core sits 1.08 um (four rows) inside the die
on every side for the boundary taps and pin access. Solving (w - 2.16)(1.5w -
2.16) = 25,150 and rounding to whole rows and sites gives:

- die 131.22 x 196.83 um (2,430 sites by 729 rows), 25,828 um2
- core 129.06 x 194.67 um, 25,124 um2, 53.1% utilization

These are plan figures. The floorplan computes the outline from the synthesized
area by the same rule, and the outline is fixed at RTL freeze. Signal routing uses
M1 to M7, and M8 and M9 carry power only.

Macro placement
~~~~~~~~~~~~~~~

- The prefetch-TLB macros form a canyon in the west half, near the ITLB pins. Way
  0's tag and translation macros are stacked in one column (mirrored, pins east)
  and way 1's in another (pins west), with an 18 um channel between them for the
  lookup pipeline. The read cycle stays inside the channel, and the west port
  logic reaches it over the macros on M5 to M7. The macros block M1 to M4 only.
- The PDE-level macros form a second canyon in the north half, two columns of
  four facing each other, with the walk-cache compare in their channel and the
  walker pool south of it.
- The L2 port is a strip along the east edge, the walker pool sits in the centre
  between the two canyons and the strip, and the delta engine sits beside the
  strip where the payload appears.
- The scanner sits in the north-west near the FTQ pins. Registers, MBIST, TAP and
  clock and reset logic sit along the south edge near their pins.
- Macros are placed by script from their pin sides, keep R0 or MY, and keep halos
  and channels of at least 14 um so that the rows beside them get taps.

The SRAM clock pins hang on the register tree. Their arrival is set early by about
their 50 ps input hold plus derate, so the address and data inputs of all 12
macros meet hold without buffer chains, and the read cycle gains the same amount.

Pins per edge
~~~~~~~~~~~~~

The counts come from the port list of ``rtl/zincite_itp.sv``. West and east pins
use the horizontal layers M4 (0.048 um pitch) and M6 (0.064 um), south pins the
vertical layers M5 (0.048 um) and M7 (0.064 um). We place pins on every other
track so that each keeps a free neighbour for access.

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 14 12 18

   * - edge
     - length (um)
     - tracks (M4+M6 or M5+M7)
     - usable
     - pins
     - share
   * - west
     - 196.8
     - 4,100 + 3,075
     - 3,588
     - 387
     - 10.8%
   * - east
     - 196.8
     - 4,100 + 3,075
     - 3,588
     - 676
     - 18.8%
   * - south
     - 131.2
     - 2,733 + 2,050
     - 2,392
     - 149
     - 6.2%
   * - north
     - 131.2
     -
     -
     - 0
     -

The west edge carries the FTQ and redirect ports (103 pins) and the ITLB ports
(284). The east edge carries the L2 ports, 518 of them on the line response. At 18
pins a micron the east pins need 37 um, and we spread them over the middle 120 um
of the edge (31% of its usable tracks), in bit order, so that the line register
forms one column. The south edge carries AHB (106), scan and test (34), TAP (5)
and the clock and reset pins (4).


Scan and the stagger
--------------------

Every flop except the TAP's is a scan flop (``SDFHx1`` family), in 16 chains whose
lengths lie within 2% of each other, about 800 flops each. The flops fall into
four stagger groups by unit instance (see the unit table). The fabric flops take
the undelayed core clock in test mode and shift with G0. In shift (``test_mode``
and ``scan_en`` high) each group's clock mux selects a tap of a delay line, and in
capture, MBIST and functional mode every group takes the undelayed clock. The
group muxes are identical cells, so their delay is common to all four groups.

Each step of the delay line is three ``HB4xp67_ASAP7_75t_L`` and one
``HB3xp67_ASAP7_75t_L``. The delays below are for a rising edge, from the kit's
LVT Liberty at the three corners, with 0.3 fF of wire on each hop and 0.6 fF of
mux input at each tap. They are plan figures, and the measured steps replace them after the clock
tree is built.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - corner
     - step (ps)
     - G1 (ps)
     - G2 (ps)
     - G3 (ps)
   * - SS, 0.63 V, 100 C
     - 249 to 257
     - 249
     - 506
     - 756
   * - TT, 0.70 V, 25 C
     - 175 to 179
     - 175
     - 354
     - 528
   * - FF, 0.77 V, 0 C
     - 133 to 137
     - 134
     - 271
     - 404

Each chain runs from later groups to earlier ones (G3 first, G0 last). At each
crossing the launching flop then clocks at least one step after the capturing
one, which gains hold margin and costs setup that the 4 ns shift cycle easily
has. Functional paths between groups see the stagger too. With ``scan_en`` high
their D input is not captured, and the first shift-mode timing run shows whether
the timer drops those checks through the cells' conditions. If it does not, a
shift-mode exception on them carries that reason, with the netlist shift
simulation as its proof.

Scan ports. The tester drives ``scan_in`` from the undelayed core clock, while
every chain starts in G3, up to 756 ps (SS) or 404 ps (FF) later. So each chain
starts with a lockup latch (``DLLx1_ASAP7_75t_L``, transparent while the undelayed
``core_clk`` is low) between ``scan_in`` and the first G3 flop. A new bit passes
the latch only at the falling edge, 2 ns after it was launched, long after G3 has
captured the old one. The latches are inserted with the chains by the layout
flow, not in RTL. The shift SDC constrains ``scan_in`` and ``scan_out`` against
the undelayed ``core_clk``, because the latches and the G0 flops that end every
chain both run on it. Every other port is constrained in shift against the
generated clock of its register's group (``core_clk_g0`` to ``core_clk_g3``, one
on each mux output), so that each group's port registers are judged against their
own mean arrival. Those ports carry no data in shift, because the scan flops
select SI.

The macros are no scan cells, and their 50 ps input hold checks have no
condition. In shift every SRAM wrapper holds ``ce`` low and stops the macro clock
with a gate that ``scan_en`` closes. Each macro, its wrapper registers and its
MBIST stage sit in one group.


Timing budgets at the slow corner
---------------------------------

At SS (0.63 V, 100 C) a 1.111 ns cycle loses 33 ps to setup uncertainty, about 31
ps to the setup of an ``SDFHx1``, 30 ps to skew inside a group and about 20 ps to
5% OCV on the 200 ps of clock tree that launch and capture do not have in
common. That leaves 997 ps of derated path, or
950 ps of nominal path under the 5% data derate. The fakeram Liberty is typical
only, so its 218 ps clock-to-output counts 240 ps with the 10% derate, and every
figure that rests on it is an estimate.

The path delays below are estimates from the kit's LVT SS Liberty, run as chains
of the cells named with their fanout loads. They replace the first plan's guesses
(in brackets).

.. list-table::
   :header-rows: 1
   :widths: 40 34 13 13

   * - path
     - model
     - delay (ps)
     - margin (ps)
   * - prefetch-TLB read cycle [650]
     - SRAM 240, hop to the channel, 49-bit compare (XNOR2, NAND4, NOR4,
       NAND4), select fanout to 60 bits, AO22
     - 551
     - 430
   * - walker and fill-buffer compare [320]
     - flop, VPN fanout to 24 entries, 57-bit compare, any-of-24
     - 347
     - 633
   * - delta target add [350]
     - flop, 40-bit parallel-prefix add of a sign-extended 16-bit delta (six
       AO21 levels)
     - 416
     - 561
   * - ``l2_rsp`` pin to line register
     - 610 ps outside, input buffer
     - 36
     - 399
   * - ``itlb_`` input pin to register
     - 445 ps outside, input buffer
     - 36
     - 564

The margin is what is left of the derated budget after the path with 5% added.
For a port path the budget is the period less the outside share, the uncertainty
and the setup. The port budgets leave these shares of the period inside the block, after
uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - ports
     - outside
     - inside
     - mode
   * - ``ftq_``, ``redir_``
     - 500 ps
     - 578 ps
     - func, capture, mbist
   * - ``itlb_``
     - 445 ps
     - 633 ps
     - func, capture, mbist
   * - ``l2_``
     - 610 ps
     - 468 ps
     - func, capture, mbist
   * - ``ahb_``
     - 1.0 ns of 2.0 ns
     - 940 ps
     - func, mbist
   * - ``ahb_``
     - 555 ps of 1.111 ns
     - 522 ps
     - capture
   * - every port
     - 2.0 ns of 4.0 ns
     - 1,880 ps
     - shift
   * - TAP, test and scan ports
     - half the period
     - half less uncertainty
     - every mode

Every input is registered next to its pin and every output comes straight from a
flop, so each port path is a buffer and a short wire. SLVT stays at or below 28%
of cells and LVT is unrestricted. Synthesis starts from LVT and uses SLVT only
where a path needs it. The root clock gates cost insertion delay on every path
from the same SS budget.


Power grid and IR
-----------------

M1 rails with M2 followpins carry the cells. Straps on M5, M6 and M7 connect them
and the macros' M4 supply pins, and M8 and M9 carry power from bumps at a 50 um
pitch, alternating VDD and VSS as a checkerboard over the block. About 12 bumps
fall on the die, 6 of each rail. Sign-off feeds each rail at its bumps only.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - load at 1.0 times full load
     - functional (mW)
     - shift (mW)
     - note
   * - standard cells
     - 15
     - close to 15
     - plan figure
   * - four ``fakeram_256x64``
     - 12.0
     - 1.2
     - 3.0 and 0.3 each
   * - eight ``fakeram7_128x64``
     - 16.0
     - 2.4
     - 2.0 and 0.3 each
   * - block
     - 43
     - about 19
     - 61 mA a rail

IR analysis counts exactly 3.0 mW per 256x64 macro and 2.0 mW per 128x64 at full
load, and 0.3 mW each in shift. The fakeram Liberty carries its own clock energy
(1.345 pJ an edge, about 2.5 mW at 900 MHz) and leakage, which sign-off would add
on top, so sign-off reads a build-time copy of each macro Liberty without its
power tables. At 1.25 times full load the block draws 2.1 W/mm2 over the die, and
the PDE canyon, with 16 mW of macros in about 4,400 um2, draws about 4.9 W/mm2.

The limit is 3% per rail at 1.25 times the testbench's full-load power. Static
drop is linear in current, so this is 2.4% of 0.7 V (16.8 mV) at 1.0 times that
power, for VDD and for VSS each, and the same reading serves the shift workload.
The block is flat, so the whole limit is its own. We share it between the layers
as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - layers
     - share
     - mV
     - carries
   * - M1 rails, M2 followpins, vias up to M5
     - 20%
     - 3.4
     - cell current to the nearest strap
   * - M5, M6, M7 straps
     - 40%
     - 6.7
     - rails and macro pins to the M8 and M9 grid
   * - M8, M9 and bump vias
     - 40%
     - 6.7
     - current from the bumps over 50 um
   * - total
     - 100%
     - 16.8
     -

The rail share is checked by hand. Standard cells draw about 1.2 uA/um2 on
average over 18,000 um2 of rows, and each rail serves one row height (0.27 um),
so a rail carries 0.32 uA per micron, or about 1 uA/um at three times the average
density. M1 and M2 in parallel have 27.9 ohm/um (kit RC table: 70.4 and 46.2
ohm/um). Between M5 straps 12 um apart the rail drops i r s2 / 8 = 0.5 mV, and the
V2 to V4 stack at each strap (46 ohm, 12 uA) another 0.5 mV. So M5 straps at 12
um or closer over logic keep the rails within their 3.4 mV with room for local
hot spots. The macro columns draw most, so the straps are denser over them and
the bump grid is aligned to put a bump of each rail near each canyon. A VDD bump
then feeds about 10 mA on average and up to about twice that at the PDE canyon.


Hazard rules
------------

These rules close hazards of the first plan. Each also stands in
``interface.rst`` as seen at the ports.

- Payload merge after invalidation. An invalidation clears the delta engine's
  previous-region record, its learning pipeline and every merge not yet offered,
  and leaf lines read before it give no learning. ``itlb_inv_ready`` is low while
  a merge is offered on ``l2_mrg``, so the L2 has performed that merge before the
  invalidation is taken. No write to a line learned before an invalidation can
  follow it, even when the OS frees the page-table page at once.
- Demand across a context switch. The ASID and root are captured at every
  dispatch and every restart. A demand whose ASID differs from the context ASID
  then is answered with retry, and lookahead or delta work of another ASID is
  dropped. A walk thus never reads one context's tables for another's ASID.
- Access restrictions above the leaf. RW and US are ANDed and XD ORed from root to
  leaf. The walk caches keep the combined bits beside every pointer, and every
  response and every prefetch-TLB entry carries them.
- 1 GB invalidation by VA. A 1 GB leaf installs 2 MB pieces in many sets. While
  any translation from a 1 GB leaf may be present in the prefetch TLB or fill
  buffer, invalidate-by-VA acts as invalidate-all, which clears that flag.
- Scan input hold. Each chain starts with a lockup latch transparent while the
  undelayed ``core_clk`` is low, and the scan ports are constrained against the
  undelayed clock (see Scan and the stagger).
- Late L2 response after a core reset. ``l2_flush_req`` rises with the reset and
  the L2 raises ``l2_flush_ack`` only after it has dropped every read this block
  sent before. The core logic leaves reset only after the four-phase handshake, so
  a walker ID reused after reset can never receive an old line.


Sustained workload
------------------

The sustained testbench run (``+test=workload``) offers an ITLB request in every
cycle of a 2,000-cycle window. Most requests hit 128 warmed pages, and one in 16
goes to a cold page while fewer than 4 demand misses are outstanding, well within
the walker count. An FTQ stream enters a new page every eight beats, so lookahead
walks run beside the demands, and counter snapshots and TAP reads run in the
background. The L2 model answers every read 20 cycles after it transfers, and
``l2_mrg_ready`` and ``itlb_rsp_ready`` stay high. A 1,000-cycle idle window with
the clocks running follows, for the idle power figure.

We use 20 cycles for the L2. It is longer than any loop inside the block, so
responses return out of order and joins and lingering walks are exercised. A
demand walk that finds its PDE in the walk cache then holds a walker for about 30
cycles (4 for the walk-cache lookup, 2 to the pin, 20 in the L2 and about 4 back
to the ITLB port), so eight walkers serve up to 0.27 misses a cycle, four times the
workload's share. The run prints ``FIGURE requests_per_cycle`` (at least 1.0) and
``FIGURE hit_latency_max`` (at most 4), the walks outstanding at most, and the
fills written and dropped. At 1.0 requests a cycle some fills are dropped (see
Fill buffer), which costs later hits and no throughput.


Internal interfaces
-------------------

All signals are in the core domain and named as in ``rtl/zincite_itp.sv``. Every
unit has ``clk`` (its group clock), a synchronous active-high ``rst`` that also
covers the L2 flush wait, and ``scan_en``. Interfaces without a ready must be
taken in the cycle they are offered.

Group clocks are ``clk_g[0]`` (walker pool), ``clk_g[1]`` (prefetch TLB),
``clk_g[2]`` (walk cache and L2 port) and ``clk_g[3]`` (scanner, delta engine,
core-side registers, MBIST, reset and flush logic).

Prefetch TLB to the other units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - signals
     - meaning
   * - ``ctx_asid[11:0]``, ``ctx_root[39:0]``
     - current context, registered from the ``itlb_ctx`` port
   * - ``inv_valid``, ``inv_kind[1:0]``, ``inv_vpn[44:0]``, ``inv_asid[11:0]``
     - one-cycle pulse per accepted invalidation, to the pool, walk cache,
       scanner and delta engine. Kind is ``INV_VA``, ``INV_ASID`` or ``INV_ALL``.
       The prefetch TLB turns kind 3 into ALL, and VA into ALL while its 1 GB flag
       is set.
   * - ``dmd_valid``, ``dmd_asid[11:0]``, ``dmd_vpn[44:0]``
     - a lookup that missed both ways and the fill buffer, sent at most 3 cycles
       after its stage-1 compare. No ready.
   * - ``dmd_free[3:0]`` (from the pool)
     - free demand-queue slots, a flop. A demand sent in cycle c shows from c+2.
       The prefetch TLB holds ``itlb_req_ready`` low unless ``dmd_free`` less the
       demands sent in the last 2 cycles less the requests in its pipeline that
       can still miss is at least 1.
   * - ``wc_sweep_busy`` (from the walk cache)
     - PDE-level ASID sweep running

Walker pool to the prefetch TLB
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - signals
     - meaning
   * - ``wrsp_valid``, ``wrsp_ready``, ``wrsp_vpn``, ``wrsp_asid``, ``wrsp_ppn``,
       ``wrsp_attr[7:0]``, ``wrsp_size``, ``wrsp_fault``, ``wrsp_retry``
     - walk answers for the ITLB, merged into the response queue behind any hit
   * - ``fill_valid``, ``fill_asid``, ``fill_vpn``, ``fill_ppn``, ``fill_attr``,
       ``fill_size``, ``fill_huge1g``, ``fill_demand``
     - install into the fill buffer, one a cycle, no ready. A fill written in
       cycle c is seen by stage-1 compares from c+1. ``fill_huge1g`` sets the 1 GB
       flag.

A completing walker stays joinable for 6 cycles after its fill leaves the pool.
An invalidation ends every such window, since the result is from before it.

Walker pool and walk cache
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - signals
     - meaning
   * - ``wc_req_valid``, ``wc_req_ready``, ``wc_req_id[3:0]``, ``wc_req_asid``,
       ``wc_req_vpn``
     - lookup for one walker
   * - ``wc_rsp_valid``, ``wc_rsp_id``, ``wc_rsp_level[2:0]``,
       ``wc_rsp_ptr[39:0]``, ``wc_rsp_perm[2:0]``
     - next level to read (5 start at the root, 4, 3 or 2), the PPN of that
       table, and {XD, US, RW} combined over the levels above. In request order,
       fixed latency of at most 4 cycles, no ready.
   * - ``wc_fill_valid``, ``wc_fill_level[2:0]``, ``wc_fill_asid``,
       ``wc_fill_vpn``, ``wc_fill_ptr``, ``wc_fill_perm``
     - level 4 (PML4E, pointer to the PDPT), 3 (PDPTE, pointer to the PD) or 2
       (PDE, pointer to the PT), permissions combined through that level. No
       ready, and the walk cache may drop a fill.

Invalidation in the walk cache: VA and ALL flush both CAMs and clear every
PDE-level valid bit. ASID clears that ASID's CAM entries and sweeps the 128
PDE-level sets. During the sweep a hit on the swept ASID counts as a miss and
fills of that ASID are not written.

Walker pool and L2 port
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - signals
     - meaning
   * - ``rd_valid``, ``rd_ready``, ``rd_id[3:0]``, ``rd_addr[45:0]``,
       ``rd_slot[2:0]``, ``rd_all``
     - line read, PTE wanted, and ``rd_all`` for all eight PTEs of a delta walk's
       leaf line
   * - ``pte_valid``, ``pte_id``, ``pte_slot``, ``pte_data[63:0]``,
       ``pte_payload[55:0]``, ``pte_last``
     - one beat a cycle, no ready. With ``rd_all``, slots 0 to 7 in eight cycles.
   * - ``l2_quiet`` (to MBIST)
     - no read outstanding and the line register empty

Walker pool, scanner and delta engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - signals
     - meaning
   * - ``la_valid``, ``la_ready``, ``la_vpn``, ``la_epoch[3:0]``
     - lookahead walk request
   * - ``epoch_cur[3:0]``
     - scanner's epoch. A lookahead walk of another epoch is stale, dropped at
       dispatch or when its read returns, unless a demand has joined it.
   * - ``dw_valid``, ``dw_ready``, ``dw_asid``, ``dw_region[39:0]``,
       ``dw_depth[1:0]``
     - delta walk request
   * - ``leaf_valid``, ``leaf_kind[1:0]``, ``leaf_depth``, ``leaf_asid``,
       ``leaf_vpn``, ``leaf_addr[45:0]``, ``leaf_payload[55:0]``
     - one event per 4 KB leaf line read by a demand walk (the walk's VPN) or a
       delta walk (the line's first VPN, four per walk). None for stale walks,
       2 MB or 1 GB leaves, faults or lookahead walks.

The pool drops a lookahead or delta request that matches a walk in flight
({ASID, VPN}, or the region for delta).

Merges and invalidation
~~~~~~~~~~~~~~~~~~~~~~~

The merge rule of the hazard list needs one more signal, ``mrg_busy``, from the
delta engine to the prefetch TLB. The engine raises it three cycles before it
offers a merge on ``l2_mrg`` and holds it until the L2 accepts the merge, and the
prefetch TLB holds ``itlb_inv_ready`` low while it is high. An invalidation taken
just before ``itlb_inv_ready`` fell then reaches the engine as ``inv_valid``
before the offer, and cancels it with the rest of the queue. The engine lowers
``mrg_busy`` for at least one cycle between merges, so a waiting invalidation is
not held off by a stream of merges, and it ignores a leaf event in the cycle of
``inv_valid``.

Configuration, events and MBIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - signals
     - meaning
   * - ``cfg_lookahead_en``, ``cfg_delta_en``, ``cfg_learn_en``,
       ``cfg_conf_thresh[1:0]``, ``cfg_depth_limit[1:0]``, ``cfg_la_limit[3:0]``
     - configuration from ``itp_regs``
   * - ``ev_request``, ``ev_hit``, ``ev_fill_drop`` (prefetch TLB),
       ``ev_walk_demand``, ``ev_walk_lookahead``, ``ev_walk_delta`` (pool),
       ``ev_merge_sent``, ``ev_merge_drop`` (delta engine)
     - one-cycle pulses to the counters
   * - ``mbist_bus``
     - controller to every wrapper (``itp_pkg::mbist_bus_t``)
   * - ``mbist_close``, ``mbist_clear``
     - close the ports and start no lookahead or delta walk, and a one-cycle
       pulse at the end that clears every valid bit, queue and filter
   * - ``ptlb_quiet``, ``pool_quiet``, ``l2_quiet``, ``delta_quiet``
     - pipeline and response queue empty, no walk or queued demand or pending
       response, no read outstanding, merge queue and port empty
   * - ``mbist_fail``
     - sticky per macro, 4 from the prefetch TLB and 8 from the walk cache
   * - ``mbist_start``, ``mbist_done``, ``mbist_fail_all[11:0]``
     - TAP level (``tck``), core level held until start falls, and core flops
       stable while done is high

The SRAM wrappers have ``clk``, ``scan_en``, ``ce``, ``we``, ``addr``,
``wdata[63:0]``, ``rdata[63:0]``, ``mbist_bus`` and ``mbist_fail``. Read data
appears in the cycle after the access. A wrapper muxes the MBIST bus in when
``run`` is high, holds ``ce`` low and closes the macro clock gate while
``scan_en`` is high, and gates the macro clock with ``ce``.


Verification
------------

The testbench ``tb/zincite_itp_tb.sv`` is self-checking and written from this
document and ``interface.rst``. Its runs are selected with ``+test=<name>``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - covers
   * - ``basic``
     - hits and misses at every walk level, 4 KB, 2 MB and 1 GB leaves, faults,
       A = 0 leaves, combined permissions, out-of-order responses, requests of
       another ASID
   * - ``review``
     - the directed cases of the review findings R1 to R5 and R7
   * - ``inval``
     - every kind of invalidation, global entries, invalidate-by-VA with a 1 GB
       translation present, stale demand walks that restart, also across a
       context switch
   * - ``scanner``
     - FTQ beats, page crossings, two addresses on one page, the recent-page
       filter, redirects against queued and in-flight lookahead walks
   * - ``delta``
     - learning, confidence, merges, a full merge queue, merges across an
       invalidation, chained delta walks to the depth limit, the visited-region
       filter
   * - ``reset_core``
     - core reset alone in mid-traffic with L2 reads outstanding across it and
       the flush handshake, the first request after it, configuration and
       counters after it
   * - ``reset_fab_tap``
     - fabric reset alone during traffic and a configuration send, TAP reset
       alone, the first access after each
   * - ``regs_mbist``
     - every AHB register and error response, counters and snapshots, TAP
       instructions, MBIST through the TAP with every walker busy and a response
       held back
   * - ``stress``
     - random latencies, back-pressure on every output, two address spaces,
       context switches, redirects, invalidations and remaps
   * - ``workload``
     - the sustained workload above

Our own scripts cover a scan shift simulation through every chain on the
scan-inserted netlist (with ``scan_in`` driven from the undelayed clock edge), a
short four-state simulation on RTL and netlist in which no control output is
unknown after reset, the stagger steps at SS, TT and FF, the SLVT share, idle
against full-load power, chain lengths and static IR in shift.
