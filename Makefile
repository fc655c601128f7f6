# Acton-BTAG build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

THREADS ?= 8
export THREADS
export TMPDIR := /tmp

# Synthesis
# Each level's RTL is the file list of its design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_btag_top := $(call design_files,design.json)
RTL_btag_engine := $(call design_files,designs/btag_engine.json)
RTL_INCLUDES := $(wildcard rtl/*.vh)
ABC_DELAY_PS ?= 10000
export ABC_DELAY_PS

# Engine stage that the top's views of the engine come from
# CI takes them from the placed engine, to stay within its time.
ifneq ($(filter ci,$(MAKECMDGOALS)),)
ENGINE_VIEW_STAGE ?= 3_place
endif
ENGINE_VIEW_STAGE ?= 6_final

CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Folder of the project checks' reports
CHECKS ?= build/checks
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach sram,$(SRAMS),build/kit/$(sram).lib build/kit/$(sram).lef)
ENGINE_VIEWS := build/btag_engine/abstract/btag_engine.lef \
	$(foreach corner,$(CORNERS),build/btag_engine/abstract/btag_engine_$(corner).lib)
FLOW_COMMON := $(addprefix flow/common/,load.tcl pins.tcl checks.tcl reports.tcl scan.tcl image.tcl check_log.sh stamp.sh \
	clock_tree.tcl corner_reports.tcl spares.tcl)
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: all engine top placed views ci check-floorplan-fault clean-flow FORCE
all: engine top
engine: build/btag_engine/6_final.gds
top: build/btag_top/6_final.gds
placed: build/btag_engine/3_place.odb build/btag_top/3_place.odb
views: $(ENGINE_VIEWS)
FORCE:

# Run a tool for level $* and stage $(2), log and time it, and check the log
define run
	@echo "[flow] $* $(2)"
	$(if $(NO_FLOW),@echo "$* $(2) is out of date and NO_FLOW forbids a rebuild (see the stamps and their .inputs files)"; exit 1)
	@mkdir -p build/$*/logs build/$*/reports
	@start=$$(date +%s); \
		LEVEL=$* $(1) > build/$*/logs/$(2).log 2>&1 || { tail -n 40 build/$*/logs/$(2).log; exit 1; }; \
		echo "$(2) $$(( $$(date +%s) - start )) s" > build/$*/logs/$(2).seconds
	@flow/common/check_log.sh build/$*/logs/$(2).log
endef

# Extract stage $(1) of level $* at corner $(2) with sign-off's rules
define extract
	$(call run,EXTRACT_FROM=build/$*/$(1).odb EXTRACT_CORNER=$(2) EXTRACT_SPEF=build/$*/$(1)_$(2).spef \
		openroad -no_init -exit flow/common/extract.tcl,$(1)_extract_$(2))
endef

# Draw a checkpoint
define image
	@QT_QPA_PLATFORM=offscreen IMAGE_DB=$@ IMAGE_FILE=build/$*/reports/$(1).png \
		openroad -no_init -exit flow/common/image.tcl > build/$*/logs/$(1)_image.log 2>&1
endef

# Content stamps
# Each stage reruns when the content of its inputs changes, never on their
# dates alone. A stamp lists its inputs as prerequisites and is rewritten only
# when their hash changes.
build/%/1_synth.stamp: flow/synth.tcl $$(RTL_$$*) $(RTL_INCLUDES) FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^) ABC_DELAY_PS=$(ABC_DELAY_PS)
build/%/2_floorplan.stamp: $$(wildcard flow/$$*/floorplan.tcl flow/$$*/pdn.tcl flow/$$*/util.tcl) build/%/1_synth.v $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^) THREADS=$(THREADS)
build/%/3_place.stamp: $$(wildcard flow/$$*/place.tcl flow/$$*/util.tcl) build/%/2_floorplan.odb $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^) THREADS=$(THREADS)

build/%/4_cts.stamp: $$(wildcard flow/$$*/cts.tcl flow/$$*/clock_util.tcl) build/%/3_place.odb $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^) THREADS=$(THREADS)
build/%/5_1_grt.stamp: flow/common/route.tcl build/%/4_cts.odb $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^) THREADS=$(THREADS)
build/%/5_route.stamp: flow/common/route.tcl build/%/5_1_grt.odb $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^) THREADS=$(THREADS)
build/%/5_3_eco.stamp: flow/common/eco.tcl flow/common/extract.tcl $$(wildcard flow/$$*/clock_eco.tcl flow/$$*/clock_util.tcl) build/%/5_route.odb $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^) THREADS=$(THREADS)
build/%/5_4_eco.stamp: flow/common/eco.tcl flow/common/extract.tcl $$(wildcard flow/$$*/clock_eco.tcl flow/$$*/clock_util.tcl) build/%/5_3_eco.odb $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^) THREADS=$(THREADS)
build/%/5_5_eco.stamp: flow/common/eco.tcl flow/common/extract.tcl $$(wildcard flow/$$*/clock_eco.tcl flow/$$*/clock_util.tcl) build/%/5_4_eco.odb $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^) THREADS=$(THREADS)
build/%/5_6_eco.stamp: flow/common/eco.tcl flow/common/extract.tcl build/%/5_5_eco.odb $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^) THREADS=$(THREADS)
build/%/6_final.stamp: flow/common/finish.tcl flow/common/stream.tcl flow/common/extract.tcl flow/common/final_reports.tcl build/%/5_6_eco.odb $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^)

# The top also needs the SRAM views and the engine's views
build/btag_top/1_synth.stamp: $(SRAM_VIEWS)
build/btag_top/2_floorplan.stamp: $(SRAM_VIEWS) $(ENGINE_VIEWS)
build/btag_top/3_place.stamp: $(SRAM_VIEWS) $(ENGINE_VIEWS)
build/btag_top/4_cts.stamp build/btag_top/5_1_grt.stamp build/btag_top/5_route.stamp build/btag_top/5_3_eco.stamp \
		build/btag_top/5_4_eco.stamp build/btag_top/5_5_eco.stamp build/btag_top/5_6_eco.stamp: $(SRAM_VIEWS) $(ENGINE_VIEWS)
build/btag_top/6_final.stamp: $(SRAM_VIEWS) $(ENGINE_VIEWS) build/btag_engine/6_final.gds

# Stages
build/%/1_synth.v: build/%/1_synth.stamp
	$(call run,RTL_FILES="$(RTL_$*)" yosys -c flow/synth.tcl,1_synth)

build/%/2_floorplan.odb: build/%/2_floorplan.stamp
	$(call run,openroad -no_init -exit flow/$*/floorplan.tcl,2_floorplan)
	$(call image,2_floorplan)

build/%/3_place.odb: build/%/3_place.stamp
	$(call run,openroad -no_init -exit flow/$*/place.tcl,3_place)
	$(call image,3_place)

build/%/4_cts.odb: build/%/4_cts.stamp
	$(call run,openroad -no_init -exit flow/$*/cts.tcl,4_cts)
	$(call image,4_cts)

build/%/5_1_grt.odb: build/%/5_1_grt.stamp
	$(call run,ROUTE_STEPS=global openroad -no_init -exit flow/common/route.tcl,5_1_grt)

build/%/5_route.odb: build/%/5_route.stamp
	$(call run,ROUTE_STEPS=detail openroad -no_init -exit flow/common/route.tcl,5_route)

# Repair what the extracted wires show, on the routed database
build/%/5_3_eco.odb: build/%/5_3_eco.stamp
	$(call extract,5_route,ss_100C_1v60)
	$(call extract,5_route,tt_025C_1v80)
	$(call extract,5_route,ff_n40C_1v95)
	$(call run,openroad -no_init -exit flow/common/eco.tcl,5_3_eco)

# Repair three times more, each time on the extraction of the round before
build/%/5_4_eco.odb: build/%/5_4_eco.stamp
	$(call extract,5_3_eco,ss_100C_1v60)
	$(call extract,5_3_eco,tt_025C_1v80)
	$(call extract,5_3_eco,ff_n40C_1v95)
	$(call run,ECO_ROUND=2 openroad -no_init -exit flow/common/eco.tcl,5_4_eco)
build/%/5_5_eco.odb: build/%/5_5_eco.stamp
	$(call extract,5_4_eco,ss_100C_1v60)
	$(call extract,5_4_eco,tt_025C_1v80)
	$(call extract,5_4_eco,ff_n40C_1v95)
	$(call run,ECO_ROUND=3 openroad -no_init -exit flow/common/eco.tcl,5_5_eco)
build/%/5_6_eco.odb: build/%/5_6_eco.stamp
	$(call extract,5_5_eco,ss_100C_1v60)
	$(call extract,5_5_eco,tt_025C_1v80)
	$(call extract,5_5_eco,ff_n40C_1v95)
	$(call run,ECO_ROUND=4 openroad -no_init -exit flow/common/eco.tcl,5_6_eco)

# The top's fourth round ends with a setup repair on its own extraction,
# then a hold repair on the setup repair's extraction, which writes the
# round's database in its place
build/btag_top/5_6_eco.stamp: flow/btag_top/setup_eco.tcl flow/btag_top/hold_eco.tcl flow/btag_top/eco_route.tcl
build/btag_top/5_6_eco.odb: build/%/5_6_eco.odb: build/%/5_6_eco.stamp
	$(call extract,5_5_eco,ss_100C_1v60)
	$(call extract,5_5_eco,tt_025C_1v80)
	$(call extract,5_5_eco,ff_n40C_1v95)
	$(call run,ECO_ROUND=4 openroad -no_init -exit flow/common/eco.tcl,5_6_eco)
	mv build/$*/5_6_eco.odb build/$*/5_6_eco_round4.odb
	$(call extract,5_6_eco_round4,ss_100C_1v60)
	$(call extract,5_6_eco_round4,tt_025C_1v80)
	$(call extract,5_6_eco_round4,ff_n40C_1v95)
	$(call run,openroad -no_init -exit flow/btag_top/setup_eco.tcl,5_6_setup)
	mv build/$*/5_6_eco.odb build/$*/5_6_eco_setup.odb
	$(call extract,5_6_eco_setup,ss_100C_1v60)
	$(call extract,5_6_eco_setup,tt_025C_1v80)
	$(call extract,5_6_eco_setup,ff_n40C_1v95)
	$(call run,openroad -no_init -exit flow/btag_top/hold_eco.tcl,5_6_hold)

# The final stage fills, writes the views and streams the GDS, then
# extracts each corner and reports on the extracted wires
FINAL_SPEF = $(foreach corner,$(CORNERS),build/$(1)/6_final_$(corner).spef)
build/%/6_final.odb: build/%/6_final.stamp
	$(call run,openroad -no_init -exit flow/common/finish.tcl,6_final)
	$(call extract,6_final,ss_100C_1v60)
	$(call extract,6_final,tt_025C_1v80)
	$(call extract,6_final,ff_n40C_1v95)
	$(call run,openroad -no_init -exit flow/common/final_reports.tcl,6_final_reports)
	$(call image,6_final)
build/%/6_final.gds build/%/6_final.v build/%/6_final.def $(call FINAL_SPEF,%): build/%/6_final.odb
	@test -f $@

# SRAM views for the flow
build/kit/%.lib build/kit/%.lef: flow/common/sram_views.sh
	@flow/common/sram_views.sh $* build/kit

# Engine views for the top
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock to output.
build/btag_engine/abstract.stamp: flow/common/abstract.tcl flow/common/antenna_lef.tcl build/btag_engine/$(ENGINE_VIEW_STAGE).odb $(if $(filter 6_final,$(ENGINE_VIEW_STAGE)),$(call FINAL_SPEF,btag_engine)) $(FLOW_COMMON) $(CONSTRAINTS) FORCE
	@flow/common/stamp.sh $@ $(filter-out FORCE,$^)

define view
	@mkdir -p $(dir $(1)) build/$(2)/logs
	@echo "[flow] $(2) view $(notdir $(1))"
	@LEVEL=$(2) VIEW=$(3) VIEW_FROM=$(4) VIEW_DIR=$(dir $(1)) $(5) \
		openroad -no_init -exit flow/common/abstract.tcl > build/$(2)/logs/view_$(notdir $(1)).log 2>&1
	@flow/common/check_log.sh build/$(2)/logs/view_$(notdir $(1)).log
endef

build/btag_engine/abstract/btag_engine.lef: build/btag_engine/abstract.stamp
	$(call view,$@,btag_engine,lef,build/btag_engine/$(ENGINE_VIEW_STAGE).odb,CORNERS=tt_025C_1v80)

build/btag_engine/abstract/btag_engine_%.lib: build/btag_engine/abstract.stamp
	$(call view,$@,btag_engine,lib,build/btag_engine/$(ENGINE_VIEW_STAGE).odb,CORNERS=$*)

# Hand-off views of both levels
# GDS, abstract LEF, Liberty and SPEF at each corner, netlist and the SDC of
# each mode, from the final stage. The top's GDS holds the engines and the
# SRAMs, so it is the assembled design.
LEVELS := btag_engine btag_top
MODES := func shift
HANDOFF := $(foreach level,$(LEVELS),$(addprefix build/handoff/$(level)/$(level),.gds .lef .v \
	$(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(MODES),_$(mode).sdc)))
# The hand-off reuses the signed-off build. A first make, with NO_FLOW set,
# stops on any final stage that is out of date and keeps make's own account
# of why. The views are then written with the final stages' files held as
# they are: with the engine's views written first in the same make, make
# 4.4.1 ran the top's final stage again although its stamp was older than
# its database.
FINAL_FILES := $(foreach level,$(LEVELS),$(addprefix build/$(level)/6_final,.odb .gds .v .def) $(call FINAL_SPEF,$(level)))
.PHONY: handoff handoff-views
handoff:
	@mkdir -p build/handoff
	@$(MAKE) --no-print-directory --debug=b NO_FLOW=1 $(FINAL_FILES) > build/handoff/make.log 2>&1 || { \
		grep -E 'out of date|newer than target|does not exist' build/handoff/make.log | grep -v FORCE | head -n 20; exit 1; }
	@echo "handoff: the final stages of both levels are up to date"
	@$(MAKE) --no-print-directory NO_FLOW=1 $(addprefix -o ,$(FINAL_FILES)) handoff-views
	@echo "handoff: views written from the final stages, no flow stage run; sign-off is judged by signoff run, not here"
handoff-views: $(HANDOFF)

# Hand-off views of each level
define handoff_level
build/handoff/$(1)/$(1).gds: build/$(1)/6_final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@
build/handoff/$(1)/$(1).v: build/$(1)/6_final.v
	@mkdir -p $$(dir $$@)
	cp $$< $$@
build/handoff/$(1)/$(1).lef: build/$(1)/6_final.odb flow/common/abstract.tcl flow/common/antenna_lef.tcl
	$$(call view,$$@,$(1),lef,$$<,CORNERS=tt_025C_1v80)
endef
define handoff_views
build/handoff/$(1)/$(1)_$(2).lib: build/$(1)/6_final.odb build/$(1)/6_final_$(2).spef flow/common/abstract.tcl
	$$(call view,$$@,$(1),lib,$$<,CORNERS=$(2))
build/handoff/$(1)/$(1)_$(2).spef: build/$(1)/6_final_$(2).spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@
endef
define handoff_constraints
build/handoff/$(1)/$(1)_$(2).sdc: build/$(1)/6_final.odb flow/common/abstract.tcl $(CONSTRAINTS)
	$$(call view,$$@,$(1),sdc,$$<,CORNERS=ss_100C_1v60 MODE=$(2))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call handoff_views,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

# Floorplan and scan targets of a placed or a finished level
FLOORPLAN_STAGE ?= 3_place
check-floorplan-%: build/%/$(FLOORPLAN_STAGE).odb build/%/3_place.odb
	@echo "[check] $* floorplan and scan targets on $(FLOORPLAN_STAGE)"
	@LEVEL=$* CHECK_DB=$< PLACED_DB=build/$*/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
		| tee build/$*/reports/check_floorplan_$(FLOORPLAN_STAGE).txt | grep -E '^(ok|FAIL|info|check_floorplan)'

# The floorplan check must fail on a spoiled engine: a pin on the north edge,
# the router allowed onto met5 and a hard blockage on placed logic
check-floorplan-fault: build/btag_engine/3_place.odb
	@echo "[check] floorplan check on a spoiled engine, expected to fail"
	@mkdir -p $(CHECKS)
	@CHECK_DB=$< SPOILED_DB=$(CHECKS)/spoiled_engine.odb \
		openroad -no_init -exit scripts/spoil_floorplan.tcl > $(CHECKS)/spoil_floorplan.log 2>&1
	@if LEVEL=btag_engine CHECK_DB=$(CHECKS)/spoiled_engine.odb DENSITY_CSV=$(CHECKS)/density_spoiled.csv \
		openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/check_spoiled.txt 2>&1; then \
		echo "check-floorplan-fault: the check passed a spoiled engine"; exit 1; fi
	@grep -q '^FAIL pin-sides' $(CHECKS)/check_spoiled.txt
	@grep -q '^FAIL layers' $(CHECKS)/check_spoiled.txt
	@grep -q '^FAIL density' $(CHECKS)/check_spoiled.txt
	@echo "check-floorplan-fault: pin-sides, layers and density failed as expected"

# The antenna figures must fail on a spoiled engine LEF: a pin renamed to one
# that the engine lacks, and an output turned into an input
ANTENNA_FAULT_LEF ?= build/btag_engine/abstract/btag_engine.lef
ANTENNA_FAULT_DB ?= build/btag_engine/$(ENGINE_VIEW_STAGE).odb
ANTENNA_FAULT_DIR ?= $(CHECKS)/antenna_lef
.PHONY: check-antenna-lef-fault
check-antenna-lef-fault: $(ANTENNA_FAULT_LEF) $(ANTENNA_FAULT_DB)
	@echo "[check] antenna figures on a spoiled engine LEF, expected to fail"
	@rm -rf $(ANTENNA_FAULT_DIR)
	@mkdir -p $(ANTENNA_FAULT_DIR)
	@sed -e 's/^\(  PIN\|  END\) bc_track\[0\]$$/\1 bc_track[64]/' \
		-e '/^  PIN res_valid$$/,/^  END res_valid$$/s/DIRECTION OUTPUT/DIRECTION INPUT/' \
		$(ANTENNA_FAULT_LEF) > $(ANTENNA_FAULT_DIR)/btag_engine.lef
	@if LEVEL=btag_engine VIEW=antenna VIEW_FROM=$(ANTENNA_FAULT_DB) VIEW_DIR=$(ANTENNA_FAULT_DIR)/ CORNERS=tt_025C_1v80 \
		openroad -no_init -exit flow/common/abstract.tcl > $(ANTENNA_FAULT_DIR)/check.log 2>&1; then \
		echo "check-antenna-lef-fault: figures were written on a spoiled LEF"; exit 1; fi
	@grep '^antenna: fault' $(ANTENNA_FAULT_DIR)/check.log
	@grep -q '^antenna: fault bc_track\[64\]: in the LEF, not in the database$$' $(ANTENNA_FAULT_DIR)/check.log
	@grep -q '^antenna: fault bc_track\[0\]: in the database, not in the LEF$$' $(ANTENNA_FAULT_DIR)/check.log
	@grep -q '^antenna: fault res_valid: INPUT in the LEF, OUTPUT in the database$$' $(ANTENNA_FAULT_DIR)/check.log
	@echo "check-antenna-lef-fault: the renamed pin and the turned output failed as expected"

# Early sign-off: constraints and taps, on the placed engine and the top's netlist
.PHONY: early-btag_engine early-btag_top
early-btag_engine: build/btag_engine/3_place.odb
	signoff run signoff/btag_engine.toml --early $< -j $(THREADS)
early-btag_top: build/btag_top/1_synth.v $(ENGINE_VIEWS)
	signoff run signoff/btag_top.toml --early $< -j $(THREADS)

# Testbench, coverage, mutants, design and lock checks
.PHONY: function
function:
	signoff run signoff/btag_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/btag_top.function -j $(THREADS)

# Project checks
include scripts/checks.mk
include scripts/flat.mk
include scripts/ir.mk
include scripts/sizes.mk

# Bus plan and port budgets of the four engines, on the final layouts and
# sign-off's parasitics
.PHONY: check-bus-plan
check-bus-plan: build/btag_top/6_final.odb build/btag_engine/6_final.odb
	@echo "[check] bus plan and port budgets of the four engines in btag_top"
	@TOP_NETLIST=build/signoff/btag_top/layout/final.v TOP_PARASITICS=build/signoff/btag_top/parasitics \
		scripts/bus_plan/run.sh build/btag_top/6_final.odb build/btag_engine/6_final.odb $(CHECKS)/bus_plan

# Continuous integration
ci: function check-cone-sizes build/btag_engine/3_place.odb check-floorplan-btag_engine check-floorplan-fault early-btag_engine early-btag_top

# Full sign-off of both levels, then the project's own checks on their
# final layouts
# A level that fails does not stop the rest, and the last step fails unless
# every level reached PASS or OPEN and every check passed.
.PHONY: signoff signoff-btag_engine signoff-btag_top signoff-checks signoff-verdict
signoff: signoff-btag_engine signoff-btag_top signoff-checks
	@$(MAKE) --no-print-directory signoff-verdict

signoff-btag_engine: build/btag_engine/6_final.gds build/btag_engine/1_synth.v
	-signoff run signoff/btag_engine.toml -j $(THREADS) 2>&1 | tee build/signoff_btag_engine.log

signoff-btag_top: build/btag_top/6_final.gds build/btag_top/1_synth.v $(ENGINE_VIEWS) signoff-btag_engine
	-signoff run signoff/btag_top.toml -j $(THREADS) 2>&1 | tee build/signoff_btag_top.log

SIGNOFF_CHECKS := check-floorplan-btag_engine check-floorplan-btag_top check-flat-timing check-flat-timing-engine check-ir check-bus-plan \
	check-fourstate check-broadcast-latency check-scan check-cone-sizes \
	check-floorplan-fault check-flat-timing-fault check-flat-timing-ring-fault check-ir-fault check-antenna-lef-fault check-faults
CHECK_FINAL := NO_FLOW=1 FLOORPLAN_STAGE=6_final SCAN_STAGE=6_final LATENCY_ENGINE=build/btag_engine/6_final.v
signoff-checks: signoff-btag_top
	-@rm -f build/signoff_checks.failed
	@for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check $(CHECK_FINAL) LATENCY_TOP=build/btag_top/6_final.v \
			|| echo $$check >> build/signoff_checks.failed; \
	done

signoff-verdict:
	@status=0; \
	for level in $(LEVELS); do \
		verdict=$$(grep "^SIGNOFF " build/signoff_$$level.log 2>/dev/null | tail -n 1); \
		echo "$$level: $${verdict:-no verdict}"; \
		case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) status=1 ;; esac; \
	done; \
	if [ -s build/signoff_checks.failed ]; then \
		echo "checks failed: $$(tr '\n' ' ' < build/signoff_checks.failed)"; status=1; \
	fi; \
	exit $$status

clean-flow:
	rm -rf build/btag_engine build/btag_top build/kit
