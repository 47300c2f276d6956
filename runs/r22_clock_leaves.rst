r22: clock leaf nets on the clock layers, at global route
=========================================================

The top of r20's inputs, rebuilt to global route with ``flow/scripts/clock_leaves.tcl`` in
its first form (lane as in r20). The hook routes every clock net that drives a register or a
clock gate again on ``CLOCK_ROUTING_LAYERS`` (M4 to M7) after each full global route, in a
scratch session that leaves every other net out, and reads the merged segments back.

::

    [INFO FLW-0942] Clock leaf nets: 668 routed again on M4-M7.
    [INFO CTS-0906] core_clk at global route, mean 441.8 ps, target 455.5 ps: 111 delay buffers added, ...
    [INFO FLW-0942] Clock leaf nets: 686 routed again on M4-M7.

.. list-table:: Global route, r20 against r22
   :header-rows: 1

   * - Figure
     - r20
     - r22
   * - Leaf nets with guides running on M2 or M3
     - 633 of 686
     - 7 of 686
   * - Setup at global route (ps)
     - +103.1
     - +104.8
   * - Hold at global route (ps)
     - +9.9
     - +10.0
   * - Hold buffers at global route
     - 279
     - 371
   * - Wire length (um)
     - 584,092
     - 579,160

The 7 leaf nets left on M2 and M3 had been routed again by the repair's incremental routes,
after registers moved, and the committed form of the hook (6778ccb) followed those routes
too. The run stopped at global route; r23 routed the committed form with the lane of r21,
and the hook was withdrawn after it.
