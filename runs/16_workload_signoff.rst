Sign-off of the draining workload
=================================

Commit 6e25a2c changed the idle phase of ``+test=workload``: the idle window
now opens only after the prefetch and delta walks have drained, and the
testbench fails on any L2 read inside it. The fourth whole run
(``runs/13_whole_signoff.rst``) had run the testbench of 296ed68, before that
change. This run judged the testbench as committed on the same layout::

    signoff run signoff/zincite_itp.toml --only bench,power,ir -j 4 --out build/signoff/tb6e

It ran on the layout that commit 296ed68 builds (no file of the layout has
changed since), at low priority beside the constraint audit of
``runs/15_audit_cost.rst``. Verdict SIGNOFF PARTIAL, as every ``--only`` run
is, with all three checks passed::

    PASS  bench        17 of 17 items passed, 94 s
    PASS  power        5 of 5 items passed, 808 s
    PASS  ir           2 of 2 items passed, 1260 s

Figures
-------

From ``build/signoff/tb6e/report.json``, against the fourth whole run:

========================= ============ ============ ===================================
figure                    run 13       this run     note
========================= ============ ============ ===================================
bench_requests_per_cycle  1.0          1.0          demand pacing unchanged
bench_hit_latency_max     4            4
bench_walks_demand        136          136
bench_walks_lookahead     30           33
bench_walks_delta         24           45           walks now drain before the idle window
bench_merges_sent         135          135
bench_fills_written       235          910
bench_drain_cycles        --           1,182        new figure: cycles until the walks drain
bench_cycles              5,687        6,869
workload_ns               6,324.5      7,638.9
workload_energy_nj        265.9        304.3
power_mw                  42.04        39.84        mean over the whole workload
ir_drop_mv                6.30         6.14         VDD, 0.88% of 0.7 V
VSS drop (mV)             5.21         5.07         0.72%
========================= ============ ============ ===================================

The walk counts are over the whole run of the testbench. Sign-off's power is
the mean over the whole workload, which now holds the drain and a later idle
window, so it fell by 5% while the energy rose by 14%; the static drop
follows the mean power. The full-load figures that the idle limit and the
full-load IR map use come from the project's own load window (``make
check-idle-power``, ``make ir-maps``: idle 5.7% of full load, full-load map
7.19 / 5.84 mV, ``runs/13_whole_signoff.rst``), which this change does not
move.

A second run judged the checks that run the testbench on the netlists and
measure its coverage, on the same layout::

    signoff run signoff/zincite_itp.toml --only gatesim,coverage -j 4 --out build/signoff/tb6e_gate

    PASS  coverage     3 of 3 items passed, 117 s
    PASS  gatesim      24 of 24 items passed, 728 s

So every check that runs the testbench has passed on the testbench as
committed: bench, power and ir here, gatesim and coverage in the second run,
and mutants in the landing checks, which run the sign-off mutant check at
every landing. No whole run has yet run them together on it.
