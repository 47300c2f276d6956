Pronghorn-ECC specification
===========================

Pronghorn-ECC encodes NAND pages for one channel pair of the SSD controller. Page data
arrives from the write path as a 128-bit AXI4-Stream, is held in a double page buffer of
sixteen fakeram_256x64 SRAMs, and is encoded one 2 KiB codeword at a time into a
generalized concatenated (GC) code: eighteen rows of shortened binary BCH codes over
GF(2^10), tied together by seven outer Reed-Solomon codes over the row syndromes. Each
codeword leaves on one of two 64-bit channel streams as its data words followed by its
packed row redundancy. The core runs at 1.06 GHz (943 ps) on ASAP7 and the channel side at
450 MHz, asynchronous to the core. The controller carries eight copies of the block, so
die area sets the density.

.. toctree::
   :maxdepth: 1

   interface
   code
   pipeline
   row_lane
   output
   clocks
   floorplan
   flow
   verification
   checks
   correlation
   integration
   design_review

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Unit
     - Level
     - Function
   * - Ingest and configuration parser
     - top
     - Registers the host beats at the west edge, decodes configuration beats, checks the
       page length, and writes two words a beat into the filling page
   * - Page-buffer control
     - top
     - Page states, per-page configuration, bank addressing and arbitration
   * - Row dispatch and release
     - top
     - Starts rows on free lanes under the bank phase rule, and releases finished rows
       one a cycle in row order
   * - Outer RS encoders (7)
     - top
     - One per stage, one information symbol a cycle, forced syndromes to the lanes
   * - Row lanes (``ROW_LANES``)
     - row_lane
     - Remainder network, stage-syndrome calculators and syndrome-to-parity map
   * - Redundancy packer
     - top
     - Packs each row's 10 *t* parity bits in row order into 64-bit words
   * - Output assembler
     - top
     - Reads encoded codewords, sends codeword *c* to channel *c* mod 2 through two
       asynchronous FIFOs

Main sizes
----------

Throughput
~~~~~~~~~~

- The host stream carries 16 bytes a core cycle, 17.0 GB/s.
- The two channels take 8 bytes each a channel cycle, 7.2 GB/s together.
- A codeword is sent as 256 data words and at most 19 redundancy words (profile 3), so a
  channel needs 275 x 2.222 ns = 611 ns a codeword, and the pair takes one codeword
  every 306 ns, or 324 core cycles.
- The encoder must finish a codeword in 768 / ``ROW_LANES`` core cycles, 256 at the
  three lanes built (8.5 GB/s). A page of eight codewords then encodes in at most 2,048
  cycles and fills in 1,024, both inside the 2,590 cycles in which the channels drain the
  other page. So with pages of eight codewords and both channels ready they never wait
  for the encoder at a page change.

Memories
~~~~~~~~

- Sixteen banks hold two pages of 2,048 words. Page *p* uses banks 8 *p* to 8 *p* + 7, and
  page word *w* sits in bank *w* mod 8 at address *w* div 8.
- Two redundancy SRAMs, one per page, hold at most 23 words a codeword at address
  23 *c* + *j*: 184 of 256 words.
- Every SRAM has its input registers at its pins. The fakeram_256x64 has only a typical
  view (218 ps clock-to-output, 50 ps setup and hold), and sign-off adds a 10% derate to
  it, so figures that rest on it are estimates.

Timing budget at 943 ps
~~~~~~~~~~~~~~~~~~~~~~~

With 28 ps of setup uncertainty and a 5% late derate, a register-to-register path has
about 870 ps of cell and wire delay.

- SRAM read: 240 ps clock-to-output (derated), about 80 um of wire and an 8:1 bank
  multiplexer into the lane's input register. The SRAM clock pins are clocked 60 to
  90 ps early from a point up the core tree, which meets the SRAM's hold by the offset
  and gives the read path the same amount.
- Remainder loop: the top 64 bits of the 80-bit state through a fixed XOR map of at most
  seven levels, plus the fanout of the state.
- RS step: one GF(2^10) symbol into seventeen constant multipliers and the register
  shift.
- Host inputs are registered at the west edge, which leaves about 430 ps inside after the
  425 ps budget. Channel ports are registered at the east edge, which leaves about 1 ns
  inside the 2,222 ps period.

Size and lane count
~~~~~~~~~~~~~~~~~~~

The planned size was about 50,000 instances. Trial synthesis gave 7,062 cells a lane
and about 34,400 at the top, where the output side's FIFOs and reorder slots and the bank
multiplexers take more than first estimated. ``ROW_LANES`` is 3, the count nearest the
plan, and the planned size is corrected to about 56,000 cells. Throughput scales with the
lane count, and three lanes keep the channels busy.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

The 48% target is flat: the standard-cell area of every level, taps included, plus the
SRAM area, over the top's core. The die is 1.6 times as wide as high, and the core sits
inside it with margins in the same ratio. The floorplan chapter derives the core from the
synthesized area.

Static IR drop
~~~~~~~~~~~~~~

The 3% limit is shared between the levels, because their drops add: 0.75% of the supply
inside a row lane and 2.25% at the top. The top's analysis draws 3 mW for each SRAM at
full rate and, for each lane, the lane's own power at the workload's activity, which
signoff takes from the lane's own run (1.39 mW a lane at the typical corner). A
timing-only view of the lane carries no power, so the top's run must never be judged
without it.
