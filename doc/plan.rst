Zincite-ITP specification
=========================

Zincite-ITP is the instruction TLB prefetch and page-walk lookahead engine of one
server core. It answers ITLB misses from its own prefetch TLB or by walking the
page table through the core's L2. Ahead of fetch it walks the pages that the fetch
target queue is about to enter, and it follows deltas between 128 KB regions that
it keeps in spare bits of the leaf PTEs. The block is one flat ASAP7 macro,
``zincite_itp``, with 12 SRAM macros and about 72,000 standard cells after the
first synthesis (50,000 planned), and its core clock runs at 900 MHz.

We keep the block flat. At this size a partition would cost port budgets, a split
IR limit and flat timing across levels, and would not shorten the runs. A figure
here is a plan figure or an estimate unless it names the run that measured it.
What is seen at the ports and registers is specified in ``interface.rst``.


Units
-----

Each unit is one module, one per file, with the prefix ``itp_``. SRAMs, clock
gates, clock muxes, delay lines and synchronizers sit behind wrappers
(``itp_sram_256x64``, ``itp_sram_128x64``, ``itp_clock_gate``, ``itp_sync`` and the
cells inside ``itp_clock_reset``). The walker count ``NUM_WALKERS`` is the sizing
parameter, and 6 to 12 walkers are accepted. The plan put it at 8 to reach 50,000
cells. The first synthesis gave 71,977 cells at 6 walkers, 75,111 at 8 and 79,217
at 12 (``runs/01_walker_count.rst``), so no count comes near 50,000, and
``NUM_WALKERS`` is 6, the nearest value. A walker costs about 1,000 cells and 140
registers.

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
       (16), response queue (8), valid bits, context register, invalidation and
       ASID sweep
     - G1
     - 8,500
   * - ``itp_walk_cache``
     - PML4E- and PDPTE-level caches (16 entries each, flops), PDE-level cache in
       eight ``fakeram7_128x64``, fill queue (2)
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

The plan figures sum to about 46,500 cells at eight walkers, with about 12,000
flops. In the first synthesis every unit came out above its plan figure, and the
six-walker netlist has 15,005 registers. The prefetch TLB and the walk caches are
about 13,000 to 16,000 cells each, mostly the fill buffer, the two CAMs, the valid
bits and their enable muxes (``runs/01_walker_count.rst``).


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
t+4. A hit thus answers in four cycles, and the pipeline takes one request a
cycle.

Responses leave through a response register backed by an eight-entry queue. A hit
that finds the register free takes it ahead of every waiting response. One that
finds it held joins the queue behind the responses already there, and the queue
leaves in order. A queued response leaves in the first cycle in which no hit is
ready for the register. The register and the queue give nine slots, handed out by
credit. Every request in stages 1 to 3 holds a slot until it misses, and a walk
response takes only a slot that a miss left free. At one request a cycle only a
miss leaves the register free of hits, so a response that has waited 32 cycles,
queued or for a slot, with no queued response leaving meanwhile, holds the request
port for one cycle. The hole reaches stage 3 four cycles later and lets the oldest
queued response out, so while ``itlb_rsp_ready`` is high each waiting response is
offered within 37 cycles of entering the queue or of the offer of the one ahead of
it.

The prefetch TLB has 512 entries in two skewed ways. Way 0 is indexed by VA[19:12]
and holds 4 KB pages. Way 1 is indexed by VA[28:21] and holds 2 MB and 4 KB pages.
A 2 MB fill goes to way 1. A 4 KB fill goes to way 0 if its set there is free,
else to way 1 if that set is free, and otherwise the two ways take turns, because
the macros keep no age. Each way is a tag macro and a translation macro, so one
lookup reads all four macros. Valid bits live in flops, so invalidate-all takes
one cycle. A ``G = 1`` entry matches any ASID, in the macros and in the fill
buffer alike. A lookup that misses both ways and the fill buffer is sent to the
walker pool as a demand.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - macro word
     - bits
     - field
   * - tag
     - 58
     - page size (1 for 2 MB)
   * - tag
     - 57
     - G
   * - tag
     - 56:45
     - ASID
   * - tag
     - 44:0
     - VPN
   * - translation
     - 47:40
     - attributes
   * - translation
     - 39:0
     - PPN

The other bits of both words are written as 0 and never compared.

Demand queue depth
~~~~~~~~~~~~~~~~~~

The demand interface has no ready. The pool reports its free demand slots in
``dmd_free``, a flop that shows a demand sent in cycle c from cycle c+2, and the
prefetch TLB admits a request only when it can keep a slot for every request that
may still send a demand. The loop is seven cycles long:

- ``itlb_req_ready`` comes from a flop, so the decision to admit a request in
  cycle t is made in cycle t-1, and it must also count the request of cycle t-1.
- A request of cycle t sends its demand in cycle t+4, three cycles after its
  stage-1 compare in cycle t+1.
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
buffer, and the rest are dropped and counted (see the figures under Sustained
workload). A delta walk writes up to 32 fills in four bursts of eight, so its
fills survive only where the request rate leaves macro cycles free.

Walkers and walk caches
~~~~~~~~~~~~~~~~~~~~~~~

A walker takes a demand, lookahead or delta walk, looks up the walk caches, and
then reads one PTE line per remaining level from the L2, with at most one read
outstanding under its own ID. Demands go ahead of lookahead and delta walks at
dispatch, at the walk-cache port and at the L2 read port, and lookahead and delta
requests take turns behind them. Within one class the walk-cache and L2 read ports
pick walkers round-robin, starting after the walker granted last. At the L2 read
port a demand's read can follow the read on offer and two reads already picked.
Lookahead and delta walks together hold at most
``cfg_la_limit`` walkers (reset 4, ``NUM_WALKERS`` - 2), so a demand never waits
behind a pool full of prefetches. With ``cfg_la_limit`` at 0 the requests wait in
the pool and none starts.

A demand that matches a walk in flight on {ASID, VPN} joins it, and that walk is a
demand walk from then on. The demand is compared with every walker in the cycle
after ``dmd_valid``, and if it joins none it enters the demand queue and is
compared again at the head. A demand whose walker has a walk-cache answer or a
line beat arriving in that cycle cannot join then, so it waits at the head rather
than start a second walk of its page. A walker takes joins while it owes fewer
than 14 responses. A walker that completes keeps its result joinable for 6 cycles
(``LINGER``) after its fill leaves the pool, which covers a demand that compared
the fill buffer before the fill was written. An invalidation ends that window at
once, since the result is from before it.

The pool takes each lookahead and delta request into a register of its own, and
its ready flops take at most one request every two cycles. The pool drops a
lookahead request of another epoch, one whose page (in the context ASID) a busy
walker holds, and one whose region a delta walk is reading. It drops a delta
request whose ASID differs from the context ASID and one whose region a busy
walker of that ASID touches. A fault on a lookahead or delta walk ends it with
nothing installed. The enables ``cfg_lookahead_en`` and ``cfg_delta_en`` act in
the scanner and the delta engine only, so a request that already reached the pool
is walked. ``ev_walk_demand`` counts new demand walks only, not joins, restarts or
retries.

The PML4E- and PDPTE-level caches are 16-entry CAMs in flops, tagged {ASID,
VA[56:39]} and {ASID, VA[56:30]}. A fill rewrites a matching entry, else takes the
lowest free entry, else the tree pseudo-LRU victim, and every hit and fill
touches its entry in the tree. The PDE-level cache has 128 sets of 4 ways,
indexed by VA[27:21]. Each way is a tag macro and a pointer macro, with valid bits
and tree pseudo-LRU in flops. Its single port serves lookups first, the ASID sweep
second and fills last, and a PDE-level fill reads its set before it writes, so it
lands on a matching way instead of making a second copy, else on the lowest free
way, else on the pseudo-LRU victim. Every cached pointer
carries the permissions combined over the levels above it. A walk that misses
every walk cache costs five L2 reads, and one that hits the PDE level costs one
(EveryWalk's a Hit: Making Page Walks Single-Access Cache Hits, paper summary, on
five-level tables and page walk caches).

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - macro word
     - bits
     - field
   * - PDE-level tag
     - 40:29
     - ASID
   * - PDE-level tag
     - 28:0
     - VA[56:28]
   * - PDE-level pointer
     - 42:40
     - permissions {XD, US, RW}
   * - PDE-level pointer
     - 39:0
     - PPN of the page table

A lookup answers exactly three cycles after it is taken, with the next level to
read (see Internal interfaces). Fills wait in a queue of two. The walk cache drops
a fill that finds the queue full, a fill of the ASID being swept, and every fill
that arrives with an invalidation or the MBIST clear, which also empty the queue.

L2 port
~~~~~~~

The 512-bit line response is registered at the east edge in the cycle it arrives.
Next to that register the PTE that the reading walker asked for is selected (64
of 512 bits) and the 56-bit payload is extracted, and only those bits and the
walker ID travel inward. A delta walk's leaf line is delivered as eight PTEs in
eight cycles, and ``l2_rsp_ready`` stays low for the seven cycles after that
line is taken. The walker of a new line is known only a cycle after it is taken,
so while any delta walk's leaf read is outstanding ``l2_rsp_ready`` also falls
for one cycle after every line.

Lookahead scanner
~~~~~~~~~~~~~~~~~

The scanner takes two VAs and an epoch a cycle and never stalls the FTQ. A VA is a
candidate when its page differs from the page of the address before it. A
candidate is dropped if it hits the recent-page filter (16 VPNs), the lookahead
queue (8 entries) or a walk in flight, and a full queue drops it too. The epoch
is 0 after reset, and a redirect sets a new one. A beat that arrives in the same
cycle as a redirect is judged against the new epoch. Queued work of another epoch
is removed, and lookahead walks of another epoch in flight become stale. Delta
walks follow demand history, not the fetch path, so a redirect leaves them alone.
An invalidation clears the recent-page filter.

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

The three slots of one leaf line look up the visited-region filter together, as it
stood before that line. Every new target enters the filter, also one that the full
candidate FIFO then drops, so a dropped target is not offered again until it
leaves the filter. An invalidation leaves the filter and the candidate FIFO alone,
since a delta walk that starts after it reads the tables afresh. It clears the
previous-region record and the learning pipeline, drops the queued merges and
withdraws the merge on offer at ``l2_mrg`` (see Hazard rules). The merge queue
holds four. A merge that finds four held is dropped and counted in COUNT7, and the
merges an invalidation drops are not counted.

Registers, MBIST and TAP
~~~~~~~~~~~~~~~~~~~~~~~~

The AHB-Lite registers run on ``fab_clk``. Configuration crosses to the core as
one bundle and counter snapshots cross back, each through a four-phase handshake
whose data is held until acknowledged. After a reset of either domain the whole
bundle is sent again, so the core's copy always ends equal to what the registers
read back. MBIST runs March C- on all 12 macros in parallel at the core clock,
through muxes inside the wrappers, started and read through TAP data registers.

A start closes the request ports. The L2 port stays open, so the demand walks in
the queue and in flight finish and answer, but no new lookahead or delta walk
starts (``la_ready`` and ``dw_ready`` are low, and held requests are dropped), and
leaf lines read meanwhile give no learning and no targets. The muxes switch once
``ptlb_quiet``, ``pool_quiet``, ``l2_quiet`` and ``delta_quiet`` have all been
high together for four cycles in a row. At the end every valid bit, queue and
filter is cleared. The 128x64 wrappers ignore MBIST accesses with address bit 7
set, so one 256-word pass serves both macro sizes. The TAP has BYPASS, IDCODE and
the two MBIST registers, and no boundary register because the block has no pads.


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
     - AHB-Lite slave and its registers (``clk_g[3]`` in test mode)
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
     - four stagger groups, steps of about 252 ps at SS
   * - ``capture``
     - 1
     - 0
     - 1.111 ns
     - unstaggered, fabric flops on ``clk_g[3]``
   * - ``mbist``
     - 0
     - 0
     - 1.111 ns
     - wrapper muxes select the controller

In test mode a clock mux puts the fabric flops on ``clk_g[3]``, the clock of
stagger group G3. That is the undelayed core clock in capture, so the fabric
logic must also close at 1.111 ns there, and the G3 tap in shift. ``scan_en``
changes only while the clock is stopped low.

Each domain has an active-low reset (``core_rst_n``, ``fab_rst_n``, ``trst_n``)
that may fall and rise at any time; how long ``core_rst_n`` and ``fab_rst_n``
must stay low is in the interface, section Resets. Behind the core and fabric
synchronizers every
scanned flop resets synchronously, because the kit's scan flops have no reset
pin, and the synchronized reset also enables every clock gate of its domain. Both
the assertion and the release of these two pins therefore pass two synchronizer
stages in their own domain, so that a pin falling inside an edge's window reaches
no D input, clock gate enable or output. ``test_mode`` bypasses the core and
fabric synchronizers. The TAP is not scanned and its registers have asynchronous
reset pins, so ``trst_n`` is asserted asynchronously and released through two
stages. While a domain is in reset its ports accept no transfer. In the core
domain the reset itself forces the ready and valid outputs low, so they fall at
the third ``core_clk`` edge after ``core_rst_n`` falls. After a core reset, ``itp_clock_reset`` holds the core logic in reset until
the L2 flush handshake has ended, so no response to a read from before the reset
can arrive afterwards. What a reset of each domain alone does is tabulated in
``interface.rst``.

Each unit puts a clock gate at the root of its own clock, enabled while the unit
is busy or in reset, with ``scan_en`` as its test enable. Data-holding flops
(caches, queues, the line register) are written only under an enable, so an idle
block stops most of its clock tree. This is how the block aims at the idle
limit of 15% of full-load standard-cell power. It does not meet it in the
workload, since the delta walks queued during the load run on after the last
request and keep their units busy (section Sustained workload).


Floorplan
---------

Die outline
~~~~~~~~~~~

The outline is a 1.5:1 upright rectangle at 53% starting utilization, and the
floorplan step computes it from the synthesized netlist. It counts every flop at
the area of the scan flop that replaces it and every macro at its LEF size,
divides the sum by 0.53, and rounds the core width up to whole sites and the
height to whole rows. The core sits 2.16 um (eight rows) inside the die on every
side for the boundary taps and pin access. The first placement (``runs/table.rst``,
run 2) was made from the 8-walker netlist and counted these areas.

.. list-table::
   :header-rows: 1
   :widths: 60 16 16

   * - item
     - count
     - area (um2)
   * - standard cells, scan flops in place
     -
     - 11,618.8
   * - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 4
     - 2,809
   * - ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 8
     - 2,889
   * - total
     -
     - 17,317.0

At 53% the core needs 32,674 um2, and the first placement's outline is:

- die 151.956 x 225.990 um, 34,341 um2
- core 147.636 x 221.670 um (2,734 sites by 821 rows), 32,727 um2, 52.9%
  utilization

The outline will move with the 6-walker netlist, whose synthesized area is
294.6 um2 smaller (``runs/01_walker_count.rst``), and it is fixed at RTL freeze.
The plan had sized it for 50,000 cells at 131.22 x 196.83 um. Signal routing uses
M2 to M7, and M8 and M9 carry power only.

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
- Macros are placed by script from their pin sides, keep R0 or MY, and keep a
  1.08 um halo and channels of at least 14 um so that the rows beside them get
  taps.

Macro clocks
~~~~~~~~~~~~

The SRAM clock pins hang on the register tree, each behind the clock gate in its
wrapper. The plan set every macro clock 60 ps ahead of the mean register arrival
(the macros' 50 ps input hold plus derate), so that the address and data inputs
of all 12 macros would meet hold without buffers and the read cycle would gain the
same time.

The layout builds it as follows. The tree builder leaves the macro clock pins out.
After it, the flow moves each macro's clock gate up the built tree one buffer at
a time, until the estimated macro clock arrival is 60 ps ahead of the mean
register arrival at the slow corner or the tree has no buffer above. A gate that
moves does not hang on the net of the tree that it chose, which would slow every
register below that net. It hangs on a copy of that net's driver
(``macro_clock_buffer_0`` and up, three in the layout below), placed beside it
on the same input. A gate stops at the first buffer early enough, so the lead
can come out above 60 ps, and the step does not count the copy's load or the
wire to the gate, so it can also come out short. The hold repair then puts
buffers ahead of
the macro inputs that still miss hold, and the read cycle keeps the lead that was
built.

The figures of the four prefetch-TLB macros in the layout of the repairs run
(``runs/21_repairs.rst``) are below. The clock arrival is the step's own
estimate at the slow corner once the gates have moved, against a mean register
arrival of 334.5 ps and so a target of 274.5 ps (``build/flow/logs/5_2_cts.log``).
The buffers are those of the hold repair (named ``hold``) between each macro
input and its driver in the final netlist. The slack is sign-off's in the repairs run,
worst over func, capture and mbist. In shift the macro clocks are stopped.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 18 14 14 16

   * - macro
     - clock (ps)
     - lead (ps)
     - inputs with hold buffers
     - input setup, SS (ps)
     - input hold, FF (ps)
     - read setup, SS (ps)
   * - ``u_ptlb.u_data0``
     - 282.0
     - 52.5
     - 1 of 74 (``ce_in``)
     - +142.5
     - +27.3
     - +346.4
   * - ``u_ptlb.u_data1``
     - 280.1
     - 54.4
     - 1 of 74 (``ce_in``)
     - +161.0
     - +25.6
     - +507.2
   * - ``u_ptlb.u_tag0``
     - 278.5
     - 56.0
     - 1 of 74 (one ``wd_in`` bit)
     - +152.5
     - +24.8
     - +185.9
   * - ``u_ptlb.u_tag1``
     - 273.9
     - 60.6
     - 1 of 74 (``we_in``)
     - +107.2
     - +28.4
     - +464.2

Input setup and hold are the worst slack at the macro's input pins, and read
setup the worst over the paths that start at its outputs. The eight walk-cache
macros arrive at 264.1 to 268.9 ps in the same estimate, leads of 65.6 to 70.4
ps.

Pins per edge
~~~~~~~~~~~~~

The counts come from the port list of ``rtl/zincite_itp.sv``. West and east pins
use the horizontal layers M4 (0.048 um pitch) and M6 (0.064 um), south pins the
vertical layers M5 (0.048 um) and M7 (0.064 um). We place pins on every other
track so that each keeps a free neighbour for access. The edge lengths are those
of the first placement's die.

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
     - 226.0
     - 4,708 + 3,531
     - 4,119
     - 387
     - 9.4%
   * - east
     - 226.0
     - 4,708 + 3,531
     - 4,119
     - 676
     - 16.4%
   * - south
     - 152.0
     - 3,165 + 2,374
     - 2,769
     - 149
     - 5.4%
   * - north
     - 152.0
     -
     -
     - 0
     -

The west edge carries the ITLB ports (284 pins) beside the prefetch-TLB canyon,
from the south end of the core to 14 um above the canyon, and the FTQ and redirect
ports (103) north of them towards the scanner. The east edge carries the L2 ports,
518 of them on the line response. At 18 pins a micron the east pins need 37 um,
and we spread them over the whole edge, so that the line register forms one long
column beside it. The south edge carries AHB (106), scan and test (34), TAP (5)
and the clock and reset pins (4).


Scan and the stagger
--------------------

Every flop except the TAP's is a scan flop (``SDFHx1`` family), in 16 chains whose
lengths lie within 2% of each other, about 940 flops each for the 15,005 registers
of the 6-walker netlist (``runs/01_walker_count.rst``). The flops fall into four
stagger groups by unit instance (see the unit table). The fabric flops take
``clk_g[3]`` in test mode, so they shift with G3. In shift (``test_mode``
and ``scan_en`` high) each group's clock mux selects a tap of a delay line, and in
capture, MBIST and functional mode every group takes the undelayed clock. The
group muxes are identical cells, so their delay is common to all four groups.

Each step of the delay line is four ``HB4xp67_ASAP7_75t_L``. The first design
had three of them and one ``HB3xp67_ASAP7_75t_L``; the delays below are its
estimates from the kit's LVT Liberty at the three corners with 0.3 fF of wire on
each net. On the routed layout its steps came to 223 to 239 ps at SS, short of
the 250 ps that the plan sets, so the fourth cell became an HB4 as well, which
adds 10 to 15 ps to each step. The layout's measured steps are in the run
records (``make check-stagger``, which fails a step at SS more than 10% off
250 ps). The layout must keep the delay cells and their nets as instantiated,
and the delay line's input and group 0's delayed mux input share one net of the
clock tree.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - corner and edge
     - step (ps)
     - G1 (ps)
     - G2 (ps)
     - G3 (ps)
   * - SS, 0.63 V, 100 C, rising
     - 252.5, 255.5, 247.0
     - 252.5
     - 508.0
     - 755.0
   * - SS, falling
     -
     - 311.5
     - 622.4
     - 924.6
   * - TT, 0.70 V, 25 C, rising
     - about 177
     - about 177
     - about 354
     - about 531
   * - FF, 0.77 V, 0 C, rising
     - about 136
     - about 136
     - about 272
     - about 408

Falling edges pass the delay cells more slowly, so in shift each delayed group
clock stays high up to 170 ps longer (G3 at SS) than the 2 ns of the undelayed
clock, which the 4 ns shift cycle easily absorbs.

Each chain runs from later groups to earlier ones (G3 first, G0 last). At each
crossing the launching flop then clocks at least one step after the capturing
one, which gains hold margin and costs setup that the 4 ns shift cycle easily
has. Functional paths between groups see the stagger too. With ``scan_en`` high
their D input is not captured, and the first shift-mode timing run shows whether
the timer drops those checks through the cells' conditions. If it does not, a
shift-mode exception on them carries that reason, with the netlist shift
simulation as its proof.

Scan ports. The tester drives ``scan_in`` from the undelayed core clock, while
every chain starts in G3, up to 755 ps (SS) or about 408 ps (FF) later. So each
chain starts with a lockup latch (``DLLx1_ASAP7_75t_L``, transparent while the
undelayed ``core_clk`` is low) between ``scan_in`` and the first G3 flop. A new
bit passes the latch only at the falling edge, 2 ns after it was launched, long
after G3 has captured the old one. The latches are inserted with the chains by the
layout flow, not in RTL. The latches take the undelayed clock from a buffer of
their own at the top of the clock tree, not from its leaves, so that they close
early and need little hold delay on ``scan_in``. The shift SDC constrains
``scan_in`` and ``scan_out`` against the undelayed ``core_clk`` where it reaches
the latches (the clock pin of chain 0's latch), save the earliest change of
``scan_in``, which counts from the ``core_clk`` edge at the block's pin, where
the tester launches it, 40 to 62 ps (FF) before the latches' clock. In func,
capture and mbist, where ``scan_en`` is 0 and each latch reaches only its first
flop's SI, setup from ``scan_in`` into the latches guards nothing and has two
cycles, so that the hold delay that shift needs does not fail there; hold stays
at the launch edge.
Every other port is constrained in
shift against the generated clock of its registers' group (``core_clk_g0`` to
``core_clk_g3``, one on each mux output), so that each group's port registers are
judged against their own mean arrival. Where a port reaches several groups, an
input counts from the latest and an output from the earliest, since hold binds
and the 4 ns cycle leaves setup room. Those ports carry no data in shift,
because the scan flops select SI, so hold into the scan flops' D pins is not
timed in shift, from registers or from ports.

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
pitch, alternating VDD and VSS as a checkerboard over the block. On the first
placement's die 15 bumps fall, 8 of VDD and 7 of VSS (``runs/table.rst``, run 2).
Sign-off feeds each rail at its bumps only.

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
power tables. At 1.25 times full load the block draws about 1.6 W/mm2 over the
first placement's die, and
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

The rail share is checked by hand on the plan outline, whose rows are denser than
those of the first placement. Standard cells draw about 1.2 uA/um2 on average over
18,000 um2 of rows, and each rail serves one row height (0.27 um),
so a rail carries 0.32 uA per micron, or about 1 uA/um at three times the average
density. M1 and M2 in parallel have 27.9 ohm/um (kit RC table: 70.4 and 46.2
ohm/um). Between M5 straps 12 um apart the rail drops i r s2 / 8 = 0.5 mV, and the
V2 to V4 stack at each strap (46 ohm, 12 uA) another 0.5 mV. So M5 straps at 12
um or closer over logic keep the rails within their 3.4 mV with room for local
hot spots. The macro columns draw most, so the straps are denser over them and
the bump grid is aligned to put a bump of each rail near each canyon. A VDD bump
then feeds about 8 mA on average and up to about twice that at the PDE canyon.


Hazard rules
------------

These rules close hazards of the first plan. Each also stands in
``interface.rst`` as seen at the ports.

- Payload merge after invalidation. An invalidation clears the delta engine's
  previous-region record and its learning pipeline, drops the queued merges and
  withdraws the merge on offer at ``l2_mrg``, whose line may no longer be a page
  table. ``l2_mrg_valid`` then falls without a transfer, the one exception to the
  rule that an offered valid holds. Leaf lines read before the invalidation give
  no learning. A merge that the L2 accepted before the withdrawal stands, and no
  merge learned before the invalidation reaches the L2 later than four cycles
  after the invalidation's transfer. ``itlb_inv_ready`` does not wait for merges.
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
cycle of three 2,000-cycle windows. Lookahead, delta prediction and learning are
enabled through the registers (threshold 2, depth limit 3, ``la_limit`` of
``NUM_WALKERS`` - 2), except in the last window. The L2 model answers every read
20 cycles after it transfers, and ``l2_req_ready``, ``l2_mrg_ready`` and
``itlb_rsp_ready`` stay high.

- Load window, for full-load power. Most requests hit 128 warmed pages. Cold
  pages, one in each of 256 regions of 128 KB, are offered so that four demand
  walks stay in flight, plus one when an answered walk waits at the response port
  and no recent miss will free its slot. That gives about one miss in 15
  requests. The page tables are trained: each leaf line of a cold region names
  two delta targets (confidence 3 and 2), so every demand leaf gives two
  candidates and one learning merge, and line 0 of each target region names
  another target, so chained walks reach depth 3. The 128 target regions fall
  into two PDE-level walk-cache sets, eight tags against four ways, so their walks
  keep missing and filling that level. An FTQ stream enters a new page every
  eight beats for the lookahead walks, and counter snapshots and TAP reads run in
  the background. Because these misses follow the block's state, the window's
  rate is printed as ``requests_per_cycle_paced`` and is not the throughput
  figure.
- Idle window, for idle power: 1,000 cycles with the clocks running and no
  request, from the cycle after the last request of the load window. Delta walks
  queued during the load go on into it.
- Two unpaced windows, for the throughput figure. Each request is for one of 48
  warm pages, or at random with a chance of 1 in 16 for a cold page whose
  PDE-level entry the walk cache holds, so that each such walk reads one line.
  The first window runs with the three enables set as above
  (``requests_per_cycle``), the second with all three cleared
  (``requests_per_cycle_plain``).

A walk response leaves the response register only in a cycle without a hit,
which at one request a cycle is the cycle of a later miss. Misses that follow the
block's state can keep that balance, and the load window holds four demand walks
in flight for this reason. Random misses cannot. The answered walks queue up
whenever misses bunch, and they then need a cycle in which no request was taken,
which the 32-cycle wait rule or a full set of response slots forces. Since the
response pins carry at most one response a cycle, the unpaced rate stays below
one request a cycle whatever the depth of the response queue.

We use 20 cycles for the L2. It is longer than any loop inside the block, so
responses return out of order and joins and lingering walks are exercised. By the
cycle counts of the RTL, a demand walk that finds its PDE in the walk cache holds
a walker for about 40 cycles (5 to the walk-cache answer, 3 to the pin, 20 in the
L2, 4 to the result and 8 while the result lingers), so six walkers serve about
0.15 misses a cycle, more than twice the workload's share of one in 16. This is an
estimate.

The run checks that no hit takes more than 4 cycles and that every request gets
its one correct response, and prints its figures. At six walkers it gave the
following (testbench run ``+test=workload`` at commit a024ec1, in Verilator,
with the rates of seeds 1 to 5 run by hand beside the default seed).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - note
   * - ``requests_per_cycle``
     - 0.986
     - unpaced, enables set; 0.980 to 0.987 over seeds 1 to 5
   * - ``requests_per_cycle_plain``
     - 0.989
     - unpaced, enables cleared; 0.986 to 0.990 over seeds 1 to 5
   * - ``requests_per_cycle_paced``
     - 1.000
     - load window
   * - ``hit_latency_max``
     - 4
     - cycles
   * - ``walks_outstanding_max``, ``reads_outstanding_mean``
     - 6, 3.59
     - L2 reads, load window
   * - ``walks_demand``, ``walks_lookahead``, ``walks_delta``
     - 137, 32, 47
     -
   * - ``l2_reads``, ``pde_level_misses``
     - 463, 87
     -
   * - ``fills_written``, ``fills_dropped``
     - 974, 699
     - see Fill buffer
   * - ``merges_sent``, ``merges_dropped``
     - 136, 0
     -
   * - ``idle_l2_reads``, ``drain_cycles``
     - 108, 1,380
     - reads in the idle window, and cycles from the last request until the L2
       has seen no read for 100 cycles; 1,324 to 1,421 over seeds 1 to 5

Demand misses come at 0.069 a cycle in the load window. The delta engine makes
far more candidates than can be walked, so its candidate FIFO stays full, and
delta walks keep the L2 response port busy with their leaf lines for much of
the window. Lookahead and delta walks share the ``la_limit`` walkers, and a
delta walk holds one for up to six reads, so the lookahead stream gets less
walker time than it would alone. At one request a cycle most fills are
dropped, as the fill buffer's no-drop rate of about 0.82 requests a cycle
predicts, which costs later hits and no throughput.

The delta walks queued at the end of the load run on for about 1,300 cycles,
and their 108 L2 reads fall inside the idle window. Idle power is measured over
that window as the requirement defines idle, so it includes this drain.


Internal interfaces
-------------------

All signals are in the core domain and named as in ``rtl/zincite_itp.sv``. Every
unit has ``clk`` (its group clock), a synchronous active-high ``rst`` that also
covers the L2 flush wait, and ``scan_en``. Interfaces without a ready must be
taken in the cycle they are offered.

Group clocks are ``clk_g[0]`` (walker pool), ``clk_g[1]`` (prefetch TLB),
``clk_g[2]`` (walk cache and L2 port) and ``clk_g[3]`` (scanner, delta engine,
core-side registers, MBIST, reset and flush logic, and in test mode the fabric
registers).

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
     - a lookup that missed both ways and the fill buffer, sent 3 cycles after
       its stage-1 compare. No ready.
   * - ``dmd_free[3:0]`` (from the pool)
     - free demand-queue slots, a flop. A demand sent in cycle c shows from c+2.
       The prefetch TLB holds ``itlb_req_ready`` low unless ``dmd_free`` less the
       demands sent in the last 2 cycles, the requests in its pipeline that can
       still miss and a request taken in the same cycle is at least 1.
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
     - walk answers for the ITLB. ``wrsp_ready`` is a flop, high while a
       response slot is free beyond those held for the lookup pipeline.
   * - ``fill_valid``, ``fill_asid``, ``fill_vpn``, ``fill_ppn``, ``fill_attr``,
       ``fill_size``, ``fill_huge1g``, ``fill_demand``
     - install into the fill buffer, one a cycle, no ready. A fill written in
       cycle c is seen by stage-1 compares from c+1. ``fill_huge1g`` sets the 1 GB
       flag.

Walker pool and walk cache
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - signals
     - meaning
   * - ``wc_req_valid``, ``wc_req_ready``, ``wc_req_id[3:0]``, ``wc_req_asid``,
       ``wc_req_vpn``
     - lookup for one walker. ``wc_req_ready`` falls for one cycle after each
       lookup that took a cycle the ASID sweep wanted.
   * - ``wc_rsp_valid``, ``wc_rsp_id``, ``wc_rsp_level[2:0]``,
       ``wc_rsp_ptr[39:0]``, ``wc_rsp_perm[2:0]``
     - the next level to read, 5 (start at the root), 3 (PML4E-level hit), 2
       (PDPTE-level hit) or 1 (PDE-level hit), with the PPN of that table and
       {XD, US, RW} combined over the levels above. In request order, exactly
       3 cycles after the lookup is taken, no ready.
   * - ``wc_fill_valid``, ``wc_fill_level[2:0]``, ``wc_fill_asid``,
       ``wc_fill_vpn``, ``wc_fill_ptr``, ``wc_fill_perm``
     - level 4 (PML4E, pointer to the PDPT), 3 (PDPTE, pointer to the PD) or 2
       (PDE, pointer to the PT), permissions combined through that level. No
       ready. The walk cache queues two and drops a fill as described under
       Walkers and walk caches.

In the walk cache an invalidation of kind VA or ALL flushes both CAMs and clears
every PDE-level valid bit, so there an invalidation by VA acts as invalidate-all.
ASID clears that ASID's CAM entries and sweeps the 128 PDE-level sets. During the
sweep a hit on the swept ASID counts as a miss and fills of that ASID are not
written.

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
     - lookahead walk request. ``la_ready`` is a flop and takes at most one
       request every two cycles.
   * - ``epoch_cur[3:0]``
     - scanner's epoch, 0 after reset. A lookahead walk of another epoch is
       stale, dropped at dispatch or when its read returns, unless a demand has
       joined it.
   * - ``dw_valid``, ``dw_ready``, ``dw_asid``, ``dw_region[39:0]``,
       ``dw_depth[1:0]``
     - delta walk request. ``dw_ready`` is a flop and takes at most one request
       every two cycles.
   * - ``leaf_valid``, ``leaf_kind[1:0]``, ``leaf_depth``, ``leaf_asid``,
       ``leaf_vpn``, ``leaf_addr[45:0]``, ``leaf_payload[55:0]``
     - one event per 4 KB leaf line read by a demand walk (the walk's VPN) or a
       delta walk (the line's first VPN, four per walk). None for stale walks,
       2 MB or 1 GB leaves, faults or lookahead walks.

The pool drops lookahead and delta requests by the rules under Walkers and walk
caches, and all of them while MBIST closes.

Merges and invalidation
~~~~~~~~~~~~~~~~~~~~~~~

The merge rule of the hazard list needs no signal beyond ``inv_valid``, which is
high in the cycle after the ``itlb_inv`` transfer. In that cycle the delta engine
empties its merge queue, the offered merge included, and its learning register,
and it neither queues a merge nor learns from a leaf event. ``l2_mrg_valid``
therefore falls at the next edge, well within the four cycles that
``interface.rst`` allows, unless the L2 takes the merge first. The prefetch TLB
keeps ``itlb_inv_ready`` independent of merges.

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
     - close the request ports and start no lookahead or delta walk, and a
       one-cycle pulse at the end that clears every valid bit, queue and filter
   * - ``ptlb_quiet``
     - lookup pipeline, demand output and response queue empty, no
       invalidation running
   * - ``pool_quiet``
     - no walk, queued or arriving demand, held request or pending response
   * - ``l2_quiet``
     - no read outstanding and the line register empty
   * - ``delta_quiet``
     - no merge offered or being learned
   * - ``mbist_fail``
     - sticky per macro, bits 0 to 3 from the prefetch TLB and 4 to 11 from the
       walk cache, in the order of the MBIST_STATUS table in ``interface.rst``
   * - ``mbist_start``, ``mbist_done``, ``mbist_fail_all[11:0]``
     - TAP level (``tck``), core level held until start falls, and core flops
       written one cycle before done rises and kept through every reset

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
       another ASID, results held in every walker, round-robin L2 reads among
       demand walkers, PML4E- and PDPTE-level replacement, and PDE-level
       pseudo-LRU in all 128 sets
   * - ``review``
     - the directed cases of the review findings R1 to R5 and R7, a 2 MB fill
       hit at each of the 16 fill-buffer positions, and the prefetch-TLB way
       choice in all 256 way-0 sets
   * - ``inval``
     - every kind of invalidation, global entries, invalidate-by-VA with a 1 GB
       translation present, stale demand walks that restart, also across a
       context switch, and the PDE-level valid bits of every set and way against
       each kind, with ASID sweeps beside the other ASID's entries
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
   * - ``stress`` (seeds 1 and 2)
     - random latencies, back-pressure on every output, two address spaces,
       context switches, redirects, invalidations and remaps
   * - ``workload``
     - the sustained workload above
   * - ``capture``
     - capture mode (``test_mode`` high, ``scan_en`` low), with walks, hits,
       registers and a core reset as in functional mode

The walk-cache checks count the L2 reads of each walk, one walk at a time, against
a reference of the three levels. The specification leaves open which free way a
PDE-level fill takes, so the reference keeps every state that the reads seen so far
allow.

Every testbench run also runs on RTL in the simulator's four-state mode (make
sim-four-state), where a control output that stays unknown after reset fails the
bench's own checks. ``scripts/vt_share.py`` checks the SLVT share of a netlist,
and the layout check (make check-layout) checks the chain lengths once the chains
are stitched. The checks on the layout (four-state runs on the netlist, the scan
shift simulations, the stagger steps, idle power and static IR in shift) are the
project scripts that ``make signoff`` runs, listed in the README.
