# loop_filter_front build

TOP := loop_filter_front
BUILD ?= build/flow
THREADS ?= 8
SYNTH_RTL ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/tools.mk
-include tools/sim.mk

FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/save.tcl tools/layout_options.tcl $(FUNC_SDC)
INPUTS_synth = $(SYNTH_RTL) tools/synth.tcl flow/settings.tcl $(FUNC_SDC)
INPUTS_floorplan = $(BUILD)/synth/$(TOP).v flow/floorplan.tcl flow/pins-1.4.txt $(FLOW_COMMON)
INPUTS_pdn = $(BUILD)/floorplan/$(TOP).odb flow/pdn.tcl $(FLOW_COMMON)
INPUTS_scan = $(BUILD)/pdn/$(TOP).odb flow/scan.tcl $(FLOW_COMMON)
INPUTS_place = $(BUILD)/scan/$(TOP).odb flow/place.tcl flow/spares.tcl flow/spare_plan.tcl flow/chains.tcl flow/scan_tree.tcl flow/checks.tcl flow/report.tcl $(FLOW_COMMON)
INPUTS_equivalence = $(BUILD)/place/$(TOP).v $(SYNTH_RTL) tools/equivalence.sh

.PHONY: synth floorplan place early equivalence check-floorplan flow-clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/scan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb

# Record the content of a stage's inputs; the file changes only when the content does
$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(TOP).v
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(TOP).odb
$(BUILD)/scan/inputs.sha: $(BUILD)/pdn/$(TOP).odb
$(BUILD)/place/inputs.sha: $(BUILD)/scan/$(TOP).odb
$(BUILD)/equivalence/inputs.sha: $(BUILD)/place/$(TOP).odb

# Synthesis
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	@echo "synth: $(words $(SYNTH_RTL)) RTL files"
	@set -o pipefail; $(call synthesize,$(BUILD)/synth) 2>&1 | tee $(BUILD)/synth/log.txt

# Layout stages, each from the database of the one before
$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha
	@set -o pipefail; $(call layout,flow/floorplan.tcl,$(BUILD)/synth/$(TOP).v,$(@D)) 2>&1 | tee $(@D)/log.txt

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha
	@set -o pipefail; $(call layout,flow/pdn.tcl,$(BUILD)/floorplan/$(TOP).odb,$(@D)) 2>&1 | tee $(@D)/log.txt

$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha
	@set -o pipefail; $(call layout,flow/scan.tcl,$(BUILD)/pdn/$(TOP).odb,$(@D)) 2>&1 | tee $(@D)/log.txt

$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha
	@set -o pipefail; $(call layout,flow/place.tcl,$(BUILD)/scan/$(TOP).odb,$(@D)) 2>&1 | tee $(@D)/log.txt

# Sign-off's early checks on the placed DEF
early: $(BUILD)/place/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).def

# Equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/equivalence/passed

$(BUILD)/equivalence/passed: $(BUILD)/equivalence/inputs.sha
	@$(call equivalence,$(BUILD)/place/$(TOP).v,$(@D))
	@touch $@

# Floorplan, pin, macro and scan targets of the placed design
check-floorplan: $(BUILD)/place/$(TOP).odb
	@$(call layout_check,scripts/floorplan_check.tcl,$(BUILD)/place/$(TOP).odb)

# Whole sign-off: layout to GDS, the hand-off views, the sign-off command and the project's own checks
# The scan flush runs on the routed netlist of the views, which leaves out fill and tap cells.
SIGNOFF_JOBS ?= 7

.PHONY: signoff check-final
check-final: $(BUILD)/final/$(TOP).odb
	@$(call layout_check,scripts/floorplan_check.tcl,$(BUILD)/final/$(TOP).odb)

# Spare groups of a database: content, ties, open outputs, keep-outs, reach from every register
# and reach to a spare flop of the register's own clock port
# SPARE_REACH=N on the command line checks another reach.
SPARE_DATABASE ?= $(BUILD)/final/$(TOP).odb

.PHONY: spare-check
spare-check:
	@$(call layout_check,scripts/spare_check.tcl,$(SPARE_DATABASE))

# Distance from each global-route edge over capacity to the nearest spare cell
# The router writes its congestion report only when an edge is over.
.PHONY: overflow-spares
overflow-spares: $(BUILD)/final/$(TOP).gds
	$(PYTHON) scripts/overflow_spares.py --absent-ok $(BUILD)/route/congestion.rpt $(BUILD)/final/$(TOP).spares.txt

# The sign-off's equiv and rtl checks judge the routed netlist; the project's own checks follow.
signoff: $(BUILD)/final/$(TOP).gds views
	@mkdir -p $(dir $(BUILD))signoff
	@status=0; \
	echo "signoff: $(SIGNOFF_CONFIG), $(SIGNOFF_JOBS) jobs"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record > $(dir $(BUILD))signoff/block.log 2>&1 || status=1; \
	tail -n 40 $(dir $(BUILD))signoff/block.log; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory check-pins || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory overflow-spares || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DATABASE=$(BUILD)/final/$(TOP).odb || status=1; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(BUILD)/views/$(TOP).v || status=1; \
	$(MAKE) --no-print-directory eco-fault || status=1; \
	exit $$status

# The release run applies the release bars, under which no item may be open, and compares the
# figures with runs/signoff.csv; the sign-off command refuses it together with --record, so it
# follows a recorded make signoff of the same build, with that record committed.
.PHONY: release
release: $(BUILD)/final/$(TOP).gds views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release

flow-clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan $(BUILD)/place $(BUILD)/equivalence \
		$(BUILD)/cts $(BUILD)/route $(BUILD)/final $(BUILD)/views

# Continuous integration
PYTHON ?= python3
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: ci model-test signoff-function

model-test:
	$(PYTHON) -m pytest -q model/tests

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function

ci: model-test signoff-function bench place check-floorplan equivalence early xcheck
	@echo "ci: all steps passed"

# Clock tree, routing and final layout
INPUTS_cts = $(BUILD)/place/$(TOP).odb flow/cts.tcl flow/restitch.tcl flow/hold_classes.tcl $(FLOW_COMMON)
INPUTS_route = $(BUILD)/cts/$(TOP).odb flow/route.tcl flow/decap.tcl flow/hold_classes.tcl $(FLOW_COMMON)
INPUTS_eco = $(BUILD)/route/$(TOP).odb flow/eco.tcl flow/decap.tcl flow/hold_classes.tcl flow/mode_report.tcl $(SHIFT_SDC) $(FLOW_COMMON)
INPUTS_final = $(BUILD)/eco/$(TOP).odb flow/final.tcl flow/spare_list.tcl scripts/stream_gds.py $(FLOW_COMMON)
KLAYOUT ?= klayout

.PHONY: cts route eco final clock-report

cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
final: $(BUILD)/final/$(TOP).gds

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(TOP).odb
$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(TOP).odb
$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(TOP).odb
$(BUILD)/final/inputs.sha: $(BUILD)/eco/$(TOP).odb

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha
	@set -o pipefail; $(call layout,flow/cts.tcl,$(BUILD)/place/$(TOP).odb,$(@D)) 2>&1 | tee $(@D)/log.txt

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha
	@set -o pipefail; $(call layout,flow/route.tcl,$(BUILD)/cts/$(TOP).odb,$(@D)) 2>&1 | tee $(@D)/log.txt

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha
	@set -o pipefail; $(call layout,flow/eco.tcl,$(BUILD)/route/$(TOP).odb,$(@D)) 2>&1 | tee $(@D)/log.txt
	@set -o pipefail; $(call layout_mode,flow/mode_report.tcl,$(BUILD)/route/$(TOP).odb,$(@D),$(SHIFT_SDC),shift,routed) \
		2>&1 | tee $(@D)/shift_routed.log || { rm -f $@; exit 1; }
	@set -o pipefail; $(call layout_mode,flow/mode_report.tcl,$@,$(@D),$(SHIFT_SDC),shift,eco) \
		2>&1 | tee $(@D)/shift_eco.log || { rm -f $@; exit 1; }

$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha
	@set -o pipefail; $(call layout,flow/final.tcl,$(BUILD)/eco/$(TOP).odb,$(@D)) 2>&1 | tee $(@D)/log.txt

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb scripts/stream_gds.py
	@set -o pipefail; $(KLAYOUT) -zz -rd files=$(@D)/stream.txt -rd def_file=$(@D)/$(TOP).def -rd top=$(TOP) \
		-rd gds_file=$@ -r scripts/stream_gds.py 2>&1 | tee $(@D)/stream.log

# The ECO stage on a copy of the routed layout with planted hold and setup faults
ECO_FAULT_DIR ?= $(BUILD)/eco-fault

.PHONY: eco-fault
eco-fault: $(BUILD)/eco/$(TOP).odb
	@rm -rf $(ECO_FAULT_DIR)
	@mkdir -p $(ECO_FAULT_DIR)/idle $(ECO_FAULT_DIR)/planted $(ECO_FAULT_DIR)/eco
	@set -o pipefail; $(call layout,flow/eco.tcl,$<,$(ECO_FAULT_DIR)/idle) 2>&1 | tee $(ECO_FAULT_DIR)/idle/log.txt
	@grep -q "nothing violates" $(ECO_FAULT_DIR)/idle/eco_report.txt \
		|| { echo "eco-fault: the ECO stage changed a layout that needed nothing"; exit 1; }
	@set -o pipefail; $(call layout,scripts/eco_fault.tcl,$<,$(ECO_FAULT_DIR)/planted) 2>&1 | tee $(ECO_FAULT_DIR)/planted/log.txt
	@set -o pipefail; $(call layout,flow/eco.tcl,$(ECO_FAULT_DIR)/planted/$(TOP).odb,$(ECO_FAULT_DIR)/eco) 2>&1 \
		| tee $(ECO_FAULT_DIR)/eco/log.txt
	@set -o pipefail; PLANTED=$(ECO_FAULT_DIR)/planted/planted.txt \
		$(call layout,scripts/eco_fault_check.tcl,$(ECO_FAULT_DIR)/eco/$(TOP).odb,$(ECO_FAULT_DIR)/check) 2>&1 \
		| tee $(ECO_FAULT_DIR)/check.log

# Hand-off views, one layout session a corner
VIEW_CORNERS := ss tt ff
INPUTS_views = $(BUILD)/final/$(TOP).odb flow/views.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)
INPUTS_views/ss = $(INPUTS_views)
INPUTS_views/tt = $(INPUTS_views)
INPUTS_views/ff = $(INPUTS_views)

.PHONY: views
views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib) $(BUILD)/views/$(TOP).gds \
	$(BUILD)/views/$(TOP).spares.txt

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(corner)/inputs.sha): $(BUILD)/final/$(TOP).odb

$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/views/%/inputs.sha
	@set -o pipefail; VIEW_CORNER=$* VIEW_SHIFT_SDC=$(SHIFT_SDC) \
		$(call layout,flow/views.tcl,$(BUILD)/final/$(TOP).odb,$(BUILD)/views) 2>&1 | tee $(BUILD)/views/$*/log.txt

$(BUILD)/views/$(TOP).gds: $(BUILD)/final/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/views/$(TOP).spares.txt: $(BUILD)/final/$(TOP).gds
	@mkdir -p $(@D)
	cp $(BUILD)/final/$(TOP).spares.txt $@

# Ports, pin layers, positions and order of the abstract against release 1.4's, from which
# the block must not move: make pin-list writes such a list from another abstract.
PIN_LIST ?= flow/pins-1.4.txt

.PHONY: check-pins pin-list
check-pins: views
	$(PYTHON) scripts/pin_list.py $(BUILD)/views/$(TOP).lef --against $(PIN_LIST)

pin-list:
	@test -n "$(ABSTRACT)" -a -n "$(SOURCE)" || { echo "pin-list: give ABSTRACT=lef and SOURCE=text"; exit 1; }
	$(PYTHON) scripts/pin_list.py $(ABSTRACT) --write $(PIN_LIST) --source "$(SOURCE)"

# Read every view back as the integration would, and compare the model with the block
# Each session runs even when one before it failed, so that one run lists every fault.
VIEWS_DIR ?= $(BUILD)/views
CHECK_VIEWS_DIR ?= $(BUILD)/check-views
CHECK_VIEWS_SESSIONS := model:ss model:tt model:ff block:ss block:ff \
	sdc:ss:func sdc:tt:func sdc:ff:func sdc:ss:shift sdc:tt:shift sdc:ff:shift
PYTHON_EXE ?= python3

.PHONY: check-views
check-views:
	@rm -rf $(CHECK_VIEWS_DIR)
	@mkdir -p $(CHECK_VIEWS_DIR)
	@status=0; \
	for session in $(CHECK_VIEWS_SESSIONS); do \
		set -- $$(echo $$session | tr : ' '); step=$$1; corner=$$2; mode=$$3; \
		log=$(CHECK_VIEWS_DIR)/$${step}_$${corner}$${mode:+_$$mode}.log; \
		echo "check-views: $$step $$corner $$mode"; \
		CHECK_STEP=$$step VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(CHECK_VIEWS_DIR) \
			$(call view_check,scripts/check_views.tcl) > $$log 2>&1 \
			|| { status=1; echo "check-views: $$step $$corner $$mode failed, see $$log"; tail -n 3 $$log; }; \
	done; \
	TOP=$(TOP) VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(CHECK_VIEWS_DIR) $(PYTHON_EXE) scripts/check_views.py \
		> $(CHECK_VIEWS_DIR)/summary.txt 2>&1 || status=1; \
	cat $(CHECK_VIEWS_DIR)/summary.txt; \
	exit $$status

# Time the views under their functional constraints in the layout tool and in OpenROAD, port by port
# The layout tool runs twice, the second time with each input of a gate timed on its own as OpenROAD
# times it. Probes such as PORT_PROBES="no_crpr no_load" take one effect out of every session.
PORT_SLACKS_DIR ?= $(BUILD)/port-slacks
PORT_SLACK_CORNERS ?= ss ff
OPENROAD ?= openroad
port_slacks = VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$(1) PORT_SLACKS=$(PORT_SLACKS_DIR)/$(2)_$(1).txt \
	PORT_PROBES="$(PORT_PROBES)" TIMER_SETTINGS=$(3)

.PHONY: port-slacks
port-slacks:
	@mkdir -p $(PORT_SLACKS_DIR)
	@set -e; for corner in $(PORT_SLACK_CORNERS); do \
		echo "port-slacks: $$corner in the layout tool"; \
		$(call port_slacks,$$corner,layout,) $(call view_check,scripts/port_slacks.tcl) \
			> $(PORT_SLACKS_DIR)/layout_$$corner.log 2>&1; \
		echo "port-slacks: $$corner in the layout tool, single inputs"; \
		$(call port_slacks,$$corner,single,$(LAYOUT_SINGLE_INPUTS)) $(call view_check,scripts/port_slacks.tcl) \
			> $(PORT_SLACKS_DIR)/single_$$corner.log 2>&1; \
		echo "port-slacks: $$corner in OpenROAD"; \
		TOP=$(TOP) $(call port_slacks,$$corner,openroad,) $(OPENROAD) -threads $(THREADS) -exit scripts/port_slacks.tcl \
			> $(PORT_SLACKS_DIR)/openroad_$$corner.log 2>&1; \
		for timer in layout single; do \
			$(PYTHON) scripts/compare_port_slacks.py $$timer $(PORT_SLACKS_DIR)/$${timer}_$$corner.txt \
				openroad $(PORT_SLACKS_DIR)/openroad_$$corner.txt > $(PORT_SLACKS_DIR)/compare_$${timer}_$$corner.txt; \
			tail -n 1 $(PORT_SLACKS_DIR)/compare_$${timer}_$$corner.txt; \
		done; \
	done

# Setup slack of one database by path class (ports, crossings, stall, SRAM reads, units)
# CLASS_DATABASE names another stage's database; routed ones are extracted first.
CLASS_DATABASE ?= $(BUILD)/place/$(TOP).odb

.PHONY: timing-classes
timing-classes:
	@set -o pipefail; $(call layout_mode,scripts/timing_classes.tcl,$(CLASS_DATABASE),$(BUILD)/classes,$(FUNC_SDC),func,classes) \
		2>&1 | tail -n 16

# Pictures of the final layout: cells by unit for the README, routed wires for the run record
UNIT_PICTURE ?= doc/figures/layout.png
WIRE_PICTURE ?= runs/$(PICTURE_RUN)-layout.png

.PHONY: picture
picture: $(BUILD)/final/$(TOP).def
	@test -n "$(PICTURE_RUN)" || { echo "picture: name the run that built $(BUILD), e.g. PICTURE_RUN=r10"; exit 1; }
	@mkdir -p $(dir $(UNIT_PICTURE)) $(dir $(WIRE_PICTURE))
	$(MAKE) --no-print-directory clock-levels CLOCK_LEVELS_DATABASE=$(BUILD)/final/$(TOP).odb CLOCK_LEVELS_CELLS=$(BUILD)/final/$(TOP).tree.txt
	$(PYTHON) scripts/unit_picture.py $< $(UNIT_PICTURE) --settings flow/settings.tcl --title "$(TOP), run $(PICTURE_RUN)" \
		--tree $(BUILD)/final/$(TOP).tree.txt
	QT_QPA_PLATFORM=offscreen PICTURE_WIRES=1 PICTURE_DEF=$< PICTURE_PNG=$(WIRE_PICTURE) \
		openroad -no_splash -threads 2 scripts/layout_picture.tcl

# Global-route guides of one database: the routes stored in a routed database or one saved after
# a failed global route, or the routes of a copy routed as the route stage does
GUIDE_DATABASE ?= $(BUILD)/cts/$(TOP).odb
GUIDE_FILE ?= $(BUILD)/congestion/$(TOP).guide

.PHONY: congestion-guides
congestion-guides:
	@mkdir -p $(dir $(GUIDE_FILE))
	GUIDE_FILE=$(GUIDE_FILE) $(call layout_check,scripts/congestion_guides.tcl,$(GUIDE_DATABASE))

# Insertion delay and skew of both clocks, from the routed database if there is one
# CLOCK_CORNER=TT or FF on the command line reports that corner instead of SS.
CLOCK_DATABASE ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).odb $(BUILD)/eco/$(TOP).odb $(BUILD)/route/$(TOP).odb) $(BUILD)/cts/$(TOP).odb)

clock-report:
	@$(call layout_check,scripts/clock_report.tcl,$(CLOCK_DATABASE))

# Hold slack of the flow against the sign-off on the sign-off's worst hold ends, each mode and corner
# The layout tool times the routed layout on its own extraction, as the ECO stage does, and OpenROAD
# times the same layout on the sign-off's SPEF, so that each path can be taken apart on both sides.
# The OpenROAD sessions read the SPEF for minutes on one thread each, so they run side by side,
# at most THREADS at a time.
HOLD_OFFSETS_LAYOUT ?= $(BUILD)/final
HOLD_OFFSETS_SIGNOFF ?= $(dir $(BUILD))signoff/$(TOP)
HOLD_OFFSETS_DIR ?= $(BUILD)/hold-offsets
HOLD_OFFSETS_MODES ?= func shift
HOLD_OFFSETS_CORNERS ?= FF SS
HOLD_OFFSETS_COUNT ?= 200
# HOLD_OFFSETS_ENDS='*u_macro/*' compares only the SRAM inputs (HOLD_OFFSETS_COUNT=0 takes all of them)
# and summarizes the offsets macro by macro.
HOLD_OFFSETS_ENDS ?=
hold_offsets_sdc = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC))

.PHONY: hold-offsets
hold-offsets:
	@rm -rf $(HOLD_OFFSETS_DIR)
	@mkdir -p $(HOLD_OFFSETS_DIR)
	@set -e; for mode in $(HOLD_OFFSETS_MODES); do for corner in $(HOLD_OFFSETS_CORNERS); do \
		$(PYTHON) scripts/compare_hold_offsets.py endpoints --count $(HOLD_OFFSETS_COUNT) \
			$(if $(HOLD_OFFSETS_ENDS),--ends '$(HOLD_OFFSETS_ENDS)') $(HOLD_OFFSETS_SIGNOFF)/timing/$$mode/$$corner/sta.tsv $(HOLD_OFFSETS_DIR)/endpoints_$${mode}_$$corner.tsv; \
	done; done
	@set -e; $(foreach mode,$(HOLD_OFFSETS_MODES), \
		echo "hold-offsets: $(mode) in the layout tool"; \
		HOLD_OFFSETS_DIR=$(HOLD_OFFSETS_DIR) $(call layout_mode,scripts/hold_offsets.tcl,$(HOLD_OFFSETS_LAYOUT)/$(TOP).odb,$(HOLD_OFFSETS_DIR),$(call hold_offsets_sdc,$(mode)),$(mode),offsets) \
			> $(HOLD_OFFSETS_DIR)/layout_$(mode).log 2>&1 \
			|| { echo "hold-offsets: $(mode) failed in the layout tool, see $(HOLD_OFFSETS_DIR)/layout_$(mode).log"; exit 1; }; \
		grep "^hold_offsets:" $(HOLD_OFFSETS_DIR)/layout_$(mode).log;)
	@status=0; running=0; pids=""; \
	for session in $(foreach mode,$(HOLD_OFFSETS_MODES),$(foreach corner,$(HOLD_OFFSETS_CORNERS),$(mode):$(corner))); do \
		mode=$${session%:*}; corner=$${session#*:}; \
		echo "hold-offsets: $$mode at $$corner in OpenROAD on the sign-off's SPEF"; \
		case $$mode in shift) sdc=$(SHIFT_SDC);; *) sdc=$(FUNC_SDC);; esac; \
		TOP=$(TOP) HOLD_MODE=$$mode HOLD_CORNER=$$corner SDC_FILE=$$sdc HOLD_OFFSETS_DIR=$(HOLD_OFFSETS_DIR) \
			HOLD_OFFSETS_SIGNOFF=$(HOLD_OFFSETS_SIGNOFF) HOLD_OFFSETS_DEF=$(HOLD_OFFSETS_LAYOUT)/$(TOP).def \
			$(OPENROAD) -no_splash -threads 1 -exit scripts/hold_offsets_signoff.tcl \
			> $(HOLD_OFFSETS_DIR)/signoff_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
		running=$$((running + 1)); \
		if [ $$running -ge $(THREADS) ]; then for pid in $$pids; do wait $$pid || status=1; done; pids=""; running=0; fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "hold-offsets: an OpenROAD session failed, see $(HOLD_OFFSETS_DIR)/signoff_*.log"; \
		tail -n 2 $(HOLD_OFFSETS_DIR)/signoff_*.log; exit 1; fi
	@set -e; for mode in $(HOLD_OFFSETS_MODES); do for corner in $(HOLD_OFFSETS_CORNERS); do \
		$(PYTHON) scripts/compare_hold_offsets.py compare "$$mode $$corner" $(HOLD_OFFSETS_DIR)/endpoints_$${mode}_$$corner.tsv \
			$(HOLD_OFFSETS_SIGNOFF)/timing/$$mode/$$corner/sta.tsv $(HOLD_OFFSETS_DIR)/layout_$${mode}_$$corner.txt \
			--timer-paths $(HOLD_OFFSETS_DIR)/signoff_$${mode}_$$corner.txt --table $(HOLD_OFFSETS_DIR)/offsets_$${mode}_$$corner.tsv \
			$(if $(HOLD_OFFSETS_ENDS),--by-instance) > $(HOLD_OFFSETS_DIR)/compare_$${mode}_$$corner.txt; \
		head -n 4 $(HOLD_OFFSETS_DIR)/compare_$${mode}_$$corner.txt; \
	done; done

# Cells of each stage by threshold flavour, and the SLVT cells each stage gained or lost by group
# VT_SHARE_BUILD names another build folder.
VT_SHARE_BUILD ?= $(BUILD)
VT_SHARE_STAGES := floorplan pdn scan place cts route eco final
VT_SHARE_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)

.PHONY: vt-share
vt-share:
	$(PYTHON) scripts/vt_share.py synth=$(VT_SHARE_BUILD)/synth/$(TOP).v \
		$(foreach stage,$(VT_SHARE_STAGES),$(stage)=$(VT_SHARE_BUILD)/$(stage)/$(TOP).def) \
		--changes $(VT_SHARE_BUILD)/vt_share.tsv --lef $(VT_SHARE_LEFS)

# Both clock trees level by level, from the routed database if there is one
# CLOCK_CORNER as for clock-report; CLOCK_LEVELS_REPORT and CLOCK_LEVELS_CELLS name other output files.
CLOCK_LEVELS_DATABASE ?= $(CLOCK_DATABASE)

.PHONY: clock-levels
clock-levels:
	@$(call layout_check,scripts/clock_levels.tcl,$(CLOCK_LEVELS_DATABASE))

# Crowded places of a placed database at global route, with the route stage's reserves
# CONGESTION_POINTS="x y ..." counts the places within 10 um of each point.
CONGESTION_DATABASE ?= $(BUILD)/cts/$(TOP).odb
CONGESTION_POINTS ?=

.PHONY: congestion
congestion:
	@mkdir -p $(BUILD)/congestion
	@CONGESTION_REPORT=$(BUILD)/congestion/report.txt CONGESTION_POINTS="$(CONGESTION_POINTS)" \
		$(call layout_check,tools/congestion.tcl,$(CONGESTION_DATABASE))

# Metal-only change of the final layout from an edit list, into a folder laid out like a build
# METAL_ECO_BASE names the build that holds the base layout; its synthesis folder is linked, so
# that the sign-off command can judge the changed folder with -D build=$(METAL_ECO_DIR).
METAL_ECO_BASE ?= $(BUILD)
METAL_ECO_DIR ?= $(dir $(BUILD))metal-eco
METAL_ECO_MODES := func:$(FUNC_SDC) shift:$(SHIFT_SDC)
METAL_ECO_SYNTH_LINK ?= 1

.PHONY: metal-eco check-base-layers
metal-eco:
	@test -n "$(EDITS)" || { echo "metal-eco: name the edit list, e.g. EDITS=runs/metal-eco-trial.edits"; exit 1; }
	@test -f $(METAL_ECO_BASE)/final/$(TOP).odb || { echo "metal-eco: no final layout in $(METAL_ECO_BASE)"; exit 1; }
	@rm -rf $(METAL_ECO_DIR)/final $(METAL_ECO_DIR)/base
	@mkdir -p $(METAL_ECO_DIR)/final $(METAL_ECO_DIR)/base
	@if [ "$(METAL_ECO_SYNTH_LINK)" = 1 ]; then rm -rf $(METAL_ECO_DIR)/synth; ln -s $(abspath $(METAL_ECO_BASE)/synth) $(METAL_ECO_DIR)/synth; fi
	@set -o pipefail; EDITS=$(abspath $(EDITS)) \
		$(call layout,scripts/metal_eco.tcl,$(METAL_ECO_BASE)/final/$(TOP).odb,$(METAL_ECO_DIR)/final) 2>&1 \
		| tee $(METAL_ECO_DIR)/final/log.txt
	@set -o pipefail; $(KLAYOUT) -zz -rd files=$(METAL_ECO_DIR)/final/stream.txt -rd def_file=$(METAL_ECO_DIR)/final/$(TOP).def \
		-rd top=$(TOP) -rd gds_file=$(METAL_ECO_DIR)/final/$(TOP).gds -r scripts/stream_gds.py 2>&1 \
		| tee $(METAL_ECO_DIR)/final/stream.log
	@status=0; for session in $(METAL_ECO_MODES); do \
		mode=$${session%%:*}; sdc=$${session#*:}; \
		echo "metal-eco: timing of the base and the changed layout in $$mode mode"; \
		CHANGED_NETS=$(METAL_ECO_DIR)/final/changed_nets.txt \
			$(call layout_mode,scripts/metal_eco_timing.tcl,$(METAL_ECO_BASE)/final/$(TOP).odb,$(METAL_ECO_DIR)/base,$$sdc,$$mode,base) \
			> $(METAL_ECO_DIR)/base/timing_$$mode.log 2>&1 \
			|| { status=1; echo "metal-eco: $$mode timing of the base failed, see $(METAL_ECO_DIR)/base/timing_$$mode.log"; }; \
		CHANGED_NETS=$(METAL_ECO_DIR)/final/changed_nets.txt \
			$(call layout_mode,scripts/metal_eco_timing.tcl,$(METAL_ECO_DIR)/final/$(TOP).odb,$(METAL_ECO_DIR)/final,$$sdc,$$mode,changed) \
			> $(METAL_ECO_DIR)/final/timing_$$mode.log 2>&1 \
			|| { status=1; echo "metal-eco: $$mode timing failed, see $(METAL_ECO_DIR)/final/timing_$$mode.log"; }; \
		cat $(METAL_ECO_DIR)/base/timing_$${mode}_base.txt $(METAL_ECO_DIR)/final/timing_$${mode}_changed.txt || status=1; \
	done; exit $$status

# Check a changed GDS against the base-layer digest of a release, by default release 1.6's (run r29)
# make check-base-layers CHANGED_GDS=build/metal-eco/final/loop_filter_front.gds
# make base-layers-digest BASE_GDS=gds SOURCE="release, run and commit" DIGEST=eco/base-layers-VERSION.digest
LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
DIGEST ?= eco/base-layers-1.6.digest
CHANGED_GDS ?= $(METAL_ECO_DIR)/final/$(TOP).gds

.PHONY: base-layers-digest
base-layers-digest:
	@test -n "$(BASE_GDS)" -a -n "$(SOURCE)" || { echo "base-layers-digest: give BASE_GDS=gds and SOURCE=text"; exit 1; }
	$(PYTHON_EXE) scripts/base_layers_check.py --layers $(LAYER_MAP) --gds $(BASE_GDS) \
		--write-digest $(DIGEST) --source "$(SOURCE)"

check-base-layers:
	$(PYTHON_EXE) scripts/base_layers_check.py --layers $(LAYER_MAP) --gds $(CHANGED_GDS) --digest $(DIGEST)
