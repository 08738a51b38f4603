Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Each row below is a fault shown by its failing case,
with the change made to the plan and what covers it now. That is a testbench run
(``+test=<name>`` of ``tb/zincite_itp_tb.sv``, all twelve of which pass), a flow
stage or a sign-off check. Where the covering run does not exist yet, the row says
so. Every testbench run named below passed in sign-off's bench and gate-level
checks of the fourth, fifth and sixth whole runs and the release run (``runs/13_whole_signoff.rst``, ``runs/17_make_signoff.rst``, ``runs/19_make_signoff.rst``, ``runs/20_release.rst``). Rows S1 to S6
come from a second review of the plan, and each of them held against the
first plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A demand of ASID 9 matched a fill-buffer entry or lookahead walk of ASID 5
       on the VPN alone and got ASID 5's PPN. A demand queued across a context
       switch walked the new root and installed the result under its old ASID.
     - serious
     - Every compare is on {ASID, VPN}. A walk whose ASID is not the context's
       at dispatch gets retry.
     - ``+test=review``
   * - R2
     - A miss in cycle 0 was answered after a hit in cycle 1, and nothing in the
       response said which request it answered.
     - serious
     - Responses come out of order and echo VA and ASID.
     - ``+test=review``
   * - R3
     - A demand saw walker W busy and the fill buffer without its page. W then
       completed and took page Y, so the demand joined the wrong walk or got no
       answer.
     - serious
     - A completed walk stays joinable for 6 cycles after its fill, and a join is
       made only on {ASID, VPN}.
     - ``+test=review``, with a second demand placed around the final line
       response
   * - R4
     - With single-port macros and a lookup in every cycle, fills were never
       written.
     - serious
     - 16-entry fill buffer drained in free macro cycles, oldest prefetch fill
       dropped and counted when full. The no-drop request rate is derived in the
       plan.
     - ``+test=review`` (burst, then draining when idle), ``+test=workload``
   * - R5
     - Demands to page 13 of A, page 20 of B, page 9 of C. The delta walk for B
       read only B's first line, whose payload was empty, so page 20 missed and
       the chain stopped.
     - serious
     - A delta walk reads all four leaf lines of its region, installs them and
       takes candidates from all four payloads.
     - ``+test=review``
   * - R6
     - MBIST started with every walker busy and a line response held back. The
       walks were cleared, a request never got its response, and the held line
       later reached a new walk with the same ID.
     - serious
     - A start closes the request ports and lets the demand walks finish. The
       muxes switch once nothing has been outstanding for four cycles.
     - ``+test=regs_mbist``
   * - R7
     - During the 128-cycle sweep for ASID 5, a restarted demand hit PDE-level set
       100 before the sweep reached it and returned the old PPN.
     - serious
     - Until the sweep ends, hits on the swept ASID are misses and its fills are
       not written.
     - ``+test=review``
   * - R8
     - Flops reset synchronously behind a closed root clock gate never saw an
       edge, so ``l2_req_valid`` and ``itlb_rsp_valid`` came out unknown.
     - serious
     - The synchronized reset enables every clock gate of its domain.
     - ``+test=reset_core``, and every testbench run in four-state simulation
       on RTL (make sim-four-state), and the four-state reset run of the
       routed netlist (make check-xprop, ``runs/17_make_signoff.rst``, ``runs/19_make_signoff.rst``, ``runs/20_release.rst``).
   * - R9
     - In shift the macros' unconditioned 50 ps input hold checks saw drivers
       of other groups launching about 130 to 400 ps early at FF.
     - serious
     - Wrappers hold ``ce`` low and stop the macro clock in shift. A macro, its
       wrapper and its MBIST stage share one group.
     - the netlist shift simulation (make scan-sim) asserts that no macro is
       enabled or clocked in shift, and passes; sign-off shift-mode hold
       passed at SS, TT and FF in the fourth, fifth and sixth whole runs and the release run
       (``runs/13_whole_signoff.rst``,
       ``runs/17_make_signoff.rst``, ``runs/19_make_signoff.rst``, ``runs/20_release.rst``)
   * - R10
     - Sign-off added its macro power to the fakeram Liberty's own 2.5 mW, giving
       5.5 mW per macro instead of 3.0 (0.8 instead of 0.3 in shift).
     - serious
     - Sign-off reads macro Liberty copies without power tables.
     - sign-off power and IR passed in the fourth, fifth and sixth whole runs and the release run
       (``runs/13_whole_signoff.rst``,
       ``runs/17_make_signoff.rst``, ``runs/19_make_signoff.rst``, ``runs/20_release.rst``); shift IR by make check-shift-ir at
       0.3 mW a macro, in the same record.
   * - R11
     - Chains run G3 to G0, so no single mean arrival of ``core_clk`` kept the
       scan_in and scan_out registers within the port window.
     - serious
     - A generated clock on each group mux, and each port constrained against
       its register's group clock (scan ports changed by S5).
     - sign-off shift-mode timing at SS, TT and FF, with port hold, passed in
       the fourth, fifth and sixth whole runs and the release run (``runs/13_whole_signoff.rst``, ``runs/17_make_signoff.rst``, ``runs/19_make_signoff.rst``, ``runs/20_release.rst``); the port window
       in shift by make check-shift-spread, every register within 10.0 ps of
       its group clock's mean (``runs/15_audit_cost.rst``), since sign-off's
       audit of the constraints does not finish in shift
   * - R12
     - An AHB output held to 1.0 ns outside in capture, where the fabric flops run
       at 1.111 ns, had 78 ps inside.
     - serious
     - 1.0 ns only where ``fab_clk`` runs. In shift and capture the AHB ports
       take half the period.
     - sign-off capture-mode setup and hold passed at SS, TT and FF in the
       fourth, fifth and sixth whole runs and the release run (``runs/13_whole_signoff.rst``,
       ``runs/17_make_signoff.rst``, ``runs/19_make_signoff.rst``, ``runs/20_release.rst``)
   * - R13
     - The delay cells are about 47% faster at FF, so a 250 ps step is about 134
       ps there.
     - minor
     - Steps are SS figures, given at SS, TT and FF in the plan.
     - make check-stagger on the routed layout at SS, TT and FF, which
       passes with steps of 234.7, 258.5 and 246.2 ps at SS
       (``runs/17_make_signoff.rst``, ``runs/19_make_signoff.rst``, ``runs/20_release.rst``)
   * - R14
     - After a core reset alone the core's configuration went back to defaults
       while the registers still read the programmed values.
     - minor
     - The whole configuration is sent again after a reset of either domain.
     - ``+test=reset_core``, ``+test=reset_fab_tap``
   * - S1
     - A merge learned or queued before an invalidation wrote bits 58:52 of a
       line that the OS had freed and reused for data.
     - serious
     - An invalidation clears the record, drops the queued merges and withdraws
       the merge on offer.
     - ``+test=delta``
   * - S2
     - A demand of ASID 5 restarted after a switch to ASID 7 walked ASID 7's
       tables and installed the result under ASID 5.
     - serious
     - ASID checked and root captured at every dispatch and restart, retry on a
       mismatch.
     - ``+test=inval``, ``+test=review``
   * - S3
     - XD set in a PDE and clear in the PTE gave an executable page, and a
       supervisor-only PML4E above a user PTE gave a user page.
     - serious
     - XD ORed, RW and US ANDed from root to leaf, kept beside every walk-cache
       pointer and in every entry.
     - ``+test=basic``
   * - S4
     - An invalidate by VA of a 1 GB page cleared one of its 2 MB pieces and left
       the others to return the old page.
     - serious
     - While a 1 GB translation may be present, invalidate-by-VA acts as
       invalidate-all.
     - ``+test=inval``
   * - S5
     - ``scan_in`` launched from the undelayed clock reached the first G3 flop up
       to 650 ps before its delayed edge, and timing against ``core_clk_g3`` hid
       the miss.
     - serious
     - Lockup latch per chain, transparent while the undelayed clock is low, and
       scan ports constrained against the undelayed ``core_clk``.
     - the lockup latches are in the layout, clocked from a buffer of their
       own at the top of the tree, and the shift simulation of the stitched
       netlist passes; shift-mode hold at the latch inputs and at the first
       SI pins passed in the fourth, fifth and sixth whole runs and the release run (``runs/13_whole_signoff.rst``, ``runs/17_make_signoff.rst``, ``runs/19_make_signoff.rst``, ``runs/20_release.rst``).
       The timed shift simulation at FF (``make scan-sim-timed``,
       ``runs/18_timed_shift.rst``) failed 15 of 16 chains on the layout
       of fec77bc with ``scan_in`` changed at the ``core_clk`` edge at the
       pin. Since commit 4c60d03 shift counts that change from the pin, and
       func and capture give the path from ``scan_in`` to the latches two
       cycles for setup, with its proof (check_layout's scan/lockup_loads on the final
       layout); the timed simulation then passes all 16 chains, and the
       sixth whole run and the release run judged that layout (``runs/19_make_signoff.rst``, ``runs/20_release.rst``),
       shift-mode hold at the latch inputs counted from the pin at least
       14.7 ps at FF.
   * - S6
     - A read of line X outstanding across a 10-cycle core reset returned after
       it and was taken as the new read of line Y with the same ID.
     - serious
     - Four-phase L2 flush handshake, and the core leaves reset only after it.
     - ``+test=reset_core``, L2 latency longer than the reset
