r01: trial synthesis and the lane count
=======================================

Both levels were synthesized at full size with ``make synth-row_lane synth-pronghorn_ecc``
(ORFS Yosys with read_slang, hierarchical, ABC speed script at 943 ps against the slow
corner, no adder map, LVT, RVT and SLVT allowed). The flow files are those of commit
471ca33; the RTL is that of commit 4a1159b (four lanes) and cad63e3 (three lanes). The
counts are ``build/LEVEL/cell_counts.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Flip-flops
   * - row_lane
     - 7,062
     - 1,010
     - 737
   * - pronghorn_ecc, four lanes (lanes as macros)
     - 35,710
     - 4,550 and 12,640 of SRAM
     - 6,940
   * - pronghorn_ecc, three lanes
     - 34,389
     - 4,470 and 12,640 of SRAM
     - 6,800

The largest top-level units are the two output readers (4,600 cells each, most of it the
eight-word reorder slots), the row dispatcher (3,700, the 8:1 bank multiplexers), the
packer (3,000) and the seven RS encoders (about 1,000 each).

Lane count
----------

The whole design comes to about 55,600 cells at three lanes, 63,950 at four, 71,000 at
five and 78,000 at six. Three lanes are nearest the planned 50,000 instances, so
``ROW_LANES`` is 3. The planned size is corrected to about 56,000 cells in the
specification: the top is larger than its first estimate of 15,000, mostly in the output
side's FIFOs and reorder slots, and no function was cut.

At three lanes the bench measures 137 core cycles a codeword in the workload (411
lane-cycles against the limit of 768), and the slowest case, one-codeword pages of
profile 3, takes 166 cycles against 256.

What this run did not judge: timing (see r02) and the Vt mix. The lane maps 45% of its
cells to SLVT, which r02 follows up.
