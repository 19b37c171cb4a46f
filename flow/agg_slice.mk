# Aggregation slice flow targets

SLICE_CONFIG := $(abspath flow/agg_slice/config.mk)
SLICE_WORK := $(abspath build/agg_slice)
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/agg_slice/base
SLICE_LOGS := $(SLICE_WORK)/logs/asap7/agg_slice/base
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/agg_slice/base
SLICE_THREADS ?= 6

include flow/agg_slice/dont_use.mk
include flow/agg_slice/sources.mk

SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS="$(SLICE_DONT_USE)"

# Inputs of each stage
# Every file of the project that a stage reads is listed, the RTL and the
# settings and hooks alike, because the build is dated after them.
SLICE_SYNTH_INPUTS := flow/agg_slice/config.mk flow/agg_slice/dont_use.mk flow/agg_slice/sources.mk \
  constraints/agg_slice.sdc $(addprefix rtl/,$(SLICE_RTL))
SLICE_FLOORPLAN_INPUTS := flow/agg_slice/floorplan.mk flow/scripts/slice_constraints.tcl \
  flow/scripts/scan_replace.tcl flow/scripts/slice_pins.tcl flow/scripts/slice_macros.tcl \
  flow/scripts/slice_pdn.tcl
SLICE_PLACE_INPUTS := flow/agg_slice/place.mk flow/scripts/scan_stitch.tcl \
  flow/scripts/slice_global_place.tcl flow/scripts/slice_connect.tcl flow/scripts/slice_padding.tcl
SLICE_CTS_INPUTS := flow/agg_slice/cts.mk flow/scripts/slice_cts_pre.tcl flow/scripts/slice_padding.tcl flow/scripts/clock_leaves.tcl \
  flow/scripts/slice_cts_post.tcl flow/scripts/slice_clock.tcl flow/scripts/slice_scan_order.tcl
SLICE_ROUTE_INPUTS := flow/agg_slice/route.mk flow/scripts/slice_grt_post.tcl flow/scripts/slice_padding.tcl \
  flow/scripts/eco_hold.tcl
SLICE_ECO_INPUTS := flow/scripts/eco_extract.tcl flow/scripts/eco_route.tcl flow/scripts/slice_eco.tcl flow/scripts/slice_eco_vt.tcl \
  flow/scripts/slice_padding.tcl flow/scripts/hold_cells.tcl

SLICE_STAGES := \
  'synth 1_1_yosys_canonicalize.rtlil {$(SLICE_SYNTH_INPUTS)}' \
  'floorplan 2_1_floorplan.odb {$(SLICE_FLOORPLAN_INPUTS)}' \
  'place 3_1_place_gp_skip_io.odb {$(SLICE_PLACE_INPUTS)}' \
  'cts 4_1_cts.odb {$(SLICE_CTS_INPUTS)}' \
  'route 5_1_grt.odb {$(SLICE_ROUTE_INPUTS)}' \
  'eco 5_4_eco.odb {$(SLICE_ECO_INPUTS)}'

# Restart each stage whose inputs' content changed
# The checksums of each stage's inputs are kept in the results folder.
# A stage whose inputs differ from them, or that has none, loses its first
# result, and the build is then dated after every input, so that a fresh
# checkout redoes only the stages that changed.
define slice_restart_all
@tclsh flow/scripts/stage_restart.tcl check slice agg_slice $(SLICE_WORK) $(SLICE_RESULTS) $(SLICE_STAGES)
endef

# Run a Tcl script of our own with the flow's settings
SLICE_RUN = $(SLICE_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

# Report timing and cells of a stage
# The reports are skipped when they are newer than the stage's result,
# because a target runs again each time a later stage needs it.
define slice_stage_report
@if [ ! -f $(SLICE_REPORTS)/slice_stats_$(1).txt ] || \
    [ $(SLICE_RESULTS)/$(1).odb -nt $(SLICE_REPORTS)/slice_stats_$(1).txt ]; then \
  $(call SLICE_RUN,flow/scripts/slice_timing.tcl,slice_timing_$(1)) SLICE_STAGE=$(1) && \
  $(call SLICE_RUN,flow/scripts/slice_stats.tcl,slice_stats_$(1)) SLICE_STAGE=$(1); \
else \
  echo "slice: reports of $(1) are up to date"; \
fi
endef

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-cts slice-grt slice-route slice-eco \
  slice-finish slice-abstract slice-record slice-report slice-image slice-route-image slice-clean

slice-synth:
	$(slice_restart_all)
	$(SLICE_ORFS) synth
	$(call SLICE_RUN,flow/scripts/slice_stats.tcl,slice_stats_synth) SLICE_STAGE=1_synth

slice-floorplan: slice-synth
	$(slice_restart_all)
	$(SLICE_ORFS) floorplan

slice-gpl: slice-floorplan
	$(slice_restart_all)
	$(SLICE_ORFS) 3_3_place_gp
	$(call SLICE_RUN,flow/scripts/slice_check.tcl,slice_check_gpl) SLICE_STAGE=3_3_place_gp
	$(call SLICE_RUN,flow/scripts/slice_timing.tcl,slice_timing_gpl) SLICE_STAGE=3_3_place_gp

slice-place: slice-gpl
	$(slice_restart_all)
	$(SLICE_ORFS) place
	$(call slice_stage_report,3_place)

# Clock tree, with the repair after it
slice-cts: slice-place
	$(slice_restart_all)
	$(SLICE_ORFS) cts
	$(call slice_stage_report,4_cts)

# Global route with its repair, then detailed route and fill cells
slice-grt: slice-cts
	$(slice_restart_all)
	$(SLICE_ORFS) grt
	$(call slice_stage_report,5_1_grt)

slice-route: slice-grt
	$(slice_restart_all)
	$(SLICE_ORFS) route

# Timing ECO on the routed database
# The hold repair runs on the extracted routes, and its new buffers are
# routed into the existing wires (flow/scripts/slice_eco.tcl). It runs
# again when the route is newer than its result or its script changed.
# The ECO swaps the cells of failing setup paths to SLVT in place
# (slice_eco_vt.tcl), because the ECO that inserts buffers
# (SLICE_ECO=buffers, slice_eco.tcl) re-routed the whole slice in
# slice-route-6. SLICE_ECO=0 finishes from the route as it is.
SLICE_ECO ?= vt
SLICE_ECO_SCRIPT = $(if $(filter buffers,$(SLICE_ECO)),flow/scripts/slice_eco.tcl,flow/scripts/slice_eco_vt.tcl)
slice-eco: slice-route
	$(slice_restart_all)
	@if [ "$(SLICE_ECO)" = 0 ]; then \
	  echo "slice: the ECO is skipped (SLICE_ECO=0), the final stage reads the route as it is"; \
	elif [ ! -f $(SLICE_RESULTS)/5_4_eco.odb ] || \
	    [ $(SLICE_RESULTS)/5_3_fillcell.odb -nt $(SLICE_RESULTS)/5_4_eco.odb ]; then \
	  $(call SLICE_RUN,flow/scripts/eco_extract.tcl,5_4_extract) && \
	  $(call SLICE_RUN,$(SLICE_ECO_SCRIPT),5_4_eco) && \
	  test -f $(SLICE_RESULTS)/5_4_eco.odb; \
	else \
	  echo "slice: the ECO is up to date"; \
	fi

# Final database, extraction, GDS
slice-finish: slice-eco
	$(slice_restart_all)
	$(SLICE_ORFS) finish
	$(call slice_stage_report,6_final)

# Record the present inputs for results known to be built from them
slice-record:
	tclsh flow/scripts/stage_restart.tcl record slice agg_slice $(SLICE_WORK) $(SLICE_RESULTS) $(SLICE_STAGES)

# Abstract views for the top level, one session for each corner
# The top's placement and tree can start from the views of the slice's
# tree stage (SLICE_ABSTRACT_STAGE=4_cts), written to a folder of their own
# (SLICE_ABSTRACT_DIR), while the slice is routed.
SLICE_ABSTRACT_STAGE ?= 6_final
SLICE_ABSTRACT_DIR ?= $(SLICE_WORK)
SLICE_ABSTRACT_NEEDS = $(if $(filter 3_place,$(SLICE_ABSTRACT_STAGE)),slice-place,$(if \
  $(filter 4_cts,$(SLICE_ABSTRACT_STAGE)),slice-cts,slice-finish))
slice-abstract: $(SLICE_ABSTRACT_NEEDS)
	@for corner in slow typical fast; do \
	  $(call SLICE_RUN,flow/scripts/slice_abstract.tcl,slice_abstract_$${corner}_$(SLICE_ABSTRACT_STAGE)) \
	    SLICE_STAGE=$(SLICE_ABSTRACT_STAGE) SLICE_CORNER=$$corner SLICE_VIEWS=$(abspath $(SLICE_ABSTRACT_DIR)) || exit 1; \
	done

# Cells, area, utilization, Vt share, timing, clock tree and run times
slice-report:
	@for stage in 1_synth 3_place 4_cts 5_1_grt 6_final; do \
	  test -f $(SLICE_REPORTS)/slice_stats_$$stage.txt && cat $(SLICE_REPORTS)/slice_stats_$$stage.txt; \
	done; true
	@for stage in 3_3_place_gp 3_place 4_cts 5_1_grt 6_final; do \
	  test -f $(SLICE_REPORTS)/slice_timing_$${stage}_flow.txt || continue; \
	  echo "timing at $$stage"; \
	  grep -E '^(worst slack|tns|scene)' $(SLICE_REPORTS)/slice_timing_$${stage}_flow.txt; \
	done
	@for stage in 4_cts 5_1_grt 6_final; do \
	  test -f $(SLICE_REPORTS)/slice_clock_$$stage.txt && grep -v '^tree cells' $(SLICE_REPORTS)/slice_clock_$$stage.txt | head -12; \
	done; true
	@python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(SLICE_LOGS) 2>/dev/null | grep -v '^No elapsed'

# Pictures of the placed and the routed slice, drawn by KLayout from a DEF
SLICE_PYTHON ?= $(or $(PYTHON_EXE),python3)
SLICE_IMAGE_DIR := $(SLICE_WORK)/objects/asap7/agg_slice/base/slice_image
slice-image: slice-place
	$(call SLICE_RUN,flow/scripts/slice_image.tcl,slice_image) SLICE_STAGE=3_place
	$(SLICE_PYTHON) flow/scripts/slice_image.py $(SLICE_IMAGE_DIR)/3_place.def \
	  $(SLICE_IMAGE_DIR)/lefs.txt runs/agg_slice_place.png

slice-route-image: slice-finish
	$(call SLICE_RUN,flow/scripts/slice_image.tcl,slice_image_route) SLICE_STAGE=6_final
	$(SLICE_PYTHON) flow/scripts/slice_image.py --routed $(SLICE_IMAGE_DIR)/6_final.def \
	  $(SLICE_IMAGE_DIR)/lefs.txt runs/agg_slice_route.png

slice-clean:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects
