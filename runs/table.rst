Runs
====

One row for each run that decided something. Slack figures are at SS in func
mode with 5% OCV and the 3% setup uncertainty; placed figures use ideal clocks.

=== =================== ============== ======== ========= ======= ======== ===== ============ =========================
no  run                 stage reached  WNS (ps) TNS (ps)  hold    overflow DRC   area (um2)   record
=== =================== ============== ======== ========= ======= ======== ===== ============ =========================
1   walker count        synthesis      -140     -127,413  --      --       --    16,012 (8)   01_walker_count.rst
2   first placement     detailed place +17.0    0         --      --       --    34,341 die   02_first_placement.rst
3   chains and tree     global route   +8.7     0         +9.3 FF 0        --    12,688 cells 03_chains_tree_route.rst
4   detailed route      failed         --       --        --      0        --    --           03_chains_tree_route.rst
5   first routed layout GDS            +82.9    0         -26.7   0        6     33,844 die   04_first_route.rst
6   whole sign-off      killed (OOM)   --       --        --      --       --    --           06_whole_signoff_attempt.rst
7   hold ECO            GDS            +64.1    0         +10.0   0        0     33,844 die   07_eco_hold.rst
8   own checks          GDS            --       --        --      --       --    --           05_own_checks.rst
9   whole sign-off 2    no verdict     -58.5    -156.5    -271.8  --       --    --           08_whole_signoff.rst
10  stagger and latches GDS            +24.4    0         +17.8   0        0     33,856 die   09_stagger_lockup_shift.rst
11  own checks, final   GDS            --       --        --      --       --    --           10_own_checks_final.rst
12  whole sign-off 3    FAIL           +43.3    0         +16.1   --       0     33,856 die   11_whole_signoff.rst
13  closure by class    GDS            --       --        --      0        0     33,856 die   12_closure_by_class.rst
14  whole sign-off 4    FAIL           +42.8    0         +16.2   --       0     33,856 die   13_whole_signoff.rst
15  hand-off views      views          --       --        --      --       --    --           14_handoff_views.rst
16  audit cost          stopped        --       --        --      --       --    --           15_audit_cost.rst
17  draining workload   PARTIAL        --       --        --      --       --    --           16_workload_signoff.rst
18  timed shift at FF   FAIL           --       --        --      --       --    --           18_timed_shift.rst
19  whole sign-off 5    OPEN           +24.2    0         +16.2   --       0     33,856 die   17_make_signoff.rst
20  S5 scan_in fix      timed shift    --       --        --      --       --    --           18_timed_shift.rst
21  whole sign-off 6    OPEN           +21.3    0         +14.7   --       0     33,856 die   19_make_signoff.rst
22  release 1.0         OPEN           +21.3    0         +14.7   --       0     33,856 die   20_release.rst
23  repairs             OPEN           +6.1     0         +17.2   --       0     33,869 die   21_repairs.rst
=== =================== ============== ======== ========= ======= ======== ===== ============ =========================

Synthesis slack is the synthesis tool's own estimate before any repair, by ideal clocks and
fan-out wire loads. Until row 10 the stage reports (``make stage-reports``)
extracted the wires but their timer never read the extraction
(``runs/09_stagger_lockup_shift.rst``), so figures of rows 5 and 7 that come
from those reports are estimates; from row 10 on the reports read it. The
figures of rows 12, 14, 19, 21, 22 and 23 are sign-off's; rows 19 and 21 to 23 take
the worst of every end in every mode and corner, and rows 12 and 14 that of the
path reports.
