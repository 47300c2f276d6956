r17: make signoff of fc93ccd (stopped in the top's ECO stage)
==============================================================

``make -j2 signoff`` from a clean clone of fc93ccd at eight threads a level, in a build
folder under /var/cache. After the top's global route the clone was brought to 35ef377,
which changed only run records and ``signoff/pending``; no stage reads them. The run was
stopped before the top's sign-off, because it could not end inside the session, so it
decided no sign-off figure of the top.

The lane is the same as r16's, since its inputs did not change, and it gave the same
figures: SIGNOFF PASS, setup +8.9 ps at SS, hold +11.0 ps at FF, 1.406 mW.

Top at global route
-------------------

The top's tree and global route equal those of trial f on r16's placement
(``r15_clock_trials.rst``), line for line::

    [INFO RSZ-0048] Inserted 18 buffers in 13 nets.
    [INFO CTS-0906] core_clk at global route, mean 441.6 ps, target 455.2 ps: 109 delay buffers added, 0 removed, 0 gates hung again.

At global route, core_clk had 67.7 ps of skew, every SRAM pin lay 68.1 to 88.4 ps early,
every register within 42.3 ps of the mean, repair left no hold miss (279 hold buffers),
and setup was +103.1 ps by the global-route estimate.

Top after detailed route
------------------------

The router ended with 0 violations. The ECO stage's own extraction then read::

    [INFO FLW-0921] ECO: setup 11.9 ps, hold -12.4 ps, 3 slew and 0 capacitance violations.
        0 |       0 |       0 |            0 |    +0.0% | -12.408 | -15.592 | u_host_ingest/beat_data[49]$_DFF_P_/D
    final |       0 |     159 |            0 |    +0.1% |   4.557 |   0.000 | u_host_ingest/beat_data[112]$_DFF_P_/D
    [INFO FLW-0923] ECO: 213 new or resized cells.

Setup fell from +103.1 ps at global route to +11.9 ps once extracted, the same kind of
optimism that the slack correlation of r15 found in the data paths (global route 69.0 ps
optimistic on the data part on average, of which 53.7 ps on the nets).
