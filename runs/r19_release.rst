r19: make signoff of ba7fd8b, the run of release 1.0
=====================================================

``make -j2 signoff`` from a clean clone of ba7fd8b at eight threads a level, in a build
folder under /var/cache. Its flow inputs equal those of 1e199b6, the commit that mended
the ECO stage; the later commits changed only documents and ``signoff/pending``. Run r18,
the same ``make signoff`` of 1e199b6 on an earlier machine, gave the same figures at both
levels, as read from its reports at the time; its build was lost with that machine, so
r19 is the run of record.

.. image:: r19_pronghorn_ecc_overview.png
   :width: 480

The routed top with the supply straps left out (``scripts/layout_picture.py --no-straps``).

Sign-off
--------

::

    SIGNOFF PASS row_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: ... power_mw=1.4062 period_ns=0.943 setup_slack_ns=0.008878 hold_slack_ns=0.011029 timed_endpoints=3274
    SIGNOFF PASS pronghorn_ecc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=34173 die_area_um2=50041 core_area_um2=44116 cell_area_um2=5765.7 power_mw=129.86 period_ns=0.943 setup_slack_ns=0.002292 hold_slack_ns=0.010657 timed_endpoints=30709 exceptions=12

``make signoff`` ran sign-off with ``--record``, which wrote ``runs/signoff.csv``; that file
is committed from this run. ``signoff run signoff/row_lane.toml --release`` on the same
build then gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS row_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

and ``signoff run signoff/pronghorn_ecc.toml --release`` gave::

    SIGNOFF PASS pronghorn_ecc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make handoff`` on the same build wrote every view and passed each check
(``handoff_gds``, ``handoff_lef``, ``handoff_spef``, ``handoff_liberty`` at SS, TT and
FF, ``handoff_sdc`` with 0.0000 ps difference on 3,000 func and 1,590 shift endpoints).

ECO stage
---------

The mended stage (``flow/scripts/eco_pronghorn_ecc.tcl``: the don't-use bar, estimates
only for new nets over the extracted SPEF, repeaters on wires still over the slew limit)
read, edited and read again::

    [INFO FLW-0921] ECO: setup 11.9 ps, hold -12.4 ps, 3 slew and 0 capacitance violations.
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 4 buffers in 6 nets.
    [INFO FLW-0930] ECO: repeater on net6421 at (129.0, 85.4) um, round 1.
    [INFO RSZ-0046] Found 222 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 214 hold buffers.
    [INFO FLW-0923] ECO: 220 new or resized cells.
    [INFO FLW-0924] ECO: 38757 nets routed again from their guides.
    [INFO FLW-0921] ECO: setup 2.3 ps, hold 10.3 ps, 0 slew and 0 capacitance violations.

.. list-table:: The top at sign-off, before and after the mended stage
   :header-rows: 1

   * - Figure
     - r17 (old stage)
     - r19
   * - Setup at SS (ps)
     - -95.0 (16 endpoints)
     - +2.3
   * - Hold at FF (ps)
     - +10.4
     - +10.7
   * - Pins over the slew limit
     - 12
     - 0
   * - Pins over the capacitance limit
     - 3
     - 0
   * - Cell area (um2)
     - 5,770
     - 5,765.7

Own checks
----------

``scripts/signoff_all.sh`` ended with ``signoff: 14 passed, 2 failed``:

- passed: both sign-offs; flat timing (SS setup +2.3 ps, TT +17.9 ps, FF hold +10.7 ps in
  func, +11.3 ps in shift); the scan flush (8 of 8 chains); the four-state reset check;
  Vt mix (15.7% SLVT); floorplan (placed 48.0%; routed 49.9% reported); the top's layer RC
  (2.09%); slack correlation at the top (1.8 ps) and in the lane (16.3 ps); IR share
  (1.490% of 3%).
- failed: the clock report, ``CHECK clock_report FAIL 67.4..102.6 60..90``: one SRAM pin,
  ``u_page_control/pages[1].banks[0]``, 102.6 ps early; core_clk skew 61.8 ps at the
  registers, the port registers within 38.7 ps of the mean; and the lane's layer RC,
  ``CHECK layer_rc FAIL 14.14 10``: M5 66.8 fF at global route against 77.8 fF extracted
  on 61 nets, +3.30% in total.

A further attempt at the SRAM pin
---------------------------------

On r18's routed database the ECO stage's own extraction read that SRAM pin 108.0 ps early.
One BUFx2 ahead of its pin buffer moved it to 91.1 ps by the stage's timing (about 17 ps a
BUFx2), but the edit replaced the branch wire's extraction with an estimate, another SRAM
on that branch then read 8 ps earlier, and ``repair_design`` stopped on EST-0104
(inconsistent parasitics state). The trial was in a scratch session and is not in the
flow. With the r14 tree trial and the r15 clock trials it is the third attempt; the miss
stays in ``signoff/pending``.

Not run here
------------

Gate-level simulation with delays, timed scan capture, antenna checks (the kit has none)
and device-level LVS (the kit has no deck) were not run.
