r21: the lane on a spread M5 grid
=================================

Two lane builds (``make final-row_lane`` and sign-off) with the vertical M5 tracks at
0.096 um (``flow/scripts/tracks_row_lane.tcl``), from the same inputs as r20 otherwise. B
also set ``PLACE_DENSITY`` to 0.66, only to get a second, independent layout; that setting
is not in the flow.

Cause
-----

r20's lane, a clean build of release 1.0, gave ``CHECK layer_rc FAIL 14.14 10``: 66.8 fF
estimated at global route against 77.8 fF extracted on the 61 nets that run mostly on M5.
Split by neighbours on the next M5 track, the nets with none read +1.6%, those with a
neighbour along more than half their length -30.3%. Global and detailed route agree on the
layer (553.5 um against 536.7 um), and no wire of the group runs within 0.1 um of a strap.
The estimator has no term for neighbours, so the fix was to the grid. The details are in
the lane's M5 capacitance in the correlation notes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
     - r21 A
     - r21 B (probe)
   * - M5 pitch (um)
     - 0.048
     - 0.096
     - 0.096
   * - M5 group
     - 61 nets, 77.8 fF
     - 41 nets, 42.9 fF
     - 37 nets, 33.5 fF
   * - M5 error at global route
     - -14.14%
     - +2.08%
     - +4.19%
   * - Total error
     - +3.30%
     - +2.67%
     - +2.91%
   * - ``check_layer_rc.py``
     - FAIL 14.14 10
     - PASS 2.67 5
     - PASS 2.91 5
   * - Sign-off setup / hold (ps)
     - +8.9 / +11.0
     - +1.2 / +13.4
     - +18.6 / +10.6
   * - Slack correlation
     - 16.3 (r19)
     - PASS 16.9
     - PASS 18.4
   * - Cell area (um2)
     - 1,136.4
     - 1,138.1
     - 1,135.3
   * - Power (mW)
     - 1.406
     - 1.406
     - 1.394

Both builds gave ``SIGNOFF PASS row_lane: 26 passed`` and detailed route ended with no
violations. A's worst setup path is a ``word_data`` input through four hold buffers, set by
hold repair and not by M5. ``make ci-flow`` passed on A. The top was not built on either
lane; the first top on the spread grid is r23.
