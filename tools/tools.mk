# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Host threads of one tool run. THREADS is the design parameter, empty for the RTL default.
CPUS ?= 8
EQ_CPUS ?= 4
THREADS ?=

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/rlu_slice.v
SYNTH_SDC := constraints/rlu_slice.func.sdc
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# $(call synthesize,DESIGN_JSON,FOLDER) synthesizes a design file's RTL into a folder: the
# design's own, or another such as an ECO's patched copy.
define synthesize
	@mkdir -p $(2)
	$(STAGE) files $(1) $(2)/rlu_slice.f
	$(STAGE) run --stamp $(2)/synth.inputs \
	  --inputs $(1) @$(2)/rlu_slice.f tools/synth.tcl $(SYNTH_SDC) \
	  --outputs $(2)/rlu_slice.v --value "$(SYNTH_VERSION)" --log $(2)/synth.log -- \
	  $(SYNTH) --run-record $(2)/run.json tools/synth.tcl \
	  -list $(2)/rlu_slice.f -sdc $(SYNTH_SDC) -out $(2) -cpus $(CPUS) $(if $(THREADS),-threads $(THREADS))
endef

synth:
	$(call synthesize,design.json,$(SYNTH_DIR))

# EQUIVALENCE
# The checker runs in the real build folder, since it refuses paths through links.
EQ_DIR := $(BUILD)/eq
EQ_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# Equivalence of a netlist against a synthesis folder's source list and reference.
# EQ_NOT_EQUAL is what the checker prints for a netlist that differs.
# $(call equiv_command,NAME,NETLIST,SYNTH_FOLDER[,EXTRA]): the command alone
# $(call equiv_check,NAME,NETLIST,SYNTH_FOLDER[,EXTRA]): the command as a stage, redone when its inputs change
EQ_NOT_EQUAL := NOT equivalent
EQ_IGNORE_PHYSICAL = $(if $(PHYSICAL_CELLS),--ignore-cells $(PHYSICAL_CELLS))
equiv_command = python3 tools/eqcheck/run.py --folder $(EQ_DIR) --list $(3)/rlu_slice.f --libs $(3)/rlu_slice.libs \
  --cpus $(EQ_CPUS) $(if $(THREADS),--threads $(THREADS)) --name $(1) --netlist $(2) --stages $(3)/stages $(4)

define equiv_check
	mkdir -p $(EQ_DIR)
	$(STAGE) run --stamp $(EQ_DIR)/$(1).inputs \
	  --inputs $(2) @$(3)/rlu_slice.f tools/eqcheck/run.py \
	  --outputs $(EQ_DIR)/$(1)/report.json --value "$(EQ_VERSION)" "$(SYNTH_VERSION)" -- \
	  $(call equiv_command,$(1),$(2),$(3),$(4))
endef

equiv: synth
	$(call equiv_check,synth,$(SYNTH_NETLIST),$(SYNTH_DIR))

# PLACED_NETLIST and PHYSICAL_CELLS come from the layout flow.
equiv-placed: place
	@test -n "$(PLACED_NETLIST)" || { echo "equiv-placed: the flow sets no PLACED_NETLIST" >&2; exit 1; }
	$(call equiv_check,placed,$(PLACED_NETLIST),$(SYNTH_DIR),$(EQ_IGNORE_PHYSICAL))

.PHONY: synth equiv equiv-placed
