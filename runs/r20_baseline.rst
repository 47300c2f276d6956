r20: release 1.0 built again, and where its estimate differs
===========================================================

``make -j2 signoff`` of fa89d09 (release 1.0) from a clean clone at eight threads a level,
on a new machine. It took 2 hours 58 minutes, beside other runs. Every figure equals r19's:

::

    SIGNOFF PASS row_lane: 25 passed ... setup_slack_ns=0.008878 hold_slack_ns=0.011029
    SIGNOFF PASS pronghorn_ecc: 28 passed ... setup_slack_ns=0.002292 hold_slack_ns=0.010657
    signoff: 14 passed, 2 failed
    CHECK clock_report FAIL 67.4..102.6 60..90
    CHECK layer_rc FAIL 14.14 10

r20 is the run on which this round's causes were found and its fits made.

Global route against sign-off
-----------------------------

``scripts/correlation_split.py`` times sign-off's netlist with the global-route estimate
(E0), then with each net's capacitance set to the extracted total (E1), then with each net's
resistance scaled to the extracted Elmore delays (E2). Over the 1,000 endpoints worst at
sign-off (ps):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Lane mean
     - Lane worst
     - Top mean
     - Top worst
   * - E0, the global-route estimate
     - +2.2
     - +23.3
     - +54.1
     - +104.8
   * - E1, capacitance as extracted
     - +3.4
     - +17.6
     - +28.8
     - +65.1
   * - E2, resistance as extracted too
     - +0.0
     - +6.4
     - +2.2
     - +8.2

At the top, capacitance gives +25.4 ps of the mean and resistance +26.6 ps (70% of the
spread). All 20 worst paths run through ``u_output_assembler/readers[0].u_reader``. On their
nets the routed length equals the guide's (1,345 against 1,375 um), yet the extracted
capacitance is 19% higher and the driver-to-load resistance 29% higher. The routes there
have 1,117 cuts against 748 at global route, and the extracted wires have 5 to 10% more
resistance per um than the fit gave.

Clock wire
----------

The final database holds 20,312 um of clock wire on 1,186 nets, 75.0% of it on M2 to M4
(26.4% on M2, 28.9% on M3). At global route, 633 of the 686 clock nets that drive registers
ran on M2 and M3, because the global router holds only non-leaf clock nets to
``set_routing_layers -clock``.

Fixes that followed
-------------------

- The lane's M5 tracks at twice the pitch (r21).
- The leaf nets routed again on the clock layers (r22 at global route, r23 routed).
- The layer RC's resistance refitted to the driver-to-load resistance of r20, and the stage
  margins derived from r20 with it (correlation notes, flow notes).
