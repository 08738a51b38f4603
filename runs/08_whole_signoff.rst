Second whole sign-off run
=========================

The second whole run judged the ECO layout (``build/flow/7_eco``, built by
commit 00105df) with the configuration and constraints of commit 5690cca and
later (shift exceptions, crossing and allow entries), alone on the machine but
for the landing checks, with ``-j 4``. It peaked near 15 GB and did not end
before this record was written; the table holds every check that had
finished, in the order they printed.

=============== ======= ==================================================
check           result  note
=============== ======= ==================================================
lock, design    PASS
size            PASS
structure       PASS    16 latches and 80 unread inputs, each listed
placement       PASS
grid            PASS
equiv           PASS    compared with scan_en = 0
crossings       PASS    10 of 10
lvs             PASS    macros taken as their LEF pins
bench           PASS    17 of 17 items
coverage        PASS
macros          PASS
power           PASS
rtl             PASS
parasitics      PASS
electrical      PASS    25 of 25: slew, capacitance, fanout, port buffers
corners         PASS
slack           FAIL    87 of 93 items
ir              PASS    worst drop 4.68 mV (0.67%) on VDD, 4.87 mV (0.70%) on VSS
routing         PASS    5 of 5
gatesim         PASS    24 of 24 items
=============== ======= ==================================================

Power at full load came to 37.5 mW, fed at the 48 VDD and 42 VSS bump points
of ``[power]``; the macro figures are the specification's, so power and IR are
estimates. Not finished when recorded: drc, clocks, sdc, constrained,
exceptions, mutants, goals and record, so there is no verdict.

Slack
-----

Setup and hold meet in every mode at SS, TT and FF but for two families::

    fail setup/func/SS: -0.0585 ns (at least 0), scan_lockup_0/Q to u_scanner.filter_vpn_q[3][5]$_DFFE_PP_/SI; 5 of 30871 endpoints miss
    fail output_hold/shift/SS: -0.27178 ns (at least 0), u_ptlb.ctx_ready_q$_DFF_P_/QN to itlb_ctx_ready; 6 of 321 endpoints miss

- The lockup latches' outputs reach the first flop of each chain 58.5 ps late
  at SS in func, capture and mbist. The ECO put two delay cells ahead of each
  latch to meet its input hold, and the latch is transparent, so the delay
  passes on to the SI pin. The cure is to place the hold delay on the far
  side of the latch's closing edge, or to buffer the latch to flop wire, in
  the ECO stage.
- Six ready and valid outputs miss output hold in shift by up to 272 ps at SS:
  their registers sit behind group clocks that arrive later than the group
  clock the constraints assign to the port. No stage repairs shift mode yet.

Both stand in ``signoff/pending`` with these figures. The shift-mode
sessions finished in about 30 minutes each, where the first whole run's never
wrote a line: the exceptions on the D pins and clock gate enables in shift
removed the 5,228 hold paths between stagger groups that they had to list.
