Clocks, resets and modes
========================

The block has two clocks with no fixed phase relation. Everything from the host stream to
the write side of the channel FIFOs runs on ``core_clk``. The read side of the two channel
FIFOs and the channel port registers run on ``ch_clk``. The only signals that cross
between them are the FIFO pointers and words, and the reset sequence flags.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Clock
     - Period
     - Uncertainty (setup / hold)
     - Domain
   * - ``core_clk``
     - 943 ps
     - 28 / 8 ps
     - Ingest, page control, lanes, RS encoders, packer, output readers, FIFO write side
   * - ``ch_clk``
     - 2.222 ns
     - 67 / 8 ps
     - FIFO read side, skid buffers and channel output registers (``ch0_*``, ``ch1_*``)

Clock gates are ICGx1 cells behind the ``clock_gate`` wrapper. Each one opens while its
enable is 1, while its domain's logic reset is asserted (so that gated registers see the
synchronous reset) and while its test enable is 1. On the output side the gates sit on
the FIFO storage and write pointer, the readers' reorder slots, the packer's row queue and
the channel output and skid registers.

Clock routing
~~~~~~~~~~~~~

At the top both clock trees are meant to run on M4 to M7 (``CLOCK_ROUTING_LAYERS``), and
the tree is built and balanced with the fitted RC of M4 for horizontal and M5 for vertical
wire. The global router applies ``set_routing_layers -clock`` only to clock nets that drive
no register, so every leaf net, which carries most of the clock wire, is routed as a signal
net. Release 1.0's final database (r19, and r20 built again) holds 20,312 um of clock wire
on 1,186 nets, 75.0% of it on M2 to M4 (26.4% on M2, 28.9% on M3), the same share as r09
and r11 before the range was set, and at global route 633 of its 686 leaf nets ran on M2
and M3. The balance at global route reads the leaves on the layers that they really use,
since it times the global-route estimate, while the tree step's estimate does not.

A hook that routed every leaf net again on the clock layers, in a scratch session that left
the other nets out, and merged the routes back (runs r22 and r23) brought the routed share
on M2 to M4 down to 58.4% on 20,676 um. But r23's top ended at -51.7 ps setup, and its
detailed route strayed further from the guides than r20's: scaling each net to its routed
length and layers moved the global-route estimate by +35.4 ps on average against +3.1 ps in
r20. The merged leaf routes had not seen the other nets' demand on M4 to M7, which is the
likely cause. The hook was withdrawn, and the leaves run as in r20 until a version that
routes them with that demand is tried.

Run r25, without the hook and with the layer RC's cuts at 2.41 times the kit's figures,
holds 21,236 um of clock wire on 1,571 nets, 74.9% of it on M2 to M4 (26.1% on M2, 28.1% on
M3). Its balance at global route added 715 delay buffers against r20's 331, and the
registers spread to 114.4 ps of core_clk skew. The estimate reads the leaf nets' via stacks
slower than the routed tree does, which is the likely cause, but it was not traced. Run r28
holds 21,143 um on 2,157 nets, 76.0% on M2 to M4. Its balance at global route raised the
core_clk target to 575.6 ps against a mean of 466.1 ps and added 1,021 delay buffers, and
the registers spread to 57.3 ps.

We chose a layer range
over a non-default rule for these reasons:

- The first routed tops had been balanced against M5 wire, but the router put 74% of the
  clock wire on M2 to M4 (run r09), and M2 and M3 have 27 to 30 ohm/um against 17 to 19 on
  M4 and M5. The registers spread to 120 ps of skew once extracted (run r11).
- M4 and M5 have nearly the same fitted resistance (17.0 and 18.8 ohm/um) and
  capacitance, so one estimate serves both directions, and M4 carries no supply stripes.
  M6 and M7 have about 12 ohm/um, so a long wire that the router lifts there is faster
  than its estimate, not slower.
- A range of M4 and M5 alone overflowed global route by 958 in the central channel of the
  lane cluster, where the lanes block M1 to M5. From M4 to M7 the clock can cross the
  lanes on M6 and M7, and global route ended without overflow.
- The SRAM clock pins are on M4 and the lane clock pins on M5, inside the range.
- A wider rule would take tracks on M4 and M5 from the channels, while the tree's root
  nets already get the tree builder's double spacing.

With the range, global route estimated setup at +40.8 ps and found 896 hold endpoints
before repair (worst -119.5 ps), against +57.6 ps and 652 endpoints in r11. On the routed
top of r13 the clock report, read again from the netlist (see the clock tree check in
doc/checks.rst), finds 112.6 ps of skew at the core_clk registers, 6 of the 18 SRAM clock
pins inside their window (-17.4 to 112.7 ps early), and the lanes' pins 178 to 207 ps
before the register mean. Its first reading from the database had left 1,029 drivers
without parasitics and printed 102.9 ps; r11's 120.2 ps came from the same kind of reading
and was not repeated. Setup after extraction rose from +7.7 to +61.3 ps. Note
that r13 built its tree on the stock M4 and M5 figures, because the fitted file did not
reach ORFS in that run.

Run r15 built the tree on the fitted figures and gave 174.8 ps of skew: one branch buffer
stood 90 um from its 17 leaves, in the channel between two lanes, and global route took
its net round the SRAM row, so its registers lay up to 145 ps after the mean and its leaf
pins broke the slew limit. Since then every clock wire longer than 60 um is buffered after
the tree, and the groups, SRAM pins and lane pins are set again at global route from the
routed estimate (see the clock tree in the flow chapter). On r16's placement that gave
67.7 ps of skew, all 18 SRAM pins 68.1 to 88.4 ps early and every register within 42.3 ps
of the mean at global route (``runs/r15_clock_trials.rst``). Run r17 built the same tree
from a clean checkout, and its clock report on sign-off's extraction gave 63.7 ps of skew,
the port registers within 39.2 ps of the mean, 17 of the 18 SRAM pins 67.1 to 89.1 ps
early and one 102.5 ps early, and the lane pins 155.8 to 208.0 ps early.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - func
     - 0
     - 0
     - Both clocks at their functional periods. Resets pass through the synchronizers and
       the sequence below.
   * - shift
     - 1
     - 1
     - Both clocks at 10 ns. ``core_reset_n`` and ``ch_reset_n`` follow ``core_rst_n`` and
       ``ch_rst_n`` directly, both port enables are 1, and every clock gate is open.

The synchronizer registers (``first_stage`` and ``second_stage`` in ``sync_cell``) are kept
out of the scan chains by name. They still clock in shift mode but feed no chain.

Resets
------

``core_rst_n`` and ``ch_rst_n`` are asynchronous and each one resets the whole block. Each
raw input reaches only two-flop synchronizers, one in each domain, so both domains see
both inputs. All flip-flops behind them use synchronous reset from ``core_reset_n`` or
``ch_reset_n``, which come from flip-flops in ``reset_control``.

Each domain runs the same three-step sequence:

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Step
     - Flops
     - Meaning
   * - running
     - closed = 0, hold = 0
     - Port enable is 1 while both synchronized inputs are high.
   * - closing
     - closed = 1, hold = 0
     - The domain's port flops are 0. Waits for the other domain's closed flag.
   * - held
     - closed = 1, hold = 1
     - Logic reset asserted. Waits for both inputs high and for the other domain to
       have been held.

Assertion
~~~~~~~~~

Edges are counted from the first edge of each clock that samples the low input.

1. Edges 1 and 2 pass the input through the domain's synchronizer. After edge 2 the port
   enable (``core_port_open`` or ``ch_port_open``) is 0.
2. At edge 3 the port flops load 0: ``host_tready`` in the core domain, ``ch0_tvalid`` and
   ``ch1_tvalid`` in the channel domain. Each of these ANDs the port enable into its own
   next-state logic, so a transfer at edges 1 to 3 is an ordinary transfer. The closed
   flag is set at the same edge.
3. The closed flag crosses to the other domain through a synchronizer.
4. Once a domain has both closed flags, it sets hold, and its reset output goes low. Its
   logic takes the reset at the following edge, where the held flag is also set.

With both clocks at their functional periods, the core logic takes its reset at core edge
8 to 12 and the channel logic at channel edge 5 to 6. Both ports are closed by then, and
neither domain's logic is in reset while its own port is open.

Release
~~~~~~~

1. Edges 1 and 2 after both inputs are high pass them through the synchronizer.
2. At edge 3 a domain that has seen the other domain's held flag during this reset clears
   closed and hold. Its reset output and its port enable go high together.
3. From edge 4 the logic runs, and its port flops can be 1 in the first cycle after the
   logic leaves reset.

A domain that has not yet seen the other domain held waits for it. This happens only
after a short pulse, and it keeps a domain from running while the other still holds
stale FIFO pointers. The interface asks for pulses of eight ``ch_clk`` cycles. After the
first reset the sequence also works with pulses down to four ``ch_clk`` cycles, which the
bench uses as margin, and then the core logic runs again by core edge 7 and the channel
logic by channel edge 4 after the rise, within the eight cycles that the interface gives.

Each domain keeps the fact that the other was held in a flag of its own
(``core_remote_seen``, ``ch_remote_seen``) until it leaves the held step. The other domain
may leave first and drop its held flag before this domain sees its inputs high.

The sequence flops have no reset. With a reset input low, every state leads to the held
step, so the first reset after power-up sets them. That first reset must last at least
eight ``ch_clk`` cycles, so that both domains reach the held step before either can leave
it. A pulse shorter than four ``ch_clk`` cycles may be seen by one domain only, which then
waits in the closing step until the next reset.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - Direction
     - Why it is safe
   * - ``core_rst_n``, ``ch_rst_n``
     - pin to both
     - Each bit enters its own synchronizer first stage (``u_core_inputs``,
       ``u_ch_inputs``). A pulse of four ``ch_clk`` cycles or more is seen by both.
   * - closed and held flags
     - core to ch, ch to core
     - Single-bit levels from flip-flops into synchronizers (``u_core_remote``,
       ``u_ch_remote``). Each is held until the other domain has acted on it.
   * - FIFO write pointer
     - core to ch
     - Gray-coded and registered before its synchronizer (``u_write_gray_sync``), so
       one bit changes a write.
   * - FIFO read pointer
     - ch to core
     - Gray-coded and registered before ``u_read_gray_sync``.
   * - FIFO words
     - core to ch
     - Written at the core edge that advances the write pointer, and used by the read
       side no earlier than two ``ch_clk`` edges later, through a multiplexer selected by
       the read pointer.

Constraints
~~~~~~~~~~~

Every crossing above gets ``set_max_delay`` of 0.943 ns and ``set_false_path -hold``. The
pointer bound keeps a pointer's skew below one period of the faster clock. The FIFO words
must settle within about 4.4 ns (two ``ch_clk`` periods), so the same bound is loose for
them. No other path between the two clocks exists.

FIFO reset safety
~~~~~~~~~~~~~~~~~

The held flag is set at the edge where the logic takes its reset, which is also the edge
where the FIFO pointers of that domain return to 0. The other domain samples the flag and
the pointer through synchronizers of the same length, and it leaves reset at least one
edge after seeing the flag. So each side reads a zero pointer from the other before it
runs. The write side's clock gates open during reset, so a gate that was closed by a
stalled channel cannot keep a stale write pointer.
