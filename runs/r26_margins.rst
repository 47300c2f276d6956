r26: the top with the margins derived from r25, to the routed database
=======================================================================

A copy of r25's build with the top's margins of 0dc028a (placement 154, tree 122 and global
route 182 ps), rebuilt from the top's floorplan through detailed route at eight threads.
Synthesis and the lane are r25's, which the flow's stamps kept. It was judged at global
route and on the routed database before the ECO stage, read with the ECO stage's own
extraction (OpenRCX, the flow's rules).

.. list-table:: The top, r25 against r26
   :header-rows: 1

   * - Figure
     - r25 (margins 108, 77, 83)
     - r26 (margins 154, 122, 182)
   * - Setup repaired to, global route (ps)
     - +78.7 (1 endpoint under margin)
     - +76.8 (81 endpoints under margin)
   * - Setup after global route, ORFS (ps)
     - +51.6
     - +73.4
   * - Hold after global route, ORFS (ps)
     - -32.4
     - -1.9
   * - Instances resized, tree and global route
     - 135 and 217
     - 346 and 797
   * - Hold buffers, tree and global route
     - 1,247 and 799
     - 1,247 and 811
   * - Balance at global route, target against mean (ps)
     - 511.0 against 463.0, 466 delays
     - 558.2 against 465.2, 890 delays
   * - Standard-cell area after global route (um2)
     - 6,001.4
     - 6,043.3
   * - Routed, before the ECO stage: setup at SS (ps)
     - -54.6 (TNS -9,592)
     - +25.4 (TNS 0)
   * - Routed, before the ECO stage: hold at FF (ps)
     - -39.8
     - -19.9
   * - Routed, before the ECO stage: pins over the slew limit
     - 228
     - 128
   * - Routed, before the ECO stage: port skew (ps)
     - not read
     - 42.6

The margins did what they were derived for: the routed setup went from -54.6 to +25.4 ps
for 0.7% more cell area at global route. The repair stops on the host input
``host_tvalid`` to ``u_host_ingest/host_tready``, whose budget path it cannot shorten, so 81
endpoints stay between +76.8 and 182 ps, and their routed slack was still positive.

Two misses are left for the ECO stage and beyond:

- Slew. 128 pins read over 320 ps before the ECO stage (worst 394.5 ps at
  ``u_row_dispatch/_3967_/A1``), 38 of them in ``u_row_dispatch`` and 47 in the two readers.
  The global-route repair keeps a 30% slew margin on the same estimate whose resistance
  misses the routed far loads, so the slew margin needs the same derivation as the setup
  margins.
- The clock. The balance at global route raises its target to the latest register group
  less 40 ps, and here one group read 598 ps against a mean of 465 ps, so 890 delay buffers
  went in. Routed, the registers spread over 109.5 ps, and the SRAM clock pins lie 26.1 to
  116.5 ps early, seven of them outside the 60 to 90 ps window. Surveyed again on the
  tree's database with the same global route and estimate, three leaves
  (``clkbuf_leaf_13``, ``_17`` and ``_18`` of ``core_clk_regs``, 38 registers) read 596 to
  598 ps and set the target alone; the next group, the clock gate of
  ``stages[5].u_rs_encoder``, reads 551 ps. Each of the three sits behind delay buffers that
  the tree stage's trim had added (``clock_delay_65``, ``_132`` and ``_133``), so the tree
  stage, estimating clock wire on M4 and M5, read them early, and global route, with the
  leaves on M2 and M3 and the fitted cuts, reads them late. The two estimates of the clock
  must agree before the balance can hold; that is the next step on the clock.

The ECO stage was then run on this database (413 new or resized cells, every net routed
again). Its own extraction afterwards read::

    [INFO FLW-0921] ECO: setup 38.1 ps, hold 0.7 ps, 16 slew and 0 capacitance violations.

So setup and hold close, and 16 slew misses remain (r25: -60.6 ps, -8.2 ps and 56).

Not run
-------

The finish stage, sign-off and the project's own checks were not run on r26, and the slack correlation of
these margins is not measured. The run is not a clean checkout, so it cannot stand for a
release.
