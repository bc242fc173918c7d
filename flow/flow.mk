# Physical flow targets

FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES ?= 4
FLOW_STAMPS = $(FLOW_ROOT)/build/flow/stamps

# A stage runs again when the content of its inputs changes, not their dates.
# Each stage has a manifest of content hashes and settings, rewritten only when it differs.
# Paths are written from the checkout's root, so that a manifest does not depend on where the
# checkout lies (the slice's release compares them).
define write_manifest
	@mkdir -p $(dir $@)
	@new=$@.$$$$; { sha256sum $(1) | sed 's| $(FLOW_ROOT)/| |'; $(if $(2),$(2);) yosys -V; openroad -version; } > $$new; \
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
SLICE_LOGS    = $(SLICE_WORK)/logs/asap7/rau_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/rau_slice/base
SLICE_HOOKS   = $(FLOW_ROOT)/flow/slice

# From the clock tree on, timing repair may swap cells to SLVT as well, so those stages read
# the SLVT cells too (cts_pre.tcl adds their LEF to the database). Synthesis, floorplan and
# placement never place an SLVT cell.
SLICE_ROUTED_VT   = RVT LVT SLVT
SLICE_ORFS_ROUTED = $(SLICE_ORFS) ASAP7_USE_VT="$(SLICE_ROUTED_VT)"

# The settings of config.mk down to the section that is named
slice_settings = sed '/^\# $(1)/q' $(SLICE_CONFIG)

# Scan and leakage scripts run after synthesis, so synthesis does not read them
SCAN_SWAP     = $(FLOW_ROOT)/flow/common/scan_swap.tcl
FOLD_TIES     = $(FLOW_ROOT)/flow/common/fold_ties.tcl
SCAN_STITCH   = $(FLOW_ROOT)/flow/common/scan_stitch.tcl
LEAKAGE_TCL   = $(FLOW_ROOT)/flow/common/leakage_recover.tcl
ECO_TCL       = $(FLOW_ROOT)/flow/common/eco.tcl
ECO_ROUTE_TCL = $(addprefix $(FLOW_ROOT)/flow/common/,eco_route.tcl eco_clean.tcl eco_common.tcl)
SYNTH_TCL     = $(filter-out $(SCAN_SWAP) $(FOLD_TIES) $(SCAN_STITCH) $(LEAKAGE_TCL) $(ECO_TCL) $(ECO_ROUTE_TCL), \
                $(wildcard $(FLOW_ROOT)/flow/common/*.tcl))

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-check-case slice-track-case slice-report
.PHONY: slice-cts slice-groute slice-route slice-eco slice-final slice-views
slice-synth: $(FLOW_STAMPS)/slice-synth.done
slice-floorplan: $(FLOW_STAMPS)/slice-floorplan.done
slice-place: $(FLOW_STAMPS)/slice-place.done
slice-cts: $(FLOW_STAMPS)/slice-cts.done
slice-groute: $(FLOW_STAMPS)/slice-groute.done
slice-route: $(FLOW_STAMPS)/slice-route.done
slice-eco: $(FLOW_STAMPS)/slice-eco.done
slice-final: $(FLOW_STAMPS)/slice-final.done
slice-views: $(FLOW_STAMPS)/slice-views.done

# Synthesis reads only the settings above the floorplan's in config.mk
$(FLOW_STAMPS)/slice-synth.sha: flow-always
	$(call write_manifest,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_TCL),sed '/^# Floorplan/q' $(SLICE_CONFIG))

$(FLOW_STAMPS)/slice-synth.done: $(FLOW_STAMPS)/slice-synth.sha
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	@touch $@

# The floorplan and placement read the settings above the clock tree's
$(FLOW_STAMPS)/slice-floorplan.sha: $(FLOW_STAMPS)/slice-synth.sha flow-always
	$(call write_manifest,$< $(addprefix $(FLOW_ROOT)/flow/slice/,pins.tcl macros.tcl pdn.tcl) $(SCAN_SWAP),$(call slice_settings,Clock tree))

$(FLOW_STAMPS)/slice-floorplan.done: $(FLOW_STAMPS)/slice-floorplan.sha $(FLOW_STAMPS)/slice-synth.done
	$(SLICE_ORFS) do-floorplan
	@touch $@

$(FLOW_STAMPS)/slice-place.sha: $(FLOW_STAMPS)/slice-floorplan.sha flow-always
	$(call write_manifest,$< $(FLOW_ROOT)/flow/common/connect_supplies.tcl $(SCAN_STITCH),$(call slice_settings,Clock tree))

$(FLOW_STAMPS)/slice-place.done: $(FLOW_STAMPS)/slice-place.sha $(FLOW_STAMPS)/slice-floorplan.done
	$(SLICE_ORFS) do-place
	@touch $@

# Clock tree, with timing repaired against it
$(FLOW_STAMPS)/slice-cts.sha: $(FLOW_STAMPS)/slice-place.sha flow-always
	$(call write_manifest,$< $(FLOW_ROOT)/flow/common/clock_gates.tcl \
	    $(addprefix $(SLICE_HOOKS)/,cts_pre.tcl cts_post.tcl report_stage.tcl),$(call slice_settings,Global route); \
	    echo "$(SLICE_ROUTED_VT)")

$(FLOW_STAMPS)/slice-cts.done: $(FLOW_STAMPS)/slice-cts.sha $(FLOW_STAMPS)/slice-place.done
	$(SLICE_ORFS_ROUTED) do-cts
	@touch $@

# Global and detailed route, antenna repair and fill
$(FLOW_STAMPS)/slice-route.sha: $(FLOW_STAMPS)/slice-cts.sha flow-always
	$(call write_manifest,$< $(addprefix $(SLICE_HOOKS)/,groute_pre.tcl groute_post.tcl groute_slew.tcl) $(LEAKAGE_TCL), \
	    $(call slice_settings,Final report))

# Global route, with repair and leakage recovery
$(FLOW_STAMPS)/slice-groute.done: $(FLOW_STAMPS)/slice-route.sha $(FLOW_STAMPS)/slice-cts.done
	$(SLICE_ORFS_ROUTED) do-grt
	$(SLICE_ORFS_ROUTED) run RUN_SCRIPT=$(SLICE_HOOKS)/groute_slew.tcl RUN_LOG_NAME_STEM=5_1_grt_slew
	-@grep -E '^Total +[0-9]' $(SLICE_LOGS)/5_1_grt.log | tail -1 | sed 's/^/global route /' \
	    | tee -a $(SLICE_REPORTS)/slice_groute.txt
	@touch $@

# Detailed route, antenna repair and fill, on the global route above
$(FLOW_STAMPS)/slice-route.done: $(FLOW_STAMPS)/slice-route.sha $(FLOW_STAMPS)/slice-groute.done
	$(SLICE_ORFS_ROUTED) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	-@grep 'Number of violations' $(SLICE_LOGS)/5_2_route.log | tail -1
	@touch $@

# Timing ECO on the routed database, from 5_3_fillcell.odb to 5_route.odb, then the clean
# route of eco_clean.tcl when the ECO's corner check left findings, and threshold swaps
# alone for any setup that the routes lost and for drivers of pins over their slew limit,
# which keep every wire.
# Its settings follow the final report's in config.mk, so that they leave the route's alone.
$(FLOW_STAMPS)/slice-eco.sha: $(FLOW_STAMPS)/slice-route.sha flow-always
	$(call write_manifest,$< $(ECO_TCL) $(ECO_ROUTE_TCL) $(FOLD_TIES),$(call slice_settings,GDS))

$(FLOW_STAMPS)/slice-eco.done: $(FLOW_STAMPS)/slice-eco.sha $(FLOW_STAMPS)/slice-route.done
	$(SLICE_ORFS_ROUTED) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=5_4_eco
	ECO_CLEAN=1 ECO_INPUT=5_route.odb ECO_SDC=5_route.sdc \
	    $(SLICE_ORFS_ROUTED) run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=5_5_eco_clean
	cp $(SLICE_REPORTS)/eco.txt $(SLICE_REPORTS)/eco_route.txt
	ECO_INPUT=5_route.odb ECO_SDC=5_route.sdc \
	    $(SLICE_ORFS_ROUTED) ECO_STEPS="setup slew" run RUN_SCRIPT=$(ECO_TCL) RUN_LOG_NAME_STEM=5_6_eco_setup
	mv $(SLICE_REPORTS)/eco.txt $(SLICE_REPORTS)/eco_setup.txt
	cat $(SLICE_REPORTS)/eco_route.txt $(SLICE_REPORTS)/eco_setup.txt > $(SLICE_REPORTS)/eco.txt
	@cat $(SLICE_REPORTS)/eco.txt
	@touch $@

# Final database, GDS, parasitics and reports
$(FLOW_STAMPS)/slice-final.sha: $(FLOW_STAMPS)/slice-eco.sha flow-always
	$(call write_manifest,$< $(addprefix $(SLICE_HOOKS)/,final_pre.tcl final_post.tcl route_image.tcl),$(call slice_settings,Views))

$(FLOW_STAMPS)/slice-final.done: $(FLOW_STAMPS)/slice-final.sha $(FLOW_STAMPS)/slice-eco.done
	$(SLICE_ORFS_ROUTED) do-finish
	$(SLICE_ORFS_ROUTED) do-gds
	@touch $@

# Hand-off views: the abstract, Liberty at SS, TT and FF, each in a session with its corner
# alone, beside the final netlist, SPEF, SDC and GDS
SLICE_VIEW_CORNERS = slow typical fast
SLICE_HANDOFF = $(addprefix $(SLICE_RESULTS)/,6_final.gds 6_final.v 6_final.spef 6_final.sdc rau_slice.lef \
                $(foreach corner,$(SLICE_VIEW_CORNERS),rau_slice_$(corner).lib))

$(FLOW_STAMPS)/slice-views.sha: $(FLOW_STAMPS)/slice-final.sha flow-always
	$(call write_manifest,$< $(SLICE_CONFIG) $(SLICE_HOOKS)/views.tcl $(FLOW_ROOT)/flow/top/abstract.tcl \
	    $(FLOW_ROOT)/flow/top/slice_lef.tcl)

$(FLOW_STAMPS)/slice-views.done: $(FLOW_STAMPS)/slice-views.sha $(FLOW_STAMPS)/slice-final.done
	rm -f $(SLICE_RESULTS)/rau_slice.lef $(SLICE_RESULTS)/rau_slice_*.lib
	for corner in $(SLICE_VIEW_CORNERS); do \
	    SLICE_VIEWS=1 $(SLICE_ORFS_ROUTED) run RUN_SCRIPT=$(SLICE_HOOKS)/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner || exit 1; \
	done
	SLICE_ODB=$(SLICE_RESULTS)/6_final.odb SLICE_ABSTRACT=$(SLICE_RESULTS)/rau_slice.lef \
	    SLICE_SIZE="$(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA *= *//p' $(SLICE_CONFIG)))" \
	    $(SLICE_ORFS_ROUTED) run RUN_SCRIPT=$(FLOW_ROOT)/flow/top/abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	@ls -l $(SLICE_HANDOFF)
	@touch $@

# Views of the routed slice as it stands in the slice's results (5_route.odb: the route
# stage's database, or the ECO's once the ECO has run), written in a work folder of their own,
# so that the top can be built on them while the slice's ECO runs:
#     make slice-routed-views, then the top's targets with TOP_SLICE_VIEWS=hardened
#     SLICE_RESULTS=$(SLICE_ROUTED_RESULTS)
# The final report's steps make 6_final.odb and its SPEF there, and views.tcl writes each
# corner's Liberty in a session with that corner alone, as slice-views does. Views of the route
# stage's database differ from the final slice's in the arcs that the ECO and its routes move.
SLICE_ROUTED_WORK    = $(FLOW_ROOT)/build/flow_routed
SLICE_ROUTED_RESULTS = $(SLICE_ROUTED_WORK)/results/asap7/rau_slice/base
SLICE_ROUTED_ORFS    = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
                       WORK_HOME=$(SLICE_ROUTED_WORK) NUM_CORES=$(FLOW_CORES) ASAP7_USE_VT="$(SLICE_ROUTED_VT)"

.PHONY: slice-routed-views
slice-routed-views: $(FLOW_STAMPS)/slice-route.done
	rm -rf $(SLICE_ROUTED_WORK)
	mkdir -p $(SLICE_ROUTED_RESULTS) $(SLICE_ROUTED_WORK)/objects/asap7/rau_slice \
	    $(SLICE_ROUTED_WORK)/reports/asap7/rau_slice/base $(SLICE_ROUTED_WORK)/logs/asap7/rau_slice/base
	cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc $(SLICE_ROUTED_RESULTS)/
	cp -r $(SLICE_WORK)/objects/asap7/rau_slice/base $(SLICE_ROUTED_WORK)/objects/asap7/rau_slice/
	cp $(SLICE_REPORTS)/5_route_drc.rpt $(SLICE_ROUTED_WORK)/reports/asap7/rau_slice/base/
	$(SLICE_ROUTED_ORFS) do-finish
	for corner in $(SLICE_VIEW_CORNERS); do \
	    SLICE_VIEWS=1 $(SLICE_ROUTED_ORFS) run RUN_SCRIPT=$(SLICE_HOOKS)/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        CORNERS=$$corner || exit 1; \
	done
	@ls -l $(SLICE_ROUTED_RESULTS)/6_final.odb $(SLICE_ROUTED_RESULTS)/6_final.spef \
	    $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_ROUTED_RESULTS)/rau_slice_$(corner).lib)

# Swap LVT cells for their RVT twins where setup slack allows, on a routed or globally
# routed slice, as an ECO stage: LEAKAGE_INPUT in, LEAKAGE_OUTPUT out, both in the results.
# With LEAKAGE_RECOVERY = 1 the global route stage does the same before detailed routing.
LEAKAGE_INPUT  ?= 5_route.odb
LEAKAGE_OUTPUT ?= $(basename $(LEAKAGE_INPUT))_leakage.odb
.PHONY: slice-leakage
slice-leakage:
	LEAKAGE_INPUT=$(LEAKAGE_INPUT) LEAKAGE_OUTPUT=$(LEAKAGE_OUTPUT) \
	    $(SLICE_ORFS_ROUTED) run RUN_SCRIPT=$(SLICE_HOOKS)/leakage_recover.tcl RUN_LOG_NAME_STEM=leakage_recover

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

# Show the check failing on a slice whose wait-list SRAM pins lie off the M4 tracks
TRACK_CASE = $(FLOW_ROOT)/build/flow/cases/sram_off_track
slice-track-case: $(FLOW_STAMPS)/slice-place.done
	@mkdir -p $(dir $(TRACK_CASE))
	CASE_INPUT=$(SLICE_RESULTS)/3_place.odb CASE_OUTPUT=$(TRACK_CASE).odb \
	    openroad -exit -no_init $(FLOW_ROOT)/tests/cases/sram_off_track.tcl
	-CHECK_ODB=$(TRACK_CASE).odb $(SLICE_CHECK) RUN_LOG_NAME_STEM=check_track_case > $(TRACK_CASE).log 2>&1
	@grep '^FAIL' $(TRACK_CASE).log || true
	@grep -q '^FAIL .* macros .*u_wait_list.* 0.006 um from an M4 track' $(TRACK_CASE).log \
	    || { echo "The check did not fail the SRAM off the tracks"; exit 1; }
	@echo "The check failed the SRAM off the tracks, as it should"

# Draw any slice database, a stopped run's for example, as the flow would
PICTURE_TCL = $(FLOW_ROOT)/flow/picture.tcl
draw_picture = test -f "$(ODB)" || { echo "Give an existing database as ODB=path"; exit 1; }; \
	test -n "$(PNG)" || { echo "Give the picture as PNG=path"; exit 1; }; \
	rm -f $(PNG); \
	PICTURE_ODB=$(abspath $(ODB)) PICTURE_PNG=$(abspath $(PNG)) PICTURE_PLACED=$(1) PICTURE_ROUTED=$(2) \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 1 $(PICTURE_TCL); \
	test -s $(PNG) || { echo "No picture was written to $(PNG)"; exit 1; }

.PHONY: slice-picture
slice-picture:
	@$(call draw_picture,$(SLICE_HOOKS)/image.tcl,$(SLICE_HOOKS)/route_image.tcl)

# Estimate the static drop of any slice database, fed at its M6 pins as sign-off feeds it,
# with each cell's power from a sign-off power run and every SRAM at IR_SRAM_MW
IR_POWER   ?= $(FLOW_ROOT)/build/signoff/rau_slice/power/instances.tsv
IR_SRAM_MW ?= 2.63
IR_WORK    ?= $(SLICE_WORK)/ir/$(notdir $(basename $(ODB)))
.PHONY: slice-ir
slice-ir:
	@test -f "$(ODB)" || { echo "Give an existing database as ODB=path"; exit 1; }
	@mkdir -p $(IR_WORK)
	IR_ODB=$(abspath $(ODB)) IR_POWER=$(abspath $(IR_POWER)) IR_SRAM_MW=$(IR_SRAM_MW) IR_WORK=$(abspath $(IR_WORK)) \
	    openroad -exit -no_init -no_splash -threads 1 $(SLICE_HOOKS)/ir_drop.tcl 2>&1 | tee $(IR_WORK).log
	@grep -q '^VSS ' $(IR_WORK).log || { echo "The estimate wrote no drop"; exit 1; }

# Report timing, area and congestion of the placed slice, with a layout picture
slice-report: $(FLOW_STAMPS)/slice-place.done
	$(SLICE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/slice/report_place.tcl RUN_LOG_NAME_STEM=report_place

# Release of the hardened slice
# The slice takes about five hours from synthesis to its views on ten threads. Its final
# database, GDS, netlists, SDC, abstract and Liberty views are kept in release/ as one archive,
# beside the manifest of the stages that built them, so that the top can be built and signed
# off on a machine where the slice has not been built. `make slice-release` writes the archive
# and its note from the build (generated files). The SPEF is left out (119 MB, 26 MB packed):
# `make slice-restore` extracts it again from the final database as the final report does
# (release_spef.tcl), and stops unless it equals the built one but for its date line. The
# restore unpacks into the slice's results, where the top's targets, its sign-off configuration
# and the own checks find the files, once the manifest equals that of the present slice inputs;
# with SLICE_RELEASE_ANY=1 it unpacks a release of other inputs as well, and says so. It writes
# no stage stamp, so `make slice-views` and the targets that need it still build the slice.
SLICE_RELEASE       = $(FLOW_ROOT)/release/rau_slice.tar.xz
SLICE_RELEASE_NOTE  = $(FLOW_ROOT)/release/rau_slice.txt
SLICE_RELEASE_FILES = 6_final.odb 6_final.gds 6_final.v 6_final.sdc 1_2_yosys.v rau_slice.lef \
                      $(foreach corner,$(SLICE_VIEW_CORNERS),rau_slice_$(corner).lib) release_manifest.txt \
                      release_spef.sha256
SLICE_RELEASE_ANY  ?= 0
spef_sum = grep -v '^\*DATE' $(1) | sha256sum | cut -d' ' -f1

.PHONY: slice-release slice-restore
slice-release: $(FLOW_STAMPS)/slice-views.done
	@mkdir -p $(dir $(SLICE_RELEASE))
	cp $(FLOW_STAMPS)/slice-views.sha $(SLICE_RESULTS)/release_manifest.txt
	$(call spef_sum,$(SLICE_RESULTS)/6_final.spef) > $(SLICE_RESULTS)/release_spef.sha256
	tar -C $(SLICE_RESULTS) -cf - $(SLICE_RELEASE_FILES) | xz -9 -T4 > $(SLICE_RELEASE).new
	mv $(SLICE_RELEASE).new $(SLICE_RELEASE)
	@{ echo "# Generated by make slice-release (flow/flow.mk): the hardened slice's hand-off files."; \
	   echo "archive $(notdir $(SLICE_RELEASE)) sha256 $$(sha256sum $(SLICE_RELEASE) | cut -d' ' -f1)"; \
	   echo "built from the slice inputs of commit $$(git -C $(FLOW_ROOT) rev-parse --short HEAD)$$(git -C $(FLOW_ROOT) diff --quiet HEAD -- rtl constraints flow || echo ' with uncommitted changes')"; \
	   echo "manifest sha256 $$(sha256sum $(FLOW_STAMPS)/slice-views.sha | cut -d' ' -f1)"; \
	   echo "6_final.spef, not packed, sha256 without its date line $$(cat $(SLICE_RESULTS)/release_spef.sha256)"; \
	   echo "files (bytes):"; \
	   cd $(SLICE_RESULTS) && for file in $(SLICE_RELEASE_FILES) 6_final.spef; do echo "  $$file $$(stat -c %s $$file)"; done; \
	 } > $(SLICE_RELEASE_NOTE)
	@cat $(SLICE_RELEASE_NOTE)

slice-restore: $(FLOW_STAMPS)/slice-views.sha
	@test -f $(SLICE_RELEASE) || { echo "There is no slice release at $(SLICE_RELEASE)"; exit 1; }
	@! test -e $(SLICE_RESULTS)/6_final.odb \
	    || { echo "The slice's results already hold a final database, which the restore would replace"; exit 1; }
	@mkdir -p $(SLICE_RESULTS)
	@rm -rf $(SLICE_WORK)/release && mkdir -p $(SLICE_WORK)/release
	xz -dc $(SLICE_RELEASE) | tar -C $(SLICE_WORK)/release -xf -
	@for file in $(SLICE_RELEASE_FILES); do test -s $(SLICE_WORK)/release/$$file \
	    || { echo "The slice release lacks $$file"; exit 1; }; done
	@if cmp -s $(SLICE_WORK)/release/release_manifest.txt $(FLOW_STAMPS)/slice-views.sha; then \
	    echo "The slice release was built from the present slice inputs"; \
	elif [ "$(SLICE_RELEASE_ANY)" = 1 ]; then \
	    echo "The slice release was built from other slice inputs than the present ones (SLICE_RELEASE_ANY=1)"; \
	else \
	    echo "The slice release was built from other slice inputs than the present ones; give SLICE_RELEASE_ANY=1 to use it"; \
	    exit 1; \
	fi
	cd $(SLICE_WORK)/release && cp $(SLICE_RELEASE_FILES) $(SLICE_RESULTS)/
	rm -f $(SLICE_RESULTS)/6_final.spef
	RELEASE_SPEF=$(SLICE_RESULTS)/6_final.spef $(SLICE_ORFS_ROUTED) run RUN_SCRIPT=$(SLICE_HOOKS)/release_spef.tcl \
	    RUN_LOG_NAME_STEM=release_spef
	@test "$$($(call spef_sum,$(SLICE_RESULTS)/6_final.spef))" = "$$(cat $(SLICE_RESULTS)/release_spef.sha256)" \
	    || { echo "The SPEF extracted from the released database differs from the built one"; exit 1; }
	@rm -rf $(SLICE_WORK)/release
	@echo "Unpacked $(SLICE_RELEASE_FILES) into $(SLICE_RESULTS), and extracted 6_final.spef equal to the built one"
