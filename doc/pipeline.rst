Encode pipeline
===============

The top level takes host beats into the page buffer, reads each encoded page row by row
into the row lanes, feeds the finished rows' syndromes through seven outer RS encoders,
and hands the rows' parities to the output assembler. Everything described here runs on
``core_clk`` and is reset by the synchronous ``core_reset_n`` from ``reset_control``. The
output side and the reset scheme have their own chapters.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Function
   * - Ingest
     - ``host_ingest``
     - Input registers, configuration beats, page boundaries and length, page writes,
       ``host_tready``, ``host_restart`` and ``host_error``
   * - Page-buffer control
     - ``page_control``
     - Page states, per-page configuration, encode sequencing, the sixteen page banks and
       their request multiplexers, ``bank_free`` and ``host_encoding``
   * - Row dispatch
     - ``row_dispatch``
     - Starts rows on free lanes under the bank phase rule, drives the lanes' bank reads
       and their word ports
   * - Row release
     - ``row_release``
     - Releases finished rows one a cycle in row order, feeds the outer encoders and the
       redundancy packer
   * - Outer RS encoders
     - ``rs_encoder`` (7)
     - One systematic LFSR per stage s = 1 to 7
   * - Forced-syndrome select
     - ``forced_select``
     - Sends each waiting row its forced syndromes as the stages complete

Page buffers
------------

Page *p* (0 or 1) uses banks 8 *p* to 8 *p* + 7. Page word *w* (0 to 2,047) is in bank
*w* mod 8 at address *w* div 8, so codeword *c*, row *r*, word *i* is page word
256 *c* + W_r + *i*. Each bank is an ``sram_bank`` instance
(``pages[p].banks[b].u_bank``).

A page goes through five states. The two pages are filled in turn and encoded in the
same order.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - State
     - Meaning
     - Left on
   * - FREE
     - Holds nothing
     - The first data beat of a page (FILLING)
   * - FILLING
     - Takes host writes
     - The page's last beat (FULL), or a short page (FREE)
   * - FULL
     - Complete, waiting for the other page to finish encoding
     - No page encoding and this page next in turn (ENCODING)
   * - ENCODING
     - Its rows are dispatched, and its codewords drain as they are packed
     - Release of its last row (DRAINING)
   * - DRAINING
     - Only the output reader reads it
     - ``page_drained`` (FREE)

The page configuration (codewords and profile) is copied from the pending configuration
in the cycle the page's first data beat is handled, and every unit reads the page's own
copy. The pending configuration and each page's copy are registers behind their own
``clock_gate``, enabled by a valid configuration beat and by the page's first beat.

Each bank has three requesters, and at most one of them is active in a cycle:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Requester
     - When
     - Rule
   * - Host write
     - Page FILLING, or FULL for the write of its last beat
     - Never meets a read, because a filling or full page has no lane reads and
       ``bank_free`` 0
   * - Lane read
     - Page ENCODING
     - Never two in a cycle (bank phase rule)
   * - Output read
     - Where ``bank_free`` is 1
     - ``bank_free`` is 1 for every bank of a DRAINING page, and for the banks of the
       ENCODING page that no lane reads in that cycle

``bank_free`` is registered. It is computed one cycle ahead from the banks that the
streaming lanes and a row starting in the next cycle will read (``bank_claim``), so the
output reader's request in a cycle never meets a lane read. The bank address is the
host's, the reading lane's or the output reader's, in that order of precedence. Each
bank takes the low word of the write register when its index is even and the high word
when it is odd.

Ingest
------

Every host input goes straight into a register at the west edge. A beat accepted in
cycle *n* is decoded in cycle *n* + 1, its two words are written into the write register
at the end of that cycle, and they reach the SRAM input registers at the end of cycle
*n* + 2. A data beat writes words 2 *k* and 2 *k* + 1 of its page, where *k* is the beat's
index in the page, into banks 2 (*k* mod 4) and 2 (*k* mod 4) + 1 at address *k* div 4.

The page tracker has three modes: between pages, filling, and discarding the tail of a
long page. It follows the rules of the interface chapter. ``host_error`` pulses for an
invalid configuration beat, at the ``host_tlast`` of a short page, and at the first
discarded beat after a long page, in cycle *n* + 2 for the beat accepted in cycle *n*. ``host_restart``
is set by reset and cleared by the first valid configuration beat, as the reference model
does. A configuration beat with an invalid codeword count leaves ``host_restart`` at 1.

``host_tready`` comes from a flip-flop whose next state looks one beat ahead. It takes
the tracker's state after the registered beat, plus the port's ``host_tvalid``,
``host_tuser`` and ``host_tlast`` in the same cycle, and drops to 0 exactly when the next
beat would start a page and the page buffer next in turn is not free. It is ANDed with
``core_port_open`` in the same next-state logic. Apart from these three flags, and
``host_tvalid`` gated by ``host_tready`` into the valid bit of the input register, the
inputs reach their registers with no logic.

Row dispatch
------------

A page is encoded codeword by codeword, and each codeword row by row in index order. The
dispatcher may start the rows of the next codeword of the same page while the rows of the
current one are still in the lanes, but at most two codewords are in flight, and a new
page starts only after the previous page's last row has been released. A one-bit codeword
tag, alternating from codeword to codeword, tells the two codewords in flight apart in the
release and forced-syndrome logic.

A row goes to the lowest-numbered lane that shows ``lane_ready`` and is not streaming. A
lane that starts row *r* in cycle T reads bank (W_r + *n* - T) mod 8 in cycle *n*, one word
a cycle, so the banks of all streaming lanes rotate together and two lanes with different
bank phases (W_r - T) mod 8 never meet. The dispatcher therefore starts a row only in a
cycle where its first bank W_r mod 8 differs from the bank that every streaming lane reads
in that cycle. This is the rule of finding R1 in the design review, and it holds for any
number of lanes.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Event for a row started in cycle T
   * - T - 1
     - Issue decision from ``lane_ready``, the lanes' read state and the phase rule
   * - T
     - ``start_valid`` to the lane, first bank read request
   * - T + 1
     - SRAM input registers hold the request
   * - T + 2
     - SRAM output valid, page and bank multiplexers into the word register
   * - T + 3
     - First word on the lane's ``word_*`` port

The decision in T - 1 uses ``lane_ready`` of T - 1. This is safe because a lane drops
``lane_ready`` only after a start, and the start's lane is streaming for the next 14 or 15
cycles, which also keeps the three-cycle spacing between starts.

Every lane reads the page being encoded, so one page multiplexer per bank serves all
lanes, followed by one 8:1 bank multiplexer per lane. Both selects travel with the read as
one-hot registers, so the read path is an AND-OR tree from the SRAM output into the word
register. A lane that reads nothing selects no bank and its word register takes 0.

Row release
-----------

The dispatcher records the lane of every row it starts, indexed by codeword tag and row.
The release logic grants ``done_ready`` to the lane that holds the next row in order, from
a flip-flop, when that lane shows ``done_valid``. A lane granted in this cycle still shows
the row it is handing over, so it gets no second grant in the next cycle. Rows therefore
leave one a cycle in ascending order (finding R6).

In the cycle of the grant, the outer encoders take the row's syndromes straight from the
lane's done register through a ``ROW_LANES``:1 AND-OR multiplexer. The row's index,
strength and parity go into the packer registers (``row_*``) at the end of that cycle,
with the page and codeword from the release counters. The release of a codeword's row 17
clears the outer encoders, and the release of a page's last row ends its encoding.

Outer RS stages
---------------

Stage *s* has its own ``rs_encoder``, a systematic LFSR over GF(2^10) with
G(x) = prod_(j=1..17) (x - alpha^j) and seventeen constant multipliers
(``scripts/gen_rs_tables.py`` writes their masks into ``rtl/rs_tables_pkg.sv``). A released
row of strength t_r <= *s* is an information row of the stage, and its S_(2s+1) enters as
one symbol:

   f = u + R_16,   R_i' = R_(i-1) + g_i f,   R_0' = g_0 f

Because the profiles do not decrease along the rows, the information rows are rows 0 to
k_s - 1 and they are released in that order. After the last of them the register holds
R(x) = I(x) x^17 mod G(x), and the redundancy rows k_s to 17 need the coefficients of
x^16, x^15 and so on, the first 18 - k_s parity symbols. The last k_s - 1 symbols are
punctured.

The encoder hands out its symbols from the head, R_16. Each time a redundancy row takes
its forced syndrome the register makes the same step with f forced to 0, so the next
symbol moves to the head. The encoder's clock is gated and runs only for a take, a shift
or the clear at the codeword's last row. A stage with k_s = 0 forces zeros and never reads
its encoder, although no built-in profile has such a stage.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Profile
     - k_1
     - k_2
     - k_3
     - k_4
     - k_5
     - k_6
     - k_7
   * - 0
     - 12
     - 14
     - 16
     - 18
     - 18
     - 18
     - 18
   * - 1
     - 10
     - 14
     - 15
     - 16
     - 18
     - 18
     - 18
   * - 2
     - 8
     - 12
     - 14
     - 15
     - 16
     - 18
     - 18
   * - 3
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7

Forced syndromes
----------------

``forced_select`` keeps, for each lane, the row that still lacks forced syndromes: its
index, strength, tag and profile, the next stage it needs, and its position
*r* - k_s among that stage's redundancy rows. Stage *s* of the codeword whose rows are
entering the encoders is complete once the next row to be taken has a strength above *s*.
A lane's row is due when its stage is complete, its tag is that codeword's, and its
position equals the count of symbols the stage has already handed out. So each stage
hands out at most one symbol a cycle, in row order, and each lane receives its stages in
increasing order, one a cycle. The symbol goes into the lane's select register, which
drives ``tau_valid``, ``tau_stage`` and ``tau_data`` directly.

Stage turnaround
----------------

The chain from the release of a stage's last information row to ``done_valid`` of its
first redundancy row is:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Register loaded at the end
     - Path into it
   * - X
     - ``rs_encoder`` parity register
     - The last information row's done register in the lane (``done_ready`` is 1),
       release multiplexer, LFSR step
   * - X + 1
     - ``forced_select`` select register
     - Stage completion, row position, head symbol R_16
   * - X + 2
     - Lane h register of the stage
     - ``tau_*`` port, the stage's error and map
   * - X + 3
     - Lane done register
     - Parity and syndrome maps
   * - X + 4
     - 
     - ``done_valid`` of the first redundancy row is 1

So the turnaround is four cycles when the forced syndrome is the last thing the row waits
for. The top's share is the two registers in X and X + 1. The RTL checks it on every
profile: when a release closes a stage and the stage's first redundancy row already holds
its earlier forced syndromes, that row's lane must see the new one in X + 2.

A row can also be late for its own reasons. With profile 3 at four lanes, rows 4 and 5
start only when a lane is free of rows that lack forced syndromes, and their data-only
finish ends after their stage completes:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Lanes
     - Stage 1
     - Stage 2
     - Stage 3
     - Stage 4
     - Stage 5
     - Stage 6
     - Stage 7
   * - 4
     - 4
     - 4
     - 4
     - 9
     - 10
     - 6
     - 5
   * - 5
     - 4
     - 4
     - 4
     - 4
     - 5
     - 11
     - 5
   * - 6
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 8

The figures are release-to-``done_valid`` cycles of the first codeword of a profile 3 page
in the RTL with the row lane RTL. The seven-cycle budget is missed where the row's data
was still finishing, not in the chain.

Cycle budget
------------

The paths that the plan requires to close in one cycle at the slow corner are:

- SRAM read: the SRAM clock-to-output, the route to the lanes' word registers in the
  middle band, one AND-OR level for the page and two for the bank, into the register.
- Host inputs: port to register with no logic, except the three flags into the
  ``host_tready`` next state (about five levels).
- RS step: the lane's done register, the release multiplexer (two levels), the 10-bit
  feedback XOR, a constant multiplier (at most four XOR levels) and the shift XOR. The
  take enable also reaches the encoder's clock gate.

We checked these on a trial netlist (yosys with read_slang and abc against the ASAP7 RVT
and LVT SS Liberty files, lanes as registered boundaries, OpenSTA at 943 ps with 28 ps
uncertainty and 5% derate, OpenROAD sizing and buffering without placement or wires).
With a 250 ps target margin, the worst core slack in these units was 157 ps (the
``rs_encoder`` clock-gate enable), 179 ps in ``forced_select``, 183 ps in
``row_release``, 186 ps at the host ports and 243 ps in ``page_control``. These figures
have no wire delay and rest on the typical-only SRAM view, so they are estimates.

Throughput
----------

Cycles of ``host_encoding`` for each codeword, measured in RTL simulation with both
channels always ready:

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 12 12 16

   * - Lanes
     - Profile 0
     - Profile 1
     - Profile 2
     - Profile 3
     - Limit
   * - 3
     - 125
     - 128
     - 135
     - 137
     - 256
   * - 4
     - 94
     - 102
     - 99
     - 110
     - 192
   * - 5
     - 81
     - 83
     - 89
     - 101
     - 154
   * - 6
     - 68
     - 71
     - 74
     - 83
     - 128

These are two pages of eight codewords each. Pages of one codeword do not overlap
codewords and are the slowest case. Profile 3 then takes 166, 132, 125 and 107 cycles at
three to six lanes.

Checks
------

Immediate assertions in the RTL fail on:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Assertion
     - Module
     - Rule
   * - ``one_request_per_bank``
     - ``page_control``
     - At most one of host write, lane read and output read on a bank in a cycle
   * - ``output_read_allowed``
     - ``page_control``
     - An output read only where ``bank_free`` is 1
   * - ``lane_bank_collision``
     - ``row_dispatch``
     - No two lanes read one bank in one cycle (R1)
   * - ``start_taken``, ``start_spacing``
     - ``row_dispatch``
     - A start only with ``lane_ready``, and no second start to a lane within three
       cycles
   * - ``one_row_a_cycle``, ``row_order``, ``released_row_done``
     - ``row_release``
     - At most one row a cycle, in ascending row order, and only a finished one (R6)
   * - ``stage_turnaround``
     - ``row_release``
     - The forced syndrome of a completed stage on its first redundancy row's lane two
       cycles after the release (R10)
   * - ``start_while_waiting``, ``no_hand_out_after_codeword``
     - ``forced_select``
     - A lane starts no row while its previous row lacks forced syndromes, and no symbol
       leaves a stage in the cycle that clears it
   * - ``take_or_shift``
     - ``rs_encoder``
     - Never a take and a shift in one cycle

Each of them except ``no_hand_out_after_codeword`` was seen to fail in a scratch
simulation on a deliberately broken copy of the RTL: the phase rule removed,
``bank_free`` ignoring the lanes or forced to 1, starts without ``lane_ready`` or on a
streaming lane, extra grants in the release, stage completion delayed by one cycle, and
takes on every release. No broken copy we tried reached ``no_hand_out_after_codeword``.

Size
----

Trial synthesis of the top with the lanes as black boxes (yosys 0.69, read_slang,
``synth``, ``abc -D 943`` against the RVT and LVT SS Liberty files) gives 24,310 cells, of
which 5,935 are flip-flops and 52 clock gates. Synthesized one at a time:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Module
     - Cells
     - Flip-flops
     - Clock gates
   * - ``host_ingest``
     - 709
     - 299
     - 1
   * - ``page_control`` (with 16 ``sram_bank``)
     - 1,519
     - 318
     - 2
   * - ``row_dispatch``
     - 3,304
     - 458
     - 0
   * - ``row_release``
     - 1,397
     - 265
     - 0
   * - ``forced_select``
     - 1,428
     - 179
     - 0
   * - ``rs_encoder`` (each of 7)
     - 787
     - 170
     - 1
   * - ``reset_control``
     - 57
     - 24
     - 0
   * - ``output_assembler``
     - 10,939
     - 3,238
     - 42

In a flat run yosys merges the write-data input registers of the eight even banks of
both pages into one, and likewise those of the eight odd banks, because they load the
same value. The flow must keep
one input register set per SRAM, which adds 896 flip-flops to the figures above.
