Zincite-ITP interface
=====================

``zincite_itp`` has three clock domains. Its west ports face the core's front end
(fetch target queue, redirect, ITLB), its east ports face the L2, and its south
ports carry the AHB-Lite registers, the TAP, scan and the clocks and resets. Every
core-domain interface is valid/ready and is sampled on the rising edge of
``core_clk``. This document gives what is seen at those ports, fully enough to
write a testbench from it.


Transfers
---------

A transfer happens in cycle t when valid and ready are both high in that cycle,
and it is taken at the rising edge that ends the cycle. Latencies count the cycles
from one transfer to the first cycle of the valid that follows, as a testbench
sampling at rising edges sees them.

- An output's valid, once high, stays high with its payload stable until the
  transfer. A core reset drops every offered transfer (see Resets). The one other
  exception is ``l2_mrg``. An accepted invalidation withdraws the merge on offer,
  so ``l2_mrg_valid`` may fall without a transfer within four cycles after an
  ``itlb_inv`` transfer.
- The block acts only on transfers. An input's valid may fall again without a
  transfer.
- Every ready and valid output comes from flops, so no ready depends on what the
  other side drives in the same cycle. Every input is registered next to its pin.
- While the logic behind a port is in reset, its ready and valid outputs are low,
  and it accepts no transfer.
- While MBIST is closing or running, the ready of every request port
  (``ftq``, ``redir``, ``itlb_req``, ``itlb_inv``, ``itlb_ctx``) is low.
- ``ftq_ready`` and ``redir_ready`` are high whenever the core is out of reset and
  MBIST is idle, so the scanner never stalls the FTQ.


Ports
-----

The budget is the outside share of the period in functional mode, counted from
the mean clock arrival at the port registers, with a ``BUFx2`` driver and a 6 fF
load. The ``ftq_``, ``redir_``, ``itlb_`` and ``l2_`` budgets also hold in capture
and MBIST mode. In shift every port takes half its clock period, in capture the
``ahb_`` ports take half the core period, and the TAP, test and scan ports take
half their clock period in every mode.

West, fetch target queue and redirect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 16 12 22

   * - port
     - dir
     - width
     - clock
     - budget
     - content
   * - ``ftq_valid``
     - in
     - 1
     - ``core_clk``
     - 500 ps
     -
   * - ``ftq_ready``
     - out
     - 1
     - ``core_clk``
     - 500 ps
     -
   * - ``ftq_va0``
     - in
     - 45
     - ``core_clk``
     - 500 ps
     - VA[56:12]
   * - ``ftq_va1``
     - in
     - 45
     - ``core_clk``
     - 500 ps
     - VA[56:12]
   * - ``ftq_va1_valid``
     - in
     - 1
     - ``core_clk``
     - 500 ps
     -
   * - ``ftq_epoch``
     - in
     - 4
     - ``core_clk``
     - 500 ps
     -
   * - ``redir_valid``
     - in
     - 1
     - ``core_clk``
     - 500 ps
     -
   * - ``redir_ready``
     - out
     - 1
     - ``core_clk``
     - 500 ps
     -
   * - ``redir_epoch``
     - in
     - 4
     - ``core_clk``
     - 500 ps
     -

West, ITLB
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 16 12 22

   * - port
     - dir
     - width
     - clock
     - budget
     - content
   * - ``itlb_req_valid``
     - in
     - 1
     - ``core_clk``
     - 445 ps
     -
   * - ``itlb_req_ready``
     - out
     - 1
     - ``core_clk``
     - 445 ps
     -
   * - ``itlb_req_va``
     - in
     - 45
     - ``core_clk``
     - 445 ps
     - VA[56:12]
   * - ``itlb_req_asid``
     - in
     - 12
     - ``core_clk``
     - 445 ps
     -
   * - ``itlb_rsp_valid``
     - out
     - 1
     - ``core_clk``
     - 445 ps
     -
   * - ``itlb_rsp_ready``
     - in
     - 1
     - ``core_clk``
     - 445 ps
     -
   * - ``itlb_rsp_va``
     - out
     - 45
     - ``core_clk``
     - 445 ps
     - VA[56:12]
   * - ``itlb_rsp_asid``
     - out
     - 12
     - ``core_clk``
     - 445 ps
     -
   * - ``itlb_rsp_ppn``
     - out
     - 40
     - ``core_clk``
     - 445 ps
     - PA[51:12]
   * - ``itlb_rsp_attr``
     - out
     - 8
     - ``core_clk``
     - 445 ps
     - see Attributes
   * - ``itlb_rsp_size``
     - out
     - 1
     - ``core_clk``
     - 445 ps
     - 0 4 KB, 1 2 MB
   * - ``itlb_rsp_fault``
     - out
     - 1
     - ``core_clk``
     - 445 ps
     -
   * - ``itlb_rsp_retry``
     - out
     - 1
     - ``core_clk``
     - 445 ps
     -
   * - ``itlb_inv_valid``
     - in
     - 1
     - ``core_clk``
     - 445 ps
     -
   * - ``itlb_inv_ready``
     - out
     - 1
     - ``core_clk``
     - 445 ps
     -
   * - ``itlb_inv_kind``
     - in
     - 2
     - ``core_clk``
     - 445 ps
     - 0 VA, 1 ASID, 2 all, 3 all
   * - ``itlb_inv_va``
     - in
     - 45
     - ``core_clk``
     - 445 ps
     - VA[56:12]
   * - ``itlb_inv_asid``
     - in
     - 12
     - ``core_clk``
     - 445 ps
     -
   * - ``itlb_ctx_valid``
     - in
     - 1
     - ``core_clk``
     - 445 ps
     -
   * - ``itlb_ctx_ready``
     - out
     - 1
     - ``core_clk``
     - 445 ps
     -
   * - ``itlb_ctx_asid``
     - in
     - 12
     - ``core_clk``
     - 445 ps
     -
   * - ``itlb_ctx_root``
     - in
     - 40
     - ``core_clk``
     - 445 ps
     - PPN of the PML5 table

East, L2
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 16 12 22

   * - port
     - dir
     - width
     - clock
     - budget
     - content
   * - ``l2_req_valid``
     - out
     - 1
     - ``core_clk``
     - 610 ps
     -
   * - ``l2_req_ready``
     - in
     - 1
     - ``core_clk``
     - 610 ps
     -
   * - ``l2_req_addr``
     - out
     - 46
     - ``core_clk``
     - 610 ps
     - PA[51:6]
   * - ``l2_req_id``
     - out
     - 4
     - ``core_clk``
     - 610 ps
     - walker
   * - ``l2_rsp_valid``
     - in
     - 1
     - ``core_clk``
     - 610 ps
     -
   * - ``l2_rsp_ready``
     - out
     - 1
     - ``core_clk``
     - 610 ps
     -
   * - ``l2_rsp_id``
     - in
     - 4
     - ``core_clk``
     - 610 ps
     -
   * - ``l2_rsp_data``
     - in
     - 512
     - ``core_clk``
     - 610 ps
     - PTE k in 64k+63:64k
   * - ``l2_mrg_valid``
     - out
     - 1
     - ``core_clk``
     - 610 ps
     -
   * - ``l2_mrg_ready``
     - in
     - 1
     - ``core_clk``
     - 610 ps
     -
   * - ``l2_mrg_addr``
     - out
     - 46
     - ``core_clk``
     - 610 ps
     - PA[51:6]
   * - ``l2_mrg_payload``
     - out
     - 56
     - ``core_clk``
     - 610 ps
     - see Region deltas
   * - ``l2_flush_req``
     - out
     - 1
     - ``core_clk``
     - 610 ps
     -
   * - ``l2_flush_ack``
     - in
     - 1
     - ``core_clk``
     - 610 ps
     -

South
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 16 12 22

   * - port
     - dir
     - width
     - clock
     - budget
     - content
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
     - ``fab_clk``
     - 1.0 ns
     -
   * - ``ahb_haddr``, ``ahb_hwdata``
     - in
     - 32 each
     - ``fab_clk``
     - 1.0 ns
     -
   * - ``ahb_htrans``
     - in
     - 2
     - ``fab_clk``
     - 1.0 ns
     -
   * - ``ahb_hsize``
     - in
     - 3
     - ``fab_clk``
     - 1.0 ns
     -
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fab_clk``
     - 1.0 ns
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - ``fab_clk``
     - 1.0 ns
     -
   * - ``fab_clk``
     - in
     - 1
     - clock
     -
     - 500 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - asynchronous
     - half period
     - active low
   * - ``tck``
     - in
     - 1
     - clock
     -
     - 25 MHz
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck``
     - half period
     -
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     - half period
     - active low
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - half period
     - falling edge
   * - ``test_mode``
     - in
     - 1
     - static
     - half period
     -
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - half period
     - changes with the clock low
   * - ``scan_in``
     - in
     - 16
     - ``core_clk``
     - half period
     - undelayed clock
   * - ``scan_out``
     - out
     - 16
     - ``core_clk``
     - half period
     - undelayed clock
   * - ``core_clk``
     - in
     - 1
     - clock
     -
     - 900 MHz, 250 MHz in shift
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - half period
     - active low

In test mode ``fab_clk`` is replaced inside the block by ``clk_g[3]``, the clock
of stagger group G3, which is ``core_clk`` in capture and the G3 tap of the delay
line in shift. The AHB ports are timed against it. ``scan_out`` is tied low in RTL
and carries the chain outputs after the layout flow has stitched them.
``test_mode`` is changed only with every clock stopped.


ITLB requests and responses
---------------------------

The block accepts one request a cycle. ``itlb_req_ready`` is low in reset, while
MBIST is closing or running, after an invalidation (see Ready under Context and
invalidation), and while the block cannot reserve a demand-queue slot or a
response slot for another request. A response that has waited 32 cycles, in the
queue or for a slot, with no queued response leaving meanwhile, also holds
``itlb_req_ready`` low for one cycle (see Latency).

Every accepted request gets exactly one response. Responses come out of order (a
hit passes a miss), so each echoes the request's VA and ASID, and the ITLB matches
them on {VA, ASID}.

.. list-table::
   :header-rows: 1
   :widths: 20 32 24 24

   * - field
     - translation
     - fault
     - retry
   * - ``itlb_rsp_va``
     - request's VA[56:12]
     - same
     - same
   * - ``itlb_rsp_asid``
     - request's ASID
     - same
     - same
   * - ``itlb_rsp_ppn``
     - PPN of the page (2 MB: bits 8:0 are 0)
     - 0
     - 0
   * - ``itlb_rsp_attr``
     - see Attributes
     - 0
     - 0
   * - ``itlb_rsp_size``
     - 0 for 4 KB, 1 for 2 MB and 1 GB leaves
     - 0
     - 0
   * - ``itlb_rsp_fault``
     - 0
     - 1
     - 0
   * - ``itlb_rsp_retry``
     - 0
     - 0
     - 1

- A translation comes from the prefetch TLB, the fill buffer or a walk.
- A fault is returned when the walk meets a non-present entry or a PS bit at level
  5 or 4.
- A retry is returned when the request's ASID differs from the context ASID at the
  moment its walk is dispatched or restarted. Nothing is read for it. The ITLB
  sends the request again once the context holds that ASID.
- A hit does not depend on the context. An entry of ASID 9 answers a request of
  ASID 9 whatever the current context is.

Latency. A request that transfers in cycle t and hits the prefetch TLB or the
fill buffer has ``itlb_rsp_valid`` high in cycle t+4, and can transfer in that
cycle, whenever ``itlb_rsp_ready`` is high in cycle t+3 or no response is offered
then. A hit that finds the register free takes it ahead of every waiting
response. One that finds it held joins the queue behind the responses already
there, and the queue leaves in order. A waiting response goes out in the first
cycle in which no new hit is ready. While ``itlb_rsp_ready`` is high, a waiting
response is offered at most 37 cycles after it entered the queue or after the
response ahead of it was offered, whichever is later, so a walk response with
none ahead of it is offered within 48 cycles of the L2 data that ends its walk.
The walk itself has no bound, since it waits for the L2.

Which requests hit is not specified beyond this. A translation is installed when
its walk completes (see What is installed) and stays until an invalidation or a
later install replaces it. The fill buffer drops its oldest prefetch fill when
full. A testbench checks the translation of every response, and expects a hit only
for a page installed shortly before with nothing in between.


Page-table walks
----------------

The page table has the x86-64 five-level format. The root is the PPN of the PML5
table from the last context transfer.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - level
     - entry
     - index
     - leaf
   * - 5
     - PML5E
     - VA[56:48]
     - PS = 1 is a fault
   * - 4
     - PML4E
     - VA[47:39]
     - PS = 1 is a fault
   * - 3
     - PDPTE
     - VA[38:30]
     - PS = 1 is a 1 GB leaf
   * - 2
     - PDE
     - VA[29:21]
     - PS = 1 is a 2 MB leaf
   * - 1
     - PTE
     - VA[20:12]
     - always a 4 KB leaf

An entry sits at PA = (table PPN << 12) + index x 8. Its line is that PA[51:6],
and it is PTE slot index[2:0] of the line, bits 64k+63:64k of the 512-bit line for
slot k. The block reads one line per level, and only the entry it needs counts,
except in delta walks (see Region deltas).

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - bits
     - name
     - use
   * - 0
     - P
     - 0 at any level is a fault
   * - 1
     - RW
     - ANDed over every level
   * - 2
     - US
     - ANDed over every level
   * - 3
     - PWT
     - from the leaf
   * - 4
     - PCD
     - from the leaf
   * - 5
     - A
     - from the leaf, see below
   * - 6
     - D
     - from the leaf
   * - 7
     - PS
     - leaf size at levels 3 and 2, fault at 5 and 4, ignored at 1
   * - 8
     - G
     - from the leaf, ignored above it
   * - 51:12
     - address
     - next table, or the page
   * - 58:52
     - payload
     - seven bits of the line's payload (leaf lines only)
   * - 63
     - XD
     - ORed over every level

Bits 11:9 and 62:59 are ignored, and so are the low address bits of a large leaf
(20:12 of a 2 MB leaf, 29:12 of a 1 GB leaf). No reserved bit causes a fault.

- A 4 KB leaf gives PPN = address[51:12].
- A 2 MB leaf gives PPN = {address[51:21], 9'b0}.
- A 1 GB leaf is returned and held as the 2 MB page that contains the VA, PPN =
  {address[51:30], VA[29:21], 9'b0}, with size 1.
- A leaf with A = 0 answers a demand normally (attribute A = 0, no fault), but is
  never installed in the prefetch TLB.
- The block never writes A or D. Its only writes to memory are payload merges.

Attributes
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - bit
     - name
     - value
   * - 0
     - RW
     - AND of RW over all levels
   * - 1
     - US
     - AND of US over all levels
   * - 2
     - PWT
     - leaf
   * - 3
     - PCD
     - leaf
   * - 4
     - A
     - leaf
   * - 5
     - D
     - leaf
   * - 6
     - G
     - leaf
   * - 7
     - XD
     - OR of XD over all levels

A hit returns the attributes stored at install, which are these same combined
bits.

What is installed
~~~~~~~~~~~~~~~~~

Installs go through the fill buffer into the prefetch TLB, tagged with the walk's
ASID and the leaf's G bit.

- A demand or lookahead walk installs its translation unless it faulted, its leaf
  has A = 0, or it was retried, dropped or made stale.
- A delta walk installs every PTE of its region's four leaf lines with P = 1 and
  A = 1, each with the permissions combined from the levels above. If the region
  lies in a 2 MB or 1 GB leaf, the delta walk installs that translation and reads
  no leaf line. A fault above the region ends it with nothing installed.
- A prefetch-TLB entry with G = 1 matches any ASID. Entries of 2 MB match on
  VA[56:21].


Context and invalidation
------------------------

Context
~~~~~~~

``itlb_ctx`` carries the ASID and the root PPN of the context that runs now.
``itlb_ctx_ready`` is high except in reset and while MBIST is closing or running.
A context transfer applies to every walk dispatched or restarted after it, so a
miss that transfers after the context is walked in the new context (or answered
with retry), and a miss accepted before it may be walked in either. Walks already
dispatched keep the ASID and root they captured. A context change invalidates
nothing, because every entry is tagged by ASID. After a core reset the context is
ASID 0 with root PPN 0, so the core sends a context before its first miss.

Invalidation
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - kind
     - removes
   * - 0, VA
     - every prefetch-TLB and fill-buffer entry whose page contains
       ``itlb_inv_va``, in any ASID, global or not
   * - 1, ASID
     - every non-global prefetch-TLB and fill-buffer entry of ``itlb_inv_asid``
   * - 2, all
     - everything
   * - 3
     - treated as all

Every kind also:

- flushes the fill buffer
- flushes the walk caches (VA and all clear every walk-cache entry, ASID clears
  the entries of that ASID)
- marks every walk in flight stale
- clears the scanner's recent-page filter
- clears the delta engine's previous-region record, drops every queued merge and
  withdraws the merge offered on ``l2_mrg``
- leaves the delta engine's visited-region filter and candidate FIFO as they are

While any translation from a 1 GB leaf may be in the prefetch TLB or the fill
buffer, invalidate-by-VA acts as invalidate-all. The flag is set when a walk
installs a translation from a 1 GB leaf, and cleared by any invalidation that acts
as invalidate-all and by an MBIST run.

Order. A request that transfers in the same cycle as the invalidation or earlier
may be answered with a translation from before it. A request that transfers in a
later cycle never is, either from the prefetch TLB or from a walk.

Stale walks. A stale demand walk (or any walk a demand has joined) restarts in the
current context when its outstanding walk-cache answer or read returns, and its
ASID is checked again then. A stale lookahead or delta walk is dropped when its
walk-cache answer or read returns. No response, install, leaf event or merge ever
comes from a stale walk's earlier reads.

Ready. After an invalidation that transfers in cycle t, ``itlb_inv_ready`` and
``itlb_req_ready`` are low in cycle t+1.

- An invalidation that acts as invalidate-all holds them no longer, so the next
  invalidation or request can transfer in cycle t+2.
- One of kind VA holds ``itlb_req_ready`` low through cycle t+3 and
  ``itlb_inv_ready`` through cycle t+4, so the next request can transfer in cycle
  t+4 and the next invalidation in cycle t+5.
- One of kind ASID holds both low until the sweeps of the prefetch TLB (256 sets)
  and the PDE-level cache (128 sets) have ended, about 260 cycles.

``itlb_inv_ready`` is also low in reset and while MBIST is closing or running. It
never waits for a merge.


L2 port
-------

Reads
~~~~~

Each read asks for one 64-byte line of page-table entries. ``l2_req_id`` is the
number of the walker that reads, 0 to 5 (``NUM_WALKERS`` - 1), and a walker has
at most one read outstanding, so no two outstanding reads share an ID. The L2
answers each read exactly once with the whole line and the same ID, in any order
and after any latency of one cycle or more. A response whose ID has no read
outstanding is an L2 fault that the block does not tolerate.

``l2_rsp_ready`` is low in reset and for the seven cycles after a line for a delta
walk is taken, because its eight PTEs go inward one a cycle. While a delta walk's
line read is outstanding, ``l2_rsp_ready`` also falls for the one cycle after
every line taken, since the block knows only then which walker the line is for.

Merges
~~~~~~

A merge writes the 56-bit payload into bits 58:52 of the eight PTEs of line
``l2_mrg_addr`` (PTE k takes payload bits 7k+6:7k) and leaves every other bit of
the line as it is. The L2 performs a merge when it accepts it, ordered before
every read that it accepts later. An invalidation withdraws the merge on offer
(see Transfers), and a merge that the L2 accepted before stands.

Flush at a core reset
~~~~~~~~~~~~~~~~~~~~~

The L2 keeps running through a core reset, so reads sent before the reset must be
discarded before the block reuses their IDs. The handshake is four-phase:

1. ``l2_flush_req`` rises at the third ``core_clk`` edge after ``core_rst_n``
   falls, together with the reset of the core logic.
2. The L2 drops every read this block sent before, sends no response for any of
   them, and then raises ``l2_flush_ack``. Merges it already accepted stand.
3. Once ``core_rst_n`` has risen and its synchronizer has released, and
   ``l2_flush_ack`` is seen high, ``l2_flush_req`` falls.
4. The L2 lowers ``l2_flush_ack``. The core logic leaves reset at the second
   ``core_clk`` edge after the ack is low at the pin, and its ports open as
   given under Resets.

``l2_flush_ack`` must be low whenever ``l2_flush_req`` has been low. The L2 may
raise the ack while ``core_rst_n`` is still low, and the block then waits for the
release. If ``core_rst_n`` falls again during the handshake, ``l2_flush_req``
rises again (or stays high) even while ``l2_flush_ack`` is still high, and the L2
then keeps the ack high until the request falls. The block has sent no read since
the flush began, so that ack still answers it.


Fetch target queue and redirect
-------------------------------

A beat is one ``ftq`` transfer. It carries ``ftq_va0`` always and ``ftq_va1`` when
``ftq_va1_valid`` is high. The scanner keeps a current epoch, 0 after a core reset.

- A beat whose ``ftq_epoch`` differs from the current epoch is dropped whole.
- ``ftq_va0`` is a candidate when its page differs from the page of the last
  address of the previous accepted beat of the current epoch. After a reset or a
  redirect the first address is always a candidate.
- ``ftq_va1`` is a candidate when its page differs from the page of ``ftq_va0``.
  Two addresses on one page therefore give at most one candidate.
- A candidate is dropped if its VPN is in the recent-page filter (the last 16
  pages entered, first in first out) or in the lookahead queue (8 entries), or if
  the queue is full. The queue counts as full when it holds 8 entries at the
  start of the cycle, even if its head leaves at that edge. When one slot is left,
  the candidate from ``ftq_va0`` takes it. Every candidate that enters the queue
  also enters the filter. Both addresses of a beat are compared with the
  recent-page filter and the lookahead queue as they stood before the beat.
- With ``lookahead_en`` = 0 every candidate is dropped. Entries already queued are
  still walked.

A redirect sets the current epoch to ``redir_epoch``, and the next address is
always a candidate. A redirect to another epoch empties the lookahead queue in the
cycle after its transfer, and lookahead walks of another epoch in flight become
stale and install nothing from a line that arrives in the cycle before the
redirect's transfer or later. A walk that a demand has joined is not
affected. The recent-page filter is kept. A redirect and a beat at the same edge
are taken in that order, so the beat is compared with the new epoch. Redirects do
not touch demand or delta walks.

Lookahead walks use the context ASID and root at their dispatch. They hold, with
delta walks, at most ``la_limit`` walkers (4 after reset), and a demand always
goes first. With ``la_limit`` = 0 no lookahead or delta walk starts and the
requests wait. The pool takes at most one lookahead request every two cycles.
It drops one of another epoch, one whose page (in the context ASID) a walk in
flight holds, and one whose region a delta walk in flight is reading.


Region deltas
-------------

A region is 128 KB, VA[56:17], and deltas count in regions. The payload of a leaf
line is built from bits 58:52 of its eight PTEs.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - payload bits
     - field
   * - 7k+6:7k
     - bits 58:52 of PTE k (k = 0 to 7)
   * - 15:0
     - slot 0 delta, signed
   * - 17:16
     - slot 0 confidence
   * - 33:18
     - slot 1 delta, signed
   * - 35:34
     - slot 1 confidence
   * - 51:36
     - slot 2 delta, signed
   * - 53:52
     - slot 2 confidence
   * - 55:54
     - kept as read

Prefetch
~~~~~~~~

A leaf event is one 4 KB leaf line read by a demand walk (depth 0) or by a delta
walk of depth d. Lookahead walks, 2 MB and 1 GB leaves, faults and stale walks
give none. With ``delta_en`` = 1, for each slot of the event's payload whose delta
is nonzero, whose confidence is at least ``conf_thresh``, and where d+1 is at most
``depth_limit``:

1. The target is (region + sign-extended delta) mod 2^40.
2. A slot whose delta equals that of a lower slot that also qualifies is
   skipped.
3. A target found in the visited-region filter (the last 16 {ASID, region},
   first in first out) is skipped. The slots of one event are compared with the
   filter as it stood before the event.
4. Otherwise {ASID, target, d+1} enters the visited-region filter and the
   candidate FIFO (8 entries). A target that finds the FIFO full at the start of
   its cycle is dropped, and it stays in the filter.

With ``delta_en`` = 0 no target is made, and candidates already in the FIFO are
still walked.

A delta walk reads all four leaf lines of its region and gives up to four leaf
events. The pool takes at most one delta request every two cycles. It drops a
delta walk whose ASID differs from the context ASID at dispatch, and one whose
region a walk in flight of that ASID touches.

Learning
~~~~~~~~

With ``learn_en`` = 1, on each leaf event of a demand walk:

1. If the previous-region record is valid and has the same ASID, the delta is
   region - previous region as a 40-bit difference.
2. If that delta is nonzero and fits in 16 bits signed, the record's payload is
   updated. A slot whose delta equals it gains one confidence, saturating at 3.
   Otherwise the lowest-numbered slot with delta 0 takes {delta, confidence 1}.
   Otherwise the lowest-numbered slot of the lowest confidence is replaced by
   {delta, confidence 1}.
3. If the payload changed, a merge of {record line address, new payload} is
   queued.
4. The record becomes {this ASID, region, line address, payload as read}.

The merge queue holds 4 merges. A merge that finds 4 held at the start of its
cycle is dropped and counted in COUNT7, even if the L2 takes a merge at that edge.
An invalidation drops the queued merges without counting them. Merges leave in
queue order. A leaf event counts as a demand event when its walk was a demand
walk, or had been joined by a demand, when the line arrived.

Merges to one line
~~~~~~~~~~~~~~~~~~

Merges to one line reach the L2 in the order they were learned, and each replaces
the whole 56-bit payload of the line. A merge computed from a payload read before
an earlier merge to that line was performed can undo that merge's change. We
accept this, because it loses only one confidence step or one delta. A read that
the L2 accepts after a merge returns the merged payload.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - demand and a walk in flight on the same {ASID, VPN}
     - The demand joins the walk and is answered by it. No second walk starts.
       The walk is a demand walk from then on.
   * - two demands for one page, both missing
     - Each gets one response with the same translation. Whether the second
       starts its own walk while the first still waits for a walker is free.
   * - demand and a fill of the same page
     - A fill written at least one cycle before the demand's stage-1 compare
       answers it as a hit. Otherwise the demand joins the completed walk, which
       stays joinable for 6 cycles after its fill, and no second walk starts.
   * - demand 0 to 4 cycles around its walk's final line response
     - One response with that walk's translation, and no second walk.
   * - demand for a page whose walk faults or has A = 0
     - A joined demand gets the fault or the A = 0 translation. A later demand
       walks again.
   * - demand and a delta walk of its region
     - The demand walks alone, since a delta walk is never joined. It gets one
       response.
   * - invalidation and requests in flight
     - See Order under Invalidation.
   * - invalidation and walks in flight
     - All become stale (see Stale walks).
   * - invalidation and fills
     - The fill buffer is flushed. Fills from walks stale by the invalidation are
       never written. Fills of later walks are written normally.
   * - invalidation and an ASID sweep
     - A second invalidation waits for the sweep, and so do requests. Fills of
       the swept ASID written during the sweep may be lost.
   * - invalidation and merges
     - The invalidation does not wait for merges. It withdraws the merge on
       offer within four cycles of its transfer, unless the L2 accepts it first,
       and drops the queued ones. Every merge that the L2 accepts later than
       four cycles after the invalidation's transfer is for a leaf line read
       after it.
   * - invalidation and context at the same edge
     - Both apply, and restarted walks use the new context.
   * - context change and walks
     - See Context. Queued demands of another ASID are answered with retry, and
       queued lookahead or delta work of another ASID is dropped, at dispatch.
   * - redirect and queued lookahead work
     - A redirect to another epoch empties the queue.
   * - redirect and lookahead walks in flight
     - Walks of another epoch install nothing from a line that arrives in the
       cycle before the redirect's transfer or later, unless a demand has joined
       them.
   * - redirect and a beat at the same edge
     - The redirect first.
   * - two FTQ addresses on one page
     - At most one candidate.
   * - lookahead or delta work and a walk in flight for its page or region
     - The work is dropped.
   * - lookahead walk for a page already in the prefetch TLB
     - Walked and installed again. Two copies are harmless, since an
       invalidation removes every match.
   * - merge and a read of the same line
     - Ordered by the L2 as it accepts them.
   * - hit and walk response for the response port
     - The hit first if the response register is free. Otherwise the hit
       queues behind the responses already waiting.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - reset alone
     - its own domain
     - the other domains
     - ports
   * - ``core_rst_n``
     - Everything in the core domain returns to reset: prefetch TLB, fill buffer,
       walk caches, walks, queues, filters, epoch, context, record, counters,
       MBIST controller, which keeps only the fail bits of the last run.
       Accepted ITLB requests get no response, apart from responses that
       transfer at the edges up to the one at which the valids fall. The core
       keeps the reset values of the configuration until the registers send it
       again, a few cycles of both clocks after the core leaves reset.
     - The registers keep their values and send the configuration again. A
       snapshot in flight completes with the counters as they are after the
       reset. The TAP is untouched. With the start level still high, the ports
       open as after any reset and close again in the fifth cycle for the new
       run, and requests taken meanwhile are answered before the test.
     - Every ready and valid output falls at the third ``core_clk`` edge after
       ``core_rst_n`` falls, or the fourth when the pin falls inside the first
       edge's setup and hold window, since the pin passes two synchronizer
       stages first. A response or merge on offer can still transfer at that
       edge. The ports stay closed until the L2 flush handshake ends.
   * - ``fab_rst_n``
     - The registers return to their reset values, and COUNT0 to COUNT7 read 0
       until the next snapshot.
     - The configuration is sent again, so the core takes the reset values. The
       counters keep counting. Translation traffic is not interrupted.
     - ``ahb_hreadyout`` is low from the third ``fab_clk`` edge after
       ``fab_rst_n`` falls (the fourth when the pin falls inside the first
       edge's window) to the third edge after it rises. A master that
       drives ``ahb_hready`` from it waits, and its address phase is taken at
       the next edge.
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset, IR holds IDCODE and the start bit is 0.
     - The core sees start fall. A run still closing the ports is abandoned,
       and the ports open again with nothing cleared. A run already testing the
       macros completes and clears the valid bits, and done is then high for a
       single core cycle only.
     - ``tdo`` is low.

``core_rst_n`` and ``fab_rst_n`` must stay low for at least two periods of their
clock. A shorter pulse may be ignored.

A transfer at any ``core_clk`` edge up to the one at which the readies fall still
happens at the pins. A request, invalidation, context or FTQ transfer taken then
is lost with the rest, and so are every request and walk from before. ``ftq_ready`` and ``redir_ready`` rise in the first cycle after the core
logic leaves reset, and the ITLB readies and ``l2_rsp_ready`` in the second. A
transfer offered when its ready is high is taken.

Holding ``ahb_hreadyout`` low in reset departs from the AHB-Lite convention of a
high HREADYOUT in reset, because no port of the block may accept a transfer while
the logic behind it is in reset. In test mode the core and fabric synchronizers
are bypassed.


MBIST
-----

MBIST is started by setting the start bit in the TAP register MBIST_CTRL.

1. The core closes the request ports. ``itlb_rsp``, ``l2_req``, ``l2_rsp`` and
   ``l2_mrg`` keep working, so the demand walks queued and in flight finish and
   every request accepted before the start gets its response. No new lookahead
   or delta walk starts, and leaf lines read meanwhile give no learning and no
   delta targets. The test begins once no walk, ITLB response, L2 read or merge
   has been outstanding for four cycles in a row. If start falls before then,
   the run is abandoned and the ports open again.
2. March C- runs on all 12 macros in parallel, about 2,600 core cycles (ten
   operations a word over 256 words).
3. Every valid bit, queue, filter and the previous-region record is cleared. The
   context, epoch, configuration and counters are kept.
4. The ports open, and done rises and stays high until start falls. The fail
   bits are written one cycle before done rises and change at no other time, so
   they are stable while done is high and no reset clears them.

A request offered in the first cycle after the ports open is taken. A new run
needs start to fall and rise again, or a core reset while it is high.


Registers
---------

The AHB-Lite slave runs on ``fab_clk``. Every NONSEQ or SEQ transfer takes one
wait state (``ahb_hreadyout`` low in the first cycle of its data phase), so that
the response comes from registered inputs. IDLE and BUSY transfers get a
zero-wait OKAY. The slave takes word accesses only, and the registers fill a 4 KB
window at offsets ``ahb_haddr[11:0]``. A transfer gets ERROR when ``ahb_hsize`` is
not 2 (32 bits), when ``ahb_haddr[1:0]`` is not 0, or when ``ahb_haddr[31:12]`` is
not 0, which lies outside the window, so the fabric presents the block's addresses
relative to its base. An ERROR response is one OKAY wait cycle and then the two
ERROR cycles (``ahb_hresp`` high, with ``ahb_hreadyout`` low and then high), and
the access has no effect. Unmapped offsets in the window read 0 and ignore writes.
Writes to read-only fields and reserved bits are ignored, and reserved bits read
0.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - offset
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ID
     - RO
     - 0x2171_7001
   * - 0x004
     - CTRL
     - RW
     - 0 ``lookahead_en`` (1), 1 ``delta_en`` (1), 2 ``learn_en`` (1)
   * - 0x008
     - TUNE
     - RW
     - 1:0 ``conf_thresh`` (2), 5:4 ``depth_limit`` (3), 11:8 ``la_limit``
       (4, ``NUM_WALKERS`` - 2)
   * - 0x00C
     - SNAP
     - RW
     - write bit 0 = 1 requests a snapshot. Read bit 0 snapshot busy, bit 1
       configuration send busy.
   * - 0x010
     - COUNT0
     - RO
     - ITLB requests accepted
   * - 0x014
     - COUNT1
     - RO
     - requests answered from the prefetch TLB or the fill buffer
   * - 0x018
     - COUNT2
     - RO
     - demand walks started (not joins, restarts or retries)
   * - 0x01C
     - COUNT3
     - RO
     - lookahead walks dispatched
   * - 0x020
     - COUNT4
     - RO
     - delta walks dispatched
   * - 0x024
     - COUNT5
     - RO
     - fills dropped because the fill buffer was full
   * - 0x028
     - COUNT6
     - RO
     - merges accepted by the L2
   * - 0x02C
     - COUNT7
     - RO
     - merges dropped because the merge queue was full (not those that an
       invalidation drops)

- Configuration. A write to CTRL or TUNE sends the whole bundle to the core, and
  SNAP bit 1 is high until the core holds it. A write during a send is sent when
  that send ends, so the core always ends with the last values written. No
  ``la_limit`` value is clamped, and ``depth_limit`` = 0 disables delta walks.
- Counters. The eight counters are 32 bits, in the core domain, wrapping, and
  cleared by a core reset. A snapshot copies all eight at one core edge, and
  COUNT0 to COUNT7 hold the new values once SNAP bit 0 reads 0 again. A snapshot
  requested while one is busy follows when that one ends.


TAP
---

The TAP follows IEEE 1149.1 for its state machine and runs on ``tck``. TDI is
sampled on the rising edge and TDO changes on the falling edge, low outside
Shift-IR and Shift-DR. Registers shift least significant bit first. The IR has 4
bits, captures 0001 and resets to IDCODE. There is no boundary register, so
SAMPLE/PRELOAD and EXTEST are not provided.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - IR
     - register
     - bits
     - content
   * - 0001
     - IDCODE
     - 32
     - 0x0171_7001
   * - 0100
     - MBIST_CTRL
     - 1
     - bit 0 start level. Capture loads the current level, update sets it.
   * - 0101
     - MBIST_STATUS
     - 13
     - captured: bit 0 done, bit i+1 fail of macro i (i = 0 to 11). The fail
       bits capture 0 until done is seen. Update does nothing.
   * - 1111
     - BYPASS
     - 1
     - captures 0
   * - others
     - BYPASS
     - 1
     - captures 0

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - macro
     - instance
   * - 0, 1
     - prefetch TLB way 0 tag, way 0 translation
   * - 2, 3
     - prefetch TLB way 1 tag, way 1 translation
   * - 4 + w
     - PDE-level cache way w tag (w = 0 to 3)
   * - 8 + w
     - PDE-level cache way w pointer

Done is a core level and is synchronized into the TAP, which sees it up to two
``tck`` edges late. The fail bits change only at the end of a run, at least
2,560 core cycles after done last fell, so a capture of MBIST_STATUS that shows
done carries the fail bits of the last run as long as two ``tck`` periods are
shorter than that.
