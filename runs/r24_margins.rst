r24: derived margins and the path-fitted layer RC, to global route
==================================================================

``make grt-pronghorn_ecc`` of d6cce69 from a clean clone: the lane's spread M5 grid, the
clock leaf hook, the layer RC with resistance fitted on r20, and the margins first derived
from r20 (lane 51, 6 and 0 ps; top 108, 77 and 58 ps for placement, tree and global route).
The lane was built to GDS on the way, and the top stopped after global route.

The lane's global-route margin of 0 ps, its worst optimism less the 25 ps that the
correlation check allows, was too small:

.. list-table:: The lane, ORFS figures
   :header-rows: 1

   * - Stage
     - r20 setup (ps)
     - r24 setup (ps)
   * - Global route
     - +14.1
     - +3.0
   * - Final
     - +13.8
     - -7.7

So the global-route margin became the stage's worst optimism (lane 19 ps, top 83 ps). The
lane's layer RC check passed on r24 (``PASS 5.06 10``, M5 +4.77% on 29 nets, total +2.17%),
a third layout on the spread grid.

.. list-table:: The top at global route, ORFS figures
   :header-rows: 1

   * - Figure
     - r20
     - r24
   * - Setup (ps, each run's own estimate)
     - +103.1 (margin 103)
     - +57.6 (margin 58)
   * - Hold (ps)
     - +9.9
     - +8.2
   * - Hold buffers at global route
     - 279
     - 363
   * - Delay buffers of the balance at global route
     - 109
     - 389
   * - Standard-cell area (um2)
     - 5,931.8
     - 5,959.9
   * - Wire length (um)
     - 584,092
     - 588,574

The balance raised the core_clk target to 509.4 ps against a mean of 465.4 ps. We expect
that the leaf nets' via stacks up to M4 read slow with the cuts at 2.41 times the kit's
figures, but did not trace it. The run was not routed; the leaf hook was withdrawn after
r23.
