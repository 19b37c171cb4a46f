# Rorqual-AGG top-level flow

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK ?= $(TOP_ROOT)/build/rorqual_agg
TOP_RESULTS = $(TOP_WORK)/results/asap7/rorqual_agg/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/rorqual_agg/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/rorqual_agg/base
TOP_SLICE_VIEWS ?= $(TOP_ROOT)/build/agg_slice
TOP_IMAGE ?= $(TOP_ROOT)/runs/rorqual_agg_place.png
TOP_THREADS ?= 4

include $(TOP_ROOT)/flow/rorqual_agg/dont_use.mk

# The top can be floorplanned, placed, given its tree and routed on the
# slice's views of its tree stage (TOP_EARLY_VIEWS, written while the slice
# is routed), and then takes the routed slice's views (TOP_SLICE_VIEWS) for
# its ECO and final stage. The two LEFs must be the same file, which the
# ECO and final stages check; the timing views may differ.
TOP_EARLY_VIEWS ?= $(TOP_SLICE_VIEWS)

# ORFS runs from the project root, where the constraints find each other.
top_flow_with = cd $(TOP_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/rorqual_agg/config.mk \
  WORK_HOME=$(TOP_WORK) SLICE_VIEWS=$(1) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_FLOW_EARLY = $(call top_flow_with,$(TOP_EARLY_VIEWS))
TOP_FLOW = $(call top_flow_with,$(TOP_SLICE_VIEWS))

define top_same_lef
@cmp -s $(TOP_EARLY_VIEWS)/agg_slice.lef $(TOP_SLICE_VIEWS)/agg_slice.lef || \
  { echo "top: $(TOP_EARLY_VIEWS)/agg_slice.lef and $(TOP_SLICE_VIEWS)/agg_slice.lef differ, lay out the top on the final views"; exit 1; }
endef

# own inputs of each stage, which the stock flow does not track
TOP_SYNTH_INPUTS = flow/rorqual_agg/dont_use.mk flow/rorqual_agg/config.mk \
  flow/scripts/top_synth_blackbox.tcl
TOP_SDC_INPUTS = $(wildcard $(TOP_ROOT)/constraints/rorqual_agg*.sdc)
TOP_FLOORPLAN_INPUTS = $(addprefix flow/scripts/,top_outline.tcl top_floorplan.tcl \
  top_pins.tcl top_post_floorplan.tcl scan_replace.tcl top_tapcell.tcl top_pdn.tcl \
  top_pdn_check.tcl top_set_rc.tcl) \
  $(wildcard $(addprefix $(TOP_EARLY_VIEWS)/,agg_slice.lef agg_slice_slow.lib agg_slice_fast.lib))
TOP_FINAL_VIEWS = $(wildcard $(addprefix $(TOP_SLICE_VIEWS)/,agg_slice.lef agg_slice_slow.lib agg_slice_fast.lib \
  results/asap7/agg_slice/base/6_final.gds))
TOP_PLACE_INPUTS = flow/scripts/scan_stitch.tcl flow/scripts/top_gpl_check.tcl \
  flow/scripts/top_place_scan_tree.tcl
TOP_CTS_INPUTS = flow/rorqual_agg/route.mk flow/scripts/top_clock_trunk.tcl flow/scripts/top_post_cts.tcl \
  flow/scripts/clock_leaves.tcl flow/scripts/eco_route.tcl flow/scripts/hold_cells.tcl
TOP_GRT_INPUTS = flow/rorqual_agg/route.mk flow/scripts/top_grt_pre.tcl flow/scripts/top_grt_post.tcl \
  flow/scripts/eco_route.tcl flow/scripts/eco_hold.tcl flow/scripts/hold_cells.tcl
TOP_ECO_INPUTS = flow/scripts/eco_extract.tcl flow/scripts/eco_route.tcl flow/scripts/eco_hold.tcl \
  flow/scripts/hold_cells.tcl flow/scripts/top_eco.tcl $(TOP_FINAL_VIEWS)
TOP_FINISH_INPUTS = $(TOP_FINAL_VIEWS)

# Restart each stage whose inputs' content changed
# The checksums of each stage's inputs are kept in the results folder, and
# the build is then dated after every input, so that a fresh checkout
# redoes only the stages that changed. A changed SDC alone is copied in
# without synthesizing again.
TOP_RTL = $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))
TOP_STAGES = \
  'synth 1_1_yosys_canonicalize.rtlil {$(TOP_SYNTH_INPUTS) $(TOP_RTL)}' \
  'constraints 1_synth.odb {$(TOP_SDC_INPUTS)}' \
  'floorplan 2_1_floorplan.odb {$(TOP_FLOORPLAN_INPUTS)}' \
  'place 3_1_place_gp_skip_io.odb {$(TOP_PLACE_INPUTS)}' \
  'cts 4_1_cts.odb {$(TOP_CTS_INPUTS)}' \
  'grt 5_1_grt.odb {$(TOP_GRT_INPUTS)}' \
  'eco 5_4_eco.odb {$(TOP_ECO_INPUTS)}' \
  'finish 6_1_fill.odb {$(TOP_FINISH_INPUTS)}'

define top_restart_all
@cd $(TOP_ROOT) && tclsh flow/scripts/stage_restart.tcl check top rorqual_agg $(TOP_WORK) $(TOP_RESULTS) $(TOP_STAGES)
@if [ -f $(TOP_RESULTS)/1_2_yosys.v ] && [ ! -f $(TOP_RESULTS)/1_synth.odb ]; then \
  cp $(TOP_ROOT)/constraints/rorqual_agg_flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc; \
fi
endef

# Fail on a constraint that names nothing, as OpenSTA only warns
define top_check_names
@test -n "$$(ls $(TOP_LOGS)/*.log 2>/dev/null)" || { echo "top: no flow logs in $(TOP_LOGS)"; exit 1; }
@if grep -E "\[WARNING STA-[0-9]+\] .* not found\.$$" $(TOP_LOGS)/*.log; then \
  echo "top: the constraints above name objects that do not exist"; exit 1; \
fi
endef

.PHONY: top-synth top-slice-views top-floorplan top-gpl top-place top-cts top-grt top-route \
  top-eco top-final top-record top-names top-report top-image top-times top-clean

# synthesized netlist, without the slice views
top-synth:
	@echo "top-synth: Yosys on the top, with agg_slice as a black box"
	$(top_restart_all)
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v
	tclsh $(TOP_ROOT)/flow/scripts/top_cell_count.tcl $(TOP_REPORTS)/synth_stat.txt \
	  | tee $(TOP_WORK)/synth_cells.txt

top-slice-views:
	@for view in agg_slice.lef agg_slice_slow.lib agg_slice_fast.lib; do \
	  test -f $(TOP_EARLY_VIEWS)/$$view || \
	    { echo "top: $(TOP_EARLY_VIEWS)/$$view is missing, build the slice's abstract first"; exit 1; }; \
	done

top-floorplan: top-synth top-slice-views
	@echo "top-floorplan: slices, pins, scan flops, taps and power grid"
	$(top_restart_all)
	$(TOP_FLOW_EARLY) floorplan
	$(top_check_names)

# global placement, the stage that CI reaches
top-gpl: top-floorplan
	@echo "top-gpl: scan stitching and timing-driven global placement"
	$(top_restart_all)
	$(TOP_FLOW_EARLY) $(TOP_RESULTS)/3_3_place_gp.odb
	$(top_check_names)
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_WORK)/placed.odb

top-place: top-gpl
	@echo "top-place: repair and detailed placement"
	$(top_restart_all)
	$(TOP_FLOW_EARLY) place
	$(top_check_names)
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/rorqual_agg.mk top-report top-image top-times

# clock trunk, local trees and repair with the tree in place
top-cts: top-place
	@echo "top-cts: clock trunk, local trees and repair"
	$(top_restart_all)
	$(TOP_FLOW_EARLY) cts
	$(top_check_names)
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/rorqual_agg.mk top-report TOP_STAGE=4_cts

# global routing, the stage at which layouts are judged
top-grt: top-cts
	@echo "top-grt: global routing and repair"
	$(top_restart_all)
	$(TOP_FLOW_EARLY) $(TOP_RESULTS)/5_1_grt.odb
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/rorqual_agg.mk top-report TOP_STAGE=5_1_grt

top-route: top-grt
	@echo "top-route: detailed routing and fill"
	$(top_restart_all)
	$(TOP_FLOW_EARLY) route

# Timing ECO on the routed database
# The extraction runs in a session of its own, and the ECO repairs slew,
# setup and hold on it and routes the changed nets again
# (flow/scripts/top_eco.tcl). It runs again when the route is newer than
# its result or its scripts changed. It is off by default (TOP_ECO=0
# finishes from the route as it is): in top-route-6 its repair reached
# setup +0.1 ps before routing, but after the whole design was routed
# again the extraction read setup -718.1 ps at SS and hold -74.9 ps at FF,
# against -268.9 ps and -53.1 ps before it (runs/top_route.rst): the ECO
# session had not applied DONT_USE_CELLS, and its repair used HB1xp67
# delay cells as wire repeaters. That is mended in eco_repair and has not
# run yet. TOP_ECO=1 runs it.
TOP_ECO ?= 0
top-eco: top-route
	@echo "top-eco: timing ECO on the extracted routes"
	$(top_same_lef)
	$(top_restart_all)
	@if [ "$(TOP_ECO)" = 0 ]; then \
	  echo "top: the ECO is skipped (TOP_ECO=0), the final stage reads the route as it is"; \
	elif [ ! -f $(TOP_RESULTS)/5_4_eco.odb ] || \
	    [ $(TOP_RESULTS)/5_3_fillcell.odb -nt $(TOP_RESULTS)/5_4_eco.odb ]; then \
	  $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract && \
	  $(TOP_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  test -f $(TOP_RESULTS)/5_4_eco.odb; \
	else \
	  echo "top: the ECO is up to date"; \
	fi

# final database, parasitics, netlist and the GDS with the slices merged in
top-final: top-eco
	@echo "top-final: final report, netlist and GDS"
	$(top_same_lef)
	$(top_restart_all)
	$(TOP_FLOW) finish
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/rorqual_agg.mk top-report TOP_STAGE=6_final

# Record the present inputs for results known to be built from them
top-record:
	cd $(TOP_ROOT) && tclsh flow/scripts/stage_restart.tcl record top rorqual_agg $(TOP_WORK) $(TOP_RESULTS) $(TOP_STAGES)

top-names:
	$(top_check_names)

top-report:
	@echo "top-report: timing and utilization of the placed top"
	$(if $(filter 6_final,$(TOP_STAGE)),$(TOP_FLOW),$(TOP_FLOW_EARLY)) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_report.tcl \
	  RUN_LOG_NAME_STEM=top_report_$(or $(TOP_STAGE),3_place) TOP_STAGE=$(or $(TOP_STAGE),3_place)

top-image:
	@echo "top-image: picture of the placed top"
	cd $(TOP_WORK) && TOP_IMAGE_ODB=$(TOP_WORK)/placed.odb TOP_IMAGE=$(TOP_IMAGE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit $(TOP_ROOT)/flow/scripts/top_image.tcl

top-times:
	python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(TOP_LOGS)

top-clean:
	rm -rf $(TOP_WORK)
