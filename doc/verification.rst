Verification
============

The top-level testbench (``pronghorn_ecc_tb``) checks the block at its ports only. It was
written from the interface chapter and the reference model, without reference to the
RTL. It drives the host stream and both channel ``tready`` inputs, and compares every
channel word with an expectation built from the same page data and the model's
redundancy. The design stands once as ``dut`` with ``ROW_LANES`` at its default, and the
bench neither reaches inside it nor writes files.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/pronghorn_ecc_tb.sv``
     - Clocks, resets, the host driver and the eight runs
   * - ``tb/host_checker.sv``
     - A model of the ingest rules (configuration beats, pages, short and long pages,
       restart), checks of ``host_tready``, ``host_restart``, ``host_error`` and
       ``host_encoding``, and the list of completed pages
   * - ``tb/channel_checker.sv``
     - One per channel: drives ``chN_tready`` and checks every word taken
   * - ``tb/reset_watch.sv``
     - Counts edges after a reset falls, checks that the ports close, and checks that
       ``host_tready`` and ``chN_tvalid`` change only at clock edges
   * - ``tb/bench_pkg.sv``
     - The page data generator and the redundancy word count
   * - ``tb/gen_vectors.py``
     - Writes ``tb/vectors/`` from ``tests/cases/pages.csv`` with the reference model and
       the schedule model

Page data and expectations
--------------------------

Every page that the bench sends is a numbered entry of ``tests/cases/pages.csv`` with a
profile and a codeword count. Word *k* (0 to 255) of codeword *c* of page *n* is the
(*k* + 1)th output of xorshift64 (shifts 13, 7 and 17), seeded with
splitmix64(16 *n* + *c*) with bit 0 set. The SystemVerilog and Python versions are
identical, so the vector files hold only the redundancy words and two tables.
``tb/vectors/pages.hex`` gives each page's profile, codeword count, redundancy word count
and first line in ``tb/vectors/redundancy.hex``. ``tb/vectors/schedule.hex`` gives, for 3
to 6 lanes, the cycles from the first row start to the last row release of the page
encoded alone in the schedule model (``pronghorn.schedule``).

The generator takes the redundancy from ``encode_codeword`` and also runs each page
through the stream model (``pronghorn.encoder``), so that the framing that the bench
assumes (channel *c* mod 2, ``tuser`` on word 0, ``tlast`` on the last redundancy word)
is the model's own. ``python3 tb/gen_vectors.py --check`` rebuilds the files in memory
and fails on any difference. The bench fails at the first codeword of a page whose
redundancy word count in the vectors differs from the one computed from
``pronghorn_pkg``, which catches vectors left stale by a change of profile.

Beats that belong to no entry (page 255 in the bench) are used for data that must be
discarded. If the ingest model says that such beats, or beats out of order, form a
complete page, the bench stops with a ``bench:`` message, because it cannot predict that
page.

Driving and sampling
--------------------

Host inputs and ``chN_tready`` change 100 ps after a rising edge of their clock. Outputs
are sampled at the falling edge, where they hold what the last rising edge gave them. A
handshake seen there completes at the next rising edge. This avoids any race between the
bench and the design at the clock edge, in RTL and in zero-delay netlists.

Nothing is judged before the first reset has acted, because gate-level runs start from
random states. Every run starts with both resets low for 8.9 ``ch_clk`` cycles. When a
reset makes the driver give up a beat, it drops ``host_tvalid`` at once, so that the block
cannot take the same beat twice while its port closes.

Checks
------

These hold in every run.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Rule checked
   * - Channel words
     - Data, ``tuser`` on word 0 only, ``tlast`` on word 255 + *R* only, codewords in page
       order and codeword order on channel *c* mod 2. No word is taken while no codeword
       is outstanding.
   * - Channel stall
     - While ``chN_tvalid`` is 1 and ``chN_tready`` is 0, ``tvalid`` stays 1 and
       ``tdata``, ``tuser`` and ``tlast`` hold, except across the closing of the port by
       a reset.
   * - Reset closing
     - From the third rising edge after either reset input falls until both are high
       again, ``host_tready`` is 0 on ``core_clk`` and ``ch0_tvalid`` and ``ch1_tvalid``
       are 0 on ``ch_clk``. Transfers before then are checked as ordinary transfers.
   * - Edges
     - ``host_tready``, ``ch0_tvalid`` and ``ch1_tvalid`` change only at a rising edge of
       their own clock.
   * - After reset
     - The first word on each channel starts a codeword (``tuser`` = 1) of a page sent
       after the reset. Everything queued before the reset is dropped when the channel
       port closes.
   * - ``host_tready``
     - 1 while a page is being filled, while the tail of a long page is discarded, and
       while data beats are discarded after reset, from the ninth core edge after both
       reset inputs are high.
   * - ``host_restart``
     - 1 from the ninth core edge after release until the edge that takes the first valid
       configuration beat, 0 from the edge after that, and 0 at every other time outside
       a reset.
   * - ``host_error``
     - Never 1 for two cycles in a row. Pulses are counted and compared with the errors
       sent (one per short page, long page and invalid configuration beat) after 32 quiet
       core cycles. A pulse beyond the errors sent fails at once.
   * - ``host_encoding``
     - 0 until a page is complete after reset, and 0 once every page sent has left
       both channels.
   * - Page buffers
     - ``host_tready`` is 1 once every page has left both channels.

We allow ``host_restart`` to stay 1 for one cycle after the edge that takes the
configuration beat, because the ingest registers each beat before decoding it. The
interface says only that ``host_restart`` is 1 "until the first configuration beat is
accepted".

Runs
----

The harness adds ``+period_ns=0.943`` to each entry. ``ch_clk`` runs at 2.222 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Run
     - Drives
     - Checks beyond the common ones
   * - ``+test=workload``
     - Pages 0 to 2, each eight codewords of profile 3 (the longest encode), at the full
       host rate with both channels always ready
     - ``FIGURE codeword_cycles``, ``FIGURE row_lanes`` and
       ``FIGURE channel_idle_cycles``. The cycles of ``host_encoding`` per codeword must
       lie between 256 / ``ROW_LANES`` (the lanes' read time) and 768 / ``ROW_LANES``,
       and the channels must never idle between their first and last word. The
       ``host_encoding`` cycles of the three pages must not exceed the sum of their
       schedule model figures.
   * - ``+test=profiles``
     - One page of each profile (0 to 3, with 2, 1, 3 and 2 codewords), each sent and
       drained alone
     - Each page's ``host_encoding`` cycles within the same bounds, and the block quiet
       after each page. The profile 3 page within its schedule model figure.
   * - ``+test=back_to_back``
     - Five pages at the full host rate, profiles 2, 0, 3, 1, 2 and 5, 1, 6, 2, 3
       codewords, each configuration beat directly after the previous page
     - The bench confirms that earlier pages are still outstanding when each
       configuration beat is taken
   * - ``+test=backpressure``
     - Channel 0 held at ``tready`` = 0 through two pages of two codewords, then released
       into random ``tready``. The same for channel 1. Then two pages with long random
       stalls on both channels and 20% gaps in the host stream.
     - The free channel sends its codewords of both pages while the other is held, and
       ``host_tready`` is 0 after 300 further cycles with both buffers waiting
   * - ``+test=reset_core``
     - ``core_rst_n`` alone, twice. First in mid-page with both channels running, falling
       5 ps before a ``core_clk`` edge, for six ``ch_clk`` cycles, with a configuration
       beat already valid as the reset ends. Then with channel 0 held for 300 cycles so
       that its FIFO is full, falling 5 ps before a ``ch_clk`` edge, for ten cycles, with
       data beats valid as the reset ends and the configuration beat after them.
     - A page after each reset is encoded and sent. The configuration beat waiting at
       release clears ``host_restart``. The data beats leave ``host_restart`` at 1 and
       pulse no ``host_error``.
   * - ``+test=reset_channel``
     - ``ch_rst_n`` alone, twice. First with channel 1 held and its FIFO full, 5 ps before
       a ``ch_clk`` edge, for eight cycles, configuration beat waiting. Then in mid-page
       with both channels running, 5 ps before a ``core_clk`` edge, for the shortest
       allowed pulse of four cycles, data beats waiting. Last, ``ch_rst_n`` in mid-page
       with ``core_rst_n`` falling two cycles later and rising eight cycles after
       ``ch_rst_n``.
     - As for ``reset_core``. With overlapping resets the ports stay closed until the
       last input rises.
   * - ``+test=host_errors``
     - Data before the first configuration beat, a configuration beat with ``tlast`` = 1
       in mid-page, configuration beats with codeword counts 0, 9 and 15, a short page of
       300 beats at seven codewords, a page of one beat, and a long page of one codeword
       and nine extra beats, each followed by a good page
     - ``host_error`` counts after each group. The mid-page and invalid configuration
       beats must leave the page being filled and the pending configuration unchanged,
       which the redundancy of the following pages shows. Two short pages in a row must
       free their buffers, or the next pages stall.
   * - ``+test=reset_phases``
     - 24 resets in mid-traffic on pages 39 and 40, taking ``core_rst_n`` and
       ``ch_rst_n`` in turn. Each falls at a random point within three ``ch_clk``
       periods after channel 1 has sent a random number of words (0 to 399), and lasts
       4 to 9 ``ch_clk`` cycles. Every third one holds its input low for 7 to 9 cycles
       while the other input pulses low for four cycles inside it. Channel 0 is
       always ready, random or held before each reset. Two resets in four end with a
       configuration beat waiting, the others with data beats.
     - As for ``reset_core``, after every reset, with page 41 as the page after it.
       No reset input changes within 5 ps of an edge of either clock, where the bench
       and the design could count different edges.

Schedule bound
~~~~~~~~~~~~~~

The interface's limit of 768 / ``ROW_LANES`` cycles a codeword still holds when one lane
never takes a row, so we also hold the workload and the profile 3 page of ``profiles`` to
the schedule model of the code chapter. For every page of ``tests/cases/pages.csv``,
``gen_vectors.py`` runs ``pronghorn.schedule.simulate`` on the page alone at 3 to 6 lanes
and writes the cycles from its first row start to its last row release.

The bound is applied to profile 3 only. The model's lanes take a new row in the cycle
after the last read of the previous one, while the row lane's ``lane_ready`` returns two
cycles after its last word and the dispatcher decides a cycle ahead. Where the lanes set
the pace (profiles 0 to 2) the design is therefore slower than the model. For profile 3
the stage waits set the pace, and the model's data finish of 8 + 2 *t* cycles is longer
than the lane's. At three lanes:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Pages
     - Profile, codewords
     - Model cycles
     - ``host_encoding`` cycles
   * - 0 to 2 (``workload``)
     - 3, 3 x 8
     - 3,675
     - 3,288
   * - 3 (``profiles``)
     - 0, 2
     - 223
     - 268
   * - 4 (``profiles``)
     - 1, 1
     - 134
     - 152
   * - 5 (``profiles``)
     - 2, 3
     - 369
     - 412
   * - 6 (``profiles``)
     - 3, 2
     - 325
     - 300

We also built the bench in scratch copies of the RTL with ``ROW_LANES`` set to 4, 5 and
6, because the bench may not override parameters. Every run passed, and the workload took
2,649, 2,412 and 1,980 cycles against model figures of 2,907, 2,715 and 2,331.

The runs cover the review findings as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Finding
     - Runs
     - How
   * - R2
     - ``back_to_back``
     - Alternating profiles and geometries, every codeword compared
   * - R3
     - ``reset_core``, ``reset_channel``
     - Each reset alone with one channel held and its FIFO full, first word after
       release checked
   * - R7
     - ``workload``
     - Channel idle count over three pages with both channels ready
   * - R8, R13
     - ``reset_core``, ``reset_channel``, ``reset_phases``
     - Each reset 5 ps before an edge of its own clock and of the other clock, and at
       random phases of both, closing and edge rules
   * - R12
     - ``reset_core``, ``reset_channel``
     - Resend after reset from a configuration beat, ``tuser`` on the first word
   * - R1, R6, R10, R14
     - every run
     - The bench cannot see lane reads, row release or stage timing. These rest on the
       RTL's own assertions, which fail a run when they fire. Every run uses profile 3,
       which has a strength step at every stage, and ``profiles`` and ``back_to_back``
       use all four profiles.

Not checked
-----------

- Latencies that the interface leaves open, for example how soon ``host_error`` pulses
  after the beat that caused it. Counts are compared after 32 quiet cycles.
- The ports between the release of the reset inputs and the ninth edge after it. The
  interface lets each domain leave reset at any of its first eight edges.
- An invalid configuration beat while ``host_restart`` is 1. The interface does not say
  whether it clears ``host_restart``, and the bench stops if a run sends one.
- A configuration beat inside the discarded tail of a long page.
- ``tdata``, ``tuser`` and ``tlast`` while ``tvalid`` is 0, and ``scan_out``.
- Scan test (``test_mode`` and ``scan_en`` are held at 0) and unknown values after
  reset, which other simulations cover.
- A page of seven codewords. Geometry 7 is configured only for a short page.
- Clock periods other than those of the interface.
- Power-up states that synthesis creates. The RTL's random initial states are all legal,
  so an RTL run cannot show a register that synthesis recodes into a state the RTL does
  not have. On the routed top of run r09 the netlist failed the workload from an all-zero
  state and from 3 of 24 random ones, because yosys had recoded ``row_dispatch``'s
  ``row_length`` one-hot. Sign-off's gate-level runs (all ones and three random seeds)
  passed, and only its activity run, from all zeros, failed. The register now has a
  reset, but a later recoding of another register without reset would again be seen only
  by a gate-level run from a state that reaches it.

Checking the checks
-------------------

Each check was seen to fail on a bad input. A scratch wrapper, not kept in the
repository, was placed between the bench and the design and changed one port behaviour
at a time. Every
fault below failed at least one run, and with no fault every run passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fault
     - First message
     - Runs that failed
   * - One data bit of channel 0 word 300
     - ``tdata``
     - all seven
   * - One bit of a channel 1 redundancy word
     - ``tdata``
     - all seven
   * - ``ch1_tuser`` on a redundancy word
     - ``tuser``
     - all seven
   * - ``ch0_tlast`` on word 255
     - ``tlast``
     - all seven
   * - Channel 0 word changed during a stall
     - word changed while stalled
     - backpressure, reset_core
   * - ``ch1_tvalid`` dropped during a stall
     - ``tvalid`` fell
     - backpressure, reset_channel
   * - One idle cycle on channel 0
     - channel idle
     - workload
   * - Channel 1 waits while channel 0 is stalled
     - channel 1 stopped
     - backpressure, reset_core
   * - An old word on channel 1 after a reset
     - no codeword outstanding
     - reset_core, reset_channel
   * - ``host_error`` stuck at 0, or one extra pulse
     - error count
     - host_errors, or all seven
   * - ``host_restart`` stuck at 0 or at 1
     - ``host_restart``
     - all seven
   * - ``host_encoding`` stuck at 0, or at 1
     - ``host_encoding``
     - workload and profiles, or all seven
   * - ``host_tready`` open in reset, 200 ps late, or 0 for a cycle in mid-page
     - closing, edge, or page fill
     - all seven, all seven, four runs
   * - ``ch0_tvalid`` high in reset
     - closing
     - all seven
   * - Profile or codeword count of a configuration beat altered at the input
     - ``tdata``, or error count
     - four runs, or all seven

The table above was made before ``reset_phases`` was added, which was not run with these
faults. The schedule bound and ``reset_phases`` were seen to fail on scratch copies of the
RTL instead, because no port wrapper can give these faults:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fault
     - First message
     - Runs that failed
   * - ``lane_ready`` of lane 1 held at 0 (the lane never takes a row)
     - above the schedule model (4,596 against 3,675 cycles in ``workload``, 404
       against 325 for page 6)
     - workload, profiles
   * - Core logic reset without waiting for the channel's closed flag
     - ``tdata`` of a word that channel 0 offered before its port closed
     - reset_phases

``gen_vectors.py --check`` failed on a copy of the vectors with one changed digit, also in
``schedule.hex``, and the bench failed on a page table with a wrong redundancy word count
and, with ``schedule.hex`` missing, on the missing schedule figure.

Running
-------

The sign-off harness builds the bench with Verilator (``--binary --timing``) from every
RTL file, the bench files and the kit's SRAM and clock-gate models, and runs each entry
from the repository root. It reads the vectors from ``tb/vectors``, which must be
regenerated with ``python3 tb/gen_vectors.py`` after any change to
``tests/cases/pages.csv``, the profiles or the reference model.

Results
-------

All eight runs passed on the RTL in the tree when this chapter was written, in 1.74 s
of simulation in all under the harness.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Run
     - Simulated
     - Wall
     - Figures and counts
   * - ``workload``
     - 9 us
     - 0.09 s
     - ``codeword_cycles`` 137, ``row_lanes`` 3 (411 against 768),
       ``channel_idle_cycles`` 0, 24 codewords, 3,288 ``host_encoding`` cycles against
       3,675 in the schedule model
   * - ``profiles``
     - 5 us
     - 0.08 s
     - 8 codewords
   * - ``back_to_back``
     - 7 us
     - 0.11 s
     - 17 codewords
   * - ``backpressure``
     - 15 us
     - 0.21 s
     - 16 codewords
   * - ``reset_core``
     - 5 us
     - 0.08 s
     - 2 resets, 20 codewords queued
   * - ``reset_channel``
     - 7 us
     - 0.10 s
     - 3 resets, 26 codewords queued
   * - ``host_errors``
     - 5 us
     - 0.07 s
     - 6 ``host_error`` pulses, 8 codewords
   * - ``reset_phases``
     - 61 us
     - 1.02 s
     - 24 resets, 220 codewords queued

The harness's coverage check on these runs, at three lanes, gave 99.37% of lines (941 of
947) and 98.47% of branches (387 of 393), as with the first seven runs. The uncovered
points are default case items, the scan-mode reset bypass and the forced zero of a stage
without information rows, which no built-in profile has (every profile starts with
strength 1).

The mutant check caught 27, 26 and 26 of 30 mutants (bar 26) and 20 of 20 control
mutants in three runs on the same sources, against 26 of 30 before the schedule bound. The
``lane_ready`` mutant (``row_open_next`` stuck at 1 in lane 1) is now caught in
``profiles`` and ``workload``. The count moves between runs because of two mutants of
the profile 2 case of ``profile_strength`` in the logic of the ``zero`` flag of
``forced_select``. They change nothing, because every built-in profile has information
rows at every stage, so the flag is 0 whichever profile table is read. Their proof was
completed in some runs and ended undecided in others, where they counted as survivors and
took the place of another mutant among the thirty.

These survivors remain:

- ``reset_control``: ``core_held`` stuck at 1. The channel domain then leaves reset
  without waiting for the core logic to be held. With the specified clocks and a pulse of
  four ``ch_clk`` cycles or more, the core logic has taken its reset, which returns its
  FIFO write pointers to 0, at least one ``ch_clk`` edge before the channel domain could
  leave, so the wait never decides anything. ``reset_phases`` passes with the fault, and
  in a scratch run of 320 four-cycle resets at random phases every count of pages, words
  and errors was the same with and without it. In scratch runs at other periods the fault
  showed as stale words on a channel after a reset, with ``core_clk`` at 2 ns and
  four-cycle pulses (not at 1.5 ns), and at 4 ns with eight-cycle pulses (not at 3 ns).
  The interface fixes ``core_clk`` at 943 ps and ``ch_clk`` at 2.222 ns, so the bench
  does not run at such periods.
- ``reset_control``: ``core_remote_seen`` inverted, which was not among the thirty drawn
  in our runs. The core domain then leaves reset at most one cycle after it sees its
  inputs high, without waiting for the channel logic to be held. The core cannot write a
  FIFO word until a new page has been filled and encoded, hundreds of cycles later, and
  the channel domain still sees the core's held flag before it drops, so no port changes.
  Every run passes with the fault, and so did the same scratch runs at the specified
  periods, with ``core_clk`` from 1.2 to 4 ns and with ``ch_clk`` at 1.5 and 1.8 ns.
- A clock gate's test enable with ``scan_en`` stuck at 0, so that it follows
  ``test_mode`` alone. The specification defines ``scan_en`` only together with
  ``test_mode``: both are 0 in func, and both are 1 in shift, where ``test_mode`` opens
  every gate. Only ``scan_en`` = 1 with ``test_mode`` = 0 would tell the two apart, and
  no behaviour is specified for it. The scan shift simulation of the netlist holds both at
  1, so it does not show the fault either.

Lane survivors
~~~~~~~~~~~~~~

The lane's sign-off draws its mutants from the lane's RTL but runs them on this
testbench, with the lane as ``dut.lanes[0].u_lane``, so it sees a lane only through the
top's ports. It passed its bar in CI on commit 03b1c37 with three survivors. In run r11
and in our rerun of the bench, coverage and mutant checks on the tree, with the same
draw, it caught 28 of 30 mutants and 17 of 20 control mutants, and these five survived:

.. list-table::
   :header-rows: 1
   :widths: 46 10 22 22

   * - Mutant
     - Draw
     - Unit bench before (443 rows)
     - Unit bench now (474 rows)
   * - ``clock_gate``: ``rst_n`` inverted in the gate enable
     - all
     - passes
     - passes
   * - ``clock_gate``: ``~rst_n`` stuck at 1 in the gate enable
     - control
     - passes
     - passes
   * - ``row_lane``: ``finish_busy`` stuck at 0 in ``finish_free``
     - all
     - 337 failed, from row 106
     - 370 failed, ``lane_ready`` with three rows in the lane
   * - ``row_lane``: ``finish_phase[1]`` inverted on the ``stage_go`` branch
     - control
     - 18 failed, from row 105
     - 27 failed, newest forced syndrome over two cycles
   * - ``row_lane``: ``done_load`` stuck at 1 as the load of ``done_syndrome``
     - control
     - 69 failed, from row 47
     - 78 failed, ``done_*`` changed before ``done_ready``

None of the top's runs gave a port difference with the three ``row_lane`` mutants. Each
of them corrupts a row only while rows wait inside the lane. ``finish_busy`` stuck at 0
needs a finished row waiting for the done register when the last word of the next row
arrives, ``finish_phase[1]`` inverted needs a finished row waiting for the done register
for one cycle, and ``done_load`` stuck at 1 needs a row held for a second cycle while the
next one finishes. ``finish_phase[1]`` inverted also delays a stage that waits for its
forced syndrome by one cycle, which the top's ports do not measure.

The lane's unit bench (``tests/row_lane/``) drives the lane's ports directly, and its
random rows already failed on all three. We added checks and rows that aim at them,
taken from the protocol and the stage chain of the row lane chapter:

- Rows in the lane. The bench counts the rows started and released. With three rows in
  the lane (streaming or held, finishing, and done), ``lane_ready`` must be 0 from the
  fourth cycle after the last start, because the lane has no register for a fourth row.
- Done register hold. ``done_*`` must not change while ``done_valid`` is 1 and
  ``done_ready`` is 0.
- Full lane. For each strength, three rows go back to back with early forced
  syndromes, and the first is released 40 cycles after its ``done_valid``, so the second
  waits in the finish and the third is held. The run fails if the lane never holds three
  rows.
- Stage chain. In the rows whose newest forced syndrome comes late, it must reach
  ``done_valid`` in two cycles, not the four of the protocol. These rows are now sent
  with the newest forced syndrome both 25 and 26 cycles after the last word.

With ``finish_busy`` stuck at 0, the third row's hand-off overwrites the waiting row,
and ``lane_ready`` returns while three rows are unreleased. With ``finish_phase[1]``
inverted, a stage waiting for its forced syndrome alternates between the stage phase and
an unused code, so a forced syndrome that arrives in every second cycle of the wait is
taken one cycle late (three cycles to ``done_valid`` for *t* = 4, 5 and 8 at 25 cycles and
for the other strengths at 26). A row waiting for the done register drops back into the
syndrome phase, so its parity is wrong. With ``done_load`` stuck at 1, the held row's
syndromes follow the finishing row. With the random rows left out (``--rows 0``, 74
directed rows) every one of these mutants still failed, with the messages of the table,
and the unmutated RTL passed. A vector file of the latency rows alone failed on the
missing full lane.

The two ``clock_gate`` mutants cannot be seen at any port of the lane. Both hold the
lane's gate open in every cycle out of reset, and the first lets it follow the lane's own
enable in reset instead of opening it. An extra clock edge changes no gated register
except ``word_data_q`` and the chunk shifter, because every other one is loaded,
cleared, stepped or written only under a condition that is true only while the gate's
enable is 1 (a start in the input register, a row streaming or held, or a busy finish).
A forced syndrome comes only for a row that still lacks one, and such a row is in the
input register, streaming, held or finishing, so the store is written only while the
enable is 1. ``word_data_q`` is read only with ``word_valid_q``, and a legal word comes
only while the enable is 1, so it holds the same word in both designs when it is read.
The chunk shifter is read only in a syndrome phase after its load. No gated register has
a reset, and each is loaded or cleared before it is read, so the gate also needs no edge
in reset. In scan shift ``test_mode`` opens the
gate in both designs. What changes is power, because an idle lane, and a lane that only
holds a row for release, still clocks its gated registers. Inputs that the protocol
forbids, such as a word while no row is open, do tell the designs apart, but the lane's
protocol assertions fail on them.

These checks are in the unit bench, which the lane's sign-off does not run, so its mutant
check still lists the five survivors. Adding the unit bench to the lane's sign-off as an
extra bench would let it count them. The bench would then need a ``BENCH PASS`` line,
the clock period from ``+period_ns`` and a vector file in the repository, and this has
not been done.

Gate-level runs are part of the full sign-off run and are not repeated here.
