r05: row_lane routed and signed off
===================================

``make final-row_lane`` on commit b00340d (lane mapped to LVT and RVT), then ``signoff run
signoff/row_lane.toml --record`` on commit 6db000d's sources and configuration. The RTL
change between the two (checks armed at the first reset) touches only simulation checks
and leaves the netlist as it was, and signoff's ``rtl`` and ``equiv`` checks compared the
layout with the newer RTL.

The verdict line::

    SIGNOFF PASS row_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, SS (func)
     - +10.8 ps
     - 0
   * - Hold slack, FF (func and shift)
     - +10.2 ps
     - 0
   * - Clock latency, skew
     - 188 ps, 13 ps
     - 
   * - Static IR drop
     - 0.205% (1.44 mV)
     - 0.75%
   * - Power at the workload's activity (typical)
     - 1.39 mW
     - 
   * - Placed cells, cell area
     - 7,849, 1,136 um2
     - 
   * - DRC, router violations
     - 0, 0
     - 
   * - Lines, branches covered
     - 96.9%, 93.9%
     - 90%
   * - Mutants, control mutants caught
     - 93.3%, 85.0%
     - 26 of 30, 14 of 20

The first full run failed in bench, coverage, mutants, gatesim, power and ir: the lane's
bench is the top's, which instantiates fakeram_256x64, and the lane's configuration had
no ``[[macro]]`` for it. With that entry, gatesim still failed every run from random
starts at time 0 (``one_row_a_cycle`` in ``row_release``): the top's RTL checks ran
before any reset had acted. Each module's checks now wait for a flag set by its first
reset, and the second run passed.

Our own scan check shifted a pattern through the lane's routed chain::

    scan_in -> scan_out: core_clk, length 737, inverted, PASS
    CHECK scan_flush PASS 0 0

The tree adds about 700 hold buffers, nearly all on scan connections between
neighbouring flops (a 20 ps hold margin in the flow against 13 ps of skew). DRC reports
6,857 markers in 11 rules that stock blocks also break; signoff does not judge those.
