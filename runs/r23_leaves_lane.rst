r23: clock leaves on the clock layers, lane on the spread M5 grid
=================================================================

``make -j2 signoff`` of 6778ccb's flow inputs from a clean clone: the clock leaf hook at the
top, the lane's M5 tracks at 0.096 um, and otherwise release 1.0 (the r11 and r15 layer RC,
margins 50, 118 and 103 ps at the top). It is the first routed top with either change.

.. image:: r23_pronghorn_ecc_overview.png
   :width: 480

The routed top with the supply straps left out (``scripts/layout_picture.py --no-straps``).
The worst paths run inside ``u_output_assembler/readers[0].u_reader``.

Sign-off
--------

The lane equals r21 A, input for input, and signed off (setup +1.2 ps, hold +13.4 ps), with
``CHECK layer_rc PASS 2.67 5`` (M5 +2.08% on 41 nets). The top did not:

::

    [INFO FLW-0921] ECO: setup -48.3 ps, hold 0.2 ps, 1 slew and 0 capacitance violations.
    [INFO FLW-0921] ECO: setup -51.7 ps, hold 6.3 ps, 0 slew and 0 capacitance violations.
    FAIL  slack  fail setup/func/SS: -0.051715 ns (at least 0), .../readers[0].u_reader/stage_page[2]$_DFF_P_/QN
                 to .../readers[0].u_reader/slots[5].word[29]$_DFF_P_/D; 30 of 15213 endpoints miss
    FAIL  clocks fail port_skew/func/SS/core_clk: 0.050795 ns (at most 0.04715), stages[2].u_rs_encoder/parity[31]

Cause
-----

Global route had read +103.4 ps, as in r20, but the worst endpoint lost 155 ps to
extraction against 101 ps in r20. ``scripts/correlation_split.py`` on r23, with the layer RC
fitted on r20 (so out of sample), splits the mean optimism of +43.4 ps into capacitance
+32.0, resistance +10.9 and topology +0.4. Scaling each net to its routed length and layers
moves the estimate by +35.4 ps here against +3.1 ps in r20: detailed route strayed from the
guides. The leaf routes had been merged from a session that saw no other net, so their
demand on M4 to M7 was never weighed against the signal nets'. The global route of the
balance added 221 delay buffers (target 476.7 ps against a mean of 453.5), against 109 in
r20, and the worst path's launch leaf carries three of them.

The final database has 20,676 um of clock wire on 1,383 nets, 58.4% on M2 to M4 (75.0% in
r20). The clock report got worse, not better: ``CHECK clock_report FAIL 68.0..102.9
60..90``, with four SRAM pins outside their window (one in r20) and 93.7 ps of core_clk skew
at the registers (61.8 ps in r20). The project's own checks ended at 12 passed and 4 failed
(the top's sign-off, flat timing at SS at -51.7 ps, the clock report and the top's slack
correlation at 65.1 ps). The hook was withdrawn from the flow after this run.

Out-of-sample check of the layer RC fitted on r20
-------------------------------------------------

``scripts/slack_correlation.py`` on r23's databases, stage less sign-off slack over the
1,000 worst endpoints (ps):

.. list-table::
   :header-rows: 1

   * - Level, layer RC
     - Global route mean
     - p99
     - Worst
   * - Lane, r15 fit
     - +1.8
     - +22.0
     - +23.9
   * - Lane, r20 path fit
     - -1.8
     - +14.4
     - +17.4
   * - Top, r11 fit
     - +73.3
     - +137.8
     - +168.1
   * - Top, r20 path fit
     - +42.6
     - +110.0
     - +138.8

The path fit holds in the lane (worst +17.4 ps, inside its margin of 19 ps). At the top it
takes 30 ps off the mean, but r23's worst (+138.8 ps) is far past r20's (+82.6 ps), so the
top's margin of 83 ps would not have covered this layout.
