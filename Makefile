SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
SIGNOFF   ?= signoff
# Threads are pinned for each level, since detailed routing repeats exactly only at one count.
NUM_CORES_row_lane      := 8
NUM_CORES_pronghorn_ecc := 8
NUM_CORES               := 4
LEVELS    := row_lane pronghorn_ecc

export FLOW_HOME

.PHONY: help FORCE
help:
	@echo "kit                      generate the ASAP7 platform under build/kit"
	@echo "synth-LEVEL              synthesis (LEVEL: $(LEVELS))"
	@echo "floorplan-LEVEL          floorplan, scan swap, taps and power grid"
	@echo "gplace-LEVEL             global placement with the scan chains stitched"
	@echo "place-LEVEL              placement through detailed placement"
	@echo "cts-LEVEL, grt-LEVEL     clock tree, global route"
	@echo "route-LEVEL, final-LEVEL detailed route, then fill, reports and GDS"
	@echo "timing-LEVEL             worst slack and paths of a stage (REPORT_STAGE, default 3_place)"
	@echo "scan-check-LEVEL         scan flops and chains of a stage (SCAN_STAGE, default 3_3_place_gp)"
	@echo "lane-abstract            LEF and Liberty of the placed or routed row_lane"
	@echo "early-LEVEL              signoff --early on the global placement of a level"
	@echo "ci-flow-LEVEL            a level through global placement, with its checks"
	@echo "signoff                  both levels to GDS, signoff on each, and the own checks"
	@echo "handoff                  GDS, LEF, Liberty, netlist, SPEF and SDC of the top"
	@echo "ci                       every CI step (the README's test command)"

FORCE:

# KIT
KIT       := build/kit/asap7
KIT_FILES := $(KIT)/.stock.sha256 $(KIT)/config.mk '$(KIT)/setRC*.tcl' $(KIT)/dont_use.txt '$(KIT)/vt/*.txt'

.PHONY: kit
kit:
	$(PYTHON) flow/kit/make_kit.py --out $(KIT)

# FLOW STAGES
# ORFS runs from the project root with one WORK_HOME per level. Each stage has a digest
# of its inputs under build/LEVEL/stamps, rewritten only when the digest changes, so a
# stage is redone when the content of its inputs changes and not when their dates do.
STAMP = $(PYTHON) flow/scripts/stamp.py
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES_$(1)) \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)
results = build/$(1)/results/asap7/$(1)/base
reports = build/$(1)/reports/asap7/$(1)/base
rtl_files = $(shell $(PYTHON) flow/scripts/design_files.py designs/$(1).json)
# Command-line settings reach ORFS and so belong to every digest, except those of the report targets.
settings = --value '$(filter-out SCAN_STAGE=% REPORT_STAGE=% LANE_SOURCE=%,$(MAKEOVERRIDES))'

# Views of the hardened lane that the top reads.
LANE_ABSTRACT := build/row_lane/abstract
LANE_VIEWS    := $(LANE_ABSTRACT)/row_lane.lef $(LANE_ABSTRACT)/row_lane_slow.lib \
                 $(LANE_ABSTRACT)/row_lane_typical.lib $(LANE_ABSTRACT)/row_lane_fast.lib
level_views    = $(if $(filter pronghorn_ecc,$(1)),$(LANE_VIEWS) $(call results,row_lane)/scan_chains.txt)
lane_prerequisites = $(if $(filter pronghorn_ecc,$(1)),$(LANE_VIEWS))

# Hook scripts of each level, by the stage that reads them.
floorplan_scripts_row_lane      := flow/scripts/io_row_lane.tcl flow/scripts/pdn_row_lane.tcl flow/scripts/tracks_row_lane.tcl
floorplan_scripts_pronghorn_ecc := flow/scripts/floorplan_pronghorn_ecc.tcl flow/scripts/io_pronghorn_ecc.tcl \
                                   flow/scripts/pdn_pronghorn_ecc.tcl
place_scripts_pronghorn_ecc     := flow/scripts/pre_resize_pronghorn_ecc.tcl
cts_scripts_pronghorn_ecc       := flow/scripts/cts_pronghorn_ecc_pre.tcl flow/scripts/cts_pronghorn_ecc_post.tcl \
                                   flow/scripts/clock_branches.tcl flow/scripts/scan_restitch.tcl \
                                   flow/scripts/scan_common.tcl
grt_scripts_pronghorn_ecc       := flow/scripts/grt_pronghorn_ecc_pre.tcl flow/scripts/clock_branches.tcl
eco_scripts_pronghorn_ecc       := flow/scripts/eco_pronghorn_ecc.tcl

define stage_rules
# $(1) SYNTHESIS
build/$(1)/stamps/synth: FORCE | kit
	@$$(STAMP) $$@ designs/$(1).json $$(call rtl_files,$(1)) flow/$(1)/config.mk flow/$(1)/floorplan.mk \
	  flow/constraints/$(1).sdc $(KIT_FILES) $$(settings)

$(call results,$(1))/1_2_yosys.v: build/$(1)/stamps/synth
	$(if $(filter pronghorn_ecc,$(1)),$$(PYTHON) flow/scripts/port_stub.py rtl/row_lane.sv row_lane build/pronghorn_ecc/row_lane_stub.sv)
	$$(call orfs,$(1)) do-yosys-canonicalize do-yosys
	$$(PYTHON) flow/scripts/cell_counts.py $(call reports,$(1))/synth_stat.txt | tee build/$(1)/cell_counts.txt

.PHONY: synth-$(1)
synth-$(1): $(call results,$(1))/1_2_yosys.v

# $(1) FLOORPLAN
build/$(1)/stamps/floorplan: build/$(1)/stamps/synth $(call lane_prerequisites,$(1)) FORCE
	@$$(STAMP) $$@ build/$(1)/stamps/synth flow/$(1)/config.mk flow/$(1)/floorplan.mk flow/constraints/$(1).sdc \
	  flow/scripts/scan_swap.tcl flow/scripts/scan_common.tcl $$(floorplan_scripts_$(1)) $$(call level_views,$(1)) $$(settings)

$(call results,$(1))/2_floorplan.odb: build/$(1)/stamps/floorplan | $(call results,$(1))/1_2_yosys.v
	$$(call orfs,$(1)) do-1_synth do-floorplan

.PHONY: floorplan-$(1)
floorplan-$(1): $(call results,$(1))/2_floorplan.odb

# $(1) GLOBAL PLACEMENT
build/$(1)/stamps/gplace: build/$(1)/stamps/floorplan FORCE
	@$$(STAMP) $$@ build/$(1)/stamps/floorplan flow/scripts/scan_stitch.tcl flow/scripts/scan_common.tcl $$(settings)

$(call results,$(1))/3_3_place_gp.odb: build/$(1)/stamps/gplace | $(call results,$(1))/2_floorplan.odb
	$$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

.PHONY: gplace-$(1)
gplace-$(1): $(call results,$(1))/3_3_place_gp.odb

# $(1) DETAILED PLACEMENT
build/$(1)/stamps/place: build/$(1)/stamps/gplace FORCE
	@$$(STAMP) $$@ build/$(1)/stamps/gplace $$(place_scripts_$(1)) $$(settings)

$(call results,$(1))/3_place.odb: build/$(1)/stamps/place | $(call results,$(1))/3_3_place_gp.odb
	$$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: place-$(1)
place-$(1): $(call results,$(1))/3_place.odb
endef

$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level))))

define back_end_rules
# $(1) CLOCK TREE
build/$(1)/stamps/cts: build/$(1)/stamps/place FORCE
	@$$(STAMP) $$@ build/$(1)/stamps/place flow/scripts/post_cts.tcl $$(cts_scripts_$(1)) $$(settings)

$(call results,$(1))/4_cts.odb: build/$(1)/stamps/cts | $(call results,$(1))/3_place.odb
	$$(call orfs,$(1)) do-cts

.PHONY: cts-$(1)
cts-$(1): $(call results,$(1))/4_cts.odb

# $(1) GLOBAL ROUTE
build/$(1)/stamps/grt: build/$(1)/stamps/cts FORCE
	@$$(STAMP) $$@ build/$(1)/stamps/cts flow/scripts/pre_global_route.tcl $$(grt_scripts_$(1)) $$(settings)

$(call results,$(1))/5_1_grt.odb: build/$(1)/stamps/grt | $(call results,$(1))/4_cts.odb
	$$(call orfs,$(1)) do-5_1_grt

.PHONY: grt-$(1)
grt-$(1): $(call results,$(1))/5_1_grt.odb

# $(1) DETAILED ROUTE
build/$(1)/stamps/route: build/$(1)/stamps/grt FORCE
	@$$(STAMP) $$@ build/$(1)/stamps/grt $$(settings)

$(call results,$(1))/5_3_fillcell.odb: build/$(1)/stamps/route | $(call results,$(1))/5_1_grt.odb
	$$(call orfs,$(1)) do-5_2_route do-5_3_fillcell

# $(1) ECO
# A level with an ECO script (eco_scripts_LEVEL, the script first) runs it on the routed
# database, which then stands as 5_route.odb. Without one the routed database is copied.
build/$(1)/stamps/eco: build/$(1)/stamps/route FORCE
	@$$(STAMP) $$@ build/$(1)/stamps/route $$(eco_scripts_$(1)) $$(settings)

$(call results,$(1))/5_route.odb: build/$(1)/stamps/eco | $(call results,$(1))/5_3_fillcell.odb
	$(if $(eco_scripts_$(1)),$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(firstword $(eco_scripts_$(1))) RUN_LOG_NAME_STEM=5_4_eco \
	  && cp $(call results,$(1))/5_4_eco.odb $(call results,$(1))/5_route.odb,$$(call orfs,$(1)) do-5_route)
	$$(call orfs,$(1)) do-5_route.sdc

.PHONY: route-$(1)
route-$(1): $(call results,$(1))/5_route.odb

# $(1) FINISH AND GDS
build/$(1)/stamps/final: build/$(1)/stamps/eco FORCE
	@$$(STAMP) $$@ build/$(1)/stamps/eco $$(settings)

$(call results,$(1))/6_final.odb: build/$(1)/stamps/final $(if $(filter pronghorn_ecc,$(1)),$(LANE_ABSTRACT)/row_lane.gds) | $(call results,$(1))/5_route.odb
	$$(call orfs,$(1)) do-finish do-gds

.PHONY: final-$(1)
final-$(1): $(call results,$(1))/6_final.odb
endef

$(foreach level,$(LEVELS),$(eval $(call back_end_rules,$(level))))

# LANE ABSTRACT
# The top is built on the routed lane. CI, which goes only through placement, sets
# LANE_SOURCE=3_place. Each Liberty corner is written in a session of its own, because a
# session with several corners gives every view the slow clock-to-output.
LANE_SOURCE ?= 6_final

build/row_lane/stamps/abstract: $(call results,row_lane)/$(LANE_SOURCE).odb FORCE
	@$(STAMP) $@ $(call results,row_lane)/$(LANE_SOURCE).odb flow/constraints/row_lane.sdc \
	  flow/row_lane/config.mk flow/scripts/lef_drop_obs.py --value $(LANE_SOURCE) $(settings)

$(LANE_VIEWS) &: build/row_lane/stamps/abstract
	mkdir -p $(LANE_ABSTRACT)
	for corner in slow typical fast; do \
	  $(call orfs,row_lane) do-generate_abstract ABSTRACT_SOURCE=$(LANE_SOURCE) CORNERS=$$corner; \
	  cp $(call results,row_lane)/row_lane_$$corner.lib $(LANE_ABSTRACT)/; \
	done
	cp $(call results,row_lane)/row_lane.lef $(LANE_ABSTRACT)/
	# The abstract blocks M6 over the whole lane; only its supply stripes are there, and
	# they stay as pins, so top nets can cross the lane on M6.
	$(PYTHON) flow/scripts/lef_drop_obs.py $(LANE_ABSTRACT)/row_lane.lef M6

.PHONY: lane-abstract
lane-abstract: $(LANE_VIEWS)

# The top's GDS merge takes the routed lane's GDS.
$(LANE_ABSTRACT)/row_lane.gds: $(call results,row_lane)/6_final.odb
	mkdir -p $(LANE_ABSTRACT)
	cp $(call results,row_lane)/6_final.gds $@

# PLACED SLACK
REPORT_STAGE ?= 3_place

define timing_rules
.PHONY: timing-$(1)
timing-$(1):
	$$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_slack.tcl REPORT_STAGE=$$(REPORT_STAGE) \
	  | grep -v -e '^read_liberty' -e 'STA-1111' | tee build/$(1)/timing_$$(REPORT_STAGE).txt
endef

$(foreach level,$(LEVELS),$(eval $(call timing_rules,$(level))))

# SCAN
scan_clocks = $(if $(filter pronghorn_ecc,$(1)),$(strip $(foreach chain,0 1 2 3 4 5 6,core_clk) ch_clk),core_clk)

define scan_rules
.PHONY: scan-check-$(1)
scan-check-$(1): gplace-$(1)
	SCAN_DB=$(call results,$(1))/$$(SCAN_STAGE).odb SCAN_CHAIN_CLOCKS="$(call scan_clocks,$(1))" \
	  $(if $(filter pronghorn_ecc,$(1)),SCAN_BLOCK_CHAINS="row_lane $(call results,row_lane)/scan_chains.txt") \
	  openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/scan_check.tcl | tee build/$(1)/scan_check.txt
endef

SCAN_STAGE ?= 3_3_place_gp
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# EARLY SIGN-OFF AND CI FLOW
# Each level is judged on its global placement, the database that CI builds, in every SDC
# mode. CI builds the top on the placed lane (LANE_SOURCE=3_place).
CI_MODES := implementation func shift

define ci_rules
.PHONY: early-$(1) ci-flow-$(1)
early-$(1): gplace-$(1)
	$$(SIGNOFF) run signoff/$(1).toml --early $(call results,$(1))/3_3_place_gp.odb --out build/early/$(1)

ci-flow-$(1): gplace-$(1)
	for mode in $$(CI_MODES); do \
	  CI_DB=$(call results,$(1))/3_3_place_gp.odb CI_SDC=flow/constraints/$(1).sdc SDC_MODE=$$$$mode \
	  CI_LIBS="$$$$($$(call orfs,$(1)) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
	    openroad -no_init -exit -threads $$(NUM_CORES) flow/scripts/ci_checks.tcl | tee build/$(1)/ci_checks_$$$$mode.txt; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call ci_rules,$(level))))

.PHONY: early ci-flow
early: $(foreach level,$(LEVELS),early-$(level))
ci-flow: $(foreach level,$(LEVELS),ci-flow-$(level))

# The lane's scan chains are checked with it.
ci-flow-row_lane: scan-check-row_lane

# LAYER RC FIT
# Writes flow/kit/layer_rc_LEVEL.tcl, which is committed, from each routed level on its own.
# The stock figures are the platform's, since the kit's copies already hold the fitted lines.
define rc_fit_rules
.PHONY: rc-fit-$(1)
rc-fit-$(1):
	$$(PYTHON) scripts/fit_layer_rc.py --stock $$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  --level $(1) $(call results,$(1))/6_final.odb $(call results,$(1))/6_final.spef \
	  $(call results,$(1))/5_1_grt.odb $(call results,$(1))/5_1_grt.sdc \
	  --out flow/kit/layer_rc_$(1).tcl --source "$(1) (6_final)" --scratch build/rcfit/$(1)
	$$(PYTHON) scripts/fit_path_rc.py --stock $$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  --layer-rc flow/kit/layer_rc_$(1).tcl --spef $(call results,$(1))/6_final.spef \
	  --odb $(call results,$(1))/6_final.odb --grt-odb $(call results,$(1))/5_1_grt.odb \
	  --grt-sdc $(call results,$(1))/5_1_grt.sdc --out flow/kit/layer_rc_$(1).tcl \
	  --source "$(1) (6_final)" --scratch build/rcfit/$(1)/path
endef

$(foreach level,$(LEVELS),$(eval $(call rc_fit_rules,$(level))))

.PHONY: rc-fit
rc-fit: $(foreach level,$(LEVELS),rc-fit-$(level))

# FULL SIGN-OFF
# Every level from its sources to GDS, then signoff on each and the project's own checks.
# With make -j2 the lane's sign-off runs while the top is built. Each run records its
# figures in runs/signoff.csv, which is committed after a full run whose figures moved.
.PHONY: signoff signoff-row_lane signoff-pronghorn_ecc
signoff: signoff-row_lane signoff-pronghorn_ecc
	bash scripts/signoff_all.sh

signoff-row_lane: final-row_lane
	-$(SIGNOFF) run signoff/row_lane.toml -j 4 --record > build/signoff_row_lane.log 2>&1

# The top's levels and power checks read the lane's sign-off report.
signoff-pronghorn_ecc: lane-abstract final-pronghorn_ecc signoff-row_lane
	-$(SIGNOFF) run signoff/pronghorn_ecc.toml -j 8 --record > build/signoff_pronghorn_ecc.log 2>&1

# HAND-OFF VIEWS
# The views of the routed top for chip integration, from the results that make signoff leaves.
# The target names no stage, stamp or view rule, so that it never starts the flow, and stops
# when a result is missing. The SPEF is sign-off's own extraction, and each netlist must be
# the one that sign-off exported and proved.
HANDOFF         := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON))
handoff_top     := $(call results,pronghorn_ecc)
handoff_lane    := $(call results,row_lane)
handoff_inputs  := $(handoff_top)/6_final.odb $(handoff_top)/6_final.gds $(handoff_top)/6_final.def \
                   $(handoff_top)/6_final.v $(handoff_lane)/6_final.def $(handoff_lane)/6_final.v \
                   $(LANE_VIEWS) $(foreach level,$(LEVELS),build/signoff/$(level)/layout/final.v \
                   $(foreach corner,$(HANDOFF_CORNERS),build/signoff/$(level)/parasitics/$(corner).spef))
orfs_value       = $(call orfs,pronghorn_ecc) print-$(1) | sed 's/^$(1): //'

.PHONY: handoff
handoff:
	@for file in $(handoff_inputs); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing, make signoff builds it"; exit 1; }; \
	done
	@for level in $(LEVELS); do \
	  cmp -s build/$$level/results/asap7/$$level/base/6_final.v build/signoff/$$level/layout/final.v \
	    || { echo "handoff: sign-off has not read the routed $$level netlist, run make signoff"; exit 1; }; \
	  [ build/signoff/$$level/parasitics/SS.spef -nt build/$$level/results/asap7/$$level/base/6_final.odb ] \
	    || { echo "handoff: the $$level SPEF is older than its routed database, run make signoff"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)

	# Liberty lists. The top has no typical corner in the flow, so that list is put together here.
	$(call orfs_value,SLOW_LIB_FILES) > $(HANDOFF_WORK)/libs_SS.txt
	$(call orfs_value,FAST_LIB_FILES) > $(HANDOFF_WORK)/libs_FF.txt
	echo "$$($(call orfs_value,TC_NLDM_LIB_FILES)) $$($(call orfs_value,ADDITIONAL_LIBS)) \
	  $(LANE_ABSTRACT)/row_lane_typical.lib" > $(HANDOFF_WORK)/libs_TT.txt

	# Copies
	cp $(handoff_top)/6_final.gds $(HANDOFF)/pronghorn_ecc.gds
	cp $(handoff_top)/6_final.v $(HANDOFF)/pronghorn_ecc.v
	cp $(handoff_lane)/6_final.v $(HANDOFF)/row_lane.v
	cp $(LANE_ABSTRACT)/row_lane.lef $(HANDOFF)/row_lane.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp build/signoff/pronghorn_ecc/parasitics/$$corner.spef $(HANDOFF)/pronghorn_ecc_$$corner.spef; \
	  cp build/signoff/row_lane/parasitics/$$corner.spef $(HANDOFF)/row_lane_$$corner.spef; \
	done

	# Liberty of each corner in a session of its own, and the LEF with the first
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_LIBS="$$(cat $(HANDOFF_WORK)/libs_$$corner.txt)" HANDOFF_DB=$(handoff_top)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF)/pronghorn_ecc_$$corner.spef HANDOFF_SDC=flow/constraints/pronghorn_ecc.sdc \
	  HANDOFF_CORNER=$$corner HANDOFF_LIBERTY=$(HANDOFF)/pronghorn_ecc_$$corner.lib \
	  HANDOFF_LEF=$$([ $$corner = SS ] && echo $(HANDOFF)/pronghorn_ecc.lef) \
	    openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/abstract_$$corner.log; exit 1; }; \
	done

	# SDC of each mode, in a session of its own
	for mode in $(HANDOFF_MODES); do \
	  SDC_MODE=$$mode HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$(HANDOFF) \
	  HANDOFF_NETLIST=$(HANDOFF)/pronghorn_ecc.v HANDOFF_SDC=flow/constraints/pronghorn_ecc.sdc \
	    sta -no_init -exit -threads $(NUM_CORES) flow/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/sdc_$$mode.log; exit 1; }; \
	done

	# Checks. The netlists have none of their own, because sign-off proved them (equiv and rtl).
	$(HANDOFF_PYTHON) scripts/handoff_check_gds.py --gds $(HANDOFF)/pronghorn_ecc.gds --top pronghorn_ecc \
	  --def $(handoff_top)/6_final.def --block row_lane=$(handoff_lane)/6_final.def --allow-empty 'fakeram*' \
	  | tee $(HANDOFF_WORK)/check_gds.txt
	LEF_CHECK_DB=$(handoff_top)/6_final.odb LEF_CHECK_LEF=$(HANDOFF)/pronghorn_ecc.lef \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/handoff_check_lef.tcl | grep -v '^\[INFO' | tee $(HANDOFF_WORK)/check_lef.txt
	SPEF_LIBS="$$(cat $(HANDOFF_WORK)/libs_SS.txt)" \
	SPEF_CHECKS="$(foreach corner,$(HANDOFF_CORNERS),pronghorn_ecc $(HANDOFF)/pronghorn_ecc.v $(HANDOFF)/pronghorn_ecc_$(corner).spef \
	  row_lane $(HANDOFF)/row_lane.v $(HANDOFF)/row_lane_$(corner).spef)" \
	  sta -no_init -exit -threads $(NUM_CORES) scripts/handoff_check_spef.tcl | grep -v '^Warning 1212' | tee $(HANDOFF_WORK)/check_spef.txt
	for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) scripts/handoff_check_liberty.py --corner $$corner --liberty $(HANDOFF)/pronghorn_ecc_$$corner.lib \
	    --netlist $(HANDOFF)/pronghorn_ecc.v --spef $(HANDOFF)/pronghorn_ecc_$$corner.spef \
	    --sdc flow/constraints/pronghorn_ecc.sdc --libs "$$(cat $(HANDOFF_WORK)/libs_$$corner.txt)" \
	    --scratch $(HANDOFF_WORK)/liberty --threads $(NUM_CORES) | tee $(HANDOFF_WORK)/check_liberty_$$corner.txt; \
	done
	$(PYTHON) scripts/handoff_check_sdc.py --views $(HANDOFF) --netlist $(HANDOFF)/pronghorn_ecc.v \
	  --sdc flow/constraints/pronghorn_ecc.sdc --libs $(HANDOFF_WORK) --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES) --scratch $(HANDOFF_WORK)/sdc --threads $(NUM_CORES) | tee $(HANDOFF_WORK)/check_sdc.txt

# CONTINUOUS INTEGRATION
# The test command of the README: generated files, models, the unit and top-level
# benches with coverage and mutants, and both levels through global placement.
.PHONY: ci
ci:
	bash scripts/ci.sh
