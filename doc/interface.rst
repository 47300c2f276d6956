Interface
=========

The encoder takes pages on one 128-bit AXI4-Stream from the write path and sends each
encoded 2 KiB codeword on one of two 64-bit channel streams. Everything at the host side
is synchronous to ``core_clk``, everything at the channel side to ``ch_clk``, and the two
clocks are asynchronous. Inputs are sampled and outputs change on the rising edge.
There are no software-visible registers: the page geometry and the strength profile are
set by configuration beats in the host stream.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 1.06 GHz (943 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Reset of the whole block, active low
   * - ``host_tdata``
     - in
     - 128
     - core
     - Two page words a beat, word *w* in [63:0] and word *w+1* in [127:64]
   * - ``host_tuser``
     - in
     - 1
     - core
     - 1 marks a configuration beat
   * - ``host_tlast``
     - in
     - 1
     - core
     - Last beat of a page
   * - ``host_tvalid``
     - in
     - 1
     - core
     - Beat valid
   * - ``host_tready``
     - out
     - 1
     - core
     - Beat accepted when ``host_tvalid`` and ``host_tready`` are both 1
   * - ``host_restart``
     - out
     - 1
     - core
     - 1 from reset through cycle *n* + 1, where *n* is the cycle in which the first
       valid configuration beat is accepted
   * - ``host_error``
     - out
     - 1
     - core
     - One-cycle pulse for each page whose length differs from its geometry, and for
       each configuration beat with an invalid codeword count, in cycle *n* + 2 for the
       beat accepted in cycle *n*
   * - ``host_encoding``
     - out
     - 1
     - core
     - 1 while a page is being encoded
   * - ``ch_clk``
     - in
     - 1
     - 
     - Channel clock, 450 MHz (2.222 ns)
   * - ``ch_rst_n``
     - in
     - 1
     - async
     - Reset of the whole block, active low
   * - ``ch0_tdata``, ``ch1_tdata``
     - out
     - 64
     - ch
     - Codeword word
   * - ``ch0_tuser``, ``ch1_tuser``
     - out
     - 1
     - ch
     - 1 on the first word of every codeword
   * - ``ch0_tlast``, ``ch1_tlast``
     - out
     - 1
     - ch
     - 1 on the last word of every codeword
   * - ``ch0_tvalid``, ``ch1_tvalid``
     - out
     - 1
     - ch
     - Word valid
   * - ``ch0_tready``, ``ch1_tready``
     - in
     - 1
     - ch
     - Word taken when ``chN_tvalid`` and ``chN_tready`` are both 1
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - 1 in scan test: bypasses the reset synchronizers and opens every clock gate; 0 in
       functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - Scan chain inputs; chains 0 to 6 are clocked by ``core_clk``, chain 7 by ``ch_clk``
   * - ``scan_out``
     - out
     - 8
     - 
     - Scan chain outputs; they follow the last flip-flop of each chain and carry no
       function in functional mode

Every output is driven from a flip-flop. Both streams follow the AXI4-Stream handshake: a
source holds its beat until it is taken, and the block never waits for ``tready`` before
asserting ``tvalid``.

Host stream
-----------

Configuration beats
~~~~~~~~~~~~~~~~~~~

A beat with ``host_tuser`` = 1 is a configuration beat, whatever its ``host_tlast``. It sets
the pending configuration, which is copied into a page's own register set when that page
takes its first data beat. A page is encoded with the configuration it was given at that
moment, whatever configuration beats follow.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - codewords
     - Codewords in each page, 1 to 8; a page holds 128 beats for each codeword
   * - [5:4]
     - profile
     - Strength profile, 0 to 3 (see the specification's code chapter)
   * - [127:6]
     - 
     - Ignored

A configuration beat whose codeword count is 0 or above 8 is accepted, leaves the pending
configuration unchanged and pulses ``host_error``.

Pages
~~~~~

Data beats (``host_tuser`` = 0) form pages. A page starts with the first data beat after
the previous page ended and ends at its ``host_tlast`` or when it holds 128 beats for each
codeword of its geometry, whichever comes first.

- A page whose ``host_tlast`` comes on beat 128 x *codewords* is complete and is encoded.
- A short page, whose ``host_tlast`` comes earlier, is discarded: none of it is sent, its
  buffer is free again and takes the next page, and ``host_error`` pulses once.
- A long page, whose beat 128 x *codewords* lacks ``host_tlast``, is complete at that beat
  and is encoded. The data beats after it, up to and including the next data beat with
  ``host_tlast``, are accepted and discarded, and ``host_error`` pulses once.
  Configuration beats in the tail set the pending configuration, and their ``host_tlast``
  does not end the tail.
- After reset, and until the first valid configuration beat is accepted, ``host_restart`` is 1
  and every data beat is accepted and discarded. The write path resends its pages from a
  configuration beat when it sees ``host_restart``.

``host_tready`` is 0 during reset (see below) and while the next beat would start a page
and the page buffer next in turn is not free, even if the other one is. It does not
depend on ``host_tvalid``, ``host_tuser`` or ``host_tdata`` in the same cycle.

Page buffers and encoding
~~~~~~~~~~~~~~~~~~~~~~~~~

Two page buffers are filled in turn. A complete page is encoded codeword by codeword, in
order, once the other page has finished encoding. ``host_encoding`` is 1 from the cycle
after encoding of a page starts to the cycle in which its last codeword is encoded, and
is 0 when no page is being encoded. With no page being encoded, it rises in cycle *n* + 3
for a page whose last beat is accepted in cycle *n*. A buffer is free again when both
channels have read all of its codewords into their output FIFOs. With both channels always ready, the sustained host rate is set by
the channels, and the encoder needs at most 768 / ``ROW_LANES`` core cycles of
``host_encoding`` for each codeword (192 at four lanes).

Channel streams
---------------

Codeword *c* of a page (numbered from 0 within the page) is sent on channel *c* mod 2.
Each channel sends its own codewords in page order and codeword order. The two channels
are independent: a stall on one does not stop the other, which can run up to one page
ahead of it.

Each codeword is sent as its 256 data words followed by its redundancy words:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Words
     - Content
   * - 0 to 255
     - Page words 256 *c* to 256 *c* + 255, unchanged. ``chN_tuser`` = 1 on word 0.
   * - 256 to 255 + *R*
     - Redundancy word *j* = P[64 *j* + 63 : 64 *j*]. ``chN_tlast`` = 1 on the last.

The redundancy bit vector P holds the row parities in row order from its least
significant bit: row *r*'s parity *p_r* (10 *t_r* bits, bit *i* the coefficient of *x^i*)
occupies P[*o_r* + 10 *t_r* - 1 : *o_r*], with *o_r* the sum of 10 *t_q* over rows *q* < *r*.
Bits of the last word above the last parity bit are 0. So *R* = ceil(10 sum(*t_r*) / 64),
which is between 3 and 19 for the built-in profiles. The rows, strengths and parities are
defined in the specification's code chapter.

``chN_tdata``, ``chN_tuser`` and ``chN_tlast`` are held while ``chN_tvalid`` is 1 and
``chN_tready`` is 0. A channel can be stalled for any time without loss.

Resets
------

``core_rst_n`` and ``ch_rst_n`` are asynchronous, active low, and each resets the whole
block, so that the two domains are never out of step. Both clocks must run during reset,
and a reset pulse must last at least eight ``ch_clk`` cycles. These rules hold with both
clocks at their functional periods.

On assertion of either reset input:

1. Each domain closes its ports at a clock edge, from flip-flops: ``host_tready`` is 0 from
   the third rising edge of ``core_clk`` after the reset input falls, and ``ch0_tvalid``
   and ``ch1_tvalid`` are 0 from the third rising edge of ``ch_clk`` (one edge later
   where the input falls within a flip-flop's setup time before an edge). A transfer
   completed at or before that edge is an ordinary transfer.
2. Each domain's logic enters reset only once both domains have closed their ports, so no
   port accepts or offers a transfer while the logic behind it is in reset.
3. All pages in the block are lost, and ``host_restart`` is 1.

When both reset inputs are high again, each domain leaves reset in its own clock, within
eight cycles of that clock. In the first core cycle after the core domain leaves reset,
``host_tready`` can be 1, and a beat taken then is handled like any other (a data beat is
discarded, since ``host_restart`` is 1). The channels stay idle until a new codeword is
encoded. ``chN_tuser`` lets a sequencer that was not reset drop a partly received codeword:
a word with ``chN_tuser`` = 1 always starts a new codeword.

In scan test (``test_mode`` = 1) the reset inputs reach the flip-flops without
synchronization, so that a tester controls them directly.

Shared resources
----------------

Several requests can meet on one resource inside the block. None of them changes what is
seen at the ports, only when.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Two row lanes on one bank in one cycle
     - Never happens. A row is started only in a cycle where its bank phase differs from
       that of every lane still streaming.
   * - A row lane and the output reader on one bank
     - The lane reads; the output reader waits for a bank that no lane uses.
   * - Both channels' readers on one bank
     - Channel 0's reader takes the bank in even cycles and channel 1's in odd cycles.
   * - Redundancy write and output read on one redundancy SRAM
     - The write goes first; the read waits one cycle.
   * - Host write and any read on a page buffer
     - Never happens. A page buffer is filled only while it is free.
   * - Two finished rows in one cycle
     - They leave the lanes one a cycle in row order.
   * - A configuration beat during a page, or while pages are encoded or sent
     - Sets the pending configuration only; pages already started keep their own.
   * - One channel stalled while the other runs
     - The other runs on, up to one page ahead.
   * - A reset of either domain alone, in mid-traffic
     - The whole block resets as described above.
