# Rorqual-AGG top level

export DESIGN_NAME = rorqual_agg
export DESIGN_NICKNAME = rorqual_agg
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS = $(TOP_ROOT)/flow/scripts

# slice abstract
SLICE_VIEWS ?= $(TOP_ROOT)/build/agg_slice
export SLICE_LEF ?= $(SLICE_VIEWS)/agg_slice.lef
export SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/agg_slice_slow.lib
export SLICE_FAST_LIB ?= $(SLICE_VIEWS)/agg_slice_fast.lib

# sources, with the slice as a black box
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))
export SYNTH_BLACKBOXES = agg_slice
export SYNTH_CANONICALIZE_TCL = $(TOP_SCRIPTS)/top_synth_blackbox.tcl
export SDC_FILE = $(TOP_ROOT)/constraints/rorqual_agg_flow.sdc

# The slice's RTL names the SRAM, which slang must know as a cell even though
# it never elaborates the slice at the top.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis maps at the slow corner, without the adder map and with low-Vt
# cells. LVT comes first, so it gives the flops and the clock buffers.
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# timing at both corners, with the slice's own views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)
export ADDITIONAL_LEFS = $(SLICE_LEF)
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/top_set_rc.tcl

# The flow's metric reports take about half a minute a stage, and
# top_report.tcl gives what the top needs.
export SKIP_REPORT_METRICS = 1

# Floorplan
# The outline follows from the slice's LEF: eight slices in one row, the top
# logic between u_slice_3 and u_slice_4, and bands of rows north and south.
export TOP_CHANNEL_WIDTH ?= 10
export TOP_CENTRE_WIDTH ?= 140
export TOP_NORTH_BAND ?= 24
export TOP_SOUTH_BAND ?= 14
TOP_OUTLINE := $(if $(wildcard $(SLICE_LEF)),$(shell tclsh $(TOP_SCRIPTS)/top_outline.tcl $(SLICE_LEF) \
  $(TOP_CHANNEL_WIDTH) $(TOP_CENTRE_WIDTH) $(TOP_NORTH_BAND) $(TOP_SOUTH_BAND)))
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_post_floorplan.tcl
export TAPCELL_TCL = $(TOP_SCRIPTS)/top_tapcell.tcl
export MAX_ROUTING_LAYER = M7

# power grid
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_pdn_check.tcl

# scan, with the synchronizers' first stages left out of the chains
export SCAN_EXCLUDE = *_sync.stage1*
export SCAN_CHAINS = clk_core scan_in[16] scan_out[16] clk_core scan_in[17] scan_out[17] \
  clk_core scan_in[18] scan_out[18] clk_reg scan_in[19] scan_out[19]

# placement, with the chains stitched by location after a first pass
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_gpl_check.tcl
# At 0.40 the placer spread the top logic over the whole centre column
# (top-grt-2), but placement then missed the clock by 241.3 ps, against
# 17.8 ps at 0.55, and global route overflowed as much as at 0.55: the
# overflow lay over the slices, where the router had taken more than half
# of M6 out for the slices' M5 obstruction (slice_lef_strip.tcl).
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1

# The routability mode inflated the cells by 53% in top-place-6, could not
# reach its target density, reverted to its least congested iteration and
# left the logic spread over the bands: lane 1's queue had its entries
# 150 um west of its allocator logic, and its worst path (-391.4 ps) and
# those of the event sums and the register file crossed that distance on
# repeaters. It is left off, and congestion is judged at global route.
export GPL_ROUTABILITY_DRIVEN = 0

# The scan enable port drove 15,715 loads on one net, and the estimator
# rebuilt that net for every flop that repair_design resized, 3 to 8 s each,
# which took 65 minutes of the first timing-driven pass. The hook splits the
# net into a buffer tree before placement and releases it for resizing.
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_place_scan_tree.tcl
export PRE_RESIZE_TCL = $(TOP_SCRIPTS)/top_place_scan_tree.tcl

# The placement optimizer after legalizing moved two output stage registers
# out of their fence (DPL-0008), so it is left off.
export ENABLE_DPO = 0

# clock tree and routing
include $(TOP_ROOT)/flow/rorqual_agg/route.mk
