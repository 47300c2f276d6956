r07: designed clock tree at the top (not finished)
==================================================

Each try was run from the placed top (``3_place.odb`` of the r06 placement) in a work
folder of its own, through ``make do-4_1_cts`` with the hook scripts named below, or with
the post-tree script sourced on a finished tree in a separate OpenROAD session. The tree
was judged with ``scripts/clock_report.tcl`` on placement parasitics with the clock wires
on M5. No try has reached a full repair yet, so there is no hold-buffer count in this
record.

Held macro pins and M5 clock wires
----------------------------------

``flow/scripts/cts_pronghorn_ecc_pre.tcl`` estimates the clock wires on M5 and takes the 18
SRAM and 3 lane clock pins off ``core_clk`` before the tree is built. The tree builder
then puts only the 48 clock gates on its macro tree::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 48 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2828 sinks.

Without the SRAMs and lanes, that macro tree balances the gates well. Every gated group
lands between 382 and 414 ps, inside the spread of the free registers (385 to 431 ps).
Most of the remaining skew comes from about 20 leaves in the SRAM pin channels of the
north row (x 96 to 200 um, y 150 to 165 um), whose registers arrive 25 to 30 ps after the
mean. Their leaf buffers drive 42 um of channel, and their inputs already arrive late. The
``-balance_levels`` option gave the same tree to the picosecond.

The figures below were read with our own walk of the tree (mean of early and late
arrival), because the clock report stops on the unclocked SRAM pins of this database.
Slack on this database is not meaningful for the same reason (-256 ps setup, -432 ps
hold before repair).

Trimming the groups and hanging the macro pins
----------------------------------------------

``flow/scripts/cts_pronghorn_ecc_post.tcl`` treats every leaf buffer and clock gate as a
group and moves its entry pin towards the clock's mean. An early group gets BUFx2 delay
buffers and a late one is hung from an earlier net of the register tree through a buffer
of its own. The SRAM and lane pins are then hung from the finished tree 75 ps and 188 ps
before the mean. We sourced it on the held-pin tree and ran the clock report on the
result.

It does not converge, and it makes the registers worse:

- One BUFx2 delay buffer adds about 27 ps at the slow corner, not the 15 ps first assumed,
  so the first tries overshot every group. With the step corrected, 7 to 12 groups still
  moved in every round, and the mean rose from 407 to 415 ps.
- A late group hung from an earlier net lands wherever the chosen net's wire takes it.
  The tap is picked by arrival alone, with a flat 25 ps for the buffer and its wire, and a
  long unbuffered wire to the sink costs far more.
- The SRAM clock pin is 25 fF. A BUFx4 at the macro's centre drove it with 103 ps of slew
  and 100 ps of delay. With a BUFx12f at the pin, banks 0 to 3 of page 0 came to 56 to 62
  ps early, but the other 14 SRAMs stayed late, from 14 to 84 ps after the mean. No net of
  the tree within 40 um of those pins arrives early enough, and the fallback picks far
  nets.

.. list-table::
   :header-rows: 1

   * - Try
     - core_clk registers (ps)
     - Skew
     - Port registers from the mean
     - SRAM clock early
     - ch_clk skew
   * - r06 stock tree
     - 310 to 639
     - 328 ps
     -
     - -120 to +29 ps
     - 117 ps
   * - Held pins, M5 wires, stock builder
     - 381 to 431
     - 50 ps
     - not read
     - pins not connected
     - 14 ps
   * - Same, ``-balance_levels``
     - 381 to 431
     - 50 ps
     - not read
     - pins not connected
     - 14 ps
   * - Held pins, then trimming and hanging
     - 386 to 463
     - 78 ps
     - 23.7 ps
     - -84 to +62 ps
     - 14 ps

The clock report on the last try ended with::

    CHECK clock_report FAIL -84.0..61.8 60..90

The lanes came 124 ps, 124 ps and 192 ps before the mean, against the 188 ps that their
insertion asks for.

Open points
-----------

- The trimming step should go, or be limited to the north channel leaves, since the tree
  builder's own gate balance is already within the free registers' spread.
- The SRAM pins need an early branch of their own, built along each SRAM row from a trunk
  net near 300 ps, instead of taps picked one pin at a time.
- The lane abstract gives a clock tree path of 153 to 177 ps (rise), below the 188 ps
  measured on the routed lane. The target should be settled against the view that the
  top times with.
- A full run with repair (``post_cts.tcl``) was started with these scripts and had not
  finished when this record was written. The worst slack and hold-buffer count after
  repair are not known.
