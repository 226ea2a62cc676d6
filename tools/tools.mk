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

synth:
	$(STAGE) files design.json $(RTL_LIST)
	$(STAGE) run --stamp $(BUILD)/synth.inputs \
	  --inputs design.json @$(RTL_LIST) tools/synth.tcl $(SYNTH_SDC) \
	  --outputs $(SYNTH_NETLIST) --value "$(SYNTH_VERSION)" --log $(SYNTH_DIR)/synth.log -- \
	  $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  -list $(RTL_LIST) -sdc $(SYNTH_SDC) -out $(SYNTH_DIR) -cpus $(CPUS) $(if $(THREADS),-threads $(THREADS))

# EQUIVALENCE
# The checker runs in the real build folder, since it refuses paths through links.
EQ_DIR := $(BUILD)/eq
EQ_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQ_RUN := python3 tools/eqcheck/run.py --folder $(EQ_DIR) --list $(RTL_LIST) --libs $(SYNTH_DIR)/rlu_slice.libs \
  --cpus $(EQ_CPUS) $(if $(THREADS),--threads $(THREADS))

equiv: synth
	mkdir -p $(EQ_DIR)
	$(STAGE) run --stamp $(BUILD)/equiv.inputs \
	  --inputs $(SYNTH_NETLIST) @$(RTL_LIST) tools/eqcheck/run.py \
	  --outputs $(EQ_DIR)/synth/report.json --value "$(EQ_VERSION)" "$(SYNTH_VERSION)" -- \
	  $(EQ_RUN) --name synth --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages

# PLACED_NETLIST and PHYSICAL_CELLS come from the layout flow.
equiv-placed: place
	@test -n "$(PLACED_NETLIST)" || { echo "equiv-placed: the flow sets no PLACED_NETLIST" >&2; exit 1; }
	mkdir -p $(EQ_DIR)
	$(STAGE) run --stamp $(BUILD)/equiv-placed.inputs \
	  --inputs $(PLACED_NETLIST) @$(RTL_LIST) tools/eqcheck/run.py \
	  --outputs $(EQ_DIR)/placed/report.json --value "$(EQ_VERSION)" "$(SYNTH_VERSION)" -- \
	  $(EQ_RUN) --name placed --netlist $(PLACED_NETLIST) --stages $(SYNTH_DIR)/stages \
	  $(if $(PHYSICAL_CELLS),--ignore-cells $(PHYSICAL_CELLS))

# Synthesis of another source list, such as an ECO's patched copy, into a folder of its own.
# $(call synth_copy,DESIGN_JSON,FOLDER)
define synth_copy
	@mkdir -p $(2)
	$(STAGE) files $(1) $(2)/rlu_slice.f
	$(STAGE) run --stamp $(2)/synth.inputs \
	  --inputs $(1) @$(2)/rlu_slice.f tools/synth.tcl $(SYNTH_SDC) \
	  --outputs $(2)/rlu_slice.v --value "$(SYNTH_VERSION)" --log $(2)/synth.log -- \
	  $(SYNTH) --run-record $(2)/run.json tools/synth.tcl \
	  -list $(2)/rlu_slice.f -sdc $(SYNTH_SDC) -out $(2) -cpus $(CPUS) $(if $(THREADS),-threads $(THREADS))
endef

# Equivalence of a netlist against another synthesis run's source list, such as an ECO level's
# routed netlist against its patched copy. EQ_NOT_EQUAL is what the checker prints for a
# netlist that differs.
# $(call equiv_copy_run,NAME,NETLIST,SYNTH_FOLDER): the command alone
# $(call equiv_copy,NAME,NETLIST,SYNTH_FOLDER): the command as a stage, redone when its inputs change
EQ_NOT_EQUAL := NOT equivalent
equiv_copy_run = python3 tools/eqcheck/run.py --folder $(EQ_DIR) --list $(3)/rlu_slice.f --libs $(3)/rlu_slice.libs \
  --cpus $(EQ_CPUS) $(if $(THREADS),--threads $(THREADS)) --name $(1) --netlist $(2) --stages $(3)/stages \
  $(if $(PHYSICAL_CELLS),--ignore-cells $(PHYSICAL_CELLS))

define equiv_copy
	mkdir -p $(EQ_DIR)
	$(STAGE) run --stamp $(EQ_DIR)/$(1).inputs \
	  --inputs $(2) @$(3)/rlu_slice.f tools/eqcheck/run.py \
	  --outputs $(EQ_DIR)/$(1)/report.json --value "$(EQ_VERSION)" "$(SYNTH_VERSION)" -- \
	  $(call equiv_copy_run,$(1),$(2),$(3))
endef

.PHONY: synth equiv equiv-placed
