r03: first route of the lane
============================

The lane was taken through the stock ORFS back end (clock tree, global and detailed
route, fill, GDS) with the flow files as they stood just before commit 471ca33, in a
work folder of its own. It routed in 21 minutes with four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - DRC
     - Cells
   * - Placement (r02)
     - +52.2 ps
     - 
     - 7,031
   * - Final
     - +15.9 ps
     - 0
     - 7,853

The router's lines::

    [INFO ANT-0002] Found 0 net violations.
    worst slack max 15.94

About 800 hold buffers were added after the tree. The final report shows why::

    186.61 source latency row_open$_SDFF_PN0_/CLK ^
    -34.86 target latency u_clock_gate/u_icg/CLK ^
    179.75 setup skew

The stock tree builder treats the clock gate's input as a leaf and balances the gated
registers behind it apart from the free ones, so the registers behind the gate are
clocked about 150 ps early and every path from a free register into them needs hold
delay. The clock tree has to be designed with the gate inside the tree, which is the next
step. Not run here: sign-off, power, IR drop.
