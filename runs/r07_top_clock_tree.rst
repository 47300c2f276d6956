r07: designed clock tree at the top (first pass, goal not met)
==============================================================

Every try started from the r06 placement (``3_place.odb``) in a work folder of its own and
ran ``make do-4_1_cts`` with the hook scripts named below. Where a try is marked "session",
the post-tree script was sourced on a finished tree in a separate OpenROAD session at the
slow corner, without repair. The trees were judged with ``scripts/clock_report.tcl`` on
placement parasitics with the clock wires on M5.

Held macro pins and M5 clock wires
----------------------------------

``flow/scripts/cts_pronghorn_ecc_pre.tcl`` estimates the clock wires on M5 and takes the 18
SRAM and 3 lane clock pins off ``core_clk`` before the tree is built. The tree builder
then puts only the 48 clock gates on its macro tree::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 48 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2828 sinks.

Without the SRAMs and lanes, that macro tree balances the gates well. Every gated group
lands between 382 and 414 ps, inside the spread of the free registers (385 to 431 ps), so
core_clk falls from 328 ps to 50 ps of skew with no other change. ``-balance_levels`` gave
the same tree to the picosecond. Most of the remaining skew comes from seven leaves in the
pin channel between banks 1 and 2 of page 0 (x 96 to 103 um, y 150 to 164 um), whose
registers arrive 25 to 30 ps after the mean, and from a few gates up to 20 ps early.

Hanging the macro pins
----------------------

``flow/scripts/cts_pronghorn_ecc_post.tcl`` keeps that tree. It adds BUFx2 delay buffers
(27 ps each at SS) in front of every leaf buffer or clock gate whose registers are early
by half a step or more. It then hangs each SRAM and lane clock pin from the register tree
through a branch of its own, a BUFx4 at the tap and a BUFx12f at the pin, aimed 75 ps (SRAM)
or 188 ps (lane) before the register mean. A pin that lands early gets delay buffers, and
one that lands late is hung again from an earlier net, for up to four rounds. Finally it
sources ``flow/scripts/post_cts.tcl``.

Three things had to change before the SRAM pins came near the window:

- The SRAM clock pin is 25 fF. A BUFx4 alone drove it with 103 ps of slew and 100 ps of
  delay.
- A BUFx12f at the pin, fed straight from the tap net, put its 2.3 fF and the long wire on
  the tree. Nine of them on the north trunk made the registers there 35 ps late. The BUFx4
  at the tap carries 0.5 fF.
- Moving late leaves one buffer up the tree made them early, but loaded their new net and
  made their neighbours later still (61 ps of skew against 54 ps without it). The step was
  dropped, so the late channel leaves stay late.

Results
-------

.. list-table::
   :header-rows: 1

   * - Try
     - core_clk registers (ps)
     - Skew
     - Port registers from the mean
     - SRAM clock early (in window)
     - Lane pins before the mean
     - ch_clk skew
   * - r06 stock tree
     - 310 to 639
     - 328 ps
     -
     - -120 to +29 ps
     -
     - 117 ps
   * - Held pins, M5 wires
     - 381 to 431
     - 50 ps
     -
     - not connected
     - not connected
     - 14 ps
   * - Session, final post script
     - 383 to 438
     - 54 ps
     - 11.1 ps
     - 10.5 to 87.8 ps (13 of 18)
     - 184 to 190 ps
     - 14 ps
   * - Flow with repair, final scripts
     - 366 to 424
     - 58 ps
     - 10.6 ps
     - -6.6 to 115.6 ps (9 of 18)
     - 159 to 225 ps
     - 14 ps

Repair in the full flow run. Setup is the slow corner and hold the fast one, from the
flow's own ``report_worst_slack``. The hold margin was set on the make command line
(``HOLD_SLACK_MARGIN``) for these two runs only.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin
     - Endpoints below margin
     - Hold buffers
     - Worst setup, hold after repair
   * - r06 stock tree
     - 20 ps
     - 7,952
     - 8,326, stopped (RSZ-0060)
     -
   * - Post script with the move up
     - 20 ps
     - 6,275
     - 8,322, stopped (RSZ-0060)
     -
   * - Final scripts
     - 10 ps
     - 3,071
     - 4,291
     - +42.9 ps, +9.7 ps
   * - Final scripts
     - 0 ps
     - 1,624
     - 1,803
     - +42.9 ps, -1.0 ps

Before repair, the worst setup slack was -55.5 ps (on the RS encoder gate enables), and
resizing 16 cells brought it to +42.9 ps. The worst hold slack before repair was -53 ps,
and nearly all of the endpoints below margin are scan inputs (``SI``) fed by a neighbouring
flop. With 20 ps of margin the tree cannot make that count modest, since it is about one
buffer per scan hop whatever the skew. The flow stops at RSZ-0060 with the configured
margin, so the tree step fails as it did in r06.

The clock report failed on every try::

    CHECK clock_report FAIL -6.6..115.6 60..90

Open points
-----------

- The hook measured a core_clk mean of 345 ps inside the flow, while the clock report read
  385 ps on the database that the flow wrote, and 407 ps inside the standalone session on
  the same tree. The same script placed the SRAM and lane pins well in the session and
  worse in the flow, so the hook's timing in the flow session differs from the report's.
  We did not find why. The SDC that the flow writes after placement has no derates, but
  reading the project's SDC in the hook left its figure at 345.0 ps, so that is not the
  cause. Its arrivals should be taken at the slow corner alone, as the report
  takes them, before the offsets are trusted.
- The late leaves in the page 0 pin channel set the skew (about 54 ps against the goal of
  about 40 ps). They need their own branch from an earlier net, or a split of the
  channel's leaf clusters, not a move to the parent net.
- The lane abstract gives a clock tree path of 153 to 177 ps (rise), below the 188 ps of
  the routed lane. The target should be settled against the view that the top times with.
- The hold margin is a setting of ``flow/pronghorn_ecc/config.mk`` and was not changed
  there. Sign-off's hold check at FF has not been run on any of these trees.
