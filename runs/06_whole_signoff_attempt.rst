First whole sign-off run
========================

We ran the whole sign-off command on the first routed layout (run 5, before
the hold ECO and the PDE-level macro gap) with ``-j 8``, while two testbench
jobs and a layout run shared the machine. The run did not reach a verdict: the
kernel's out-of-memory killer ended the sign-off process at 14 GB after about
47 minutes, with the DRC windows, the power and timing sessions and the mutant
builds all open at once::

    Out of memory: Killed process 18615 (python3) total-vm:19369848kB, anon-rss:14170204kB

The checks that had finished by then:

=============== ======= ==================================================
check           result  note
=============== ======= ==================================================
lock, design    PASS
size            PASS
bench           PASS    17 of 17 items
placement       PASS
coverage        PASS    at least 90% of lines and branches over all runs
equiv           PASS    compared with scan_en = 0
lvs             PASS    macros taken as their LEF pins
rtl             PASS
gatesim         PASS    24 of 24 items
structure       FAIL    16 lockup latches and 80 unread inputs not listed
crossings       FAIL    the handshake, MBIST and TAP crossings not listed
=============== ======= ==================================================

Not reached: timing (slack, clocks, electrical, sdc, constrained,
exceptions), power, ir, drc, routing, grid, macros, mutants, goals and record.

The shift-mode timing sessions wrote no line in 55 minutes, while the other
modes finished in a few. We stopped them after the sign-off process had
died. The cause is not known yet; the shift SDC with its four generated clocks
and per-port group references is the first suspect, since func, capture and
mbist read the same layout quickly.

Fixes that followed: the lockup latches are listed under ``[[allow]]`` with
their reason, the unread inputs (AHB write data bits the map does not use,
``ahb_htrans[0]``, and PTE bits 11:9 and 62:59 of each line) likewise, and
each crossing has its ``[[crossing]]`` entry. A whole run must go alone on the
machine with ``-j 4``, as the machine notes warn for designs of this size.
