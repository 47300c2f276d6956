r11: make signoff from a clean checkout
=======================================

``make -j2 signoff`` in a fresh clone of commit 03b1c37, with ``build/`` linked to an empty
folder under /var/cache. It rebuilt both levels from the RTL to GDS, ran ``signoff`` on
each and then the project's own checks, in 2 hours 16 minutes (14:20 to 16:36). Compared
with r09 the run has the layer RC fitted on both levels, margins of 118 ps after the tree
and 103 ps at global route, a slew margin of 30%, SRAM and lane branches hung only within
reach, and the RTL freeze with the one-bit row length.

.. image:: r11_pronghorn_ecc_routed.png
   :width: 480

Two tries before it stopped early and are not counted. The first was on f40b301 with
the old RTL and was stopped for the row length fix. The second, on 831b3db, built the
lane's views from its placed database, because the routed lane did not exist when make
read the Makefile, and then stopped when it could not copy the placed lane's GDS.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane
     - Top
   * - Time to GDS
     - 13 minutes from synthesis, at eight threads
     - 1 hour 37 minutes from the floorplan, at eight threads
   * - After the tree (estimate)
     - 
     - setup +115.3 ps against a margin of 118, hold +9.5 ps, 4,584 hold buffers
   * - Global route (estimate)
     - 
     - setup +57.6 ps against a margin of 103, hold +10.0 ps, 891 hold buffers, no
       overflow, 585,698 um
   * - Detailed route
     - no violations
     - no violations, in 55 minutes

Sign-off
--------

row_lane gave ``SIGNOFF PASS``: setup +3.5 ps (SS), hold +12.7 ps (FF), 1.42 mW, IR drop
0.174%. The top met setup at every corner (+7.7 ps at SS, against -162.7 ps in r09), power
(129.5 mW with the lanes' own power) and IR drop (1.205% against its 2.25%), and passed
clocks, crossings, equivalence, rtl, gatesim, drc and lvs. It missed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - hold -0.015 ps at FF on ``u_output_assembler/redundancy[1].u_bank/u_sram/wd_in[24]``
   * - electrical
     - 22 pins over the 320 ps slew limit at SS (worst 395 ps at ``u_reset_control/_34_/B``),
       17 at TT, 31 at FF (390 ps on slot clock gate CLK pins)

The run's verdict was ``SIGNOFF FAIL``, because ``signoff/pending`` still held the r09 rows
for clocks, power, ir, rtl, crossings and record, under which nothing failed any more.
With the list brought up to date (commit 4f6a31d), ``signoff run`` on the same build
gave::

    SIGNOFF OPEN pronghorn_ecc (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both levels' figures from these runs are in ``runs/signoff.csv``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, SS and TT, func and shift
     - PASS, +7.7 ps and +10.8 ps
   * - flat timing, FF
     - FAIL, hold -2.0 ps at ``u_row_release/row_index[3]`` (func)
   * - clock report
     - FAIL, SRAM pins 9.6 to 94.6 ps early (3 of 18 in 60 to 90); core_clk 120.2 ps of
       skew; port registers within 20.6 ps of the mean; lane pins 167 to 191 ps early
   * - layer RC, top
     - PASS, -0.37% in total, at most 5.41% per layer (M3)
   * - layer RC, lane
     - FAIL, +6.26% in total and +28.0% on M5 (58 nets)
   * - slack correlation, top
     - FAIL, 34.6 ps after the 103 ps margin (global route +59.2 ps on average, +137.6 at
       most)
   * - slack correlation, lane
     - PASS, 14.5 ps
   * - scan flush
     - PASS, eight chains
   * - four-state reset check on the netlists
     - PASS
   * - Vt mix
     - PASS, 14.9% SLVT
   * - floorplan
     - FAIL, flat utilization 50.5% against 48 +- 2 (35 items pass)
   * - IR share
     - PASS, 1.379% of 3%

Open points
-----------

- The one hold miss and the slew misses are small enough for an ECO on the routed
  database, which needs a way to route only the changed nets (r10).
- One fit serves both levels, and the lane's M5 nets are now estimated 28% high. A
  figure per level, or per layer group, would suit both.
- The SRAM branches land 10 to 95 ps early. The tree hook estimates clock wires on M5,
  while the routed top of r09 put 74% of its clock wire on M2 to M4.
