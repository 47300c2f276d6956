Output side
===========

The output assembler turns encoded codewords into the two channel streams. The redundancy
packer collects the row parities that the release logic hands over and writes them as
64-bit words into the page's redundancy SRAM. One output reader per channel reads each of
its codewords from the page banks and the redundancy SRAM, puts the words back in order
and writes them into the channel's asynchronous FIFO. On the channel side a port register
with a skid buffer drives the stream. Everything up to and including the FIFO write side
runs on ``core_clk``. The FIFO read side and the ports run on ``ch_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Unit
     - Module
     - Storage
   * - Redundancy packer
     - ``redundancy_packer``
     - Row queue of 4 rows (90 bits each), 144-bit accumulator
   * - Redundancy SRAMs
     - ``sram_bank`` (2)
     - One fakeram_256x64 per page
   * - Output readers
     - ``output_reader`` (2)
     - 8 reorder slots of 64 bits each, page queue of 2
   * - Channel FIFOs
     - ``async_fifo`` (2)
     - 8 words of 66 bits each
   * - Channel ports
     - ``channel_port`` (2)
     - Output and skid registers, 66 bits each

Redundancy packer
-----------------

A released row (``row_valid``) enters a four-row queue. Each cycle the packer writes one
word to the SRAM when the accumulator holds 64 bits or more, and appends the oldest row
from the queue when fewer than 64 bits are left after that write. The row's 10 *t* parity
bits go in just above the bits already held, so row *r* lands at offset *o_r* of the
redundancy vector P as the interface defines it. Because at most 63 bits wait when a row
of at most 80 bits is appended, 144 bits of accumulator are enough.

Row 17 closes the codeword. The packer then writes its remaining words, the last one with
zeros above the last parity bit, before it appends row 0 of the next codeword. Word *j* of
codeword *c* is written at address 23 *c* + *j*. When the last word is written, codeword
*c* of the page is marked ready for the readers. The first row of codeword 0 tells the
assembler that a new page has started. It clears that page's ready flags and adds the page
to each reader's queue.

The queue is sized for bursts. A row stream of strength 8 in consecutive cycles adds 80
bits a cycle against 64 written, so the queue fills only after 16 such rows. Finished
lanes release at most ``ROW_LANES`` rows together, and a lane takes at least 14 cycles
for its next row. The packer asserts that the queue never overflows and that the bits
above 10 *t* of every parity are 0.

Redundancy SRAM map
-------------------

Each page has its own redundancy SRAM, written by the packer while the page is encoded
and read by the readers while it drains.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Address
     - Content
   * - 23 *c* + *j*
     - Redundancy word *j* of codeword *c* (*c* = 0 to 7, *j* = 0 to *R* - 1)
   * - 184 to 255
     - Unused

The number of redundancy words follows from the profile, *R* = ceil(10 sum(*t_r*) / 64):

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Profile
     - sum(*t_r*)
     - Parity bits
     - *R*
   * - 0
     - 30
     - 300
     - 5
   * - 1
     - 35
     - 350
     - 6
   * - 2
     - 43
     - 430
     - 7
   * - 3
     - 116
     - 1,160
     - 19

The readers compute *R* from ``pronghorn_pkg::profile_strength``, so the table follows
the package.

Output readers
--------------

Reader *n* serves channel *n*, which sends codewords *c* with *c* mod 2 = *n*. It keeps the
pages it has to drain in a two-entry queue, in the order they were learned, and leaves
out a page with no codeword for its channel. It starts a codeword once the packer has
marked it ready. It then requests:

1. the 256 data words in 32 aligned groups of 8 words, each group one word per bank at
   bank address {*c*, group}, in any order within the group, and
2. the *R* redundancy words in order.

A reader makes at most one request a cycle. A data request goes only to a bank whose
``bank_free`` bit is 1 in that cycle. Among its free pending banks it takes the lowest
bank, which is also the earliest word of the group.

Read data return two cycles after the request and are valid only in that cycle, so the
reader keeps the slot, page and source of each request in a two-stage pipeline and loads
the word into its reorder slot then. Word *k* of a codeword uses slot *k* mod 8, which for
a data word is its bank. A slot is requested only when it is empty, and it empties when
its word is written into the FIFO. The FIFO write side takes the slots in order and
returns to slot 0 after the last word of a codeword, because every codeword starts in
slot 0. The next codeword's words can be requested as soon as their slots are free, so
a channel has no gap between codewords.

Each slot also records whether its word is the first of a codeword (``tuser``), the last
(``tlast``), and the last of this channel's words in the page.

Sharing
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Meeting
     - Outcome
   * - A lane and a reader on one bank
     - The reader sees ``bank_free`` = 0 and takes another bank of its group.
   * - Both readers on one page bank
     - Channel 0's reader chooses first in even cycles, channel 1's in odd cycles. The
       other reader then chooses among the remaining banks.
   * - Both readers on one redundancy SRAM
     - The same even and odd rule.
   * - A packer write and a reader on one redundancy SRAM
     - The write goes first and the read is requested again the next cycle.

Even and odd count core cycles from the end of reset.

Bandwidth
~~~~~~~~~

A channel takes one word every 2.222 ns, which is 0.42 words a core cycle. A reader can
request one word a cycle, so it has 2.4 times that rate before sharing. Lanes take at
most ``ROW_LANES`` of the 8 banks of the page being encoded, and each lane moves to the
next bank every cycle. Because the group may be read in any order, a busy bank delays
only its own word, and the reader takes another free bank meanwhile. This keeps both
channels at full rate with four lanes streaming on the page that both readers drain.

Page drain
~~~~~~~~~~

``page_drained[p]`` pulses for one cycle once both readers have written the last word of
their last codeword of page *p* into their FIFOs. A channel with no codeword in the page
counts as done when the page is learned. At that point no SRAM of the page is read
again, so page control can refill it. Up to ten words a channel (8 in the FIFO, the
output and skid registers) may still be on their way to the port.

Channel FIFOs
-------------

Each FIFO holds 8 words of 66 bits, {``tlast``, ``tuser``, ``tdata``}. The pointers are 4
bits, registered in binary and in Gray code, and each Gray pointer crosses through a
two-flop synchronizer. The write side is clock gated: the write pointer and each storage
entry have their own gate, enabled only for a write into that entry.

The depth comes from the pointer round trip at full channel rate:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Worst case
     - Time
   * - Read pointer reaches the write side and the freed entry is written
     - 3 core cycles
     - 2.83 ns
   * - Write pointer reaches the read side and the new word is read
     - 3 channel cycles
     - 6.67 ns
   * - Round trip
     -
     - 9.50 ns

The round trip is 4.3 channel cycles, so 5 words in the FIFO keep the channel busy. The
other 3 entries (6.7 ns) cover gaps on the write side, such as a reader waiting for
banks at the end of a group. After a gap the write side refills at up to one word a core
cycle, 2.4 times the channel rate.

Channel ports
-------------

Each port has an output register that drives ``chN_tdata``, ``chN_tuser`` and
``chN_tlast``, and a flip-flop that drives ``chN_tvalid``. Behind them sits a skid register.
The FIFO is read whenever it is not empty and the skid register is empty. In a cycle in
which the output register cannot take the word (``chN_tvalid`` = 1 and ``chN_tready`` = 0),
the word goes to the skid register. So ``chN_tready`` reaches only the output and skid
registers and never the FIFO read pointer, and with ``chN_tready`` held at 1 the port sends
a word every cycle.

``chN_tvalid`` ANDs ``ch_port_open`` into its next-state logic. After a reset input falls it
is 0 from the third ``ch_clk`` edge (see the clocks chapter), whatever the FIFO holds.

Size
----

Trial synthesis of ``output_assembler`` with Yosys and ABC against the ASAP7 RVT slow
Liberty at 943 ps, before scan, placement and buffering, gives 11,311 cells with the two
SRAMs included, and 1,820 um2 of standard cells. Storage sets most of it: 3,302 of the
cells are flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Module
     - Cells
     - Flip-flops
     - Main contents
   * - ``output_reader`` (2)
     - 4,757
     - 1,213
     - Reorder slots, 18-way capture and 8-way emit multiplexers
   * - ``async_fifo`` (2)
     - 2,252
     - 1,084
     - Storage, 8-way read multiplexer
   * - ``redundancy_packer``
     - 2,620
     - 548
     - Row queue, 80-to-144-bit shifter, accumulator
   * - ``channel_port`` (2)
     - 682
     - 268
     - Output and skid registers
   * - ``sram_bank`` (2)
     - 302
     - 148
     - Input registers at the SRAM pins
   * - Arbitration, drain and wrappers
     - 698
     - 41
     - Bank and SRAM arbitration, page drain, 42 clock gates, 4 synchronizers
