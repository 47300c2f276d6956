Parasitic and slack correlation
===============================

The flow estimates parasitics three times before extraction: from Steiner trees at placement
and after the clock tree (``set_wire_rc``), and from the global route (``set_layer_rc`` per
layer). We fit these figures to the OpenRCX extraction of the routed row lane and then
measure, endpoint by endpoint, how far each stage's slack is from sign-off's. The stage
margins follow from that.

The sections below were first run on the row lane's routed database
(``build/row_lane/results/asap7/row_lane/base/``, run r05) and on sign-off's extraction of
the same layout. The last section gives the first routed top (run r09) and the fit on
both levels that followed from it.

Fitting the layer RC
--------------------

``scripts/fit_layer_rc.py`` writes ``flow/kit/layer_rc_asap7.tcl``. It reads:

- the routed wires of ``6_final.odb`` (odb wire paths), which give each net's length on
  each layer and its via count,
- the extracted total capacitance and summed resistance of each net from ``6_final.spef``,
  which is the same extraction as sign-off's ``SS.spef`` (the files differ only in the date),
- the estimator's own per-layer length of each net on ``5_1_grt.odb``. We get it by loading a
  unit capacitance on one layer and zero on the others, running
  ``estimate_parasitics -global_routing``, and reading each net's wire capacitance. A unit
  ``set_wire_rc`` with ``-placement`` gives the Steiner length in the same way.

A net counts for a layer when at least 80% of its routed length (and at least 1 um) is on
that layer. A layer needs 20 such nets to be fitted, otherwise it keeps the stock figures.

The global-route estimate does not see the routed lengths. Against the routed wires it puts
2.2 times the M2 length and about half the M4 length, and 20% more length in total (43,090
against 35,891 um). Per-um figures of the routed wires therefore overestimate by about as
much as the stock ones. We fit the figures to the estimator's lengths instead, by least
squares over a few sums: one row for each layer (its mostly-on-layer nets), one row for every
net, each relative to its extracted sum. A fit net by net is dominated by the many short
nets, whose estimate carries a fixed offset at the pins, and it pulled every layer 30 to 50%
low. Resistance is fitted in the same way to the extracted resistance less the vias, which
keep the stock via figures. The ``set_wire_rc`` figures are the extracted sums over the
Steiner sums of signal and of clock nets.

.. list-table:: Fitted and stock figures (C in fF/um, R in ohm/um)
   :header-rows: 1

   * - Layer
     - Nets
     - C stock
     - C fitted
     - C of routed wires
     - R stock
     - R fitted
     - R of routed wires
   * - M2
     - 330
     - 0.1845
     - 0.1468
     - 0.1876
     - 46.2
     - 24.3
     - 30.6
   * - M3
     - 983
     - 0.1540
     - 0.1443
     - 0.1663
     - 36.3
     - 27.8
     - 31.7
   * - M4
     - 138
     - 0.1894
     - 0.1662
     - 0.1748
     - 20.3
     - 16.3
     - 18.3
   * - M5
     - 49
     - 0.1716
     - 0.1095
     - 0.1133
     - 19.3
     - 18.1
     - 19.2
   * - M6, M7
     - 0
     - 0.1761, 0.1470
     - stock
     - 
     - 11.9, 12.5
     - stock
     - 
   * - Signal (Steiner)
     - 
     - 0.1733
     - 0.1749
     - 
     - 32.3
     - 28.8
     - 
   * - Clock (Steiner)
     - 
     - 0.1445
     - 0.1609
     - 
     - 51.4
     - 28.8
     - 

The "routed wires" columns are the per-um figures of the detailed route itself, fitted net by
net on the mostly-on-layer nets. They are given for comparison and are not loaded.

The lane routes only on M2 to M5 (``MAX_ROUTING_LAYER`` is M5), so M6 and M7 keep the stock
figures. They must be fitted again on the routed top before the top's margins are set.

Capacitance against extraction
------------------------------

``scripts/check_layer_rc.py FILE`` sources the stock ``setRC.tcl`` and then FILE on
``5_1_grt.odb``, runs ``estimate_parasitics -global_routing`` and compares each net's wire
capacitance with the extraction. All 7,912 extracted nets were found in the global-route
database. The limits are the specification's, 5% on the total and 10% on the nets mostly on
each layer. A layer with fewer than 20 such nets is listed and not judged.

.. list-table:: Global-route estimate against extraction (error in %)
   :header-rows: 1

   * - Nets
     - Count
     - Extracted (fF)
     - Stock
     - Fitted
     - Limit
   * - Every net
     - 7,912
     - 6,146.3
     - +21.57
     - +2.92
     - 5
   * - Mostly M2
     - 330
     - 179.5
     - +23.09
     - -1.30
     - 10
   * - Mostly M3
     - 983
     - 823.5
     - +8.95
     - -1.25
     - 10
   * - Mostly M4
     - 138
     - 235.5
     - +14.82
     - -0.42
     - 10
   * - Mostly M5
     - 49
     - 48.5
     - +51.44
     - -0.07
     - 10

The check gives ``CHECK layer_rc PASS 2.92 5`` for the fitted file and
``CHECK layer_rc FAIL 51.44 10`` for the stock one. It also fails on a missing SPEF or
database. The placement estimate on the same nets is reported but not judged, because
placement and the tree change the nets before routing. With the fitted figures it reads
0.0% on signal nets and +6.4% on clock nets (stock -0.9% and +2.9%). The clock nets are
taken from the database's signal type, and the estimator may class some of them
differently, which was not checked.

Slack correlation
-----------------

``scripts/slack_correlation.py`` times the func mode of ``flow/constraints/row_lane.sdc`` at
the slow corner, with on-chip variation, in one session for each of these:

- ``3_place.odb`` with ideal clocks and ``estimate_parasitics -placement``,
- ``4_cts.odb`` with the tree built, propagated clocks and ``-placement``,
- ``5_1_grt.odb`` with propagated clocks and ``-global_routing``,
- the reference: sign-off's netlist (``layout/final.v``) with sign-off's extraction
  (``parasitics/SS.spef``).

The estimates load the stock ``setRC.tcl`` and then the layer RC file under test. The
reference agrees with sign-off's own slack within 0.5 ps on all 1,637 setup endpoints
(worst +11.3 against +10.8 ps). We take the 1,000 endpoints that are worst at sign-off and
compute each one's stage slack minus its sign-off slack, so a positive difference means
that the stage was optimistic. The margin a stage needs is the worst difference less 25 ps,
and never below zero.

.. list-table:: Stage slack minus sign-off slack, 1,000 worst endpoints (ps)
   :header-rows: 1

   * - Stage
     - RC
     - Mean
     - Median
     - 99th percentile
     - Worst
     - Margin needed
   * - Placement
     - fitted
     - +51.8
     - +58.9
     - +140.4
     - +197.2
     - 173
   * - Clock tree
     - fitted
     - +16.5
     - +5.7
     - +59.6
     - +65.5
     - 41
   * - Global route
     - fitted
     - +2.4
     - +0.2
     - +22.6
     - +31.4
     - 7
   * - Placement
     - stock
     - +51.7
     - +59.1
     - +140.4
     - +197.5
     - 173
   * - Clock tree
     - stock
     - +15.9
     - +7.2
     - +58.0
     - +64.3
     - 40
   * - Global route
     - stock
     - -10.2
     - -10.4
     - +4.0
     - +7.7
     - 0

With the flow's present global-route margin of 0 ps, the fitted file gives
``CHECK slack_correlation FAIL 31.4 25`` and the stock file ``PASS 7.7 25``. A scratch copy
of the configuration with the margins below gave ``PASS 24.4 25`` with the fitted file.

What sets each figure:

- Placement. The worst endpoint is the enable of ``u_clock_gate``, whose ideal clock
  hides the gate's early arrival once the tree is built. Next come the ``word_data_q``
  flops. The tree stage adds hold buffers on the ``word_data`` inputs (four on
  ``word_data[2]``, about 120 ps), which the placed netlist does not have yet.
- Clock tree. The worst endpoints are the ``done_parity`` flops and the last rows of
  ``u_parity/h_register``.
- Global route. The same ``h_register`` flops. The fitted figures match the capacitance in
  sum, and the fitted resistance is lower than stock, so paths through the dense XOR
  region read faster than extracted. The stock figures overestimate capacitance by 22%,
  which hides this. We have not traced these paths net by net.

Stage margins
-------------

These are the margins derived with the fitted file loaded, against the flow's settings
before it (r05):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Now
     - Derived
   * - Placement
     - ``SETUP_SLACK_MARGIN``
     - 50 ps
     - 173 ps
   * - Clock tree
     - ``CTS_SETUP_MARGIN``
     - 20 ps
     - 41 ps
   * - Global route
     - ``GRT_SETUP_MARGIN``
     - 0 ps
     - 7 ps

The placement figure comes from a handful of endpoints (the clock-gate enable and the
``word_data`` inputs), and its 99th percentile is 140 ps. A uniform 173 ps makes the
placement repair work on every path for the sake of those few. The flow now sets 41 ps after the tree and 7 ps at global route, and keeps 50 ps at
placement, since the tree-stage repair covers those few endpoints.

The lane was then rebuilt with the fitted file and these margins (run r08). On that run the
global-route capacitance read +1.9% in total and at most -2.7% on any of M2 to M5, the
worst global-route optimism less its 7 ps margin was 23.4 ps, and the run itself asks for
6 ps at global route and 27 ps after the tree.

Not checked
-----------

- M6 and M7 are not fitted, and the top is not correlated.
- Hold is not correlated.
- Only the slow corner and func mode were timed. The fast corner uses the same extraction
  in this kit.

At the top
----------

On the routed top of r09 the lane's fit failed both checks. The global-route capacitance
was 7.75% low in total and 33.6% low on M5 (237 nets), whose figure the lane had fitted
on 49 nets. M2 to M4, M6 and M7 were within 7.2%. The stage slacks were far more
optimistic than in the lane, by 78 to 171 ps on average, with the refitted RC below.

``make rc-fit`` now fits on both routed levels at once. Each level's nets keep their own
names (prefixed by the level), and the rows of the least-squares fit sum over both. The
stock figures are the platform's ``setRC.tcl``, because the kit's copy already ends with
the fitted lines.

.. list-table:: Fit on row_lane (r08) and pronghorn_ecc (r09), C in fF/um, R in ohm/um
   :header-rows: 1

   * - Layer
     - Nets
     - C stock
     - C fitted
     - R stock
     - R fitted
   * - M2
     - 3,209
     - 0.1845
     - 0.1498
     - 46.2
     - 26.8
   * - M3
     - 2,748
     - 0.1540
     - 0.1469
     - 36.3
     - 29.5
   * - M4
     - 1,364
     - 0.1894
     - 0.1747
     - 20.3
     - 17.0
   * - M5
     - 289
     - 0.1716
     - 0.1710
     - 19.3
     - 18.8
   * - M6
     - 352
     - 0.1761
     - 0.1692
     - 11.9
     - 11.7
   * - M7
     - 144
     - 0.1470
     - 0.1587
     - 12.5
     - 12.4

The placement and tree estimates became 0.200 fF/um and 26.5 ohm/um for signal nets and
0.163 fF/um and 26.2 ohm/um for clock nets. With these figures ``slack_correlation.py`` on
r09's own databases gave, as stage minus sign-off slack over the 1,000 worst endpoints,
+170.7 ps on average at placement (+328.8 at most), +118.0 ps after the tree (+275.5) and
+77.7 ps at global route (+127.7). On the worst path the capacitances agree within 6%, but
sign-off's data delay is 137 ps longer than the global-route estimate, so most of the gap
lies in wire resistance and slew. We did not find a layer figure that closes it. The top
therefore takes its margins from this run: 118 ps after the tree (the mean) and 103 ps at
global route, the least that brings every endpoint within 25 ps. Placement keeps 50 ps.
In their first run (r11) the top's global-route capacitance came within 0.37% in total and
5.41% per layer, and its global-route slack less the 103 ps margin was at most 34.6 ps
optimistic, so the margin is still 10 ps short. The same fit puts the lane's M5 nets 28%
high (58 nets) and its total 6.26% high, so the lane fails the capacitance check that it
passed with its own fit. Its slack correlation passes at 14.5 ps.


Fits per level
--------------

Each level now reads a fit of its own (``flow/kit/layer_rc_row_lane.tcl`` and
``flow/kit/layer_rc_pronghorn_ecc.tcl``), written by ``make rc-fit`` from that level's
routed database, SPEF and global route alone. Both fits were made on run r11. The lane
keeps the stock figures on M6 and M7, which it never routes on. In r11 the lane's own fit
puts its global-route capacitance 3.54% high in total and within 1.6% on each layer, and
the top's own fit puts the top's 1.00% low in total and within 0.26% on each layer. These
figures are in-sample, since they come from the databases that were fitted, and the run
after the fit is the one that counts. That run, r13, built both levels on the stock
figures, because ORFS reads ``LAYER_PARASITICS_FILE`` and not ``SET_RC_TCL``. Checked
against it, the top's fit held (-0.83% in total, at most 3.83% on M7), and the lane's
missed on M5 (19.87% high on 46 nets, +3.35% in total).

.. list-table:: Fits per level on r11, C in fF/um, R in ohm/um
   :header-rows: 1

   * - Level
     - Layer
     - Nets
     - C stock
     - C fitted
     - R stock
     - R fitted
   * - row_lane
     - M2
     - 353
     - 0.1845
     - 0.1491
     - 46.2
     - 24.8
   * - row_lane
     - M3
     - 902
     - 0.1540
     - 0.1432
     - 36.3
     - 27.6
   * - row_lane
     - M4
     - 179
     - 0.1894
     - 0.1678
     - 20.3
     - 16.3
   * - row_lane
     - M5
     - 58
     - 0.1716
     - 0.1297
     - 19.3
     - 18.0
   * - pronghorn_ecc
     - M2
     - 3,183
     - 0.1845
     - 0.1511
     - 46.2
     - 27.0
   * - pronghorn_ecc
     - M3
     - 1,987
     - 0.1540
     - 0.1381
     - 36.3
     - 29.6
   * - pronghorn_ecc
     - M4
     - 1,236
     - 0.1894
     - 0.1777
     - 20.3
     - 17.0
   * - pronghorn_ecc
     - M5
     - 227
     - 0.1716
     - 0.1692
     - 19.3
     - 18.8
   * - pronghorn_ecc
     - M6
     - 445
     - 0.1761
     - 0.1699
     - 11.9
     - 11.6
   * - pronghorn_ecc
     - M7
     - 135
     - 0.1470
     - 0.1609
     - 12.5
     - 12.4

The lane was fitted again on run r15 (``flow/kit/layer_rc_row_lane.tcl``), because r15's
lane, built on the r11 fit, missed on M5 as r13's had: 22.32% high on 47 nets (+3.69% in
total). The group of nets that run mostly on M5 is small, and its extracted capacitance
was 74.0 fF on 58 nets in r11, 51.9 fF on 46 nets in r13 and 55.6 fF on 47 nets in r15.
The r15 fit puts M5 at 0.1021 fF/um (0.1297 before) and leaves M2 to M4 within 2% of the
r11 fit. Checked out of sample with ``scripts/check_layer_rc.py``, it passes on r13's lane
(+2.90% in total, M5 -2.64%, at most -2.64% on a layer) and fails on r11's (M5 -18.84%).
The run after r15 is the one that judges it.

The Steiner estimates are 0.1754 fF/um and 28.5 ohm/um for the lane's signal nets and
0.1925 fF/um and 25.3 ohm/um for the top's. The top's clock figure is not used, because
its tree is estimated with the M4 and M5 figures (see the clock tree at the top in the
flow chapter).

Where the top's slack differs
-----------------------------

``slack_correlation.py`` also splits the difference at each of the 1,000 worst endpoints
into the launch clock latency, the capture clock latency, the data path delay and the rest
(setup time and CRPR). The four parts add up exactly. On r11's top, global route against
sign-off:

.. list-table:: Global route less sign-off, r11 top, 1,000 worst endpoints (ps)
   :header-rows: 1

   * - Part
     - Mean
     - Standard deviation
     - Largest part at
   * - Launch clock
     - -37.6
     - 15.8
     - 17 endpoints
   * - Data path
     - +60.2
     - 23.4
     - 938 endpoints
   * - Capture clock
     - +34.3
     - 2.2
     - 45 endpoints
   * - Setup and CRPR
     - +2.2
     - 1.1
     - none

- The data path is the largest part. Its nets give +40.6 ps and its cells +19.6 ps. Nets
  with more than 16 loads are underestimated by 8.6 ps each along the path, against
  0.3 ps for nets with one load. Our fit matches each layer's summed resistance, while a
  path sees the resistance from its driver to its load, so the next fit must weigh that.
- The clock parts nearly cancel. Global route puts about 35 ps more latency on both the
  launch and the capture path than extraction does.
- Endpoints whose capture clock runs 50 to 75% on M2 to M4 read +63.4 ps against +52.3,
  and that gap lies in the data part. The clock layers do not explain the miss.
- r11's routed clock wire was 20,189 um on 913 nets, 75.3% of it on M2 to M4 (25.8% M2,
  28.6% M3, 21.0% M4, 16.1% M5, 4.2% M6, 4.4% M7).

The margin of 103 ps therefore covers mostly data-path resistance on high-fanout nets.
The fanout limit of 64 in the flow's SDC mode goes at that cause. The margin stays until a
routed run shows the residual spread.

The lane's M5 capacitance
-------------------------

The lane's nets that run mostly on M5 were 14.14% low at global route in r19 and r20
(66.8 fF estimated against 77.8 fF extracted on 61 nets), after three fits of one
capacitance per layer, each of which missed on the next run. We looked at what these nets
see in r20's routed lane:

- Global and detailed route agree on the layer. The group's M5 length was 553.5 um at
  global route and 536.7 um routed.
- No wire of the group runs within 0.1 um of an M5 strap, and every net lies under the M6
  straps to about the same degree.
- Vias and pins matter little. A constant per net comes out at -0.02 fF in the regression
  below, and nets under 5 um read -9.9% against -14.6% for the longer ones.
- Neighbours on the next track set the error. Detailed route puts the few long M5 nets on
  adjacent tracks, 0.048 um apart.

.. list-table:: r20's lane M5 group by neighbours on the next track
   :header-rows: 1

   * - Nets
     - Count
     - Global route less extraction
   * - No neighbour
     - 27
     - +1.6%
   * - Neighbour along less than half the length
     - 15
     - -6.9%
   * - Neighbour along more than half the length
     - 19
     - -30.3%

A least-squares fit of the extracted capacitance over the group gives 0.106 fF/um of wire,
plus 0.074 fF per um of side with a neighbour on the next track and 0.023 fF per um of side
with one two tracks away. It brings the error per net from 0.285 to 0.071 fF. In r20, 15%
of the sides had a neighbour, and every 10 points of that share move the group by about
12%, which is the 0.10 to 0.13 fF/um seen from run to run. The installed estimator has one
capacitance per um and layer and no term for neighbours, and it ignores via capacitance
(``set_layer_rc -via -capacitance`` at 1 or at 1000 left the estimate unchanged).

We therefore spread the lane's M5 tracks to 0.096 um (see Routing layers in the floorplan
notes), where a neighbour adds 0.021 to 0.026 fF per um of side, and kept the r15 fit. The
decision was made on r20. Two lane builds with the spread grid, run r21 A and a probe B
with a placement density of 0.66 to get a second layout, checked it:

.. list-table:: Lane layer RC with the spread M5 grid
   :header-rows: 1

   * - Run
     - M5 pitch (um)
     - M5 group
     - M5 error
     - Total error
     - Check
   * - r20
     - 0.048
     - 61 nets, 77.8 fF
     - -14.14%
     - +3.30%
     - ``FAIL 14.14 10``
   * - r21 A
     - 0.096
     - 41 nets, 42.9 fF
     - +2.08%
     - +2.67%
     - ``PASS 2.67 5``
   * - r21 B
     - 0.096
     - 37 nets, 33.5 fF
     - +4.19%
     - +2.91%
     - ``PASS 2.91 5``

The r20 model predicted the extracted capacitance of the new groups within 4% (A) and 2%
(B). About 20 to 23% of the sides still had a neighbour, and the group would pass between
about 10% and 55%. M2 to M4 stayed within 3.9% in both. Both lanes signed off (A at +1.2 ps
setup and +13.4 ps hold, B at +18.6 and +10.6 ps), and their slack correlation passed at
16.9 and 18.4 ps. A's worst path is a ``word_data`` input through four hold buffers, as in
r20.

Global route against sign-off, cause by cause
---------------------------------------------

``scripts/correlation_split.py`` times sign-off's netlist and func constraints at SS, so that
every netlist change after global route drops out, with a chain of parasitics:

- E0, the global-route estimate, written by ``estimate_parasitics -global_routing
  -spef_file``. That file leaves out the capacitance on pin nodes that its net totals keep
  (3,368 fF at the top), and the script puts it back on the pins. Nets that the ECO stage
  added or changed keep sign-off's network.
- E1, E0 with each net's wire capacitance scaled to the extracted total, coupling counted as
  grounded.
- E2, E1 with each net's resistors scaled so that the sum of its Elmore delays matches the
  extraction's.
- sign-off's extraction, which the script reads back within 0.0003 ps of sign-off.

Each step's change in slack is the share of one cause. Over the 1,000 endpoints that are
worst at sign-off, on run r20 (ps, stage less sign-off slack):

.. list-table:: Global route less sign-off by cause, r20
   :header-rows: 1

   * - Cause
     - Lane mean
     - Lane sd
     - Top mean
     - Top sd
     - Top, 20 worst paths
   * - Wire capacitance (E0 to E1)
     - -1.1
     - 4.9
     - +25.4
     - 8.0
     - +39.2 a path
   * - Driver-to-load resistance (E1 to E2)
     - +3.3
     - 3.7
     - +26.6
     - 15.4
     - +58.7 a path
   * - Topology, C along the tree (E2 to sign-off)
     - +0.0
     - 1.6
     - +2.2
     - 3.4
     - +0.8 a path
   * - Total
     - +2.2
     - 5.8
     - +54.1
     - 19.7
     - +98.7 a path

Four more readings, outside the chain:

- Vias. OpenRCX gives every cut the kit's resistance (65,969 resistors of exactly 17.2 ohm
  at the top), and a fit of each net's summed resistance to its routed lengths and cuts
  gives 17.7, 12.2 and 8.6 ohm for V1 to V3, V4 and V5, V6 and V7 (residual 1.0 ohm). The
  per-cut figure is right; the estimate has too few cuts. Detailed route made 448,682 cuts
  against 394,981 at global route, and 1,117 against 748 on the nets of the 20 worst paths.
- Route length and layers. Scaling each net to its routed length per layer moves the mean
  by +3.1 ps only, and on the worst paths the routed length equals the guide's (1,345
  against 1,375 um). Detours are not the cause.
- Pin capacitance is the same in every reading, since the netlist is.
- Slew at the loads of the traced nets is 19.4 ps higher at sign-off on average, up to
  72 ps, which the cell delays carry (+9.2 ps of the mean).

The 20 worst paths all run through ``u_output_assembler/readers[0].u_reader`` and share most
of their 32 nets. Their long nets (50 to 160 um on M3 to M6) extract at 0.19 to 0.21 fF/um
against 0.15 to 0.17 in the estimate, with equal lengths and layers, and their driver-to-load
resistance is 29% higher. Over the whole top the nets under 5 um are estimated 38% high and
those over 20 um 4 to 6% low, so the per-layer sums agree while the long nets in the dense
region do not. Coupling is about 60% of a long net's capacitance there.

Resistance fitted per driver-to-load path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier fits matched each layer's summed resistance to the estimator's length, which
took the layers 5 to 10% below the routed wires' figures to offset the extra length that the
estimator gives short nets, and left the cuts at the kit's figures. ``scripts/fit_path_rc.py``
(run by ``make rc-fit`` after ``fit_layer_rc.py``) now gives each layer the routed wires'
own per-um resistance and fits one factor on the kit's per-cut figures to the extracted
resistance from each driver to each load, over every load (98,423 at the top, 16,867 in the
lane), unweighted so that long nets count most. The estimator's length on each layer and its
cuts on the way to a load come from estimates with one ohm on one layer or one group of cuts
and none elsewhere. The factor came out at 2.41 at the top and 2.22 in the lane, which is
the cuts that detailed route adds. Capacitance keeps the fit of r11 (top) and r15 (lane).

.. list-table:: Resistance fitted on r20 (ohm/um, and ohm a cut)
   :header-rows: 1

   * - Figure
     - Top before
     - Top fitted
     - Lane before
     - Lane fitted
   * - M2
     - 26.97
     - 29.71
     - 24.50
     - 29.80
   * - M3
     - 29.59
     - 31.30
     - 27.84
     - 31.31
   * - M4
     - 16.98
     - 18.03
     - 16.31
     - 18.02
   * - M5
     - 18.77
     - 18.99
     - 18.07
     - 18.92
   * - M6, M7
     - 11.60, 12.38
     - 11.87, 12.50
     - stock
     - stock
   * - V1 to V3
     - 17.20
     - 41.50
     - 17.20
     - 38.21
   * - V4, V5
     - 11.80
     - 28.47
     - 11.80
     - 26.21
   * - V6, V7
     - 8.20
     - 19.79
     - 8.20
     - 18.21

The sum of the estimated driver-to-load resistance went from 24.8% low to 3.3% high at the
top and from 30.7% low to 6.0% high in the lane. On r20, in sample:

.. list-table:: Global route less sign-off with the fitted resistance, r20 (ps)
   :header-rows: 1

   * - Level
     - Mean before
     - Mean after
     - sd after
     - p99 after
     - Worst before
     - Worst after
   * - row_lane
     - +2.2
     - -1.4
     - 5.1
     - +13.6
     - +23.3
     - +18.3
   * - pronghorn_ecc
     - +54.1
     - +27.5
     - 16.9
     - +65.4
     - +104.8
     - +82.6

At the top the resistance step now gives -3.6 ps of the mean and capacitance +26.7 ps, so
capacitance is the largest part left. It sits in the dense readers' long nets, whose
neighbours the estimator cannot see, as in the lane's M5. Raising the layers' capacitance to
suit them would take the short nets, already 38% high, further off and the total past the
5% limit, so the global-route margin covers it (see Stage margins in the flow notes). The
fit was made on r20; the out-of-sample check is run r23.

A run built with the path fit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r25 was built with this fit and with margins derived from r20 on it (top 108, 77 and
83 ps). The lane's estimate held: global route read -1.6 ps mean and +18.2 ps worst against
sign-off, and the check passed at -0.8 ps. The top's did not:

.. list-table:: Top, global route less sign-off with the path-fitted RC (ps)
   :header-rows: 1

   * - Run
     - How the run was built
     - Mean
     - Worst
   * - r20
     - old RC, margins 50, 118 and 103 ps (in sample)
     - +27.5
     - +82.6
   * - r23
     - old RC, same margins, clock leaf hook
     - +42.6
     - +138.8
   * - r25
     - path-fitted RC, margins 108, 77 and 83 ps
     - +111.9
     - +174.4

Read against r25's routed database before the ECO stage, the data part is +130.5 ps of a
+116.1 ps mean, almost all on nets, and 770 of the 1,000 endpoints lie in the two output
readers. On the worst path the readers' select line fans
out to 64 and then 44 loads. Both nets have the same capacitance at global route as
extracted (within 0.1 fF), but the stage through them took 87 ps at global route and 171 ps
extracted. The routed tree of a high-fanout net reaches its far loads through long chains of
short segments and cuts, and one per-um figure per layer and one factor on the cuts, fitted
over every driver-to-load path of r20, is set by the many short nets. The smaller margins
of r25 also left these select trees coarser than r20's, which had been repaired harder
after the tree. So the fit removed resistance error on r20's layout and on r23's, but a run
built with it and with correspondingly smaller margins made the error larger than before.
The top's margins are therefore derived from r25 itself (see Stage margins in the flow
notes).

Capacitance and routing density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capacitance left at the top follows the neighbours. In the routed database of r20 we
counted, for every wire, the share of its length that has another net on an adjacent track.
Over nets of 2 um and more, that share correlates with the extracted capacitance over the
layer figures at r = 0.81 (r20 and r23 alike, 0.88 over 20 um):

.. list-table:: Extracted capacitance by adjacent-track share, r20 (21,624 nets of 2 um and more)
   :header-rows: 1

   * - Share of length beside another net
     - fF/um extracted
     - Extracted over the layer figures
   * - 0 to 0.14
     - 0.123
     - 0.85
   * - 0.14 to 0.27
     - 0.147
     - 1.03
   * - 0.27 to 0.39
     - 0.166
     - 1.14
   * - 0.39 to 0.50
     - 0.183
     - 1.22
   * - 0.50 to 1
     - 0.205
     - 1.33

That share is known only after detailed route. At global route the nearest measure is the
guides' demand, the number of nets whose guides cover a gcell over its capacity, averaged
along each net. ``scripts/density_cap.py`` multiplies each signal net's estimated wire
capacitance by 1 + k (demand less its mean), fits k on one run and times the result with
the chain of ``correlation_split.py``. The router's stored usage was tried first and dropped,
because it counts blocked tracks and on r23 it no longer followed the guides. Fitted on r20,
k is +0.648 (r23 alone gives +0.635). Applied unchanged to r23 (ps, stage less sign-off
slack over the 1,000 worst endpoints):

.. list-table:: The density term out of sample
   :header-rows: 1

   * - View
     - r20 mean
     - r20 worst
     - r23 mean
     - r23 worst
     - r25 mean
     - r25 worst
   * - The estimate
     - +27.5
     - +82.6
     - +43.4
     - +138.8
     - +79.1
     - +142.5
   * - With the density term
     - +21.3
     - +79.8
     - +29.8
     - +111.7
     - +72.6
     - +130.3
   * - Wire capacitance as extracted
     - +0.8
     - +25.4
     - +11.3
     - +70.0
     - +61.7
     - +118.5
   * - Resistance as extracted too
     - 
     - 
     - 
     - 
     - +5.2
     - +22.8

Per net the term removes 16.7% of the absolute capacitance error on r23 (20.0% over 20 um,
45.9% on the 48 nets of the 20 worst paths) and 13.1% on r25. On r25 capacitance is only
+17.4 ps of the +79.1 ps mean, and resistance +56.5 ps, so the term helps least where the
error is largest. These figures time sign-off's netlist, so they differ from the slack
correlation check's, which times each stage's own netlist. Known exactly, the routed share would remove
44.7% in the same form, so the guides reach about a third of what the neighbours explain.

The installed estimator cannot apply such a term. ``set_layer_rc`` and ``set_wire_rc`` hold
one figure per layer, ``set_load`` and ``sta::set_pi_model`` replace a net's network with a
lumped or hand-made load, and a net read back from a SPEF after the estimate is estimated
again as soon as the resizer changes it. A scaled SPEF could serve the reports after global
route, but repair would not see it, and the margin would still have to cover what repair
left. The global-route margin therefore stays at the stage's worst, and the term is not in
the flow. A per-layer k, a window around the net and the adjacent layers were not tried.
