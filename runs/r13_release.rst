r13: make signoff from a clean checkout of cea9148
==================================================

``make -j2 signoff`` in a fresh clone of commit cea9148, with ``build/`` linked to an empty
folder under /var/cache, from 19:17. Against r11 it has the clock nets on M4 to M7 with
the tree estimated on M4 and M5, the layer RC fitted on each level alone, the lane views
derated 0.87 early, the ECO stage, and the utilization judged at placement.

.. image:: r13_pronghorn_ecc_overview.png
   :width: 480

The picture shows the die with the supply straps left out: SRAMs in yellow, the three lanes
in green, standard cells in blue and pins in red.

What did not go as built
------------------------

- ORFS loads ``LAYER_PARASITICS_FILE``, else ``PLATFORM_DIR/setRC.tcl``, and never
  ``SET_RC_TCL``. With 261283a the kit's ``setRC.tcl`` had become the stock file, so every
  stage of both levels ran on the stock layer RC, not on either fit. Fixed in d264390.
- The top's final report stopped with ``[ERROR PSM-0021] Resistance map constains invalid
  values``, because the stock file gives M8 and M9 no resistance. The report and the GDS
  merge were then run by hand with the fitted file
  (``do-6_report do-gds LAYER_PARASITICS_FILE=.../setRC_pronghorn_ecc.tcl``), and sign-off
  and the own checks were started by hand with the Makefile's commands.
- Before the top's sign-off, the clone's ``signoff/pending`` was replaced by that of
  cf590e8, which drops the slack row. No other file of the run differs from cea9148.
- The ECO stage wrote its database after ``extract_parasitics``, which drops the router's
  patches. Sign-off found the markers that follow (below). Fixed in 97bee69.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Top
   * - Tree step (estimate)
     - 118 delay buffers, 5,079 hold buffers, setup +102.5 ps against 118
   * - Global route (estimate)
     - no overflow, 584,675 um, setup +103.3 ps against 103, 216 hold buffers, hold
       -19.0 ps left at ``readers[0]`` ``slots[1].word[2]/SI``
   * - Detailed route
     - 0 violations, 54 minutes at eight threads
   * - ECO stage, OpenRCX before
     - setup +62.6 ps, hold -4.7 ps, 25 slew violations
   * - ECO stage, OpenRCX after
     - 2 buffers for slew and 14 for hold, every wire routed again from its guides
       (43,175 nets, 46 minutes), setup +61.3 ps, hold +1.0 ps, 7 slew violations

Sign-off
--------

The lane gave SIGNOFF PASS (setup +6.6 ps, hold +10.7 ps, 1.395 mW). The top gave::

    PASS  slack        36 of 36 items passed
    OPEN  electrical   7 of 13 items passed
    FAIL  lvs          6 of 7 items passed
    FAIL  routing      5 of 22 items passed
    FAIL  drc          2 of 8 items passed
    SIGNOFF FAIL pronghorn_ecc (not signed off): 25 passed; failed: routing, drc, lvs; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - Setup at SS
     - +7.7 ps
     - +61.3 ps
   * - Hold at FF
     - -0.015 ps
     - +1.03 ps
   * - Pins over the slew limit at SS
     - 22
     - 7 (``u_reset_control``, on ``test_mode``)
   * - core_clk skew at the registers (clock report)
     - 120.2 ps
     - 102.9 ps (112.6 ps read again from the netlist)
   * - SRAM clock pins inside 60 to 90 ps early
     - 3 of 18 (9.6 to 94.6)
     - 6 of 18 (-23.4 to 106.8; -17.4 to 112.7 from the netlist)
   * - Lane clock pins before the register mean
     - 167 to 191 ps
     - 172 to 201 ps (178 to 207 from the netlist)
   * - Flat utilization at placement, routed
     - 48.0%, 50.5%
     - 48.0%, 50.6%
   * - Global-route slack less its 103 ps margin, top
     - 34.6 ps optimistic
     - 11.5 ps
   * - Global-route capacitance, top, lane (worst layer)
     - 5.41%, 28.0%
     - 3.83%, 19.87% (lane M5, 46 nets)
   * - Power at the workload, IR drop (sum of levels)
     - 129.5 mW, 1.379%
     - 129.6 mW, 1.545%

With the pending list of cc034da, which lists these four checks, ``signoff`` on the same
build (in a folder of its own) gave::

    SIGNOFF OPEN pronghorn_ecc (not signed off): 26 passed; open: routing, drc, lvs, electrical

The routing, DRC and LVS failures come from the ECO stage's missing patches::

    fail rules/Min_Area/M2 15425 in .../routing/violations.txt
    fail rule/V1.M2.EN.2 20576 of 'enclosure of V1 by M2 on one side : 5nm'
    fail gds/wires 10 wires, vias or pins of the database are missing from the GDS
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The 7 slew pins are the gates of ``u_reset_control`` on ``test_mode`` (400 ps at SS), which
is constant in every mode of the SDC, so neither the flow nor the ECO stage repaired it.
73278e0 buffers it at the resize step, and 97bee69 frees it in the ECO stage.

Own checks
----------

12 passed and 4 failed: sign-off of the top, flat hold at FF (-3.2 ps at
``u_host_ingest/beat_data[36]/D``, a host input; SS +9.5 ps and TT +5.7 ps pass), the clock
report, and the lane's layer RC (M5 19.87% high on 46 nets, against the lane's fit on r11's
lane, which was built with the joint fit). The scan flush, the four-state reset check, the
Vt mix (14.7% SLVT), the floorplan check at placement, both slack correlations (lane
17.6 ps, top 11.5 ps), the top's layer RC and the IR share (1.545%) passed.

The slack correlation now holds at the top with the 103 ps margin, and 90 ps would do. With
the clock on M4 to M7 the global-route estimate came within +37.5 ps on average of sign-off
(+77.7 ps in r11). Both stage estimates come from the stock layer RC of this run.

Not checked
-----------

- The flat hold miss at a host input was not analysed beyond the path's ends. Its input
  budget counts from the mean register arrival, which in the flat design includes the
  lanes' registers.
- The lane's layer RC was not fitted again on this lane.
- ``make handoff`` was not run on this build.

Clock report read again
-----------------------

The clock report of this run read sign-off's SPEF into OpenROAD's database, which did not
match the names that hold a slash and a bracket (the gated subtrees' clock buffers), and
left 1,029 drivers without parasitics with warnings only. The check now reads the netlist in
OpenSTA and fails on any warning from ``read_spef``. On this run's netlist and SS SPEF it
gives::

    core_clk, period 943.000000 ps
      all registers            6488     375.6    416.0    488.2    112.6
      port registers            135     395.8    413.9    432.2     36.4
    ch_clk, period 2222.000000 ps
      all registers             310     161.8    173.7    177.5     15.7
    CHECK clock_report FAIL -17.4..112.7 60..90
