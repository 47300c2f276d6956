r28: make signoff of aa3f1b2, with the top's CI checks and scan_en bounded
=========================================================================

CI now reads the top's global placement as it reads the lane's: the constraint, macro and
supply checks in each SDC mode, and ``signoff run --early`` on the placed database instead
of the synthesized netlist. The supply check also requires each supply pin shape of an
SRAM or a lane to overlap a strap or via of its net on the pin's layer. ``signoff/pending``
is keyed on the items that failed.

The first time the checks ran on the top's global placement (a CI build on the placed
lane), the implementation mode failed with 6,805 unconstrained endpoints: the SE pins of
6,802 scan flops and the ``scan_en`` pins of the three lanes. That mode cut ``scan_en`` by
a full ``set_false_path``, so the flow never timed the scan-enable tree. It is now bounded
to one core period with ``set_max_delay -ignore_clock_latency`` and has no hold check, as
the reset inputs are. The check counts an endpoint that only such a bound times as
constrained, as sign-off does, and the mode then passes (6,809 endpoints timed by
``set_max_delay`` alone, the four reset synchronizer inputs among them).

Since the bound changes the top's constraints, r28 is a clean ``make -j2 signoff`` of
aa3f1b2 at eight threads a level. A clean run of b69cc9e started before the check had run
(r27) was stopped after 35 minutes, in the lane's flow. It took 2 hours 46 minutes, with a CI run beside it for
the first 15 minutes.

.. image:: r28_pronghorn_ecc_overview.png
   :width: 480

The routed top with the supply straps left out (``scripts/layout_picture.py --no-straps``).

Sign-off
--------

::

    SIGNOFF PASS row_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL pronghorn_ecc (not signed off): 25 passed; failed: clocks; open: slack, electrical; ...
    fail setup/func/SS: -0.012414 ns (at least 0), u_row_dispatch/page_select_2[1]$_DFF_P_/QN to
         u_row_dispatch/word_data[81]$_DFF_P_/D; 1 of 15213 endpoints miss, by 0.01241 ns in all
    fail slew/func/SS: 33 pins over; worst u_output_assembler/readers[1].u_reader/_6697_/C 0.3544 ns (at most 0.32)
    fail slew/func/TT: 30 pins over; worst u_output_assembler/readers[1].u_reader/_6697_/C 0.3348 ns (at most 0.32)
    fail slew/func/FF: 55 pins over; worst u_row_dispatch/place5297/A 0.3544 ns (at most 0.32)
    (slew/shift/SS, TT and FF: the same pins)
    fail pending/port_skew/*: nothing fails under the pending row pronghorn_ecc:clocks:port_skew/*: remove the row

The run's checkout still had the whole-check rows, so the slew misses at TT and FF and in
shift mode read as open under a row that described r25's SS figure, and the port-skew row,
under which nothing failed any more, made the verdict FAIL. Hold (+7.8 ps at FF) and port
skew now pass. With the list keyed on r28's items and ``runs/signoff.csv`` holding r28's
figures (the run's own ``--record``), ``signoff run`` on the same build gives::

    SIGNOFF OPEN pronghorn_ecc (not signed off): 27 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The project's own checks gave 13 passed and 3 failed (the top's verdict among them)::

    CHECK flat_timing FAIL -12.4 0        (SS setup; TT +14.9 and FF hold +7.8 passed)
    CHECK clock_report FAIL 58.6..107.4 60..90
    CHECK layer_rc PASS 2.29 5            (lane)
    CHECK layer_rc PASS 3.14 10           (top)
    CHECK slack_correlation PASS -0.8 25  (lane)
    CHECK slack_correlation PASS 14.1 25  (top)

Both correlation checks pass at both levels on this run. The top's global-route slack is
at most 196.1 ps optimistic over the 1,000 worst endpoints (mean 88.7), 14.1 ps past its
182 ps margin. core_clk skew at the registers is 57.3 ps (r25 114.4 ps), and six of the
eighteen SRAM clock pins lie outside the 60 to 90 ps window.

Before and after
----------------

``scripts/level_figures.py`` on r28, against r25's record. The lane's figures equal r25's
in every row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top r25
     - Top r28
   * - Verdict
     - FAIL
     - FAIL (OPEN with the list keyed on its items)
   * - Cell area (um2)
     - 5,848.8
     - 5,921.7
   * - Repair buffers in the final netlist
     - 2,470
     - 2,604
   * - Instances resized by repair
     - 802
     - 1,588
   * - Hold buffers
     - 2,357
     - 2,403
   * - Clock balance delays
     - 715
     - 1,301
   * - Power (mW)
     - 130.63
     - 131.58
   * - Setup at SS (ps)
     - -60.6
     - -12.4
   * - Hold at FF (ps)
     - -3.7
     - +7.8
   * - Worst slew (ps, limit 320)
     - 414.6
     - 354.4
   * - Worst capacitance (fF, limit 23.04)
     - 16.72
     - 17.94

The top's margins (154, 122 and 182 ps) took setup from -60.6 to -12.4 ps. The ECO stage
read setup -32.3 ps, hold -9.5 ps and 395 slew misses on the routed database and left
-12.4 ps, +7.8 ps and 64, since it repairs slew and hold but not setup. r26, with the same
margins and the false path on ``scan_en``, had read +25.4 ps before that stage. At global
route the balance raised the core_clk target to 575.6 ps against a mean of 466.1 ps and
added 1,021 delay buffers (r26 890), and the remaining slew misses sit in the readers and
``u_row_dispatch``, as in r26.

Checks seen to fail
-------------------

Each new or narrowed check was run once on a bad input:

- The implementation mode with the SDC of aa3f1b2's parent, on the top's CI placement:
  ``ci checks (implementation): FAIL (6805 problems)``, each an unconstrained SE or lane
  ``scan_en`` pin.
- ``tests/cases/ci_bad_supply.tcl`` on the same placement, each copy read in func mode:

  ========================================  ==============================================
  Fault                                     Check
  ========================================  ==============================================
  An SRAM's VDD pin disconnected            ``FAIL: 1 supply pins are unconnected``
  The grid vias on that SRAM's VDD removed  ``FAIL: 55 macro supply pin shapes are off the
                                            grid``
  The grid vias on a lane's VSS removed     ``FAIL: 5 macro supply pin shapes are off the
                                            grid``
  A placement buffer's VSS disconnected     ``FAIL: 1 supply pins are unconnected``
  ========================================  ==============================================

  The check before this change read only which net each pin is on. It was not run on
  these copies.
- The list keyed on r25's items (setup/func/SS, hold/func/FF, slew/func/SS and
  port_skew/func/SS/core_clk), against r28's build with ``--only electrical,slack,clocks``:
  SIGNOFF FAIL, with the five slew items that it leaves out failing and the hold and
  port-skew rows failing because nothing fails under them.

``signoff validate signoff/pronghorn_ecc.toml`` passes. It reads the configuration and its
limits, not the pending list, so the list was checked by the run above.

CI
--

``.ci/run`` in a fresh clone of 7ac826d with an empty HOME: ``ci: 13 passed, 0 failed`` in
886 s. The top's checks read::

    ci checks (implementation): PASS   (6809 endpoints timed by set_max_delay alone, 2010 macro supply pin shapes)
    ci checks (func): PASS             (4 endpoints timed by set_max_delay alone)
    ci checks (shift): PASS
    PASS  constrained  19 of 19 items passed
    SIGNOFF PARTIAL pronghorn_ecc (not signed off): 4 passed; not applicable: lock; ...

Not run on r28: ``signoff run --release`` and ``make handoff``, since the top does not sign
off.
