r09: top through the designed tree and global route
===================================================

``make final-pronghorn_ecc`` on commit 7470361, with the lane views rewritten from the r08
lane, the clock-tree hooks of r07, the fitted layer RC and a 10 ps hold margin. The run
passed the tree and global route and was in detailed routing when this record was written,
so only those stages are recorded here; the figures are the flow's own estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Hold buffers
     - Overflow
   * - Clock tree, after repair
     - +41.1 ps
     - +9.6 ps
     - 4,080
     - 
   * - Global route, after repair
     - +7.7 ps (margin 7)
     - +10.0 ps (margin 10)
     - 690 more
     - 0

The global router's lines::

    Total          5379431        902637           16.78%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 601598 um
        final |       0 |      16 |        0 |      0 |     3 |    +0.0% |    7.719 | ...
    [INFO RSZ-0032] Inserted 690 hold buffers.

Every layer from M2 to M7 stays under 25% use. The worst setup endpoint after global route
is ``u_row_release/row_index[1]``, repaired from -12.9 ps by resizing 16 cells; the hold
buffers are again on scan connections. Not yet run on this design: detailed routing to its
end, sign-off, flat timing and the correlation at the top.
