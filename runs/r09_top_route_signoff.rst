r09: top through the designed tree, routing and sign-off
========================================================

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

Detailed routing and sign-off
-----------------------------

Detailed routing was run again from global route in a later session, at eight threads. It
ended clean in about 66 minutes::

    [INFO DRT-0199]   Number of violations = 0.

The GDS merge then failed, because the top was not given the lane's GDS::

    [ERROR] LEF Cell 'row_lane' has no matching GDS/OAS cell. Cell will be empty.

With ``ADDITIONAL_GDS`` set to the lane's GDS the merge passed, and ``signoff run
signoff/pronghorn_ecc.toml`` ran complete in both modes at every corner (34 minutes of
it in drc). The verdict was ``SIGNOFF FAIL``, with 21 checks passed.

.. image:: r09_pronghorn_ecc_routed.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause, and what followed
   * - slack
     - setup -162.7 ps (func, SS), 593 endpoints; hold -33.6 ps (FF), 51 endpoints
     - Stage estimates far too optimistic (below). Margins derived from this run.
   * - electrical
     - 223 pins over the 320 ps slew limit at SS, worst 493 ps at ``clock_tap_133/A``
     - A late SRAM pin had been hung from a tap 377 um away. Reach now binds, and
       repair keeps a slew margin of 30%.
   * - clocks
     - port skew 77.7 ps (limit 47.2) at ``u_host_ingest/beat_data[118]``, clock slew
       140 ps on three pins
     - Late leaves of the register tree. Open.
   * - power, ir
     - error: the workload failed on the final netlist
     - A one-hot recoding of ``row_length`` by synthesis (below). Fixed in the RTL.
   * - rtl
     - 10 registers' next states differ from the RTL
     - The same recoding.
   * - equiv
     - the lanes' ``scan_in`` differ from the synthesized netlist
     - The stitch rewires them. Held at 0 in ``[[inserted]]``.
   * - crossings
     - ``*u_fifo/read_pointer[3]*`` matches no crossing
     - Synthesis no longer merges that bit. Pattern removed.
   * - record
     - no row in ``runs/signoff.csv``
     - ``make signoff`` now runs with ``--record``.

Drc, lvs, routing, grid, gatesim (16 runs), coverage and mutants passed.

Correlation
~~~~~~~~~~~

``scripts/check_layer_rc.py`` on the top failed at 33.6% against 10: the global-route
estimate was 7.75% low in total and 33.6% low on M5, whose figure had been fitted on 49
nets of the lane. ``make rc-fit`` on both levels gives M5 0.171 fF/um (was 0.109). With the
refitted RC, ``scripts/slack_correlation.py`` on this run's databases read, stage minus
sign-off slack over the 1,000 worst endpoints:

.. list-table::
   :header-rows: 1

   * - Stage
     - Mean
     - Max
     - Margin then
     - Needed
   * - placement
     - +170.7 ps
     - +328.8 ps
     - 50 ps
     - 304 ps
   * - clock tree
     - +118.0 ps
     - +275.5 ps
     - 41 ps
     - 251 ps
   * - global route
     - +77.7 ps
     - +127.7 ps
     - 7 ps
     - 103 ps

On the worst path, global route estimated 770 ps of data delay after the launch flop's
clock-to-output and sign-off 907 ps, on nearly equal loads (30.4 and 32.1 fF on the first
inverter), so the difference lies in the wire resistance and slews rather than in the
capacitance. The top now takes margins of 118 ps after the tree and 103 ps at global route.
The extraction of the flow (``6_final.spef``) and sign-off's are identical.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``flat_timing.tcl``, SS, func and shift
     - FAIL, setup -162.7 ps (func), hold -5.2 ps (func, ``stages[4].u_rs_encoder/parity[1]/SI``)
   * - ``flat_timing.tcl``, FF
     - FAIL, hold -38.3 ps (func), -31.7 ps (shift), both at ``u_host_ingest/beat_data[118]``
   * - ``clock_report.tcl``, SS, extracted
     - FAIL, SRAM pins 49.4 to 154.3 ps early; core_clk 329.7 to 457.6 ps (127.9 ps of
       skew, against 58 ps estimated at the tree step); lane pins 114 to 235 ps early
       against their 188 ps
   * - ``scan_flush.py``
     - PASS, eight chains shifted
   * - ``xprop_reset.py`` on the netlists
     - PASS
   * - ``vt_mix.py``
     - PASS, 15.0% SLVT
   * - ``check_floorplan.py``
     - FAIL, flat utilization 50.2% against 48 +- 2 (35 items passed)

The power-up fault
~~~~~~~~~~~~~~~~~~

Sign-off's activity run stopped on the lane assertion ``start_valid && (!lane_ready ||
start_q)`` at 1003 ns. The netlist failed the workload from an all-zero power-up state
and from 3 of 24 random states; the RTL passed from every state tried (all zero, all one,
30 random). Yosys had extracted ``u_row_dispatch.row_length``, a register without reset
whose values are 15 and 14, as a two-state machine and recoded it one-hot. Its all-zero
state has no RTL counterpart: the load at ``encode_start`` left one of its flops at 0 for a
cycle, the first row was issued with a length of one word, and lane 0 was started again in
the next cycle. Forcing the three flops to a legal code during reset made the failing
states pass, and to zero made the passing ones fail. ``row_dispatch`` now keeps a one-bit
row length with a reset.
