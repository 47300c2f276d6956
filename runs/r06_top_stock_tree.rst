r06: stock clock tree at the top
================================

``make final-pronghorn_ecc`` on commit e951737 was stopped in the clock-tree step. After
building the tree, timing repair had inserted 8,326 hold buffers and still reported::

    [INFO RSZ-0046] Found 7952 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    ... -73.511 ... u_row_dispatch/word_data[110]$_DFF_P_/SI

The tree alone was then rebuilt from the same placement without repair (work folder of
its own), and ``scripts/clock_report.tcl`` measured it with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk insertion (ps)
     - Skew
     - SRAM clock early
     - Worst setup, hold
   * - Stock (``-sink_clustering_enable``)
     - 310 to 639
     - 328 ps
     - -120 to +29 ps
     - -101.6, -116.8 ps
   * - Stock with ``-no_insertion_delay``
     - 373 to 567
     - 194 ps
     - 2 to 94 ps
     - -99.9, -159.2 ps

The top has 51 clock gates (seven RS encoders, two configuration sets, the packer's four
row entries, sixteen reorder slots and sixteen FIFO entries on the output side, the FIFO
pointers and the channel output registers), 18 SRAMs and three lanes. The tree builder
puts all of them on one macro tree, builds each gate's branch apart, and balances that
tree only loosely against the register tree. So the gated registers sit up to 330 ps
from the free ones, which every path between them pays as hold delay, and the SRAM
clock pins land anywhere from 120 ps late to 30 ps early against the planned 60 to 90
ps early. ``-no_insertion_delay`` narrows the spread but breaks ch_clk.

A first try at that, in scratch: after the tree, every gate, SRAM and lane clock pin was
hung again on the register-tree net whose arrival suited it (a gate so that its
registers meet the mean of the free ones, an SRAM 75 ps early, a lane 188 ps early), and
the macro tree's idle buffers were removed. ch_clk's skew fell from 117 to 41 ps, but
core_clk stayed at 476 to 715 ps (239 ps of skew) and the SRAM pins at -105 to +59 ps
early. The register tree itself is slow, with a mean of 525 ps, because the platform
estimates clock wires at 51 ohm/um; the SRAM clock pins load the nets they join; and the
distance term chose near nets over well-timed ones.

A second try held the SRAM and lane clock pins off the net during the tree, estimated the
clock wires on M5 (``set_wire_rc -clock -layer M5``) and then hung those pins and the gates
as before. The free registers then sat at a mean of 340 ps, but all registers still spread
over 419 to 587 ps (167 ps), the lanes' pins came 179 to 226 ps after the root against the
300 ps their insertion asks for, and the SRAM pins at -67 to +29 ps early. Worst slack
after the tree was -55 ps setup and -211 ps hold. The gates' own branches are 150 to
250 ps deep, deeper than any well-placed net of the register tree can make up.

The tree therefore has to be designed: the clock gates and SRAM clock pins taken off the
macro tree, the gated branches balanced to the register tree, the SRAM pins on their
own early branch, and the lanes balanced to their internal insertion delay of 188 ps
(r05), with the clock wires estimated on M5 and a buffer of its own for each hung pin. The clock report's SRAM test keyed instances by the database's escaped names and
found none; it now keys them by master.
