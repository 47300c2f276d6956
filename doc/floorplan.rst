Floorplan
=========

The die is 282.96 x 176.85 um, 1.6 times as wide as high. Page 0's eight banks and its
redundancy SRAM form a row along the north core edge, and page 1 the same row mirrored
along the south edge. The row lanes sit between the two rows in a 2 x 2 cluster, with the
RS encoders and the row dispatch in the cross between the lanes. At the current three
lanes the cluster's south-east place is left to that central logic. Ingest and the host pins
are on the west side, and the output assembler, packer, FIFOs and channel pins on the east
side, next to the redundancy SRAMs. Scan pins are on the south edge.

Every macro is placed by ``flow/scripts/floorplan_pronghorn_ecc.tcl``. It finds the SRAMs
by master and takes each one's page and bank from its instance name, finds the lanes by
master, and places them all with ``place_macro``, which puts mirrored copies with their pins
on track.

Outline
-------

We size the core for the specification's flat utilization of 48%, which counts the
standard-cell area of every level, taps included, plus the SRAM area, over the top's core.
The cell areas come from synthesis, with the scan flops and the taps added.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Area (um2)
     - Basis
   * - Row lane, one copy
     - 1,064
     - placed in its own core, with 737 flops swapped to SDFHx1 and 326 taps (1,010
       synthesized)
   * - Three row lanes
     - 3,192
     -
   * - Top cells
     - 5,330
     - 4,654 synthesized, 6,752 flops swapped to SDFHx1 (+492), about 6,300 taps (+184)
   * - SRAMs
     - 12,640
     - 18 x 16.72 x 42.0 um
   * - Total
     - 21,162
     -

At 48% the core needs 44,088 um2. With a 1.6:1 core this is 166.0 um high, which we round
to 615 rows (166.05 um) and 4,920 sites (265.68 um). The margins are 5.40 um (20 rows)
north and south and 8.64 um (160 sites) east and west. They are in the die's ratio, so the
die comes out at exactly 1.6:1, and they leave room for the pins and their first wire
segments outside the rows.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Level
     - Die (um)
     - Core (um)
   * - pronghorn_ecc
     - 0 0 282.96 176.85
     - 8.64 5.40 274.32 171.45
   * - row_lane
     - 0 0 62.154 30.24
     - 0.54 0.54 61.614 29.70

Note that the outline follows the synthesized area and the lane count, so it moves with the
RTL until RTL freeze. A fourth lane would add 1,064 um2 of cells and need about 2,200 um2
more core. The CI check allows 2 points either side of 48%.

Global placement aims at a density of 0.68 in the lane, a little above its 60%. At the top
it aims at 0.55. The top's own cells cover only about 20% of the free core, and a lower
target would spread the SRAM input registers and the lane drivers away from their pins.

SRAM rows
---------

The fakeram_256x64 has all 139 signal pins on its west edge on M4. The read data pins fill
the lowest 18.2 um of that edge and the inputs the rest, so the north row is placed in R0
and MY and the south row in MX and R180. The read data pins of both rows then face the
lanes.

Neighbouring banks face each other across a pin channel between them, and their back sides
abut. A host beat writes words *w* and *w* + 1, which lie in banks 2 *k* and 2 *k* + 1, so
every beat goes to exactly one channel. The redundancy SRAM backs onto bank 7 and faces east,
towards the packer and the output assembler.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Position, west to east
     - North row
     - South row
     - Pins face
   * - Banks 0, 2, 4, 6
     - MY
     - R180
     - east, into the pair's channel
   * - Banks 1, 3, 5, 7
     - R0
     - MX
     - west, into the pair's channel
   * - Redundancy
     - MY
     - R180
     - east, into the output region

The pin channel is 15.12 um (280 sites). With 1.08 um halos it holds rows 12.96 um long,
544 um2 for each pair. The two SRAMs have 148 inputs, whose registers (SDFHx1, 54 um2) and
up to five hold buffers each (BUFx2, 54 um2) fill about 20% of that. About 280 nets leave
the channel towards the lanes, against roughly 830 vertical tracks on M3, M5 and M7.

A row is 9 x 16.72 + 4 x 15.12 = 210.96 um wide. It starts 19.98 um from the west core
edge, which leaves room for the ingest registers beside the host pins, and ends 34.74 um
from the east edge for the output logic. The north row is 18 nm below the core edge and the
south row on it, because ``place_macro`` puts the pins on the M4 tracks.

Row lanes
---------

Lane outline
~~~~~~~~~~~~

A lane routes on M2 to M5 only, and most of its cells are XOR trees in which every data
bit fans out to dozens of outputs. We place it at 60%, the low end of the 60 to 70% range,
because cell area grows by 8 to 24% from the scan netlist to routing on ASAP7 and the lane
should stay below about 70% when routed. The 1,064 um2 of cells then need 1,773 um2 of core.

The word enters on one side of the lane and the finished row leaves on the other, so the
lane is wider than it is tall. The pins spread along the long edges and the trees lie
across the short dimension. We keep the aspect near 2:1 so that no tree spans much more
than 60 um. The core is 108 rows (29.16 um) by 1,131 sites (61.074 um), 1,781 um2, with
0.54 um margins.

Lane pins
~~~~~~~~~

Pin sides are given in the lane's own frame, which is the frame of the copy in the north
west of the cluster. The pins are on M5, and ``flow/scripts/io_row_lane.tcl`` leaves their
order within each region to the pin placer.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Ports
     - Edge
     - Reason
   * - ``word_*``, ``start_*``
     - north, full width
     - from the bank read multiplexers beside the SRAM row
   * - ``done_*``, ``tau_*``, ``lane_ready``
     - south, east 55%
     - to and from the RS encoders and the dispatch at the cluster centre
   * - ``core_clk``, ``rst_n``, ``test_mode``, ``scan_*``
     - south, west 45%
     - from the central clock and reset buffering

Cluster
~~~~~~~

The lanes alternate between the north and the south half of the cluster, from west to
east. A lane west of the cluster's centre line keeps its own frame (R0 in the north, MX in
the south) and one east of it is mirrored (MY, R180), so that every lane has its bank pins
towards its SRAM row and its ``done`` and ``tau`` pins towards the centre.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Size
     - Value (um)
     - Basis
   * - Middle band between the SRAM rows
     - 82.05
     - 166.05 - 2 x 42.0
   * - Vertical gap between lane columns
     - 15.12
     - a tapped channel of at least 14 um for the dispatch
   * - Horizontal gap between lane rows
     - 8.1
     - RS encoders and forced-syndrome select
   * - Cluster of two columns
     - 139.43 x 68.58
     - 2 x 62.154 + 15.12 by 2 x 30.24 + 8.1
   * - Gap from cluster to each SRAM row
     - 6.74
     - rest of the band, for the read multiplexers

The cluster is centred under the bank part of the SRAM rows, so the read paths from the
outermost banks are equal. At three or five lanes the north half holds one more lane than
the south, and the free place in the south-east takes the central logic that does not fit
the cross. A wider cluster, at five or six lanes, moves east until it leaves 14 um at the
west core edge, and the script stops with an error if it then does not fit.

Pins
----

Each top pin lies on the edge that the interface gives it, and the pin placer orders the
pins within that edge.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15 20

   * - Ports
     - Edge
     - Layer
     - Count
   * - ``host_*``, ``core_clk``, ``core_rst_n``
     - west
     - M4
     - 137
   * - ``ch0_*``, ``ch1_*``, ``ch_clk``, ``ch_rst_n``
     - east
     - M4
     - 138
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 18

Halos, channels and taps
------------------------

- Every macro has a halo of 1.08 um (four rows, twenty sites) in which no row is made.
- Abutting SRAM backs leave no gap, and every other gap between macros, or between a macro
  and the core edge, is at least 14 um, since a narrower channel would get no taps.
- Taps come from the kit's tapcell script, 25 um apart in a checkerboard, with an end cap
  at both ends of every row. The short rows in the pin channels and beside the lanes are
  therefore tapped at both ends.

Power grid
----------

Both levels take their rails on M1 and M2. The top's M6 and M8 both run horizontally, so
sparse M7 straps step between them. A stacked via from M6 to M9 would have to pass through
the M8 straps of the other net, and pdngen cannot repair those gaps (PDN-0179).

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 45

   * - Level
     - Layer
     - Width / pitch (um)
     - Connects
   * - top
     - M5
     - 0.12 / 5.4
     - rails, and each SRAM's M4 supply stripes
   * - top
     - M6
     - 0.288 / 5.4
     - M5
   * - top
     - M7
     - 0.544 / 10.8
     - M6, and each lane's M6 supply pins
   * - top
     - M8
     - 1.6 / 21.6
     - M7
   * - top
     - M9
     - 1.6 / 21.6
     - M8, block supply pins
   * - row_lane
     - M5
     - 0.12 / 4.32
     - rails
   * - row_lane
     - M6
     - 0.288 / 5.4
     - M5, block supply pins

The M6-M7 vias use a cut pitch of 0.078 um and the M8-M9 vias 0.114 um to meet the kit's
cut spacing. The platform gives M8 and M9 no resistance, so any drop analysis of the top
needs ``set_layer_rc`` on them first (8.4e-3 and 8.9e-3 kohm/um).

Static IR drop
~~~~~~~~~~~~~~

The specification gives the lane 0.75% and the top 2.25% of the 0.70 V typical supply,
5.25 mV and 15.75 mV. We checked the grids with OpenROAD's analyzer on the trial placement
below, fed over the block supply pins. These figures are estimates. The SRAMs were taken at
3 mW each, the lanes at 8 mW each as point loads, and the cells at a toggle rate of 0.25 at
the top and 0.5 in the lane, with no clock tree yet.

.. list-table::
   :header-rows: 1
   :widths: 45 20 20 15

   * - Case
     - Power
     - Worst drop
     - Budget
   * - Top cells, away from clock gates
     - 102 mW
     - 5.3 mV
     - 15.75 mV
   * - Top, at the SRAMs
     -
     - 7.1 mV
     - 15.75 mV
   * - Top, lane point loads
     -
     - 12.1 mV
     - 15.75 mV
   * - Lane cells, away from the clock gate
     - 6.7 mW
     - 3.2 mV
     - 5.25 mV
   * - Lane, at its unbuffered clock gate
     -
     - 11.4 mV
     - 5.25 mV

The lane's stock M5 pitch of 5.4 um gave 3.9 mV away from the clock gate, and 4.32 um brings
it to 3.2 mV. The peak at the clock gate comes from the whole lane's clock load on one cell
before the tree is built, and it must be read again after CTS.

Routing layers
--------------

Signals route on M2 to M7 at the top and on M2 to M5 in the lane. M8 and M9 carry supply
only. The lane's abstract must block M1 to M5 and no more, so that top nets cross the lanes
on M6 and M7 between the lane's M6 supply pins. The stock abstract
(``write_abstract_lef -bloat_occupied_layers``) also blocks M6, because the supply pins
occupy it, and the CI check fails on such a view.

The lane's vertical M5 tracks are at 0.096 um, twice the platform pitch
(``flow/scripts/tracks_row_lane.tcl``, read through ``MAKE_TRACKS``). M5 carries about 5% of
the lane's global-route demand, and on the platform grid detailed route laid its few long
nets on adjacent tracks, where each neighbour adds about 0.07 fF/um that the global-route
estimate cannot see (see the lane's M5 capacitance in the correlation notes). The pins keep
their 0.096 um spacing, now one track of the spread grid (``PLACE_PINS_ARGS``), and stay on
the platform's grid, which the top routes to.

Checks
------

``scripts/check_floorplan.py`` reads the placed database (or a DEF with its LEFs) of each
level and that level's settings through ORFS, and prints one line for each item:

- the database's die and core against ``DIE_AREA`` and ``CORE_AREA``,
- die width over height within 1% of 1.6, and even margins in the same ratio,
- flat utilization within 48 +- 2%, with the figure that sign-off reports as
  ``utilisation_pct`` (cells, taps and macro outlines over the core) printed beside it.
  The specification defines it on the placed netlist, so sign-off's own checks judge it on
  ``3_place.odb`` of both levels, before the clock tree and its hold buffers. The routed
  databases are checked with ``--utilisation-note``, which prints their figure without
  judging it,
- SRAM names, rows, flush edges, orientations, pin channels and abutting backs,
- the lane cluster's orientations, and channels of at least 14 um,
- no rows inside a macro halo, and no cells there once the cells sit on rows,
- pin sides and layers, routing settings, supply pin and grid layers,
- that the lane's abstract leaves M6 and M7 open,
- scan flops against all flops but those of ``sync_cell``, and the chains traced from
  ``scan_in`` to ``scan_out`` with their clocks: eight at the top (chains 0 to 6 on
  ``core_clk``, chain 7 on ``ch_clk``) and one in the lane.

After global placement alone the cells may still overlap a halo, so only the rows are
judged then. The check exits with 1 on any failed item and with 2 when it cannot read a
level or its settings.
``--no-scan`` reports the scan counts without judging them, for a database from before the
chains are stitched. The top goes first, followed by the lane, whose cell area and chain
the top needs::

    python3 scripts/check_floorplan.py \
      --level build/pronghorn_ecc/results/asap7/pronghorn_ecc/base/3_3_place_gp.odb flow/pronghorn_ecc/config.mk \
      --level build/row_lane/results/asap7/row_lane/base/3_3_place_gp.odb flow/row_lane/config.mk

``scripts/layout_picture.py`` draws a small PNG of a database or DEF with the outline,
macros, cells, top supply straps and pins. It runs with ``$PYTHON_EXE``, which has the
klayout module.

Trial placement
---------------

We ran both levels through ORFS placement (``3_place``) with the floorplan above, the
flow's configuration, scan swap and stitching, and the synthesized netlists of the current
RTL at three lanes. The top read a lane abstract written from the placed lane, with its M6
obstruction removed. We then ran a global route of each placed level, OpenROAD's supply
connectivity check and sign-off's early run. No clock tree, detailed routing or full
sign-off was run on this floorplan.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - row_lane
     - pronghorn_ecc
   * - Placed cell area, taps included (um2)
     - 1,064
     - 5,319
   * - Density in its own core
     - 59.8%
     -
   * - Flat utilization
     -
     - 47.9%
   * - Utilization with lane outlines, as sign-off counts it
     - 59.8%
     - 53.5%
   * - Scan flops on chains
     - 737 of 737
     - 6,752 of 6,752, 8 chains
   * - Global route without a clock tree, overflow
     - 0
     - 0
   * - Global route usage
     - 28.5% of M2 to M5
     - 15.6% of M2 to M7
   * - Taps in sign-off's early run
     - pass
     - pass
   * - Floorplan check
     - 9 passed
     - 34 passed with the lane

The utilization item was seen to fail on a copy of r11's placed top with 5,716 unplaced
BUFx12f cells added (1,500 um2), at 51.4%, while the same top without them gave 48.0%.
The check was also seen to fail on a copy of the placed top with a die 188 um high (1.51:1),
on die area, die ratio and margins, and on a copy with a lane and an SRAM turned to the
wrong orientation. Layouts with three, five and six lanes were placed by the script and
passed the cluster checks. Their cells were not placed.
