# Tool commands

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# Synthesize the RTL into a folder: $(call synthesize,folder)
synthesize = FLOW_SETTINGS=flow/settings.tcl TOP=$(TOP) SYNTH_DIR=$(1) THREADS=$(THREADS) \
	SYNTH_RTL="$(SYNTH_RTL)" SDC_FILE=$(FUNC_SDC) TMPDIR=/tmp $(SYNTH_TOOL) tools/synth.tcl

# Run one layout stage: $(call layout,script,input,folder)
layout = TOP=$(TOP) STAGE_INPUT=$(2) STAGE_DIR=$(3) SDC_FILE=$(FUNC_SDC) WIRING_CHECK=tools/wiring_check.tcl \
	LAYOUT_OPTIONS=tools/layout_options.tcl \
	$(LAYOUT_TOOL) -threads $(THREADS) -exit $(1)

# Report a stage's database in another mode: $(call layout_mode,script,input,folder,constraints,mode,tag)
layout_mode = TOP=$(TOP) STAGE_INPUT=$(2) STAGE_DIR=$(3) SDC_FILE=$(4) LAYOUT_MODE=$(5) REPORT_TAG=$(6) \
	LAYOUT_OPTIONS=tools/layout_options.tcl $(LAYOUT_TOOL) -threads $(THREADS) -exit $(1)

# Run a check script on a stage's database: $(call layout_check,script,database)
layout_check = TOP=$(TOP) CHECK_INPUT=$(2) BUILD=$(BUILD) $(LAYOUT_TOOL) -exit $(1)

# Prove a netlist equal to the RTL: $(call equivalence,netlist,folder)
equivalence = TOP=$(TOP) THREADS=$(THREADS) SYNTH_RTL="$(SYNTH_RTL)" FLOW_SETTINGS=flow/settings.tcl \
	STAGES=$(BUILD)/synth/stages tools/equivalence.sh $(1) $(2)

# Read the hand-off views back in one session: $(call view_check,script)
view_check = TOP=$(TOP) BUILD=$(BUILD) $(LAYOUT_TOOL) -threads $(THREADS) -exit $(1)

# Timer settings under which the layout tool times each input of a gate on its own
LAYOUT_SINGLE_INPUTS := tools/single_inputs.tcl
