r08: row_lane with the fitted layer RC and the derived margins
==============================================================

``make final-row_lane`` and ``signoff run signoff/row_lane.toml --record`` on commit
eb99912, which loads ``flow/kit/layer_rc_asap7.tcl`` (fitted to the extraction of r05) into
the kit's setRC.tcl and sets the tree and global-route margins to 41 and 7 ps. The verdict::

    SIGNOFF PASS row_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (stock RC)
     - r08 (fitted RC)
     - Limit
   * - Setup slack, SS
     - +10.8 ps
     - +12.1 ps
     - 0
   * - Hold slack, FF
     - +10.2 ps
     - +9.5 ps
     - 0
   * - Static IR drop
     - 0.205%
     - 0.141%
     - 0.75%
   * - Placed cells, cell area
     - 7,849, 1,136 um2
     - 7,815, 1,135 um2
     - 
   * - Total net capacitance at global route against extraction
     - +21.6%
     - +1.9%
     - 5%
   * - Worst layer of M2 to M5 (nets mostly on it)
     - +51.4% (M5)
     - -2.7% (M2)
     - 10%
   * - Worst global-route optimism less its margin, 1,000 endpoints
     - +7.7 ps (margin 0)
     - +23.4 ps (margin 7)
     - 25 ps

The correlation lines of this run::

    CHECK layer_rc PASS 1.91 5
    grt          1000    +4.1    +0.9   +27.3   +30.4       7   +23.4       6
    CHECK slack_correlation PASS 23.4 25

Our own checks on this run: ``CHECK scan_flush PASS 0 0`` on the routed lane, and
``CHECK vt_mix PASS 16.4 32`` over the placed top and three copies of this lane.

Both correlation figures hold on this run. The margins that this run itself asks for are
6 ps at global route and 27 ps after the tree, within the settings; placement reads up to
229 ps optimistic at the few inputs that take hold buffers at the tree (99th percentile
130 ps), and keeps its 50 ps. M6 and M7 carry no lane nets, so they keep the stock figures
until the routed top gives them nets; hold is not correlated.
