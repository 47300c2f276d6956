r15 clock trials: the tree set again at global route
=====================================================

Trials a to c ran on r15's placement and d to f on r16's.

Three trials on the placed top of r15 (``make signoff`` of 06c8da1), each run through ORFS
``do-cts`` and ``do-5_1_grt`` at four threads in a scratch build, with the flow files of the
trial in place. Figures come from a script that reads the global-route database, estimates
the parasitics from global route with the top's fitted layer RC, and takes each register's
clock arrival at SS midway between early and late. Setup is the stage's own worst slack
without its margin, and hold buffers are those that repair inserted at global route. No
trial was routed in detail, so none has a layout picture.

What was seen on r15
--------------------

The r15 top at global route (no trial) had 165.1 ps of core_clk skew. Its 17 leaves under
``clkbuf_4_5__f_core_clk_regs`` were 112 to 136 ps after the register mean. That buffer
stood in the channel between the first and third lanes, 90 um from the centre of its
loads, and global route took its net up the channel to the die's top edge and back down
between the SRAMs. Repair left one hold miss at a host input that lies behind one of
those leaves::

    final |       0 |     844 |            0 |    +0.4% | -59.001 | -59.001 | u_host_ingest/beat_data[120]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 844 hold buffers.

The capture clock of that path at FF, as the global-route estimate gives it::

     17   88.58   10.23   19.50  244.87 ^ clkbuf_4_5__f_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
                481.03  159.73  404.60 ^ clkbuf_leaf_38_core_clk_regs/A (BUFx24_ASAP7_75t_L)

Four RS encoder gates, which the tree step had delayed as early on placement estimates,
were 40 to 47 ps late at global route in r13, and as late once extracted (40 to 46 ps), so
the global-route estimate is a fair basis to set the groups again.

Trials
------

a. ``grt_pronghorn_ecc_pre.tcl`` with ``rebalance_registers`` and one pass of
   ``balance_macros`` (branch taps still BUFx4)::

       [INFO CTS-0906] core_clk at global route, mean 413.5 ps: 53 delay buffers added, 11 removed, 0 gates hung again.

   A first version that routed the changed nets incrementally between its rounds stopped
   the flow's repair with ``[ERROR EST-0104] inconsistent parasitics state``. The hook now
   makes its changes in one pass and estimates every net from placement before the flow
   routes again.
b. a, and each tree buffer moved to the centre of its loads when that lay over 30 um away
   (9 buffers). It made the late leaves late at the tree step already, and at global route
   other leaves came out late too. Dropped.
c. a, with a BUFx12f at every macro branch's tap (55 ps plus 0.3 ps/um estimated), late
   macro pins re-hung from nets within 160 um, and leaves late by 1.5 delay steps hung from
   an earlier net within 80 um. One leaf was hung 196 ps early, because the nearest net
   that was early enough was far too early: the committed version takes a net only when
   its estimate lands within a delay step of the goal.

.. list-table:: Global route, r15 placement
   :header-rows: 1

   * - Case
     - core_clk skew (ps)
     - SRAM pins inside 60 to 90 ps early
     - Lane pins early (ps)
     - Hold buffers
     - Setup (ps)
   * - r15
     - 165.1
     - 2 of 18 (-25.1 to 105.9)
     - 185.1 to 209.9
     - 844, one miss at -59 ps
     - +92.0
   * - a
     - 108.1
     - 7 of 18 (-22.3 to 83.0)
     - 184.5 to 188.3
     - 571, one miss at -5.2 ps
     - +90.1
   * - b
     - 125.0
     - 7 of 18 (-38.6 to 94.1)
     - 178.0 to 201.8
     - 347
     - +60.3
   * - c
     - 270.5 (101.9 without the leaf hung early)
     - 16 of 18 (45.7 to 104.2)
     - 186.4 to 204.1
     - 385
     - +93.4

The 17 leaves of the long branch net stayed 61 to 73 ps late in a and c. Neither the
balance at global route nor the move of their buffer cured them, because the cause is the
route of their branch net round the SRAM row. That is what the next trials must take on.

Commit 992b772 carries a and c with the bound on hung groups, and is the source of run r16.

On r16's placement
------------------

Run r16 (992b772) was stopped in detailed route: at global route it showed the same long
branch, with its leaves 98 to 123 ps late, 181.8 ps of skew and the host input's hold at
-43.7 ps after repair. Three more trials ran on its placed top at eight threads, the
flow's count, so that the last one shows what a clean run of its commit gives at global
route.

d. 992b772, with a late group hung from an earlier net behind delay buffers for what
   that net brings too early. One leaf came out 101 ps early: the five BUFx2 ahead of its
   new branch took 17 ps each at global route against the 27 ps assumed, and the branch
   itself less than estimated. Not kept.
e. 992b772, with ``repair_clock_nets -max_wire_length 60`` after the tree and before the
   balance (18 buffers in 13 nets)::

       [INFO CTS-0906] core_clk at global route, mean 441.6 ps: 28 delay buffers added, 6 removed, 0 gates hung again.

f. e, with the balance target at global route raised to 40 ps below the latest group
   (commit fc93ccd)::

       [INFO CTS-0906] core_clk at global route, mean 441.6 ps, target 455.2 ps: 109 delay buffers added, 0 removed, 0 gates hung again.
           final |       0 |     279 |            0 |    +0.1% |  10.013 |   0.000 | u_output_assembler/channels[1].u_fifo/entries[2].word[43]$_DFF_P_/SI

.. list-table:: Global route, r16 placement
   :header-rows: 1

   * - Case
     - core_clk skew (ps)
     - SRAM pins inside 60 to 90 ps early
     - Latest leaves (ps after the mean)
     - Hold buffers
     - Setup (ps)
   * - r16
     - 181.8
     - 12 of 18 (71.5 to 105.3)
     - 98.6 to 123.5
     - 645, one miss at -43.7 ps
     - +80.1
   * - d
     - 194.4
     - 15 of 18 (70.1 to 98.3)
     - 75.9 to 91.4
     - 327
     - +93.4
   * - e
     - 78.7
     - 13 of 18 (61.5 to 103.4)
     - 48.3 to 55.0
     - 166
     - +76.4
   * - f
     - 67.7
     - 18 of 18 (68.1 to 88.4)
     - 35.7 to 42.3
     - 279
     - +103.1

Buffering the long clock wires is what cured the long branch: its leaves came from 98 to
123 ps late to 48 to 55, and no hold miss was left at global route. Raising the target
brought every register within 42.3 ps of the mean, under sign-off's port skew of 47 ps,
and every SRAM pin into its window at global route. Run r17 is a clean ``make signoff`` of
the commit of trial f.
