Integration notes
=================

Pronghorn-ECC goes to chip integration as one hard macro, ``pronghorn_ecc``, of
282.96 x 176.85 um on ASAP7. It contains 18 fakeram_256x64 SRAMs and three copies of the
hardened ``row_lane``, and it has one supply and two asynchronous clocks. ``make handoff``
collects its GDS, LEF, Liberty (slow, typical and fast), netlist, SPEF and SDC in
``build/handoff/``. These notes give what a chip integrator cannot read from those views.

Every figure below is from run r19, ``make signoff`` of commit ba7fd8b (the flow inputs of
1e199b6), or from run r18 of 1e199b6, whose sign-off figures r19 repeated at both levels,
where r18 is named.
Figures that rest on the SRAM's typical-only view (its timing, power and IR drop)
are marked as estimates.

Views
-----

- ``make handoff`` writes every view from the results that ``make signoff`` leaves and
  checks each one after writing it (see the hand-off views in the flow chapter). It was
  run on the r19 build: the GDS, LEF and SPEF read back, and the Liberty at SS, TT and FF
  timed the top's boundary against the flat figures. The pin and supply positions below
  are read from r18's ``6_final.def``.
- The GDS contains the layout of the three lanes. The fakeram_256x64 cells in it are
  empty, because the kit has only an abstract of the SRAM, so the chip must place the SRAM
  layout of its own library under those 18 instances.
- The top's netlist and SPEF stop at each ``row_lane`` instance. ``make handoff`` also
  delivers the lane's netlist and SPEF at each corner (``row_lane.v``,
  ``row_lane_SS.spef`` and so on). Flat simulation or flat timing reads them once for each
  instance, as ``scripts/flat_timing.tcl`` does with ``read_spef -path``.
- The delivered SDC of each mode (``pronghorn_ecc_func.sdc``, ``pronghorn_ecc_shift.sdc``)
  is written out by ``write_sdc`` with every port budget's reference pin resolved, so it
  reads in any SDC timer. The committed SDC instead must be read with ``SDC_MODE`` set to
  ``func`` or ``shift``, and it sources the sign-off tool's SDC procedures for
  ``at_mean_arrival``.
- The Liberty views hold nominal delays, with no derate and no clock uncertainty, and need
  propagated clocks. They have no ``scan_en`` arcs, so shift timing needs the netlist,
  SPEF and shift SDC.

Outline and keep-outs
---------------------

The die is 282.96 x 176.85 um (50,041.5 um2, ratio 1.6000), within the specification's
outline goal of at most 50,042 um2. The core is inset by 8.64 um on the west and east
edges and by 5.40 um on the north and south edges. Only pins and their first wire
segments lie in that margin.

- The LEF obstructs M1 to M9 over the outline, because the block routes signals on M2 to
  M7 and carries its power mesh on M8 and M9. No chip wire can cross the block.
- The obstruction ends at y = 176.003 um, 0.85 um short of the north edge, which is how
  ``write_abstract_lef`` bounds the occupied area. The chip should treat the whole
  outline as blocked.
- The block needs no halo of its own, since its rows start inside the margins above. We
  have not run DRC on a chip placement that abuts the outline.

Pins
----

Signal pins are 0.084 x 0.024 um shapes on the die edge, on M4 for the west and east
edges and on M5 for the south edge. The north edge has no pins. The smallest pitch is
0.096 um. Positions are pin centres in the block's frame.

.. list-table::
   :header-rows: 1
   :widths: 46 10 8 8 28

   * - Ports
     - Edge
     - Layer
     - Count
     - Position in r18 (um)
   * - ``host_tdata[127:0]``
     - west
     - M4
     - 128
     - y 9.80 to 163.02
   * - ``host_tuser``, ``host_tlast``, ``host_tvalid``, ``host_tready``,
       ``host_restart``, ``host_error``, ``host_encoding``
     - west
     - M4
     - 7
     - y 63.56 to 69.13
   * - ``core_rst_n``
     - west
     - M4
     - 1
     - y 91.21
   * - ``core_clk``
     - west
     - M4
     - 1
     - y 171.08
   * - ``ch0_*``
     - east
     - M4
     - 68
     - y 98.51 to 109.64
   * - ``ch1_*``
     - east
     - M4
     - 68
     - y 52.62 to 67.50
   * - ``ch_clk``
     - east
     - M4
     - 1
     - y 59.24
   * - ``ch_rst_n``
     - east
     - M4
     - 1
     - y 91.02
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5
     - 18
     - x 9.61 to 261.42

``flow/scripts/io_pronghorn_ecc.tcl`` fixes only the edge of each group. The pin placer
chooses the order within an edge, so the bits of a bus are not in index order and every
position can move in the next run. The chip floorplan should take the positions from the
LEF of the delivered run.

Supply and IR drop
------------------

The block has one supply, VDD and VSS at 0.70 V typical, with no power switch or second
domain. The SRAMs and the lanes are fed from the block's own grid. The supply pins are
vertical M9 straps, 1.6 um wide at a 21.6 um pitch, each running from y = 5.391 to
171.459 um. The chip grid must connect to them, and there is no other supply connection.

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 40

   * - Net
     - Straps
     - Strap centres, x (um)
     - Note
   * - VDD
     - 12
     - 16.04 to 253.64
     - each 2.0 um east of a VSS strap
   * - VSS
     - 13
     - 14.04 to 273.24
     -

The specification's static IR drop limit of 3% is shared between the levels of the
block, since their drops add, and sign-off measures each level with ideal supplies at its
own pins. None of the 3% is set aside for the chip grid. The drop of the chip grid up to
the M9 pins adds to the block's and must come out of the chip's own budget. In r19 the
block used 1.490%, so 1.510% (10.6 mV) of the 3% was unused at the worst cell. That
headroom is an estimate, because the SRAM power rests on its typical view and the
specification's 3 mW an SRAM. The worst drop lies on VDD near page 0 bank 1 in the north
SRAM row, at (58.6, 153.6) um.

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - Part
     - Share of the 3%
     - r19, static, TT (estimate)
   * - Inside each row lane
     - 0.75% (5.25 mV)
     - 0.156% (1.09 mV)
   * - Top level of the block
     - 2.25% (15.75 mV)
     - 1.335% (9.34 mV, VDD), VSS 1.271% (8.90 mV)
   * - Block in all
     - 3% (21.0 mV)
     - 1.490% (10.43 mV), ``scripts/ir_share.py``
   * - Chip grid up to the M9 pins
     - none
     - 1.510% (10.6 mV) left unused

Power
-----

Sign-off takes the power at the typical corner in func mode over the testbench's sustained
workload (8,659 ns at both functional clock periods, 1,124 nJ). The activity comes from a
zero-delay simulation, so glitch power is left out. The SRAM power is taken from its
typical Liberty and from the specification's 3 mW an SRAM at full rate, so every figure
here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - r19 (mW)
   * - Whole block
     - 129.9
   * - Standard cells at the top (clock 7.1, registers 5.2, logic 5.1)
     - 17.4
   * - Macros, the 18 SRAMs and the three lanes
     - 112.5
   * - The three lanes within that, from the lane's own sign-off
     - 4.2 (1.41 each)
   * - Leakage within the figures above
     - 2.5

At 0.70 V the whole block draws about 186 mA on average.

Port timing
-----------

The port functions are in the interface chapter. The SDC gives each interface a budget
outside the block, counted from the mean clock arrival at the block's own registers, and
the chip's timing must leave the rest of the cycle to the block. Minimum delays are 0, so
the chip must not change an input before the mean register arrival. Every input is timed
as driven by a BUFx4_ASAP7_75t_R. The last column is the block's own slack in r18 against
these budgets, setup at SS and hold at FF, in func mode.

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 20 10 28

   * - Ports
     - Dir
     - Clock
     - Budget outside
     - Load
     - r18 slack, setup / hold (ps)
   * - ``host_tdata``, ``host_tuser``, ``host_tlast``, ``host_tvalid``
     - in
     - ``core_clk``
     - 425 ps
     -
     - +94.3 / +17.9
   * - ``host_tready``, ``host_restart``, ``host_error``, ``host_encoding``
     - out
     - ``core_clk``
     - 425 ps
     - 4 fF
     - +159.7 / +132.8
   * - ``ch0_tready``, ``ch1_tready``
     - in
     - ``ch_clk``
     - 1,110 ps
     -
     - +683.4 / +18.3
   * - ``chN_tdata``, ``chN_tuser``, ``chN_tlast``, ``chN_tvalid``
     - out
     - ``ch_clk``
     - 1,110 ps
     - 10 fF
     - +876.5 / +46.7
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - both
     - ``core_clk``
     - 40% of the period
     - 4 fF
     -
   * - ``scan_in[7]``, ``scan_out[7]``
     - both
     - ``ch_clk``
     - 40% of the period
     - 4 fF
     -
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - held by case analysis
     -
     -
   * - ``core_rst_n``, ``ch_rst_n``
     - in
     - none
     - 943 ps to the synchronizers, no hold
     -
     - +719.9 (setup)

In shift mode both clocks run at 10 ns and every port gets 40% (4 ns). Because the
budgets count from the block's mean register arrival (clock table below), any skew
between the chip's own port registers and that point comes out of the budget.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 16 44

   * - Clock
     - Period, func
     - Period, shift
     - Uncertainty, setup / hold
     - Registers
   * - ``core_clk``
     - 943 ps
     - 10 ns
     - 28 / 8 ps
     - host side, page buffer, lanes, FIFO write side, scan chains 0 to 6
   * - ``ch_clk``
     - 2,222 ps
     - 10 ns
     - 67 / 8 ps
     - FIFO read side, channel ports, scan chain 7

The uncertainty is all that the block allows for jitter of the clock arriving at its pin.
Both clocks are timed with a 50% duty cycle, and the smallest pulse-width slack is
+378 ps at SS. Inputs and outputs use the rising edge only. The clock pins are timed as
driven by a BUFx4_ASAP7_75t_R, and the worst clock-pin slew inside is 52.0 ps at TT.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Mean arrival at the registers, SS / TT / FF (ps)
     - Port registers from that mean, SS (ps)
     - Sign-off limit (ps)
   * - ``core_clk``
     - 414.2 / 321.8 / 270.9
     - within 38.7
     - 47.2
   * - ``ch_clk``
     - 176.9 / 129.9 / 104.3
     - within 8.1
     - 111.1

The two clocks are asynchronous and have no fixed phase or frequency relation. The only
paths between them are the crossings below, each bounded with ``set_max_delay 0.943
-ignore_clock_latency`` and ``set_false_path -hold``. The SDC has no clock groups. A chip
constraint that declares the two clocks asynchronous with ``set_clock_groups`` or a false
path between them would remove these bounds in flat timing, and must not be added.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Crossing
     - Direction
     - Endpoints in r18
   * - ``core_rst_n``, ``ch_rst_n`` into their synchronizers
     - pin to both domains
     - 4
   * - FIFO Gray pointers
     - both ways
     - 16
   * - Reset handshake flags (closed, held)
     - both ways
     - 4
   * - FIFO words, read after their pointer has crossed
     - ``core_clk`` to ``ch_clk``
     - 2,112

Resets
------

``core_rst_n`` and ``ch_rst_n`` are asynchronous and active low, and each one resets the
whole block. Each domain samples both inputs through its own synchronizer, so a reset of
one input alone does at every port exactly what a reset of both does. The rules are:

- Both clocks must run while either input is low.
- A pulse must last at least eight ``ch_clk`` cycles (17.8 ns), the first one after
  power-up too, because the sequence flops have no reset and the first reset sets them.
- Assertion and release may come at any time against either clock.
- These rules hold with both clocks at their functional periods.

Edges below are counted in each port's own clock from the first edge that samples the
low input, with both clocks at their functional periods. An input that falls within a
flop's setup time before an edge is seen one edge later.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Port
     - After either input falls
     - After both inputs are high again
   * - ``host_tready``
     - 0 from ``core_clk`` edge 3
     - can be 1 in the first cycle after the core logic leaves reset, within eight
       ``core_clk`` cycles
   * - ``host_restart``
     - 1 from the edge where the core logic takes its reset (edge 8 to 12)
     - 1 through cycle *n* + 1, where *n* is the cycle in which the first valid
       configuration beat is accepted
   * - ``host_error``, ``host_encoding``
     - 0 from edge 8 to 12
     - as in normal operation
   * - ``ch0_tvalid``, ``ch1_tvalid``
     - 0 from ``ch_clk`` edge 3, also while a word waits for ``chN_tready``
     - 0 until a new codeword is encoded
   * - ``chN_tuser``, ``chN_tlast``
     - 0 from the edge where the channel logic takes its reset (edge 5 to 6)
     - 0 until a new codeword is sent
   * - ``chN_tdata``
     - not reset, and can change while ``chN_tvalid`` is 0
     -

Each port flop goes to 0 at edge 3 of its clock. A transfer completed at or before that
edge is an ordinary transfer. Every page
held in the block is then lost. The write path must resend its pages from a configuration
beat once it sees ``host_restart``. A channel sequencer must accept that ``chN_tvalid``
falls without a transfer during a reset, which the AXI4-Stream rule does not allow
otherwise, and must drop a partly received codeword. The next word with ``chN_tuser`` = 1
starts a new codeword.

The testbench's ``reset_core``, ``reset_channel`` and ``reset_phases`` runs passed on the
RTL and, in zero-delay gate simulation, on the synthesized and final netlists. In r19 the
four-state check found no unknown control output after reset on the final netlists.

Scan
----

There are eight chains of SDFH flops, ``scan_in[i]`` to ``scan_out[i]``. No chain mixes
clocks, so there are no lockup latches, and both clocks may shift together. SDFH has only
an inverted output, so a chain with an odd number of flops is inverted end to end. The
48 synchronizer flops are on no chain.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Chain
     - Clock
     - Flops
     - Polarity
     - Elements
   * - 0
     - ``core_clk``
     - 1,187
     - inverted
     - top flops
   * - 1
     - ``core_clk``
     - 1,474
     - true
     - two lanes, 737 each
   * - 2
     - ``core_clk``
     - 1,057
     - inverted
     - top flops
   * - 3
     - ``core_clk``
     - 1,274
     - true
     - 537 top flops and one lane
   * - 4
     - ``core_clk``
     - 1,204
     - true
     - top flops
   * - 5
     - ``core_clk``
     - 1,240
     - true
     - top flops
   * - 6
     - ``core_clk``
     - 1,239
     - inverted
     - top flops
   * - 7
     - ``ch_clk``
     - 286
     - true
     - channel-side flops

The lengths are those of r18's ``scan_chains.txt``, 8,961 flops in all. The stitch
recomputes them from placement in every run.

Shift needs ``scan_en`` = 1, ``test_mode`` = 1, ``core_rst_n`` = 1 and ``ch_rst_n`` = 1,
with both clocks at 10 ns or slower. The longest chain then loads in 14.74 us. With
``test_mode`` = 1 the reset inputs reach the flops without synchronization and every
clock gate is open. The port flops are on the chains and their enables are forced open,
so the host and channel outputs toggle during shift, and the chip must ignore them in
test. In r19 the scan flush (``scripts/scan_flush.py``) shifted all eight chains of the
final netlists. No capture mode is constrained, and no test patterns or fault coverage
exist.

Row lanes
---------

The three lanes are one hardened ``row_lane`` of 62.154 x 30.24 um, placed inside the
block. They need nothing from the chip beyond the views above.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Instance
     - Origin (um)
     - Orientation
     - Scan chain
   * - ``lanes[0].u_lane``
     - 56.064, 92.475
     - R0
     - 1, second
   * - ``lanes[1].u_lane``
     - 56.064, 54.135
     - MX
     - 1, first
   * - ``lanes[2].u_lane``
     - 133.326, 92.475
     - MY
     - 3

The lane gave SIGNOFF PASS on its own (setup +8.9 ps at SS, hold +11.0 ps at FF,
1.41 mW, IR drop 0.156%). The top is signed off with the lane's abstract Liberty views in
place of its netlist. In r19, flat timing with the lanes' own netlists and SPEF met hold
at FF by 10.7 ps.

What is not signed off
----------------------

Both levels give SIGNOFF PASS in r19: every limit that sign-off measures is met (worst
setup +2.3 ps at SS, worst hold +10.7 ps at FF, no pin over its slew or capacitance limit,
routing, DRC and LVS clean, port registers of both clocks within sign-off's port skew).
Flat timing through the lanes' own netlists and SPEF passes at every corner (SS setup
+2.3 ps, TT +17.9 ps, FF hold +10.7 ps in func and +11.3 ps in shift), the scan flush
shifted all eight chains of the final netlists, and the four-state check found no unknown
control output after reset.

Two of the project's own checks fail, and the block is therefore not signed off in full:

- One SRAM clock pin, ``u_page_control/pages[1].banks[0]``, is clocked 102.6 ps before the
  register mean, against the planned 60 to 90 ps; the other 17 lie from 67.4 ps. Timing
  through that SRAM is met at every corner with it. core_clk skew at the registers is
  61.8 ps against about 40 ps planned.
- The lane's global-route capacitance on M5 is 14.14% below its OpenRCX extraction (61
  nets), against 10% per layer. This is a correlation figure of the flow, not of the
  delivered views, which carry the extraction.

Some checks were partial or could not be made:

- Timing of paths through the SRAMs rests on the typical-only view with a 10% derate, so
  it is an estimate. So are power and IR drop.
- One set of RC rules serves the slow and the fast corner, so the wire capacitance is
  87.88 pF at both.
- Antenna rules were not checked, because the kit has none.
- DRC of the top ran on 105 of the die's 522 windows, with the SRAMs as their LEF pins.
  The 57,751 markers at the top (18 rules) and 6,795 in the lane (11 rules) lie in rules
  that stock ASAP7 blocks also break, and were not judged.
- ASAP7 has no LVS deck. The metal and vias were traced to the cell pins without device
  extraction, and the lanes only to their pins.
- Equivalence was proved only with ``scan_en`` = 0 and ``test_mode`` = 0, and the scan
  outputs were not compared. Against the RTL, 36 of 22,240 compare points at the top and
  139 of 2,366 in the lane rest on 64 random runs of 20,000 cycles instead of a proof.
- The crossing check covers structure only, and shift mode was not searched. Gray coding,
  pulse widths and data stability are left to the testbench.
- Neither Liberty nor the SDC limits fanout, and nets with a non-default rule were held to
  the LEF's spacing.
- Gate-level simulation ran without delays, and scan capture was not timed.
