r25: make signoff of c3bba5d, the first candidate for release 1.1
=================================================================

``make -j2 signoff`` of c3bba5d from a clean clone at eight threads a level, with the lane's
spread M5 grid, the layer RC with resistance fitted on r20, and the stage margins derived
from r20 (lane 51, 6 and 19 ps, top 108, 77 and 83 ps). It took 3 hours 27 minutes, with
analysis runs beside it. The lane signs off and meets both correlation targets. The top does
not sign off, so no release was made from it.

.. image:: r25_pronghorn_ecc_overview.png
   :width: 480

The routed top with the supply straps left out (``scripts/layout_picture.py --no-straps``).

Sign-off
--------

::

    SIGNOFF PASS row_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL pronghorn_ecc (not signed off): 25 passed; failed: slack, clocks, electrical; ...
    fail setup/func/SS: -0.060633 ns (at least 0), u_output_assembler/readers[1].u_reader/stage_slot[3]$_DFF_P_/QN to
         u_output_assembler/readers[1].u_reader/slots[7].word[17]$_DFF_P_/D; 384 of 15213 endpoints miss, by 8.712 ns in all
    fail hold/func/FF: -0.003741 ns (at least 0), host_tdata[122] to u_host_ingest/beat_data[122]$_DFF_P_/D; 2 of 15187 endpoints miss
    fail slew/func/SS: 52 pins over; worst u_output_assembler/readers[1].u_reader/_6199_/A 0.3807 ns (at most 0.32)
    fail port_skew/func/SS/core_clk: 0.074471 ns (at most 0.04715), u_host_ingest/beat_data[120]$_DFF_P_/CLK at 0.5354, mean 0.4609

The project's own checks gave 11 passed and 5 failed::

    CHECK flat_timing FAIL -60.6 0        (SS setup; TT +6.3 passed; FF hold -7.3 failed)
    CHECK clock_report FAIL 62.4..103.9 60..90
    CHECK layer_rc PASS 2.29 5            (lane; M5 +3.84% on 30 nets)
    CHECK layer_rc PASS 3.44 10           (top)
    CHECK slack_correlation PASS -0.8 25  (lane)
    CHECK slack_correlation FAIL 91.4 25  (top)

The scan flush, the four-state reset check, the Vt mix (15.5% SLVT), the floorplan rules
(flat utilization 48.0% placed) and the IR share passed.

Before and after
----------------

``scripts/level_figures.py`` on r20 (release 1.0 built again) and r25:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane r20
     - Lane r25
     - Top r20
     - Top r25
   * - Verdict
     - PASS
     - PASS
     - PASS
     - FAIL
   * - Cell area (um2)
     - 1,136.4
     - 1,141.2
     - 5,765.7
     - 5,848.8
   * - Repair buffers in the final netlist
     - 247
     - 259
     - 2,340
     - 2,470
   * - Instances resized by repair
     - 18
     - 74
     - 650
     - 802
   * - Hold buffers
     - 687
     - 724
     - 2,037
     - 2,357
   * - Clock balance delays
     - 0
     - 0
     - 331
     - 715
   * - Power (mW)
     - 1.41
     - 1.41
     - 129.86
     - 130.63
   * - Setup at SS (ps)
     - +8.9
     - +15.6
     - +2.3
     - -60.6
   * - Hold at FF (ps)
     - +11.0
     - +13.1
     - +10.7
     - -3.7
   * - Worst slew (ps, limit 320)
     - 258.6
     - 221.9
     - 299.1
     - 414.6
   * - Worst capacitance (fF, limit 23.04)
     - 4.36
     - 4.09
     - 16.78
     - 16.72

The lane
--------

Its residual on r25, a run built with the mended estimates, gives back the margins that it
was built with (ps, stage less sign-off slack over the 1,000 worst endpoints):

.. list-table::
   :header-rows: 1

   * - Stage
     - Rule
     - r25 figure
     - Margin set
   * - Placement
     - mean
     - +51.1
     - 51
   * - Clock tree
     - mean
     - +4.0
     - 6
   * - Global route
     - worst
     - +18.2 (mean -1.6)
     - 19

The M5 group, 30 nets on the spread grid, reads +3.84% against OpenRCX. With r21 A and B,
r23 and r24 this is the fifth layout on which it holds.

The top
-------

At global route the repair reached +78.7 ps against its margin of 83 ps (the limit was a
clock-gate enable), and the routed database read -54.6 ps before the ECO stage. The top's
global-route estimate, checked against sign-off, was far more optimistic than on r20:

.. list-table:: Top, stage less sign-off slack over the 1,000 worst endpoints (ps)
   :header-rows: 1

   * - Stage
     - r20, RC of r20 (in sample)
     - r25, sign-off
     - r25, routed before the ECO
   * - Placement, mean
     - +107.8
     - +151.4
     - +154.3
   * - Clock tree, mean
     - +76.8
     - +119.3
     - +122.0
   * - Global route, mean
     - +27.3
     - +111.9
     - +116.1
   * - Global route, worst
     - +82.6
     - +174.4
     - +182.4

Nearly all of it is data delay on nets (+130.5 ps of the mean before the ECO), and 513 of the
1,000 endpoints are in ``u_output_assembler/readers[1].u_reader``, 257 in ``readers[0]``. On
the worst path the select line from ``stage_slot[3]`` fans out through three buffers to 14,
64 and 44 loads. Both large nets carry the same capacitance in both readings (58.3 and
37.4 fF at global route, 58.4 and 37.3 fF extracted), yet the stage from the 64-load net
through the buffer that drives the 44 loads took 87 ps at global route and 171 ps extracted.
The gap is the resistance from the driver to its far loads on the routed tree, which one
factor per cut and per-um figures fitted over all 98,423 loads of r20 do not reach on
high-fanout nets. r20 was built with 118 and 103 ps at the tree and global route, which left
these select trees split finer, and its in-sample figures did not carry over to a run built
with the smaller margins. The 52 slew misses are on the same readers' nets.

The clock also differs from r20. The balance at global route added 715 delay buffers against
331, and the registers spread to 114.4 ps of core_clk skew (r20 61.8). One port register
(``u_host_ingest/beat_data[120]``) lies 74.5 ps after the mean, and the host inputs next to it
miss hold by 3.7 ps. We have not traced why the balance added the extra delays. The cut
resistance, now 2.41 times the kit's, reads the leaf nets' via stacks slower at global route
than on the routed tree, which is the likely cause.

The clock wire in the final database is 21,236 um on 1,571 nets, 74.9% of it on M2 to M4
(26.1% on M2, 28.1% on M3), as in r20.

Setup repair in the ECO stage, tried
------------------------------------

A copy of the ECO script with ``repair_timing -setup -setup_margin 10`` before the hold
repair was run on r25's routed database up to the edits. Its slew repair split 38 nets, and
the setup repair then read -23.2 ps and claimed +21.4 ps after six Vt swaps. The resizer
estimates again every net at a cell that it changes, with the placement estimate, so the
swaps took the 64-load select net off its extracted network. The gain was not real, and the
ECO stage was left as it was. The r25 ECO stage itself (hold and slew) ended at -60.6 ps
setup, -8.2 ps hold and 56 slew misses after routing again.

Not run
-------

``signoff run --release`` and ``make handoff`` were not run on this build, since the top
failed. The top's margins derived from this run were tried next (r26).
