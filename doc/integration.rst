Integration notes
=================

The block is delivered as a hard macro with its GDS, LEF, Liberty (slow, typical and
fast), netlist, SPEF and SDC, built by ``make`` from this repository. These notes give
what chip integration needs beyond the port list of the interface chapter.

Placement and pins
------------------

- The outline is a rectangle 1.6 times as wide as high. The host stream, ``core_clk`` and
  ``core_rst_n`` are on the west edge, so the block sits with its west edge towards the
  write path. The channel streams, ``ch_clk`` and ``ch_rst_n`` are on the east edge, and
  the scan ports on the south edge.
- Signal pins are on M4 and M5. Signals inside the block route on M2 to M7, so chip
  routing may cross it only on M8 and above, and M8 and M9 carry the block's power mesh.
- The supply pins (VDD, VSS) are on M9. The static IR drop limit is shared: 2.25% of the
  supply inside the top level of the block and 0.75% inside each row lane. The chip grid
  must feed the M9 pins so that the drop outside the block stays within the chip's own
  budget.

Clocks and resets
-----------------

- ``core_clk`` (943 ps) and ``ch_clk`` (2,222 ps) are asynchronous. The block's own
  crossings are the two channel FIFOs and the reset handshake; the chip needs no
  constraint between the two clocks beyond the block's SDC.
- Both clocks must run while either reset input is low, and a reset pulse must last at
  least eight ``ch_clk`` cycles, also at power-up.
- A reset of either input resets the whole block. The write path must watch
  ``host_restart`` and resend its pages from a configuration beat when it rises. A channel
  sequencer that is not reset drops a partly received codeword at the next word with
  ``chN_tuser`` = 1.

Port timing
-----------

The block's SDC assumes these budgets, counted from the mean clock arrival at the port
registers. The chip's timing must leave them to the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Load
   * - ``host_*``
     - ``core_clk``
     - 425 ps
     - 4 fF
   * - ``ch0_*``, ``ch1_*``
     - ``ch_clk``
     - 1.11 ns
     - 10 fF
   * - ``scan_*``, ``test_mode``
     - either
     - 40% of the period (4 ns in shift)
     - 4 fF

Every input is timed as driven by a BUFx4_ASAP7_75t_R.

Scan
----

There are eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold
``core_clk`` flops and pass through the row lanes' own chains; chain 7 holds ``ch_clk``
flops. No chain mixes clocks, so no lockup latch is needed. In shift, ``scan_en`` and
``test_mode`` are 1 and both clocks run at up to 100 MHz. The flops are ASAP7 SDFH cells,
which have only an inverted output, so a chain inverts where it has an odd number of
stages. The synchronizer flops are not on any chain.
