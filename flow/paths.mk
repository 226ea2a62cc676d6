# PATH CLASSES
# Setup at SS by class of path on the routed layout's extraction, under each grade's functional
# constraints: the cache hit and walker read paths from the SRAM macros first, then the clock
# gate enables, the ports, the sweeper's set choice, the completion registers, the bus and the
# rest of clk. The runs read layouts that miss setup too; a grade whose run fails still lets
# the other run before the target fails.
PATH_CLASSES_DIR := $(BUILD)/checks/path_classes
PATH_CLASSES_GRADES := rlu_slice rlu_slice_1200
PATH_CLASSES_RUN = $(FLOW_ENV) PATHS_LAYOUT=$(FLOW_DIR)/final.odb PATHS_SPEF=$(HANDOFF_DIR)/rlu_slice.spef \
  PATHS_THREADS=$(CPUS) $(FLOW_RUN) scripts/path_classes.tcl
CLEAN_PATHS += $(PATH_CLASSES_DIR)
SIGNOFF_REPORTS += path-classes path-classes-bad

path-classes: handoff
	@mkdir -p $(PATH_CLASSES_DIR)
	@status=0; for grade in $(PATH_CLASSES_GRADES); do \
	  rm -f $(PATH_CLASSES_DIR)/$$grade.rpt; \
	  echo "path-classes: $$grade"; \
	  PATHS_SDC=constraints/$$grade.func.sdc PATHS_REPORT=$(PATH_CLASSES_DIR)/$$grade.rpt $(PATH_CLASSES_RUN) \
	    > $(PATH_CLASSES_DIR)/$$grade.log 2>&1 || { tail -20 $(PATH_CLASSES_DIR)/$$grade.log; status=1; continue; }; \
	  cat $(PATH_CLASSES_DIR)/$$grade.rpt; \
	done; exit $$status

# A class whose register pattern matches nothing must stop the run before any report is written.
path-classes-bad: handoff
	@mkdir -p $(PATH_CLASSES_DIR)
	@sed 's/u_sweeper\.sweep_set\*/u_sweeper.sweep_choice*/' flow/path_classes.tcl > $(PATH_CLASSES_DIR)/bad_classes.tcl
	@grep -q 'u_sweeper\.sweep_choice\*' $(PATH_CLASSES_DIR)/bad_classes.tcl \
	  || { echo "$@: no sweeper class to change in flow/path_classes.tcl" >&2; exit 1; }
	@rm -f $(PATH_CLASSES_DIR)/bad.rpt
	@if PATHS_CLASSES=$(PATH_CLASSES_DIR)/bad_classes.tcl PATHS_SDC=constraints/rlu_slice.func.sdc \
	  PATHS_REPORT=$(PATH_CLASSES_DIR)/bad.rpt $(PATH_CLASSES_RUN) > $(PATH_CLASSES_DIR)/bad.log 2>&1; then \
	  echo "$@: a class that matches no register passed" >&2; exit 1; fi
	@test ! -f $(PATH_CLASSES_DIR)/bad.rpt || { echo "$@: a report was written for the bad classes" >&2; exit 1; }
	$(call expect_failure,$@,$(PATH_CLASSES_DIR)/bad.log,path class sweeper: no register at the end matches u_sweeper.sweep_choice)

.PHONY: path-classes path-classes-bad
