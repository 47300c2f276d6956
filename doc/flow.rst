Implementation flow
===================

Both levels go through OpenROAD-flow-scripts (ORFS) with our own kit set-up, hooks and
constraints. ``row_lane`` is hardened first and placed at the top as a macro, read through
its abstract LEF and Liberty views. Each level has its ORFS configuration in
``flow/LEVEL/config.mk``, which includes the floorplan settings in
``flow/LEVEL/floorplan.mk``, and its ORFS work folder in ``build/LEVEL/``. Both levels run with
eight threads. Detailed routing repeats exactly only at one thread
count, so the counts are fixed in the Makefile and are not a make setting. Each ORFS call
runs with ``-j1``, because ``make -j2 signoff`` runs the lane's sign-off beside the top's
build and ORFS steps named together must not run in parallel.

Stages
------

The Makefile gives each stage a digest of its inputs (the files it reads, the settings on
make's command line and the digest of the stage before) under ``build/LEVEL/stamps/``. A
digest file is rewritten only when its content changes, so a stage is redone when the
content of its inputs changes and not when their dates do. ORFS keeps the database of
every step in ``build/LEVEL/results/asap7/LEVEL/base/``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``kit``
     - The platform under ``build/kit/asap7``
   * - ``synth-LEVEL``
     - ``1_2_yosys.v``, and the cell counts in ``build/LEVEL/cell_counts.txt``
   * - ``floorplan-LEVEL``
     - ``2_floorplan.odb``: floorplan, scan swap, macros, taps and power grid
   * - ``gplace-LEVEL``
     - ``3_3_place_gp.odb``: global placement, with the scan chains stitched
   * - ``place-LEVEL``
     - ``3_place.odb``: buffering, resizing and detailed placement
   * - ``cts-LEVEL`` to ``final-LEVEL``
     - The clock tree, global and detailed route, and the final database and GDS, keyed
       the same way
   * - ``timing-LEVEL``
     - Worst slack by corner, worst paths and Vt mix of a stage (``REPORT_STAGE``,
       default ``3_place``) in ``build/LEVEL/timing_STAGE.txt``
   * - ``scan-check-LEVEL``
     - Scan flops and chains of a stage (``SCAN_STAGE``, default ``3_3_place_gp``)
   * - ``lane-abstract``
     - ``build/row_lane/abstract/``: LEF and slow, typical and fast Liberty of the routed
       lane (``LANE_SOURCE``, default ``6_final``; CI takes ``3_place``)
   * - ``early-LEVEL``
     - ``signoff run --early`` on the level's global placement
   * - ``ci-flow-LEVEL``
     - The level through global placement, then its constraint, macro and supply checks
       in each SDC mode, and the lane's scan checks. CI builds the top on the placed lane
       (``LANE_SOURCE=3_place``)

Kit set-up
----------

``flow/kit/make_kit.py`` writes ``build/kit/asap7`` from the installed ASAP7 platform at
every ``make``. It keeps a digest of the stock platform and of itself, and rewrites the kit
only when that changes. The stages hash the kit's own files and the stock digest, so an
edit of the script that leaves its output alone redoes nothing. The kit links every stock
file and folder except ``config.mk``, which it copies with our changes, and it adds one
``setRC_LEVEL.tcl`` for each level. The KLayout technology and layer files, LEFs, GDS and
Liberty so stay where ``PLATFORM_DIR`` points for every later stage.

- Don't-use list. The stock bars on weak fractional-drive cells (``*x1p*``, ``*xp*``) stay,
  because they hurt pin access. Of the stock bars on ``SDF*`` and ``ICG*`` we lift those on
  ``SDFHx1`` to ``SDFHx4`` and ``ICGx1``, which scan and clock gating need. We bar
  ``DFFHQx4``, because yosys maps every flop to it and it has no scan twin. The barred
  sequential cells are named one by one from the Liberty files, in every Vt flavour.
- Vt flavours. ``ASAP7_USE_VT`` is ``LVT RVT SLVT``. The first flavour gives the flops, ties
  and clock buffers, so they are LVT. SLVT is allowed, and its share (at most 32% of the
  cells) is measured on the netlists. The lane's own configuration narrows the list to
  ``LVT RVT``.
- Cell lists. ``vt/cells_R.txt``, ``vt/cells_L.txt`` and ``vt/cells_SL.txt`` hold the cell
  names of each flavour, read from its typical Liberty files. ``dont_use.txt`` holds the
  don't-use list.
- Routing. Signals route on M2 to M7, and M1 holds cell pins and rails. M8 and M9 carry
  only the power grid. They have no resistance in the stock ``setRC.tcl``, which stops IR
  analysis (PSM-0021), so the kit adds the extraction rules' values.
- Layer RC. Each level reads its own ``setRC_LEVEL.tcl`` (``LAYER_PARASITICS_FILE``, which
  ORFS's loader reads in place of ``setRC.tcl``; it never reads ``SET_RC_TCL``), which is the
  stock ``setRC.tcl`` with the power layers, followed by ``flow/kit/layer_rc_LEVEL.tcl``, the per-layer and per-wire
  figures fitted by ``scripts/fit_layer_rc.py`` to the OpenRCX extraction of that level
  alone. Its later ``set_layer_rc`` and ``set_wire_rc`` lines replace the stock estimates and
  keep the stock via resistances. A joint fit over both levels read the lane's M5 capacitance
  28% high in run r11 (0.171 against the lane's own 0.130 fF/um). Detail placement sources the kit's ``setRC.tcl`` itself, so that
  file keeps the stock figures with the power layers. The fits, their checks and the stage
  margins drawn from them are in the correlation chapter.

Clock tree at the top
---------------------

The tree builder puts clock gates, SRAMs and hardened blocks on one macro tree and
balances that tree only loosely against the register tree. At the top, with 48 clock gates,
18 SRAMs and three lanes, the stock tree spread core_clk over 310 to 639 ps. So the top's
hooks work round it:

- Before the tree (``cts_pronghorn_ecc_pre.tcl``), the clock wires are estimated on M4
  (horizontal) and M5 (vertical), and global route keeps the clock nets on M4 to M7
  (``CLOCK_ROUTING_LAYERS``, reasons in the clocks chapter). The SRAM and lane clock pins
  are taken off
  ``core_clk``. The builder then balances the gates within the free registers' spread.
- After the tree (``cts_pronghorn_ecc_post.tcl``), each SRAM pin is hung on a branch of its
  own (a BUFx12f at the register-tree net it hangs from and a BUFx12f at the pin) 75 ps
  before the mean register arrival, which meets the SRAM's 50 ps hold by the
  offset, and each lane pin early by the lane's 188 ps insertion delay. Before that, every
  clock wire longer than 60 um is buffered (``repair_clock_nets -max_wire_length 60``):
  the tree builder can leave a branch buffer far from its loads when a macro stands where
  the branch should split, and such a net came out of global route several times slower
  than its placement estimate (run r15, see below). Early groups get delay buffers. The
  script ends with the shared ``post_cts.tcl``.

- At global route (``grt_pronghorn_ecc_pre.tcl``, the top's ``PRE_GLOBAL_ROUTE_TCL``), the
  top is routed globally once, and the groups and macro pins are set again in one pass
  from the routed estimate, against a target of the register mean or, if a group lies
  more than 40 ps after the mean, 40 ps before that group, so that every register stays
  within sign-off's port skew (47 ps) of the mean: an early group gets delay buffers, a
  late one loses the delay
  buffers that the tree step gave it, and a group still late (a gate by half a delay step,
  a leaf by one and a half) is hung from an earlier net within 80 um if one brings it
  within a delay step of the mean. The macro pins are balanced once more the same way.
  The flow's own global route then routes the top afresh, and its repair sees the new
  tree. The hook costs about two minutes, and the flow's route then takes its usual time.

The tree step balances on placement estimates, which do not see where global route takes
a clock net round the macros. In r13 the global-route estimate put four RS encoder gates,
which the tree step had delayed as early, 40 to 47 ps late. In r15, 17 leaves above the
first lane were 112 to 136 ps late, because their branch buffer stood 90 um away in the
channel between two lanes and its net ran round the SRAM row; at sign-off 17 leaf pins
were over the slew limit and one host input missed hold and port skew. With the long
wires buffered and the target raised, a trial on r16's placement gave 67.7 ps of skew,
every SRAM pin inside its window and no hold miss at global route
(``runs/r15_clock_trials.rst``). The global-route
estimate had kept each group's offset from the mean within a few ps of extraction in r13.
Each macro branch starts with a BUFx12f at its tap: with a BUFx4 there, a branch of 69 um
took 107 ps against the 59 ps estimated, and most SRAM pins came out late.

The tree builder clusters the clock gates (``CTS_ARGS``) within 50 um, four at the most.
Its default of 124 um left a slot gate of ``readers[0]`` 156 um from its leaf buffer, at
393 ps on the gate's CLK pin in r11, where no later repair looks.

The first pass gives 58 ps of core_clk skew, and half the SRAM pins inside their window
(run r07). The lane keeps the stock tree, which gives it 14 ps of skew.

ECO stage
---------

The route stage ends in ``5_3_fillcell.odb``. A level that names ECO scripts in the
Makefile (``eco_scripts_LEVEL``) runs the first on that database, keyed on the scripts'
content, and its ``5_4_eco.odb`` stands as ``5_route.odb``. Otherwise the routed database
is copied, as in the stock flow. The top runs ``flow/scripts/eco_pronghorn_ecc.tcl``:

1. The routed top is extracted with OpenRCX. The placement estimate is made first, and the
   SPEF is then read into both corners, so that every extracted net keeps its extraction
   while the nets that the stage creates or changes get the placement estimate. The stage
   bars the kit's don't-use cells itself, as each ORFS stage does.
2. With hold slack of 12 ps or more and no slew or capacitance violation, the database
   passes through unchanged.
3. Otherwise ``repair_design`` (10% margin) runs, and each net still over the slew or
   capacitance limit gets a BUFx6f half-way between its driver and the centre of its loads,
   up to three rounds. ``repair_design`` judges a wire from its Steiner tree at the
   estimated layer RC, so a net that the router laid on the resistive lower layers can miss
   the limit once extracted and still look sound to it: in r17, test_mode's 73 um net from
   a BUFx16f read 352 ps at two loads. ``repair_timing -hold`` (12 ps margin) follows. Of
   the 12 ps, about 2 ps is the difference between this extraction and sign-off's (r13
   reached +1.03 ps at sign-off after a target of 3 ps), and 6.7 ps is the flat check's
   reading of the host inputs: their budgets count from the mean clock arrival, which in
   the flat design takes in the lanes' registers and lies 6.65 ps earlier at FF (r13,
   u_host_ingest/beat_data[36]: +3.41 ps with the lane views, -3.24 ps flat). Every cell
   that was there before and keeps its master is locked during detailed placement, so only
   new and resized cells move.
4. The incremental global route gives the nets on changed cells new guides. Every wire is
   then destroyed, and the detailed router routes the whole top again from the guides at
   the fixed placement, which takes about as long as the first detailed route.
5. Fill, supply connection, a second extraction and the same violation report follow.

Until r17 the stage neither barred the don't-use cells nor estimated new nets, and OpenROAD
warned ``EST-0027 no estimated parasitics. Using wire load models.``. With the weak HB1xp67
free, the resizer took it as its smallest buffer, which also shortened its default limit on
wire length, and it split a 30.7 fF reader net with one (191.9 ps, setup -95 ps at
sign-off). On r17's routed database the stage's edits as they now stand chose BUFx12f and
BUFx16f for the same four long wires, put one repeater on test_mode, and left 0 slew and 0
capacitance misses, hold at +12.0 ps and setup at +11.9 ps by the stage's own timing, before
routing (scratch session, eight threads).

The installed router cannot route only the changed nets. It routes every net that has a
guide, beside the wires already there: the first trial (run r10) kept every guide, and the
router rebuilt all tracks beside the old wires (696,702 violations). A second trial on r11
kept the guides of one net only, and the router still worked through the whole die with
the other wires as obstacles, reaching 70% of its first pass with 375 violations after 21
minutes at four threads. On r11's routed top the script's first part found hold at -6.3 ps
(with the lane views' early derate of 0.87) and 34 slew violations, and placed 3 buffers
for slew and 47 for hold.

Hand-off views
--------------

``make handoff`` writes the views of the routed top for chip integration into
``build/handoff/``. It reads what ``make signoff`` leaves: the final databases of both
levels, the lane's abstract, and sign-off's own netlist export and extraction under
``build/signoff/LEVEL/``. The target has no stage, stamp or view rule as a prerequisite,
so it never starts the flow. It stops before writing anything when one of these files is
missing, when sign-off's netlist of a level differs from that level's ``6_final.v``, or
when sign-off's SPEF is older than the routed database. The views are not committed.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - Files
     - Written by
   * - GDS
     - ``pronghorn_ecc.gds``
     - A copy of the top's ``6_final.gds``, into which ORFS has merged the lane's GDS
       (``ADDITIONAL_GDS``)
   * - LEF
     - ``pronghorn_ecc.lef``, ``row_lane.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the top's ``6_final.odb``, and the
       lane's abstract as the top was built on it
   * - Liberty
     - ``pronghorn_ecc_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model`` in ``flow/scripts/handoff_abstract.tcl``, one OpenROAD session
       for each corner
   * - Netlist
     - ``pronghorn_ecc.v``, ``row_lane.v``
     - Copies of each level's ``6_final.v``
   * - SPEF
     - ``pronghorn_ecc_SS.spef`` and so on, and the same for ``row_lane``
     - Copies of sign-off's OpenRCX extraction of each level at SS, TT and FF
   * - SDC
     - ``pronghorn_ecc_func.sdc``, ``pronghorn_ecc_shift.sdc``
     - ``write_sdc`` in ``flow/scripts/handoff_sdc.tcl``, after the committed SDC is read
       in that mode, one session for each mode

Liberty
~~~~~~~

Each corner is written in a session of its own, because with several corners loaded the
fast view gets the slow clock-to-output. The session reads the corner's libraries, the
routed database and the corner's SPEF, then the top SDC in its ``views`` mode with the
clock tree built. That mode is the implementation mode with the inputs at a 25 ps
transition instead of the ``BUFx4_ASAP7_75t_R`` driving cell, because
``write_timing_model`` would fold the driving cell's delay into every arc. The flow keeps
the driving cell. The SPEF is read again after the SDC, since a ``set_load``
made after ``read_spef`` is timed wrongly until then. The top's configuration has no
typical corner, so the target builds that list from the TC libraries, the SRAM's view and
``row_lane_typical.lib``.

The integrator should note what the model holds:

- Nominal delays. ``write_timing_model`` leaves out the SDC's derates and clock
  uncertainty. The chip's derates reach the model's clock-to-output arcs, but not its
  setup and hold constraints.
- The clock insertion delay, as a clock tree path on each clock pin. Clocks must be
  propagated, because with an ideal clock OpenSTA takes that delay back out of every arc.
- The functional timing of the implementation mode. ``scan_en`` has no arc and
  ``test_mode`` is held at 0, so shift timing needs the netlist, SPEF and shift SDC.
- One clock-to-output table for each edge, from the late analysis. Hold at the receiver
  of an output reads up to 25 ps optimistic at SS (table below).

The SPEF of the three corners is one and the same extraction, because ASAP7 has a single
set of extraction rules. The written SDC carries each port budget with its reference pin
resolved, so it can be read without the sign-off tool's SDC procedures.

Checks
~~~~~~

Each view is checked once after it is written, and ``make handoff`` fails on the first
check that fails. Logs, Liberty lists and check reports are kept in ``build/handoff_work/``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - Script
     - Fails when
   * - GDS
     - ``scripts/handoff_check_gds.py`` (KLayout)
     - The top cell is not the only one, or its bounding box is not the die of
       ``6_final.def``. A component of the DEF is missing from the top cell or has no
       layout (``fakeram*`` aside). The ``row_lane`` cell does not span the lane's die or
       lacks an instance of the lane's DEF.
   * - LEF
     - ``scripts/handoff_check_lef.tcl`` (OpenROAD)
     - Read beside the routed database, the macro is not a BLOCK of the die's size, a port
       has no pin of the same type on the same layers, a pin reaches outside the outline,
       or there is no obstruction.
   * - SPEF
     - ``scripts/handoff_check_spef.tcl``
     - Read onto its level's netlist, it gives a warning or leaves a driver with loads
       without parasitics.
   * - Liberty
     - ``scripts/handoff_check_liberty.py`` with ``scripts/handoff_boundary.tcl``
     - The model, timed in a wrapper, disagrees with the routed top at a port (see below).
   * - Netlist
     - none of its own
     - The target copies only a netlist that is identical to the one that sign-off proved
       against the synthesized netlist and the RTL (checks ``equiv`` and ``rtl``).
   * - SDC
     - ``scripts/handoff_check_sdc.py`` with ``scripts/handoff_endpoints.tcl``
     - Read without ``SDC_MODE`` in a fresh session, the written file gives a warning, or
       the slack of one of the 200 worst endpoints of each path group, corner and side
       differs by more than 0.01 ps from the committed SDC read in that mode.

The Liberty check runs two sessions for each corner. The first times the routed netlist
with the corner's SPEF and libraries and the SDC in its views mode, with the derates and the
uncertainty taken out, since the model holds neither. It reports the worst setup and hold
path of every port, with its launch time at an input and its required time at an output.
The second reads only the written Liberty, instantiates the cell in a wrapper with the
netlist's ports, propagates the clocks, and sets those launch and required times as input
and output delays. The slacks must agree within these tolerances:

- Setup and hold at the inputs, 1 ps. The model's constraints are the flat paths' own
  figures, so only rounding separates them.
- Clock to output, 1 ps late, and early by 1 ps plus the delay of the route from the last
  driver into the pin. The model holds that route as a pin capacitance and loses its
  resistance.
- Output hold is printed and not judged, for the reason given above. ``core_rst_n`` and
  ``ch_rst_n`` are bounded by ``set_max_delay`` without a clock and are not compared.

Results
~~~~~~~

We ran ``make handoff`` on a copy of the r11 build (commit 03b1c37), with two threads.
It took 17 minutes. The SDC's views mode was added for it, and the flow's own
implementation mode is unchanged, so the r11 database and the views agree on constraints.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Liberty check, largest difference (ps)
     - SS
     - TT
     - FF
   * - Setup and hold at the inputs
     - 0.001
     - 0.001
     - 0.001
   * - Clock to output (``host_restart``, model early)
     - 7.9
     - 9.3
     - 10.3
   * - Route into the ``host_restart`` pin
     - 70.7
     - 69.0
     - 65.8
   * - Output hold, not judged
     - 25.1
     - 18.2
     - 15.3

- GDS: 139,672 instances of 224 masters placed as in the DEF, and all 15,756 instances of
  the lane's DEF inside ``row_lane``. The 18 ``fakeram_256x64`` cells are empty, because
  the platform has no layout for the SRAM.
- LEF: 282.96 x 176.85 um, 295 pins for 295 ports. The obstructions cover M1 to M9 and
  the Vt implant layers.
- SPEF: no warning on either level. The 538 drivers of the top without parasitics are
  all the tree builder's dummy clock loads, which drive nothing.
- SDC: 3,000 endpoints in func and 1,554 in shift agree to 0.0000 ps. Worst setup is
  +7.73 ps and worst hold -6.28 ps, because the committed SDC now derates the lane views
  0.87 early. With the SDC of r11 the same check gave r11's sign-off figures, +7.73 and
  -0.02 ps.
- Every output route is under 12 ps except that of ``host_restart`` (70.7 ps at SS, with
  a 270 ps slew at the pin), which sets the clock-to-output figure above.

Each check was run once on a bad input and failed:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Check
     - Input
     - Result
   * - GDS
     - The top GDS with the ``row_lane`` cell emptied
     - 0 of 15,756 lane instances, no layout
   * - LEF
     - The LEF with its width set to 280.00 um
     - Size and 138 pins outside the outline
   * - SPEF
     - The top SPEF without its last 1,000 nets, and the lane SPEF on the top netlist
     - 1,000 loaded drivers without parasitics, 46,104 warnings
   * - Liberty
     - SS written from the r11 SDC, with the driving cell in the implementation mode
     - Inputs off by up to 27.7 ps, outputs by 24.7 ps
   * - SDC
     - The written func SDC without the setup uncertainty of ``core_clk``
     - 600 endpoints off by 28.0 ps

Not run: ``make handoff`` after a fresh ``make signoff``, and any use of the views in a
chip-level flow or by a timer other than OpenSTA.

Synthesis
---------

Yosys reads the RTL with ``read_slang`` and keeps the hierarchy of every module
(``SYNTH_HIERARCHICAL`` 1 with a keep size of 0), so that the cell counts come per module
and registers keep the names that the constraints and the scan step look for. The
settings are the starting point that the sign-off tool's closing notes give for ASAP7 at
this size (``signoff help closing``), and they are judged by the placed slack:

- an empty ``ADDER_MAP_FILE``, because the stock map uses ``HAxp5`` and ``FAx1``,
- ``SYNTH_ARGS = -noabc`` and ABC's speed script at 943 ps, against the slow corner,
- Vt order LVT, RVT, SLVT.

The clock gates stand in the RTL (``clock_gate`` around ``ICGx1_ASAP7_75t_R``) and pass
through unchanged. At the top, ``row_lane`` is read as a ports-only stub that the Makefile
writes from ``rtl/row_lane.sv`` (``flow/scripts/port_stub.py``). Black-boxing the lane's own
RTL left a ``genvar`` of the lane as an instance parameter in the netlist, which
OpenROAD's Verilog reader rejects.

Scan
----

Both levels use full scan with SDFH flops, swapped and stitched by our own hooks because
``scan_replace`` fails on ASAP7.

- Swap (``scan_swap.tcl``, after the floorplan step). Each ``DFFHQNx1`` to ``x3`` is rebuilt
  under its own name as ``SDFHx1`` to ``x3`` with the same D, CLK and QN, and SE on
  ``scan_en``. Synchronizer flops stay plain. They are found by the ``first_stage`` name of
  ``sync_cell``, and their siblings by the shared hierarchy prefix, because synthesis
  names the second stage after the port that it drives (``q``).
- Stitch (``scan_stitch.tcl``, after global placement without I/Os). Scan elements are
  the scan flops and, at the top, each lane with its own chain. The elements of one
  clock are cut from west to east into that clock's chains by equal flop count, each
  lane weighing its chain length. Each chain then runs as a serpentine over an even
  number of columns about 20 um wide, so that it starts and ends on the south edge.
  The stitch leaves ``scan_chains.txt`` in the results folder.
- Restitch (``scan_restitch.tcl``, at the top after the clock tree and before hold repair).
  Within each chain the members of one clock leaf are brought together, each followed by
  the nearest member left, and the leaves follow in the order of their first member. A
  scan path then crosses between leaves once for each leaf, and the rest connect flops
  that share a leaf buffer, which need no hold buffer. The chains keep their members and
  lengths. On r11's placement the leaf crossings fell from 4,021 to 898 and the tree step's
  hold buffers from 4,638 to 1,737.
- SDFH has only QN, so every flop inverts. A chain is inverted end to end when it holds
  an odd number of flops, counting those inside the lanes.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Chains
     - Clock
     - Elements
   * - top 0 to 6
     - ``core_clk``
     - Top flops of the core domain and the lanes, each with its own chain
   * - top 7
     - ``ch_clk``
     - Channel-side flops
   * - lane 0
     - ``core_clk``
     - Every lane flop, from ``scan_in`` to ``scan_out``

``scan_check.tcl`` (``make scan-check-LEVEL``) reads a database and fails unless every flop
outside the synchronizers is an SDFH flop on ``scan_en``, no synchronizer flop is one,
and each chain runs through buffers and inverters from ``scan_in[i]`` to ``scan_out[i]`` on
flops of its own clock only, with every scan flop and lane on exactly one chain. It
prints each chain's length and polarity.

Constraints
-----------

Each level has one SDC, in ps and fF, in ``flow/constraints/``. It is arranged by clock and
interface, and the mode comes from ``SDC_MODE``. Sign-off reads it once in ``func`` and
once in ``shift``. The flow and the lane's abstract views leave ``SDC_MODE`` unset, which
gives ``implementation``: the func periods and budgets, with ``scan_en`` free so that the
paths into SI get hold repair.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``core_clk``
     - ``ch_clk``
     - Case analysis
   * - func
     - 943 ps
     - 2,222 ps
     - ``scan_en`` 0, ``test_mode`` 0
   * - shift
     - 10 ns
     - 10 ns
     - ``scan_en`` 1, ``test_mode`` 1, ``core_rst_n`` and ``ch_rst_n`` 1 at the top
   * - implementation
     - 943 ps
     - 2,222 ps
     - ``test_mode`` 0 at the top, none in the lane

Every port budget counts from the mean clock arrival at the registers
(``at_mean_arrival``), and the POST_CTS hook reads the SDC again once the tree is built.
Uncertainty is 28 ps setup and 8 ps hold on ``core_clk`` and 67 and 8 ps on ``ch_clk``. Cells
and nets take 5% early and late derates, and ``fakeram_256x64`` takes 10% each way
because it has only a typical view.

The implementation mode also limits fanout to 64 at the top. Extracted, nets of more than
64 loads had up to 1.85 times the slew that global route estimated (median 1.29, r11),
while nets with 1 to 8 loads agreed. On the worst of them the resistance from the driver to
the farthest load was 2,984 ohm extracted against 1,410 ohm estimated. The resize step lifts the constant on ``test_mode`` (PRE_RESIZE_TCL),
because repair leaves a constant net alone and the port's 400 um net reached 395 ps.

The lane's Liberty views take an early derate of 0.87 at the top, in place of 0.95.
``write_timing_model`` gives each lane output one arc, taken from the late analysis
without derates, which hold timing at the top would otherwise take at 0.95. The lane's
early delay to an output is shorter than its late one, because the early analysis takes
the low end of each pin's capacitance range. On the routed lane of
r11 the early delay was at least 92.0% of the late one, over every output, edge and
corner at 1.44 and 10 fF, so the factor is 0.95 x 0.920 = 0.874, rounded down. It must be
measured again when the lane's clock tree or output stages change. With it, every top
load of a lane output reads 3.5 to 19.2 ps earlier through the views than in flat timing
at FF, TT and SS, where it read 3.3 to 20.1 ps later without it.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 32

   * - Ports
     - Clock
     - Delay (max)
     - Load
   * - ``host_*``
     - ``core_clk``
     - 425 ps
     - 4 fF
   * - ``ch0_*``, ``ch1_*``
     - ``ch_clk``
     - 1,110 ps
     - 10 fF on outputs
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 40%
     - 4 fF
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ch_clk``
     - 40%
     - 4 fF

In shift mode every port takes 40% of 10 ns. The minimum delays are 0, and every input,
clocks included, is driven by ``BUFx4_ASAP7_75t_R``.

Lane ports
~~~~~~~~~~

The lane sits among top logic, so its budgets split one 943 ps cycle with the top. Of a
cycle, 28 ps goes to setup uncertainty.

- Registered inputs (``start_*``, ``word_*``, ``scan_in``) get 700 ps on the top side. The
  longest of them is ``word_data``: the SRAM's 240 ps clock-to-output (derated), about
  80 um of route and the 8:1 bank multiplexer. The lane keeps 215 ps for an input buffer,
  its wire and the flop's setup.
- Outputs get 700 ps on the top side, because ``done_syndrome`` feeds the RS encoder step
  and ``done_parity`` the packer without a capture register. The lane keeps 215 ps for
  clock-to-output and an output buffer. The worst lane output needed 184 ps at placement.
- ``tau_*`` and ``done_ready`` come straight from top flops next to the lane cluster, and
  feed the stage chain and the release logic inside the lane. They get 300 ps on the top
  side, which leaves the lane 615 ps. ``rst_n``, ``scan_en`` and ``test_mode`` take the same
  300 ps, because they fan out to every flop of the lane.
- Outputs carry 10 fF, about 50 um of M3 to M5 route and a few pins.

The abstract views are written from the implementation mode. There the inputs take a
25 ps transition instead of a driving cell, because ``write_timing_model`` would add the
driving cell's delay (about 25 ps) to every arc. The sign-off modes drive every input by
``BUFx4_ASAP7_75t_R`` as sign-off requires. The budgets are not locked and stand in
``signoff/row_lane.toml``.

Exceptions
~~~~~~~~~~

Every exception has its reason in a comment right above it in the SDC.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Exception
     - Modes
     - Reason
   * - Case analysis on ``scan_en``, ``test_mode``
     - func, shift
     - The mode itself. The lane has the same two.
   * - Case analysis 1 on ``core_rst_n``, ``ch_rst_n``
     - shift
     - The tester keeps both resets released while it shifts.
   * - Case analysis 0 on ``test_mode``
     - implementation, top
     - Held at 1, OpenSTA would pass no clock through the ICGs and leave the gated
       registers untimed. Free, the reset bypass would put every flop under the reset
       bound, a path that exists in no mode.
   * - ``set_max_delay 943 -ignore_clock_latency`` and ``set_false_path -hold`` from
       ``scan_en``
     - implementation, top
     - ``scan_en`` reaches flops of both clocks and changes only at the tester's pace. It
       is free in the flow only to expose the SI paths to hold repair.
   * - ``set_max_delay 943 -ignore_clock_latency`` and ``set_false_path -hold`` from
       ``core_rst_n``, ``ch_rst_n``
     - func, implementation
     - Asynchronous inputs that reach only the reset synchronizers.
   * - The same pair to every ``first_stage`` D pin
     - all
     - FIFO Gray pointers and the reset handshake flags, each into a two-flop
       synchronizer.
   * - The same pair from the FIFO words to ``ch_clk``
     - func, shift
     - The read side takes a word only after its write pointer has crossed.
   * - The same pair from ``core_clk`` to ``ch_clk``
     - implementation
     - The FIFO words again. The scan swap rebuilds every flop after the flow has read
       the SDC, and an exception loses the flops that it names. ``core_clk`` reaches
       ``ch_clk`` only through the FIFOs and synchronizers, so the bound covers the same
       paths.

There are no clock groups, so any other path between the domains would show as a
failing cross-clock path.

Sign-off configuration
----------------------

``signoff/LEVEL.toml`` includes the locked limits of its level and adds what follows the
implementation:

- the netlist, database and GDS from the level's ORFS results. ``-D stage=3_place`` points
  the checks that need no routing (structure, crossings, size) at the placed database
  while the block is not routed,
- the modes ``func`` and ``shift``, each reading the level's SDC with ``SDC_MODE`` set,
- at the top, ``fakeram_256x64`` as a kit macro, and ``row_lane`` with its abstract LEF,
  its three Liberty views and its routed GDS,
- at the top, the crossings: the reset inputs as a reset scheme in func (test_mode bypasses
  the synchronizers, but there is no capture mode, and sign-off does not search shift
  mode), the Gray pointers and the reset handshake flags as synchronizers, and the FIFO
  words as qualified. Synthesis merges the top Gray bit with the top bit of the binary
  pointer, so ``write_pointer[3]`` and ``read_pointer[3]`` are listed among the sources,
- the scan ports as inserted in layout, with ``scan_en`` held at 0 for equivalence,
- at the lane, its port budgets, which are not locked.

Stage margins
-------------

Each stage repairs setup to a margin above zero, so that the slack left after the later
stages and extraction stays positive. The margins are derived from a routed run, with the
layer RC under test, as each stage's slack less the routed slack over the 1,000 endpoints
that are worst after routing (``scripts/slack_correlation.py``). Placement and the tree
repair to their mean optimism, because a later repair takes up the spread. Global route is
the last repair, so it repairs to its worst optimism. Its worst less the 25 ps that the
correlation check allows was tried first: the lane of run r24 repaired to +3.0 ps at global
route with a margin of 0 and came out at -7.7 ps after routing.

.. list-table:: Setup margins (ps)
   :header-rows: 1
   :widths: 22 10 30 10 28

   * - Stage
     - row_lane
     - Basis, lane
     - pronghorn_ecc
     - Basis, top
   * - Floorplan and placement (``SETUP_SLACK_MARGIN``)
     - 51
     - Mean +50.8 on r20, +51.1 on r25
     - 154
     - Mean +154.3 on r25
   * - Clock tree (``CTS_SETUP_MARGIN``)
     - 6
     - Mean +5.5 on r20, +4.0 on r25
     - 122
     - Mean +122.0 on r25
   * - Global route (``GRT_SETUP_MARGIN``)
     - 19
     - Worst +18.3 on r20, +18.2 on r25
     - 182
     - Worst +182.4 on r25 (mean +116.1)
   * - Hold, every stage (``HOLD_SLACK_MARGIN``)
     - 20
     - A lane's hold reads a few ps worse in flat timing than alone.
     - 10
     - Nearly every endpoint under margin is a scan input fed by its neighbour, and 20 ps ran
       out of buffers.

The lane's margins were derived on r20 with the layer RC fitted there, and r25, built with
them, gives them back within 2 ps against sign-off, so they stand. The top's margins derived
the same way on r20 (108, 77 and 83 ps) did not hold: r25, built with them, came out at
-60.6 ps setup. The top's figures above are r25's, read against its routed database before
the ECO stage, which was the reading at hand first. Sign-off's reading of r25 is 151.4, 119.3
and 174.4 ps, so the settings are up to 8 ps above it. On r28, built with these settings,
sign-off reads a mean of +113.7 ps at placement and +109.7 ps after the tree, and at global
route a worst of +196.1 ps (mean +88.7). The global-route margin is 14.1 ps short there,
inside the 25 ps that the slack correlation allows.

The top's global-route margin is large for a figure that the correlation notes show. The
readers' high-fanout select nets carry the same capacitance at global route as extracted,
but route with about twice the delay to their far loads, which a per-layer and per-cut
resistance cannot give. The clock-tree repair runs in the POST_CTS hook after the SDC is read
again, and the global-route margin is set by the PRE_GLOBAL_ROUTE hook.

Checks in CI
------------

``make ci-flow-LEVEL`` takes a level through global placement and reads the database in
each SDC mode (implementation, func and shift). CI runs it on the lane and on the top,
which it builds on the placed lane. It fails on:

- an endpoint that the implementation or func constraints leave unconstrained, an
  unclocked register or a loop (``check_setup``). An endpoint that only a
  ``set_max_delay`` from an unclocked input times (the reset inputs, and ``scan_en`` in
  the implementation mode) counts as constrained, as in sign-off,
- a pattern in the SDC that matches nothing, in any mode,
- a macro that is unplaced, outside the core, off the manufacturing grid, in an
  orientation other than R0, R180, MX or MY, or overlapping another,
- a supply pin of any instance off a net of its kind, and a supply net without block pin
  or grid,
- a supply pin shape of an SRAM or a lane that no strap or via of its net overlaps on the
  pin's layer,
- on the lane, the scan check.

In shift mode ``test_mode`` holds every ICG's SE at 1, and OpenSTA then passes no clock
through the ICG, so the gated registers read as unclocked. The endpoints of that mode are
left to the ``constrained`` check of ``make early-LEVEL``, whose timer corrects this.
``tests/cases/ci_bad_supply.tcl`` writes copies of a placed top with one supply fault
each, on which the check must fail.

Trial runs
----------

The RTL at ``ROW_LANES`` = 3 was taken through detailed placement at both levels, with the
floorplan scripts and values of ``flow/LEVEL/floorplan.mk``. Cell counts are from yosys
``stat`` after synthesis (SRAM instances included at the top, lanes not). Slack is from
``make timing-LEVEL`` on ``3_place.odb`` with placement parasitics and ideal clocks, in the
implementation mode. It rests on the typical-only SRAM view and on the lane's abstract
views, so the top figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 10 16 14 14

   * - Level
     - Cells
     - Area (um2)
     - Flops
     - Setup, slow (ps)
     - Hold, fast (ps)
     - SLVT placed
   * - row_lane
     - 7,062
     - 1,013
     - 737
     - +30.7
     - +6.5
     - 0%
   * - pronghorn_ecc
     - 34,389
     - 17,038
     - 6,800
     - +75.3
     - -16.9
     - 27.7%

- The three lanes bring the design to 55,575 cells. The largest modules at the top are
  the two ``output_reader`` copies (about 4,580 cells each), ``redundancy_packer`` (3,334)
  and ``row_dispatch`` (2,998). ``build/LEVEL/cell_counts.txt`` lists every module.
- The worst lane path is an output (``done_syndrome``), which uses 184 of its 215 ps. The
  worst top path is ``host_tvalid`` into the ``host_tready`` flop against the 425 ps budget.
- The top's hold miss is at the SRAM inputs (50 ps hold in the SRAM view) before the
  clock tree. The early SRAM clock and the hold repair after the tree are meant to close
  it, and no tree has been built yet.
- With SLVT allowed, the lane came out at 45% SLVT after synthesis and 39% after
  placement, with +52.2 ps of placed slack. Mapped to LVT and RVT it keeps +30.7 ps.
- The scan check passes on both placed databases: 737 flops in the lane's one chain, and
  6,752 flops in the top's eight chains (1,009 to 1,474 long, chain 7 286) with 48
  synchronizer flops kept plain. On the unswapped lane netlist (``1_synth.odb``) it fails
  with ``scan flops: 0 of 737`` and an empty chain.
- ``make ci-flow`` passes on the lane. It failed before the supply hooks were added (972
  supply pins of placement buffers unconnected), and it fails on a scratch copy of the
  lane SDC with ``word_data*`` misspelt and on a top floorplan with two lanes moved onto
  each other.
- ``make early`` gives SIGNOFF PARTIAL on both levels with lock, sdc, constrained and
  exceptions passed, and on the lane the taps too. With ``-D stage=3_place``, structure
  and crossings pass on both placed databases. The stages after placement are recorded
  with the runs.
