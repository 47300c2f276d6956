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

Micro-architecture
------------------

A row passes through three register sets. The streaming set holds the 80-bit remainder of
the row being read. The finishing set turns the remainder of the previous row into its
data syndromes and then its parity. The done register holds a finished row until the top
releases it. So a lane can stream row *k* + 1 while it finishes row *k* and holds row
*k* - 1 for release.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Remainder network
     - ``lane_remainder``
     - R = rem(d(x), g_8), one word a cycle from the input register
   * - Stage-syndrome calculators
     - ``lane_syndrome``
     - The eight data syndromes D_1, D_3, ..., D_15 of the finished remainder, two
       10-bit chunks a cycle
   * - Syndrome-to-parity map
     - ``lane_parity``
     - One outer stage a cycle into the registers h_1 to h_7, and the parity and
       information syndromes from them
   * - Forced syndrome store
     - ``lane_tau_store``
     - Two slots of seven forced syndromes, one for each of the two newest rows
   * - Control and done register
     - ``row_lane``
     - Input register, row hand-off, stage sequencing, ``lane_ready``, release and
       protocol checks

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 48

   * - Register
     - Bits
     - Clock
     - Content
   * - ``word_data_q``
     - 64
     - gated
     - Input register of ``word_data``
   * - ``start_q``, ``start_row_q``, ``start_strength_q``, ``word_valid_q``, ``word_last_q``
     - 12
     - core_clk
     - Input register of the start and word flags
   * - ``remainder``
     - 80
     - gated
     - Remainder of the streaming row, cleared by its start
   * - ``chunks``
     - 90
     - gated
     - Remainder of the finishing row as a chunk shifter
   * - ``accumulator`` (eight)
     - 80
     - gated
     - Horner accumulators, D_(2q+1) when the syndrome phase ends
   * - ``h_register`` (seven)
     - 70
     - gated
     - h_1 to h_7 of the finishing row, cleared when a row enters the finish
   * - ``slot_tau``
     - 140
     - gated
     - Forced syndromes of the two newest rows
   * - ``done_*``
     - 159
     - gated
     - Row, strength, parity and syndromes held for release
   * - Row and finish attributes
     - 19
     - gated
     - Row index, strength and store slot of the streaming and finishing rows
   * - Control
     - 22
     - core_clk
     - ``row_open``, ``row_held``, ``finish_busy``, ``finish_phase``, ``finish_count``,
       ``finish_stage``, ``newest_slot``, ``newest_strength``, ``tau_count``,
       ``lane_ready``, ``done_valid``

Only the control registers and the valid bits of the input register take ``rst_n``. The
data registers have no reset, because every one of them is loaded or cleared before it
is read.

Derivation
----------

A row of strength *t* with data words w_0 to w_(n-1) has the data polynomial
d(x) = sum w_m[b] x^(64(n-1-m)+b) and the codeword c(x) = d(x) x^(10t) + p(x) with
deg p < 10t. The parity is fixed by S_1(c) = 0 and S_(2s+1)(c) = tau_s for s = 1 to
*t* - 1. These are 10 *t* linear conditions on 10 *t* parity bits, and they have exactly
one solution because a nonzero multiple of g_t has degree 10 *t* or more.

Remainder network
~~~~~~~~~~~~~~~~~

Each word updates R' = (R x^64 + w) mod g_8. The low 16 bits of R shift to bits 64 to 79
without reduction, and only R[79:16] passes the 64 x 80 reduction map. Every bit of R'
takes at most 40 state bits plus one word or state bit, which is six XOR levels. Since
g_8 vanishes at alpha^1 to alpha^16, R(alpha^j) = d(alpha^j) for the odd *j* up to 15.

Data syndromes
~~~~~~~~~~~~~~

D_j = S_j(d x^(10t)) = R(alpha^j) alpha^(10tj). We evaluate R x^(10t) by Horner's rule
over 10-bit chunks, the eight chunks of R followed by *t* zero chunks, with two chunks a
cycle:

   acc' = acc alpha^(20j) + c_high(alpha^j) alpha^(10j) + c_low(alpha^j)

An odd *t* gets one leading zero chunk so that the sequence fills whole pairs. The
syndrome phase therefore takes floor((9 + *t*) / 2) cycles, 5 to 8. Each accumulator
bit takes at most 30 inputs. With one chunk a cycle a *t* = 8 row would need 16 cycles
here and 24 for the whole finish, which is more than the 17-cycle row interval.

Syndrome-to-parity map
~~~~~~~~~~~~~~~~~~~~~~

We build p in Garner's incremental form, p = sum g_s h_s over s = 0 to *t* - 1, with
g_0 = 1 and deg h_s < 10. Since g_s vanishes at alpha^(2i+1) for every i < s, stage *s*
leaves the syndromes of the earlier stages alone. Stage *s* takes the error

   e_s = T_s + D_(2s+1) + sum over i < s of (g_i h_i)(alpha^(2s+1))

with T_0 = 0 and T_s = tau_s, and sets h_s to the polynomial of degree < 10 whose value
at alpha^(2s+1) is e_s / g_s(alpha^(2s+1)). The division exists because the minimal
polynomial of alpha^(2s+1) does not divide g_s, and h_s is unique because that minimal
polynomial has degree 10. Stage 0 costs nothing, because h_0 = D_1 as a bit vector.

Every map depends on the stage alone, never on *t*, and every stage keeps its own h
register, so no map is multiplexed:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Table
     - Size
     - Use
   * - ``STAGE_MAP``
     - 10 x 10, s = 1 to 7
     - e_s to h_s
   * - ``CROSS_MAP``
     - 10 x 10, 28 pairs i < j
     - Share of g_i h_i in S_(2j+1)
   * - ``PARITY_MAP``
     - 80 x 80
     - {h_7, ..., h_0} to p
   * - ``REMAINDER_MAP``
     - 64 x 80
     - R[79:16] into (R x^64) mod g_8
   * - ``HORNER_STATE_MAP``, ``HORNER_PAIR_MAP``
     - 10 x 10 and 20 x 10, eight of each
     - Horner step for each odd *j*

The registers h_s for s >= *t* are cleared when the row enters the finish, so the parity
bits above 10 *t* are zero. The done register takes tau_s from the store for s < *t* and
D_(2s+1) + sum over i < s of (g_i h_i)(alpha^(2s+1)) for s >= *t*, which are the row's
information symbols for the outer codes. The tables are generated from the field
definitions by ``scripts/gen_lane_tables.py`` into ``rtl/lane_tables_pkg.sv``. The
reference model's ``row_encode`` uses the same incremental form, and its
``parity_direct`` solves the plain equations to cross-check it.

Cycle budget
------------

A row handed to the finish in cycle L spends floor((9 + *t*) / 2) cycles in the syndrome
phase, one cycle on each of the stages 1 to *t* - 1, and one cycle loading the done
register. Stages wait for a forced syndrome that has not arrived, and the load waits
for a free done register.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - *t*
     - Syndrome phase
     - Stages
     - Finish
     - Last word to ``done_valid``
   * - 1
     - 5
     - 0
     - 6
     - 8
   * - 2
     - 5
     - 1
     - 7
     - 9
   * - 3
     - 6
     - 2
     - 9
     - 11
   * - 4
     - 6
     - 3
     - 10
     - 12
   * - 5
     - 7
     - 4
     - 12
     - 14
   * - 6
     - 7
     - 5
     - 13
     - 15
   * - 7
     - 8
     - 6
     - 15
     - 17
   * - 8
     - 8
     - 7
     - 16
     - 18

The last two cycles of the latency are the input register and the done register, and
all columns are in core cycles with every forced syndrome early.

Row interval
~~~~~~~~~~~~

A row is handed to the finish in the cycle its last word leaves the input register, if
the finish is free or loads the done register in that cycle. Otherwise the remainder is
held and ``lane_ready`` stays 0 until the hand-off. A row started in cycle S with its
first word in S + 1 has its last word in the input register in S + *n* + 1, and
``lane_ready`` is 1 again in S + *n* + 2. So a lane takes a row every 17 cycles after a
15-word row and every 16 cycles after a 14-word row. The finish never holds this up,
because it takes at most 13 cycles for rows 0 to 3 (*t* <= 6) and at most 16 for the
others.

Stage chain
~~~~~~~~~~~

The newest forced syndrome reaches ``done_valid`` in two cycles. In the cycle ``tau_data``
is presented it is added to the error of its stage, whose other terms come from
registers, and passes ``STAGE_MAP`` into its h register. In the next cycle the parity
and syndromes pass ``PARITY_MAP`` and ``CROSS_MAP`` into the done register, and
``done_valid`` is 1 in the cycle after that. This holds when the row's syndrome phase and
earlier stages are done and the done register is free. In the specification's count of the
stage turnaround, the lane's share is these two registers.

Clock gating and reset
----------------------

The registers marked gated above are clocked through ``clock_gate``, which is enabled
while a start is in the input register, a row is streaming or held, or the finish is
busy. An idle lane, and a lane that only holds a row for release, stops these clocks.
The gate is open during reset and while ``scan_en`` or ``test_mode`` is 1. The control
registers and the start and flag inputs run on ``core_clk``, because they must see
``start_valid``, ``done_ready`` and ``rst_n`` in any cycle.

A forced syndrome is written into the store slot of the newest row. A start in the
input register makes its row the newest at once, because stage 1 may arrive in the
cycle after ``start_valid``. The two slots alternate from row to row, and ``lane_ready``
is 0 while the newest row lacks a forced syndrome, so a slot is never reused while its
row is still in the finish.

Protocol checks
---------------

Immediate assertions in ``row_lane`` fail on:

- ``start_valid`` while ``lane_ready`` is 0, or in the cycle after a start
- a strength outside 1 to 8 with a start
- a word while no row is open
- ``tau_valid`` with a stage other than the next one of the newest row, or when no row
  lacks a forced syndrome
- ``done_ready`` while ``done_valid`` is 0

Size and timing
---------------

We synthesized the lane alone with yosys (read_slang, synth, dfflibmap, abc with the flow's
speed script at 943 ps) against the RVT, LVT and SLVT SS Liberty files, with the kit's
bar on fractional-drive cells. OpenSTA timed the netlist at 943 ps with 28 ps setup
uncertainty, a 5% late derate, ideal clocks and no wires. Inputs and outputs had 200 ps
of external delay, BUFx4 drivers and 4 fF loads.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14

   * - Unit (hierarchical run)
     - Cells
     - Flip-flops
     - Area (um2)
   * - Remainder network
     - 1,521
     - 80
     - 239.0
   * - Stage-syndrome calculators
     - 1,232
     - 170
     - 180.3
   * - Syndrome-to-parity map
     - 1,868
     - 70
     - 291.2
   * - Forced syndrome store
     - 679
     - 140
     - 88.6
   * - Control, input and done registers
     - 1,407
     - 277
     - 173.9
   * - Whole lane, hierarchical
     - 6,707
     - 737
     - 972.8
   * - Whole lane, flattened
     - 6,331
     - 737
     - 949.7

The flattened lane is 6,331 cells, well inside the 12,000-cell ceiling. abc shares much
of the XOR trees, so the remainder network takes about 1,440 gates where its map has
2,555 ones.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Path group (flattened netlist)
     - Slack (ps)
     - Worst path
   * - All register-to-register paths
     - 194.4
     - ``row_strength[0]`` to ``chunks[0]``
   * - Remainder loop
     - 372.8
     - ``word_valid_q`` to ``remainder[49]``
   * - Horner accumulators
     - 346.2
     - ``word_valid_q`` to ``accumulator`` of D_3
   * - Stage chain into the h registers
     - 302.4
     - ``finish_slot`` to ``h_register``
   * - Done register
     - 372.8
     - ``finish_slot`` to ``done_syndrome[56]``
   * - From ``tau_data``
     - 395.6
     - into ``h_register``
   * - From ``done_ready``
     - 399.8
     - into ``chunks[52]``
   * - Hold, ideal clocks
     - 41.7
     - into ``chunks[86]``

The worst paths start at four registers with fanouts of 60 to 108 that abc leaves
unbuffered (``start_q`` clears the remainder, ``row_strength[0]`` aligns the 90-bit
chunk shifter, ``finish_slot`` selects the 70-bit store read and ``word_valid_q`` enables
the remainder). After OpenROAD ``repair_design`` resized these four drivers, still
without placement, the worst slack was 344.6 ps. Placement, scan insertion and the clock
tree have not been run on this netlist.

Unit test
---------

``tests/row_lane/run.sh`` builds a Verilator testbench of the lane alone and ends with a
line ``N passed, M failed``. It first checks that ``rtl/lane_tables_pkg.sv`` matches its
generator. ``gen_vectors.py`` draws rows with random data and forced syndromes and takes
the expected parity and syndromes from the reference model's ``row_encode``. The rows
are:

- one row of each strength with every forced syndrome early, on an idle lane, for the
  latency from the last word
- one row of each strength from 2 to 8 whose newest forced syndrome comes 25 cycles
  after the last word, for the latency of the stage chain
- 28 rows back to back with early forced syndromes and immediate release, for the row
  interval
- 400 random rows with forced syndromes early, late or mixed (the newest always last),
  release after 0 to 30 cycles, start gaps of 0 to 5 cycles and first words 1 to 3
  cycles after the start
- for each strength, three rows back to back whose first row is released 40 cycles late,
  so that the lane holds three rows
- the late-newest-syndrome rows again, 26 cycles after the last word, for the other
  cycle parity

The testbench compares every released row and fails when the newest forced syndrome
takes more than two cycles to ``done_valid`` (the stage chain), when a lane takes more
than 17 cycles between back-to-back rows, when ``lane_ready`` is 1 from the fourth cycle
after a start while three rows are in the lane, when a ``done_*`` output changes while
``done_valid`` is 1 and ``done_ready`` is 0, and when the run never fills the lane with
three rows. It is a development test of the lane and does not replace the
top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Result (seed 1)
     - Value
   * - Rows compared
     - 474 passed, 0 failed
   * - Last word to ``done_valid``, *t* = 1 to 8
     - 8, 9, 11, 12, 14, 15, 17, 18 cycles
   * - Newest forced syndrome to ``done_valid``
     - 2 cycles for every *t*
   * - Row interval after a 15-word and a 14-word row
     - 17 and 16 cycles
