r17: make signoff of fc93ccd (stopped in the top's ECO stage)
==============================================================

``make -j2 signoff`` from a clean clone of fc93ccd at eight threads a level, in a build
folder under /var/cache. After the top's global route the clone was brought to 35ef377,
which changed only run records and ``signoff/pending``; no stage reads them. The ECO stage
broke setup (below). The run went on to the top's final database and sign-off::

    SIGNOFF FAIL pronghorn_ecc (not signed off): 27 passed; failed: slack, electrical
    fail setup/func/SS: -0.094978 ns (at least 0), u_output_assembler/readers[1].u_reader/stage_slot[4]$_DFF_P_/QN to u_output_assembler/readers[1].u_reader/slots[1].word[15]$_DFF_P_/D; 16 of 15213 endpoints miss
    fail slew/func/SS: 12 pins over; worst u_output_assembler/readers[1].u_reader/_6325_/A2 0.5858 ns (at most 0.32), u_output_assembler/readers[1].u_reader/wire8623/Y 0.5776 ns (at most 0.32)
    fail capacitance/func/SS: 3 pins over; worst u_output_assembler/readers[1].u_reader/wire8623/Y 30.66 fF (at most 23.04), wire8624/Y 28.24 fF (at most 23.04)

Both misses lie on the buffers that the ECO stage inserted. Everything else passed:
hold at every corner (+10.4 ps at FF), the clocks check with its port skew (44.8 ps against
47), routing (0 violations), DRC (0 markers judged) and LVS, power 129.9 mW and IR drop
1.335%. The clock report ran by hand on the netlist and SS SPEF that sign-off had
written.

The lane is the same as r16's, since its inputs did not change, and it gave the same
figures: SIGNOFF PASS, setup +8.9 ps at SS, hold +11.0 ps at FF, 1.406 mW.

Top at global route
-------------------

The top's tree and global route equal those of trial f on r16's placement
(``r15_clock_trials.rst``), line for line::

    [INFO RSZ-0048] Inserted 18 buffers in 13 nets.
    [INFO CTS-0906] core_clk at global route, mean 441.6 ps, target 455.2 ps: 109 delay buffers added, 0 removed, 0 gates hung again.

At global route, core_clk had 67.7 ps of skew, every SRAM pin lay 68.1 to 88.4 ps early,
every register within 42.3 ps of the mean, repair left no hold miss (279 hold buffers),
and setup was +103.1 ps by the global-route estimate.

Clock tree after routing
------------------------

``scripts/clock_report.tcl`` on sign-off's netlist and SS extraction of the top, with the
ECO stage's changes in it::

    core_clk, period 943.000000 ps
      all registers            6488     390.9    413.9    454.6     63.7
      port registers            135     406.0    431.3    453.1     47.2
      port registers lie within 39.2 ps of the mean of all registers
    block clock pin lanes[0].u_lane/core_clk: 229.7 ps, -184.2 ps after the core_clk register mean
    block clock pin lanes[1].u_lane/core_clk: 205.9 ps, -208.0 ps after the core_clk register mean
    block clock pin lanes[2].u_lane/core_clk: 258.1 ps, -155.8 ps after the core_clk register mean
    SRAM clock pin u_page_control/pages[1].banks[0].u_bank/u_sram/clk   311.4 ps, 102.5 ps early, outside the window
    CHECK clock_report FAIL 67.1..102.5 60..90

Against r15, skew at the registers fell from 174.8 to 63.7 ps, the port registers from
140.6 to 39.2 ps off the mean (sign-off allows 47), and the SRAM pins inside their window
rose from 4 to 17 of 18 (67.1 to 102.5 ps early). The lane pins spread over 52 ps around
their planned 188 ps.

Top after detailed route
------------------------

The router ended with 0 violations. The ECO stage's own extraction then read::

    [INFO FLW-0921] ECO: setup 11.9 ps, hold -12.4 ps, 3 slew and 0 capacitance violations.
        0 |       0 |       0 |            0 |    +0.0% | -12.408 | -15.592 | u_host_ingest/beat_data[49]$_DFF_P_/D
    final |       0 |     159 |            0 |    +0.1% |   4.557 |   0.000 | u_host_ingest/beat_data[112]$_DFF_P_/D
    [INFO FLW-0923] ECO: 213 new or resized cells.

Setup fell from +103.1 ps at global route to +11.9 ps once extracted, the same kind of
optimism that the slack correlation of r15 found in the data paths (global route 69.0 ps
optimistic on the data part on average, of which 53.7 ps on the nets).

After the stage had routed its changes again, its second extraction read::

    [INFO FLW-0921] ECO: setup -95.0 ps, hold 4.7 ps, 12 slew and 3 capacitance violations.

The ECO made setup 107 ps worse. ``repair_design`` in the stage ran with no parasitics,
as OpenROAD warned::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 4 buffers in 6 nets.

and among the buffers it put an HB1xp67 on a 30.7 fF net of a reader, which then took
191.9 ps with 425 ps of slew and made the worst path (timed on the stage's output SPEF)::

     1    4.41   18.46   36.37  982.73 v u_output_assembler/readers[1].u_reader/place4675/Y (BUFx5_ASAP7_75t_L)
     1   30.66  425.06  191.88 1174.61 v u_output_assembler/readers[1].u_reader/wire8623/Y (HB1xp67_ASAP7_75t_L)
     1    5.66  178.77  125.13 1299.74 ^ u_output_assembler/readers[1].u_reader/_6325_/Y (OAI21x1_ASAP7_75t_SL)
                                                     -94.98   slack (VIOLATED)

``wire8623`` is not in the routed database before the stage. The same warning stood in
r15's ECO stage, where ``repair_design`` inserted 2 buffers and did no harm. The ECO stage
must give ``repair_design`` the extracted parasitics, or leave slew to the earlier stages,
and keep the HB cells out of its buffering. The stage has not been changed yet.

Own checks
----------

``scripts/signoff_all.sh`` ended with 11 passed and 5 failed:

- passed: xprop_reset, scan_flush, Vt mix (15.7% SLVT), floorplan (placed 48.0%; routed
  49.9% reported), flat timing at TT (+19.5 ps) and FF (+7.4 ps, so the flat hold at FF
  now passes), the top's layer RC (2.08%), the lane's slack correlation (16.3 ps), IR share
  (1.491% of 3%).
- failed: the top's sign-off (above), flat timing at SS (-95.0 ps, the ECO's buffers),
  the clock report (one SRAM pin 102.5 ps early), the lane's layer RC (M5 -14.14% on 61
  nets with the r15 fit, +3.30% in total), the top's slack correlation (122.0 ps, with the
  ECO's -95 ps at sign-off against global route's estimate).

A first look at the fix
-----------------------

On r17's routed database with the stage's extracted SPEF read into both corners, one
scratch session ran the stage's opening steps and then ``estimate_parasitics
-global_routing`` before ``repair_design`` (eight threads, guides from the database)::

    TEST setup 11.863732266247094 hold -12.407575017032816 slews 3
    TEST after estimate: setup 103.09853012542484 slews 0
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    TEST new wire8622 BUFx6f_ASAP7_75t_L

With the global-route estimate in place the repair chose a BUFx6f, but that estimate
replaces the extracted parasitics, so it saw none of the three extracted slew misses and
read setup 91 ps better than extraction. Neither way is right as it stands: the stage
needs repair on the extracted parasitics with an estimate for the nets it creates. This
was not tried further.
