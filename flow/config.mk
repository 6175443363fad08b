FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = margam_aemb
export DESIGN_NICKNAME = margam_aemb
export REVISION ?= a
export FLOW_VARIANT = $(REVISION)

# SOURCES
export DESIGN_JSON ?= $(FLOW_ROOT)/design.json
export VERILOG_FILES := $(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
  'import json,sys; print(*json.load(open(sys.argv[1]))["files"])' $(DESIGN_JSON)))
export VERILOG_INCLUDE_DIRS := $(addprefix $(FLOW_ROOT)/,$(shell python3 -c \
  'import json,sys; print(*(json.load(open(sys.argv[1]))["inc"] or []))' $(DESIGN_JSON)))
export SDC_FILE = $(FLOW_ROOT)/flow/constraints/margam_func.sdc
# SDC_FILE is gone by the clock tree stage, which reads the constraints again under this name.
export MARGAM_SDC = $(SDC_FILE)
export MARGAM_SCRIPTS = $(FLOW_ROOT)/flow/scripts
export MARGAM_TEST_PINS_FREE = 1

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# RUN
export NUM_CORES = 8
export OR_SEED = 17
export SYNTH_REPEATABLE_BUILD = 1
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_ROOT)/flow/scripts/synth.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6734
export POST_SYNTH_TCL = $(FLOW_ROOT)/flow/scripts/synth_report.tcl

# FLOORPLAN
# Revision B gives up 28 rows (105.84 um, 5.1% of the height) at the south. Macros and pins are
# placed from the north-west corner, so both revisions share every script.
export MARGAM_DIE_WIDTH = 2707.68
export MARGAM_DIE_HEIGHT_A = 2082.78
export MARGAM_DIE_HEIGHT_B = 1976.94
ifeq ($(REVISION),b)
export DIE_AREA = 0 0 $(MARGAM_DIE_WIDTH) $(MARGAM_DIE_HEIGHT_B)
export CORE_AREA = 20.16 18.90 2687.52 1958.04
else
export DIE_AREA = 0 0 $(MARGAM_DIE_WIDTH) $(MARGAM_DIE_HEIGHT_A)
export CORE_AREA = 20.16 18.90 2687.52 2063.88
endif
# Pins are placed by our own script through FOOTPRINT_TCL, which would otherwise load the
# platform's pad views as well.
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/scripts/floorplan.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/scripts/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export PDN_TCL = $(FLOW_ROOT)/flow/scripts/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/scripts/check_supplies.tcl

# PLACEMENT
export PLACE_DENSITY = 0.65
# Spare cells: made dont_touch ahead of the floorplan's pruning where the netlist has them, then
# created (revision A) and placed after global placement, ahead of the scan stitch.
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scripts/spares.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/place_repair.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most. A
# sg13g2_buf_16 drives 200 um of clock wire (0.5 kOhm, 29 fF) in about 20 ps, so trunk
# buffers every 200 um halve the trunk depth of the 100 um default at no cost in slew.
# Clock gates stay on the register tree (no insertion-delay macro tree). The tool's level
# balancing is obsolete in this release, so cts_repair.tcl moves the link gates instead.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -no_insertion_delay -repair_clock_nets
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/scripts/cts_prepare.tcl
export MARGAM_SRAM_LEAD = 1.0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/scripts/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# ROUTING
# The flow's own antenna repair is replaced by the one in POST_GLOBAL_ROUTE_TCL. The flow's
# repair at global route is replaced there too, because its repair_design legalizes the whole
# placement after each repaired net (1,632 s for 151 nets).
export SKIP_ANTENNA_REPAIR = 1
# Each antenna round after detailed routing reruns the router for 8 to 10 minutes. Two rounds
# left two nets in a run that took five, and the ECO stage repairs what is left after two.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/scripts/global_route_repair.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
