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
=== =================== ============== ======== ========= ======= ======== ===== ============ =========================

Synthesis slack is the synthesis tool's own estimate before any repair, by ideal clocks and
fan-out wire loads.
