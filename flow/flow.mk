# Physical flow targets

FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES ?= 4
FLOW_STAMPS = $(FLOW_ROOT)/build/flow/stamps

# A stage runs again when the content of its inputs changes, not their dates.
# Each stage has a manifest of content hashes and settings, rewritten only when it differs.
define write_manifest
	@mkdir -p $(dir $@)
	@new=$@.$$$$; { sha256sum $(1); $(if $(2),$(2);) yosys -V; openroad -version; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: flow-always
flow-always:

# Slice
SLICE_CONFIG  = $(FLOW_ROOT)/flow/slice/config.mk
SLICE_WORK    = $(FLOW_ROOT)/build/flow
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/rau_slice/base
SLICE_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
                WORK_HOME=$(SLICE_WORK) NUM_CORES=$(FLOW_CORES)
SLICE_RTL     = $(sort $(wildcard $(FLOW_ROOT)/rtl/rau_slice*.v $(FLOW_ROOT)/rtl/rau_sram_*.v))
SLICE_SDC     = $(FLOW_ROOT)/constraints/rau_slice.func.sdc

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-check-case slice-report
slice-synth: $(FLOW_STAMPS)/slice-synth.done
slice-floorplan: $(FLOW_STAMPS)/slice-floorplan.done
slice-place: $(FLOW_STAMPS)/slice-place.done

# Synthesis reads only the settings above the floorplan's in config.mk
$(FLOW_STAMPS)/slice-synth.sha: flow-always
	$(call write_manifest,$(SLICE_RTL) $(SLICE_SDC) $(wildcard $(FLOW_ROOT)/flow/common/*.tcl),sed '/^# Floorplan/q' $(SLICE_CONFIG))

$(FLOW_STAMPS)/slice-synth.done: $(FLOW_STAMPS)/slice-synth.sha
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	@touch $@

$(FLOW_STAMPS)/slice-floorplan.sha: $(FLOW_STAMPS)/slice-synth.sha flow-always
	$(call write_manifest,$< $(SLICE_CONFIG) $(addprefix $(FLOW_ROOT)/flow/slice/,pins.tcl macros.tcl pdn.tcl))

$(FLOW_STAMPS)/slice-floorplan.done: $(FLOW_STAMPS)/slice-floorplan.sha $(FLOW_STAMPS)/slice-synth.done
	$(SLICE_ORFS) do-floorplan
	@touch $@

$(FLOW_STAMPS)/slice-place.sha: $(FLOW_STAMPS)/slice-floorplan.sha flow-always
	$(call write_manifest,$< $(SLICE_CONFIG) $(FLOW_ROOT)/flow/common/connect_supplies.tcl)

$(FLOW_STAMPS)/slice-place.done: $(FLOW_STAMPS)/slice-place.sha $(FLOW_STAMPS)/slice-floorplan.done
	$(SLICE_ORFS) do-place
	@touch $@

# Hold the placed slice and its settings to the floorplan targets
SLICE_CHECK = $(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl
slice-check: $(FLOW_STAMPS)/slice-place.done
	CHECK_MODE=func $(SLICE_CHECK) RUN_LOG_NAME_STEM=check_floorplan_func
	CHECK_MODE=shift $(SLICE_CHECK) RUN_LOG_NAME_STEM=check_floorplan_shift

# Show the check failing on a slice whose down-link starts on the west edge
SLICE_CASE = $(FLOW_ROOT)/build/flow/cases/slice_link_west
slice-check-case: $(FLOW_STAMPS)/slice-place.done
	@mkdir -p $(dir $(SLICE_CASE))
	CASE_INPUT=$(SLICE_RESULTS)/3_place.odb CASE_OUTPUT=$(SLICE_CASE).odb \
	    openroad -exit -no_init $(FLOW_ROOT)/tests/cases/slice_link_west.tcl
	-CHECK_ODB=$(SLICE_CASE).odb $(SLICE_CHECK) RUN_LOG_NAME_STEM=check_floorplan_case > $(SLICE_CASE).log 2>&1
	@grep '^FAIL' $(SLICE_CASE).log || true
	@grep -q '^FAIL .* pins .*dn_valid' $(SLICE_CASE).log \
	    || { echo "The check did not fail the moved link pins"; exit 1; }
	@echo "The check failed the moved link pins, as it should"

# Report timing, area and congestion of the placed slice, with a layout picture
slice-report: $(FLOW_STAMPS)/slice-place.done
	$(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/slice/report_place.tcl RUN_LOG_NAME_STEM=report_place
