r15: make signoff of 06c8da1, with the ECO target and the clock report of 3ec40ae
================================================================================

``make -j2 signoff`` from a clean clone of 06c8da1 at eight threads a level, in a build
folder under /var/cache. Before the top's ECO stage began, the clone was brought to
3ec40ae, which changed only the ECO script (hold target 3 to 12 ps), the clock report
(netlist reading), ``scripts/signoff_all.sh``, ``signoff/pending`` and documents. No
stage before the ECO reads those files, so a clean ``make signoff`` of 3ec40ae gives the
same databases. The run used the r11 layer RC fits, which now reached ORFS (d264390).

.. image:: r15_pronghorn_ecc_overview.png
   :width: 480

The routed top with the supply straps left out (``scripts/layout_picture.py --no-straps``).

Results
-------

The lane gives SIGNOFF PASS (setup +15.7 ps at SS, hold +9.6 ps at FF, 1.394 mW). The
top gives SIGNOFF FAIL::

    SIGNOFF FAIL pronghorn_ecc (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks; open: electrical

Routing, DRC and LVS fail only because ``signoff/pending`` still listed r13's misses there
and nothing fails under them any more (``nothing fails under the pending row ...: remove
the row``): the ECO stage that writes its database before the extraction kept the
router's patches, and the top routes with 0 violations and 0 DRC markers. The reset gates
on ``test_mode`` are no longer over the slew limit. What fails has one cause:

::

    fail slew/func/SS: 17 pins over; worst clkbuf_leaf_36_core_clk_regs/A 0.4718 ns (at most 0.32)
    fail hold/func/FF: -0.014038 ns (at least 0), host_tdata[120] to u_host_ingest/beat_data[120]$_DFF_P_/D; 1 of 15187 endpoints miss
    fail port_skew/func/SS/core_clk: 0.14063 ns (at most 0.04715), u_host_ingest/beat_data[120]$_DFF_P_/CLK at 0.5229, mean 0.3823

The 17 pins are the leaf buffers below ``clkbuf_4_5__f_core_clk_regs``. The tree builder
left that buffer in the channel between the first and third lanes, 90 um from the centre
of its 17 loads, which lie above the first lane and between the SRAMs. Its net took 88.6
fF at global route and 159.7 ps of wire delay at FF, and the registers below it lie up to
145 ps after the mean. ``beat_data[120]`` is one of them, and repair at global route and
in the ECO stage could not give its input path the 60 ps of hold that its late clock
needs::

    [INFO FLW-0921] ECO: setup 20.0 ps, hold -58.4 ps, 17 slew and 0 capacitance violations.
        final |       0 |     339 |            0 |    +0.1% | -17.527 | -17.527 | u_host_ingest/beat_data[120]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Worst setup at SS, +7.4 ps, from a reader's slot select through two buffers of 27 and 33
loads::

     3   18.6547    0.0981    0.0944    0.5234 v u_output_assembler/readers[1].u_reader/stage_slot[4]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
    27   45.4271    0.0917    0.0514    0.6318 v place6028/Y (BUFx5_ASAP7_75t_L)
    33   27.2455    0.0661    0.1612    0.7930 v u_output_assembler/readers[1].u_reader/place6026/Y (BUFx5_ASAP7_75t_SL)
                    0.0649    0.0079    1.2192 ^ u_output_assembler/readers[1].u_reader/slots[7].word[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

.. list-table:: Top, r13 against r15
   :header-rows: 1

   * - Figure
     - r13
     - r15
   * - Setup at SS
     - +61.3 ps
     - +7.4 ps
   * - Hold at FF
     - +1.03 ps
     - -14.0 ps (one endpoint)
   * - Pins over the slew limit at SS
     - 7 (``test_mode``)
     - 17 (leaf buffers of one long clock net)
   * - Routing, DRC, LVS
     - failed (the ECO's lost patches)
     - clean
   * - core_clk skew at the registers (clock report, netlist reading)
     - 112.6 ps
     - 174.8 ps
   * - SRAM clock pins inside 60 to 90 ps early
     - 6 of 18 (-17.4 to 112.7)
     - 4 of 18 (-27.0 to 108.3)
   * - Power, IR drop (top; over both levels)
     - 129.6 mW, 1.545%
     - 129.8 mW, 1.463%; 1.643%
   * - Flat utilization placed, routed
     - 48.0%, 50.6%
     - 48.0%, 50.1%

The project's own checks (``scripts/signoff_all.sh``: 11 passed, 5 failed):

- passed: floorplan (placed 48.0%) and floorplan_routed, xprop_reset, scan_flush, Vt mix
  (15.4% SLVT), flat timing at SS (+7.4 ps) and TT (+17.8 ps), the top's layer RC (-2.00%
  in total, at most -3.99% on M6), the lane's slack correlation (21.1 ps), IR share
  (1.643% of 3%).
- failed: flat timing at FF (hold -25.1 ps at ``beat_data[120]``), the clock report
  (SRAM pins -27.0 to 108.3 ps early), the lane's layer RC (M5 +22.32% on 47 nets with
  the r11 fit), the top's slack correlation (38.1 ps: global route 66.1 ps optimistic on
  average, 141.1 ps at most, against the 103 ps margin).

Hand-off views
--------------

``make handoff`` ran on this build after sign-off (four threads, about 20 minutes), and
every view passed its check::

    CHECK handoff_gds PASS 0
    CHECK handoff_lef PASS 0
    CHECK handoff_spef PASS
    CHECK handoff_liberty_SS PASS 7.510
    CHECK handoff_liberty_TT PASS 8.855
    CHECK handoff_liberty_FF PASS 9.840
    CHECK handoff_sdc PASS 0

Next
----

The long clock net is the single cause of the top's misses. Trials on r16's placement
(``r15_clock_trials.rst`` and the r16 record) buffer every clock wire over 60 um after the
tree and set the groups again at global route. The lane's M5 was fitted again on this run
(``doc/correlation.rst``).
