Runs
====

One row a run that decided something. Slack in ps, setup at the slow corner and hold at
the fast one; area is placed standard-cell area. From r09 on, routed rows give sign-off's
figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - 4a1159b, cad63e3
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,010 (lane), 4,470 (top)
   * - r02
     - 471ca33
     - row_lane
     - placement
     - +52.2
     - 0
     - +3.5
     - 
     - 
     - 1,064
   * - r02
     - 471ca33
     - pronghorn_ecc
     - placement
     - +64.8
     - 0
     - -16.8
     - 0 (global route, no tree)
     - 
     - 5,319
   * - r03
     - before 471ca33
     - row_lane
     - GDS
     - +15.9
     - 0
     - 
     - 0
     - 0
     - 
   * - r04
     - f13b3a8
     - row_lane
     - placement
     - +30.7
     - 0
     - 
     - 
     - 
     - 
   * - r05
     - b00340d
     - row_lane
     - GDS, SIGNOFF PASS
     - +10.8
     - 0
     - +10.2
     - 0
     - 0
     - 1,136
   * - r06
     - e951737
     - pronghorn_ecc
     - clock tree (stopped)
     - -101.6
     - 
     - -116.8
     - 
     - 
     - 
   * - r07
     - 07ff2f7
     - pronghorn_ecc
     - clock tree
     - +42.9
     - 
     - +9.7 (10 ps margin)
     - 
     - 
     - 
   * - r08
     - eb99912
     - row_lane
     - GDS, SIGNOFF PASS
     - +12.1
     - 0
     - +9.5
     - 0
     - 0
     - 1,135
   * - r09
     - 7470361
     - pronghorn_ecc
     - GDS, SIGNOFF FAIL
     - -162.7
     - -20,520
     - -33.6
     - 0
     - 0
     - 5,872
   * - r10
     - 75a0e11 (script not kept)
     - pronghorn_ecc
     - ECO trial on r09, stopped in routing
     - 
     - 
     - 
     - 
     - 
     - 
   * - r11
     - 03b1c37
     - row_lane
     - GDS, SIGNOFF PASS (make signoff)
     - +3.5
     - 0
     - +12.7
     - 0
     - 0
     - 1,139
   * - r11
     - 03b1c37
     - pronghorn_ecc
     - GDS, sign-off (make signoff)
     - +7.7
     - 0
     - -0.015
     - 0
     - 0
     - 6,022
   * - r12
     - 28f7bd1 to 451d974
     - pronghorn_ecc
     - trials at the tree step and global route (stopped)
     - +118.4 (tree, estimate)
     - 
     - 
     - 958 with the clock on M4 and M5, 0 on M4 to M7
     - 
     - 
   * - r14
     - 73278e0
     - pronghorn_ecc
     - global route (trial, four threads)
     - +54.1 (estimate)
     - 
     - -3.0 (estimate)
     - 0
     - 
     - 
   * - r13
     - cea9148
     - row_lane
     - GDS, SIGNOFF PASS (make signoff, stock layer RC)
     - +6.6
     - 0
     - +10.7
     - 0
     - 0
     - 1,138
   * - r13
     - cea9148
     - pronghorn_ecc
     - GDS after the ECO stage, SIGNOFF FAIL (routing, drc, lvs from the ECO's lost patches)
     - +61.3
     - 0
     - +1.03
     - 0
     - 22,742
     - 6,074
   * - r15 trials a to c
     - 06c8da1 with 992b772's clock files
     - pronghorn_ecc
     - global route on r15's placement (trials, four threads; r15_clock_trials.rst)
     - +90.1 to +93.4 (estimate, no margin)
     - 
     - -5.2 to +10.0 (estimate, with the 10 ps margin)
     - 0
     - 
     - 
   * - r15
     - 06c8da1 (3ec40ae from the ECO stage)
     - row_lane
     - GDS, SIGNOFF PASS (make signoff; r15_signoff.rst)
     - +15.7
     - 0
     - +9.6
     - 0
     - 0
     - 
   * - r15
     - 06c8da1 (3ec40ae from the ECO stage)
     - pronghorn_ecc
     - GDS after the ECO stage, SIGNOFF FAIL (one long clock net: 17 slew pins, hold and port skew at one register)
     - +7.4
     - 0
     - -14.0
     - 0
     - 0
     - 5,846
   * - r16
     - 992b772
     - row_lane
     - GDS, SIGNOFF PASS (make signoff)
     - +8.9
     - 0
     - +11.0
     - 0
     - 0
     - 
   * - r16
     - 992b772
     - pronghorn_ecc
     - stopped in detailed route; global route showed the same long clock net (r15_clock_trials.rst)
     - +80.1 (estimate, no margin)
     - 
     - -43.7 (estimate, with the 10 ps margin)
     - 0
     - 
     - 
   * - r15 trials d to f
     - 992b772 to fc93ccd
     - pronghorn_ecc
     - global route on r16's placement (trials, eight threads; r15_clock_trials.rst)
     - +76.4 to +103.1 (estimate, no margin)
     - 
     - +10.0 (estimate, with the 10 ps margin)
     - 0
     - 
     - 
   * - r17
     - fc93ccd
     - row_lane
     - GDS, SIGNOFF PASS (make signoff; the same lane as r16)
     - +8.9
     - 0
     - +11.0
     - 0
     - 0
     - 
   * - r17
     - fc93ccd
     - pronghorn_ecc
     - GDS after the ECO stage, SIGNOFF FAIL (setup, slew and capacitance at the ECO's buffers; r17_signoff.rst)
     - -95.0
     - 
     - +10.4
     - 0
     - 0
     - 5,770
   * - r18
     - 1e199b6
     - both
     - GDS after the mended ECO stage, SIGNOFF PASS at both levels; build lost with its machine, repeated as r19
     - +2.3 (top), +8.9 (lane)
     - 0
     - +10.7 (top), +11.0 (lane)
     - 0
     - 0
     - 5,765.7 (top)
   * - r19
     - ba7fd8b (flow inputs of 1e199b6)
     - row_lane
     - GDS, SIGNOFF PASS; --release PASS (r19_release.rst)
     - +8.9
     - 0
     - +11.0
     - 0
     - 0
     - 
   * - r19
     - ba7fd8b (flow inputs of 1e199b6)
     - pronghorn_ecc
     - GDS after the ECO stage, SIGNOFF PASS; release 1.0 (r19_release.rst)
     - +2.3
     - 0
     - +10.7
     - 0
     - 0
     - 5,765.7
   * - r20
     - fa89d09
     - both
     - GDS, SIGNOFF PASS at both levels; the same figures as r19 (r20_baseline.rst)
     - +2.3 (top), +8.9 (lane)
     - 0
     - +10.7 (top), +11.0 (lane)
     - 0
     - 0
     - 5,765.7 (top), 1,136.4 (lane)
   * - r21 A, B
     - 6778ccb's lane inputs, before commit
     - row_lane
     - GDS, SIGNOFF PASS; M5 tracks at 0.096 um, B a probe at a density of 0.66 (r21_lane_m5.rst)
     - +1.2 (A), +18.6 (B)
     - 0
     - +13.4 (A), +10.6 (B)
     - 0
     - 0
     - 1,138.1 (A), 1,135.3 (B)
   * - r22
     - 6778ccb's top inputs in a first form, before commit
     - pronghorn_ecc
     - global route; clock leaf nets on M4 to M7 (r22_clock_leaves.rst)
     - +104.8 (estimate)
     - 0
     - +10.0 (estimate)
     - 0
     - 
     - 5,932.9 (ORFS at global route; r20 5,931.8)
   * - r23
     - 6778ccb's flow inputs
     - both
     - GDS; lane SIGNOFF PASS, top SIGNOFF FAIL (setup, port skew) (r23_leaves_lane.rst)
     - -51.7 (top), +1.2 (lane)
     - -526.7 (top, 30 endpoints)
     - +6.3 (top, ECO stage), +13.4 (lane)
     - 0
     - 0
     - 1,138.1 (lane)
   * - r24
     - d6cce69
     - both
     - global route of the top; lane GDS (r24_margins.rst)
     - +57.6 (top estimate), -7.7 (lane, ORFS)
     - 
     - +8.2 (top estimate), +13.8 (lane, ORFS)
     - 0
     - 
     - 1,150.5 (lane, ORFS)
   * - r25
     - c3bba5d
     - both
     - GDS; lane SIGNOFF PASS, top SIGNOFF FAIL (setup, hold, slew, port skew) (r25_candidate.rst)
     - -60.6 (top), +15.6 (lane)
     - -8,712 (top, 384 endpoints)
     - -3.7 (top), +13.1 (lane)
     - 0
     - 0
     - 5,848.8 (top), 1,141.2 (lane)
   * - r26
     - 0dc028a's top margins on r25's synthesis and lane
     - pronghorn_ecc
     - ECO stage, read by its own extraction (r26_margins.rst)
     - +38.1 (after the ECO stage; +25.4 before)
     - 0
     - +0.7 (after the ECO stage)
     - 0
     - 0
     - 6,043.3 (ORFS at global route)
   * - r28
     - aa3f1b2
     - both
     - GDS; lane SIGNOFF PASS, top SIGNOFF FAIL under the old list and OPEN under the list
       keyed on its items (setup, slew) (r28_top_ci.rst)
     - -12.4 (top), +15.6 (lane)
     - -12.4 (top, 1 endpoint)
     - +7.8 (top), +13.1 (lane)
     - 0
     - 0
     - 5,921.7 (top), 1,141.2 (lane)
