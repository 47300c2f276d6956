Row lane
========

A row lane encodes one row at a time. It takes the row's data words, one 64-bit word a
cycle, computes the row's data syndromes, then builds the row parity from the syndromes
and the forced syndromes that the outer RS encoders return. It is hardened once and placed
``ROW_LANES`` times at the top.

Ports
-----

Every input is driven from a flip-flop at the top. Every output comes from a flip-flop in
the lane. Inputs are registered at the lane's edge, except ``tau_*`` and ``done_ready``,
which feed logic ahead of the lane's first register to keep the stage turnaround short.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's core reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Open the lane's clock gate in scan test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 1
     - The lane's scan chain; ``scan_out`` is 0 in the RTL and is stitched in the flow
   * - ``lane_ready``
     - out
     - 1
     - A start given in this cycle is taken
   * - ``start_valid``
     - in
     - 1
     - One-cycle pulse: a row is assigned to this lane
   * - ``start_row``
     - in
     - 5
     - Row index, 0 to 17, with ``start_valid``
   * - ``start_strength``
     - in
     - 4
     - Row strength *t*, 1 to 8, with ``start_valid``
   * - ``word_valid``
     - in
     - 1
     - A data word of the assigned row
   * - ``word_last``
     - in
     - 1
     - Last data word of the row
   * - ``word_data``
     - in
     - 64
     - Data word
   * - ``tau_valid``
     - in
     - 1
     - A forced syndrome for the lane's oldest row that still lacks one
   * - ``tau_stage``
     - in
     - 3
     - Stage *s*, 1 to *t* - 1
   * - ``tau_data``
     - in
     - 10
     - Forced syndrome S_(2s+1) of that row
   * - ``done_valid``
     - out
     - 1
     - A finished row is held for release
   * - ``done_ready``
     - in
     - 1
     - The top takes the finished row in this cycle
   * - ``done_row``
     - out
     - 5
     - Row index of the finished row
   * - ``done_strength``
     - out
     - 4
     - Its strength
   * - ``done_parity``
     - out
     - 80
     - Its parity, bits [10t-1:0]; the bits above are 0
   * - ``done_syndrome``
     - out
     - 70
     - Its final syndromes S_(2s+1), stage *s* in bits [10s-1:10s-10], for s = 1 to 7

Protocol
--------

- The top starts a row only while ``lane_ready`` is 1, and gives a lane no second start
  within three cycles of a start.
- The row's words follow the start, the first at least one cycle after ``start_valid``,
  then one every cycle with no gap, ``word_last`` on the last. A row holds 14 or 15
  words. The lane never stalls a row.
- The top sends each forced syndrome S_(2s+1), s = 1 to *t* - 1, of a row once, in
  increasing *s*, at most one a cycle, at any time after the row's start. At most one row
  in a lane is missing forced syndromes, because ``lane_ready`` is 0 while the lane's
  earlier row still lacks any.
- A finished row is held on ``done_*`` until the cycle in which ``done_ready`` is 1. The top
  releases rows in row order, one a cycle.
- With all forced syndromes available and every finished row taken at once, a lane takes
  a new row every 17 cycles or less.
- The newest forced syndrome is on the stage chain: the lane raises ``done_valid`` for the
  row no more than four cycles after the cycle in which that row's last ``tau_valid`` is
  presented, when the row's data-only terms are done and its earlier rows have left.
