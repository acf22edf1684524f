limits_r22: r22 against the revised limits
==========================================

The specification's limits were revised after r22 was signed off. The
outline became a goal on die_area_um2 between 51,080 and 51,100 um2 (the
178.686 by 285.930 um die kept at the RTL freeze), and the planned size
became 64,000 cells, twice the 32,000 synthesized cells measured at 24
ternary entries, in place of 100,000. The project's copy of the limits was
brought level with the specification's, and ``signoff lock`` passes.

The lightest run that measures the die and the goals' other figures was
made on the signed-off r22 database (the release sign-off's build), from a
clone at commit 7b88a4a with the new limits::

    signoff run signoff/steatite_pcl.toml -D run=r22 \
        --only lock,size,bench,placement,goals -j 8 -v

It ended SIGNOFF PARTIAL with all five checks passing::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 50 s
            pass cells: 32174 cells (at most 96000), buffers and ties aside; 64000 planned
    PASS  goals        5 of 5 items passed, 0 s
            pass bench_lookup_rate_gps: 1.2001 (at least 1.2)
            pass bench_max_latency_cycles: 13 (at most 20)
            pass latency_spread_cycles: 0 (at most 0)
            pass die_area_um2/min: 51092 (at least 51080)
            pass die_area_um2/max: 51092 (at most 51100)

The bench check (15 items) passed as well. The die measures 51,091.7 um2.
The size bar is 1.5 times the planned 64,000 cells, 96,000, against 32,174
logic cells. Every other check was left out, so this run signs nothing
off. The whole release run judges the same limits.
