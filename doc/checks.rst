Project checks
==============

Sign-off judges most of the block. Six short scripts of our own cover what it does not
measure: a four-state reset simulation, a scan shift through every chain, the Vt mix,
the early clock of the SRAMs, flat timing across the hierarchy, and the sum of the two
levels' IR drop. None of them repeats a sign-off check.

Every script prints one result line and exits with 1 on a miss:

    CHECK <name> PASS|FAIL <figure> <limit>

A script also fails, with ``error`` in place of the figure, when a file, a tool, a report
figure or a simulation result is missing or cannot be read, or when a tool run times out
(30 minutes for each run in the Python scripts). The Tcl scripts have no clock of their
own, so they are run under ``timeout``, which ends a hung session with a non-zero exit.
Scratch files go under ``build/checks/``, and OpenROAD and OpenSTA run with four threads.

.. list-table::
   :header-rows: 1
   :widths: 18 42 16 24

   * - Script
     - Measures
     - Limit
     - Source of the limit
   * - ``xprop_reset.py``
     - Control outputs that are X or Z once reset has acted
     - 0
     - Verification chapter
   * - ``scan_flush.py``
     - Chains that do not shift a pattern from ``scan_in[i]`` to ``scan_out[i]``
     - 0
     - Verification chapter
   * - ``vt_mix.py``
     - SLVT share of the standard cells, in percent
     - 32
     - The specification's Vt mix target
   * - ``clock_report.tcl``
     - How early each SRAM clock pin is against the core registers, in ps
     - 60 to 90
     - Specification, "Timing budget at 943 ps"
   * - ``flat_timing.tcl``
     - Worst setup or hold slack of the flat design at one corner, in ps
     - 0
     - Sign-off slack rule, applied flat
   * - ``ir_share.py``
     - Static IR drop of row_lane plus that of the top, in percent
     - 3
     - Specification, "Static IR drop"

Reset X propagation
-------------------

``scripts/xprop_reset.py`` simulates pronghorn_ecc in Icarus Verilog with four-state
values. Both clocks run at their functional periods and every input is 0, with
``test_mode`` and ``scan_en`` low. Both resets are held low for 16 ``ch_clk`` cycles and
then released together. From the eighth ``ch_clk`` cycle of the pulse to 64 cycles after
the release, each control output is sampled at every rising edge of its own clock. The
control outputs are ``host_tready``, ``host_restart``, ``host_error``, ``host_encoding``,
``ch0_tvalid``, ``ch0_tuser``, ``ch0_tlast`` and the same three of channel 1. The figure
is the number of these outputs that were X or Z at any sampled edge.

Icarus 13 cannot compile the array parameters of ``lane_tables_pkg``, ``rs_tables_pkg``
and ``output_reader``. So the RTL listed in ``designs/pronghorn_ecc.json`` is elaborated
by Yosys (``read_slang --keep-hierarchy --ignore-assertions``, ``proc``, ``bwmuxmap``)
into plain Verilog that keeps every register and the hierarchy. A mux whose select is
unknown then gives X wherever its inputs differ. This is stricter than an ``if`` in the
RTL, which takes its ``else`` branch. The script fails if the elaborated Verilog holds
initial values, because they would hide unknown states.

Models are run-time copies under the work folder:

- the SRAM from ``scripts/sim_fakeram.sh``, with its specify block removed, because
  Icarus cannot parse its edge-sensitive path,
- the kit's cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` (the clock
  gate ICGx1_ASAP7_75t_R among them), renamed for the LVT and SLVT cells, since the kit
  ships only RVT models,
- every flop with 50 ps on its output. In a zero-delay model, a flop behind more clock
  buffers than its neighbour samples the neighbour's new value.

To run it on the RTL, and on the final netlists of both levels::

    python3 scripts/xprop_reset.py
    python3 scripts/xprop_reset.py build/pronghorn_ecc/results/asap7/pronghorn_ecc/base/6_final.v \
        build/row_lane/results/asap7/row_lane/base/6_final.v

The RTL as it stands fails, and so does a gate netlist that we synthesized from it in
scratch with Yosys and the kit's RVT Liberty:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Input
     - Figure
     - Unknown outputs
   * - RTL
     - 8
     - all but ``host_error`` and ``host_encoding``
   * - Scratch gate netlist of the RTL
     - 4
     - ``ch0_tuser``, ``ch0_tlast``, ``ch1_tuser``, ``ch1_tlast``
   * - RTL with the two faults below mended in a scratch copy
     - 0
     - none
   * - Gate netlist of that copy
     - 0
     - none

There are two causes:

- The sequence flops of ``reset_control`` (``core_closed``, ``core_hold``, ``ch_closed``,
  ``ch_hold``) have no reset. From X, ``if (!core_closed)`` never picks a branch that
  assigns them, so ``core_reset_n`` and ``ch_reset_n`` stay X and every register behind
  them with it.
- ``tuser`` and ``tlast`` of ``channel_port`` come from ``out_word``, which has no reset, so
  they are X until the first word is sent.

Scan shift
----------

``scripts/scan_flush.py`` reads a scan-stitched gate netlist and those of the hardened
blocks it instantiates. It traces each chain from ``scan_in[i]`` through buffers and
inverters, the SI pin of every scan flop and the ``scan_in`` and ``scan_out`` ports of every
block, to ``scan_out[i]``. It counts the chain's length and inversions, since each SDFH
flop inverts (ASAP7 has QN only), and names the clock port of every flop on the chain
through clock buffers and gates. The trace stops with an error at a net that feeds no
scan input, feeds two, or has two drivers.

Icarus then simulates the netlist with the same kit models as above, ``test_mode`` and
``scan_en`` at 1 and every clock at the 10 ns shift period. The stream below is shifted
into every chain, and each chain's output is compared bit by bit with its input delayed
by the chain's length and inverted for an odd number of inversions. The period of 0011
alone would leave the alignment open by four bits, so the marker fixes it::

    0011 x 8, 01111101, 0011 x 8

The figure is the number of chains that failed. Every chain must end at the ``scan_out``
bit of its own index, and a chain of no flops fails.

The flow stitches the chains in its database. An argument that ends in ``.odb`` is
written out as Verilog by OpenROAD first, so either form can be given::

    python3 scripts/scan_flush.py build/row_lane/results/asap7/row_lane/base/3_place.odb
    python3 scripts/scan_flush.py build/pronghorn_ecc/results/asap7/pronghorn_ecc/base/3_place.odb \
        build/row_lane/results/asap7/row_lane/base/6_final.v

We built it on a netlist written by hand in scratch, with two chains: six flops on
``core_clk`` through a buffer, an inverter and a two-flop block, and four on ``ch_clk``
behind a clock gate. It passed as written, and failed in two broken copies:

- the SI of the third ``ch_clk`` flop moved to the first flop's output (the trace stops:
  the net feeds two scan inputs),
- SE of one ``core_clk`` flop tied to 0 and its D moved to another net (that chain fails
  in simulation, 38 of 72 bits wrong).

The row_lane database after placement (``3_place.odb``, 737 flops in one chain on
``core_clk``) passes in 4 s. Right after stitching (``3_1_place_gp_skip_io.odb`` and
``3_2_place_iop.odb``) it fails. The RTL's tie cell and its port buffer are left on a net
that is still named ``scan_out``, so the written netlist has two drivers on ``scan_out``
until placement rebuilds the port buffers. A scratch top with four copies of that lane in
two chains (1,474 and 1,476 flops) passed in 26 s. The routed top of run r09, with eight
chains of 286 to 1,585 flops that pass through the lanes' own chains, passed in about a
minute and a half.

Vt mix
------

``scripts/vt_mix.py`` counts the standard cells of a gate netlist by Vt flavour, from the
suffix of each kit cell (``_R``, ``_L``, ``_SL``). A block instance is counted through its
own netlist, once per copy, so the top is counted with all its lanes. Taps, fill and
decap (``TAPCELL``, ``FILLER``, ``DECAP``) carry no logic and are left out, and the SRAMs are
listed but not counted. A master that is neither a kit cell, a module of the given
netlists nor an SRAM stops the script. A database (``.odb``) is written out as Verilog
first. The figure is the SLVT share, and the R/L/SL split is printed above it::

    python3 scripts/vt_mix.py build/pronghorn_ecc/results/asap7/pronghorn_ecc/base/6_final.v \
        build/row_lane/results/asap7/row_lane/base/6_final.v

The row_lane netlists fail:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Netlist
     - Cells
     - R
     - L
     - SL
   * - row_lane synthesis (``1_2_yosys.v``)
     - 7,062
     - 39.1%
     - 15.6%
     - 45.2%
   * - row_lane placed (``3_place.odb``)
     - 7,032
     - 35.3%
     - 22.3%
     - 42.4%

The scratch gate netlist of the top, which has only RVT cells, passes at 0%. The routed
top of r09 with its three lanes passes at 15.0%.

Clock tree
----------

``scripts/clock_report.tcl`` runs on a routed netlist with its SPEF in OpenSTA
(``CLOCK_NETLIST``), or on a database after clock tree synthesis in OpenROAD
(``CLOCK_DB``), with the SDC. The arrival of a clock pin is taken midway between its early and
late arrival of the rising edge. For every clock it prints the insertion delay (count,
minimum, mean, maximum and skew) at all registers and at the registers on paths from or
to the ports that match ``CLOCK_PORTS`` (default ``host_* ch0_* ch1_*``), and how far those
port registers lie from the mean of all registers. Clock gates are not counted as sinks.
The clock pins of hardened blocks are printed with their offset against the register
mean, because the top's sign-off does not see the lanes' registers.

Sign-off judges the port registers against the mean, so that figure is printed only. The
check is the SRAM clock pins, which are clocked early from a point up the core tree.
Each SRAM must arrive 60 to 90 ps before the mean of its clock's registers, and the
figure is the range of the offsets. The number of SRAM clock pins must equal
``CLOCK_SRAMS`` (default 18). With ``CLOCK_SRAMS=0`` (row_lane) only the tree is reported
and the figure is ``none``.

A routed design is read from its Verilog netlist. OpenROAD's database does not match
sign-off's SPEF names that hold both a slash and a bracket, such as the clock buffers of
the gated subtrees: on r13's top, 1,029 drivers were left without parasitics and OpenROAD
printed only warnings. Any warning from ``read_spef`` is therefore a failure. Run on r13's
database with sign-off's SPEF, the check fails with 2,002 warnings; run on r13's netlist,
it reads every net and gives 112.6 ps of core_clk skew and SRAM pins -17.4 to 112.7 ps
early (the database run had printed 102.9 ps and -23.4 to 106.8 ps). SRAMs are the cells
whose Liberty marks them as memories, and hardened blocks are the masters named in
``CLOCK_BLOCKS`` (default ``row_lane``). The top is ``CLOCK_TOP`` (default
``pronghorn_ecc``)::

    CLOCK_NETLIST=build/signoff/pronghorn_ecc/layout/final.v \
    CLOCK_SPEF=build/signoff/pronghorn_ecc/parasitics/SS.spef \
    CLOCK_SDC=flow/constraints/pronghorn_ecc.sdc SDC_MODE=func \
    CLOCK_LIBS="$(ls build/kit/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_SS_*) \
        build/kit/asap7/lib/NLDM/fakeram_256x64.lib build/row_lane/abstract/row_lane_slow.lib" \
    timeout 1800 sta -no_init -exit -threads 4 scripts/clock_report.tcl

Without ``CLOCK_SPEF`` the wires of a database are estimated from placement with the RC of
``CLOCK_RC``. Each corner is a session of its own::

    CLOCK_DB=build/pronghorn_ecc/results/asap7/pronghorn_ecc/base/4_cts.odb \
    CLOCK_SDC=flow/constraints/pronghorn_ecc.sdc SDC_MODE=func \
    CLOCK_LIBS="$(ls build/kit/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_SS_*) \
        build/kit/asap7/lib/NLDM/fakeram_256x64.lib" \
    CLOCK_RC=build/kit/asap7/setRC_pronghorn_ecc.tcl \
    timeout 1800 openroad -no_init -exit -threads 4 scripts/clock_report.tcl

On the routed top of r09 it failed, with the SRAM pins 49.4 to 154.3 ps early and
127.9 ps of core_clk skew at the registers (``-threads 4``, extracted). Before any database
of ours had a tree, we ran it on a scratch design
of two fakeram_256x64 and 36 registers taken through the stock flow to the tree. The stock
tree clocks the SRAMs 3 to 4 ps late, and the check failed (``-4.1..-3.2``). With the SRAM
clock pins moved in scratch to the net ahead of the register tree, they were 74 and 86 ps
early and it passed.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA, one session per corner. It reads the
Liberty of the corner, the top's netlist and each block's netlist, links the top, reads
the top's SPEF and the block's SPEF with ``read_spef -path`` for every instance of the
block. It then reads the SDC once for each mode, with ``SDC_MODE`` set, and reports worst
setup and hold slack. OpenSTA cannot remove an SDC, so the design is read and linked
again for each mode. Any warning from ``read_spef`` is a failure, because it means that
the parasitics do not fit the netlist. The figure is the worst of setup and hold over
the modes::

    FLAT_NETLIST=build/signoff/pronghorn_ecc/layout/final.v \
    FLAT_SPEF=build/signoff/pronghorn_ecc/parasitics/SS.spef \
    FLAT_BLOCKS="row_lane build/signoff/row_lane/layout/final.v build/signoff/row_lane/parasitics/SS.spef" \
    FLAT_SDC=flow/constraints/pronghorn_ecc.sdc FLAT_MODES="func shift" FLAT_CORNER=SS \
    FLAT_LIBS="$(ls build/kit/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{R,L,SL}VT_SS_*) \
        build/kit/asap7/lib/NLDM/fakeram_256x64.lib" \
    timeout 3600 sta -no_init -exit -threads 4 scripts/flat_timing.tcl

The fast corner takes the ``_FF_`` Liberty and ``FF.spef``, and the typical one ``_TT_`` and
``TT.spef``. A known weakness: scripts of the hand-off checks that read two modes in one
session with a relink in between saw the second ``read_sdc`` fail at random, with a port
that already had an input delay with a reference pin. This script does the same. It then
fails loudly rather than passing, and it has not failed so in any logged run, but one
session a mode would remove the risk. On r09 it failed with -162.7 ps of setup at SS and -38.3 ps of hold at FF,
where sign-off of the top alone read -162.7 and -33.6 ps. Before the levels were routed we
ran it on a scratch top of nine registers and two copies of the routed
scratch design above, whose top SPEF we wrote by script. It failed on these inputs:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Input
     - Result
   * - Slow corner, as built
     - PASS, 2.7 ps
   * - Fast corner, no hold repair at the scratch top
     - FAIL, -17.5 ps
   * - Slow corner with a 300 ps period in func
     - FAIL, -397.1 ps
   * - The top's SPEF given as the block's
     - FAIL, 130 warnings from ``read_spef``
   * - A block netlist that does not exist
     - FAIL, error

IR drop share
-------------

``scripts/ir_share.py`` reads ``ir_drop_pct`` from the sign-off reports
``build/signoff/row_lane/report.json`` and ``build/signoff/pronghorn_ecc/report.json``.
The drops of the levels add, so their sum must stay within 3%. Sign-off holds each level
to its own share (0.75% and 2.25%), so the script only prints them. A report that is
missing, belongs to another design, comes from an early run or lacks the figure is a
failure::

    python3 scripts/ir_share.py

The top's report of r09 has no drop figure, because its power check could not run, so
the script failed there. On reports written in scratch it passed at 0.41% and
1.87% (2.28%), and failed at 0.92% and 2.21% (3.13%), on a report without the figure, on
an early report and on a missing file.
