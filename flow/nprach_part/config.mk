# nprach_part flow settings

export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/nprach_part

export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/ihp-sg13g2
export DESIGN_NAME = nprach_part
export DESIGN_NICKNAME = nprach_part

# Pin the thread count
export NUM_CORES = 8

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/part/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/nprach_part.flow.sdc
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_keep.tcl

# Allow the quarter-wave table of each lane (512 x 15 bits)
# It is a constant case table, which Yosys infers as a ROM and maps to logic, not to flip-flops.
export SYNTH_MEMORY_MAX_BITS = 8192

# Map for delay and keep the Kogge-Stone adders
# ABC_AREA selects the script that maps against the clock target (map -B, buffer, upsize). The stock
# speed script gives slower logic on this kit. Adders keep the flow's Kogge-Stone map because no
# ADDER_MAP_FILE or SYNTH_OPERATIONS_ARGS replaces it.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9708

# SRAMs
SRAM_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
export DIE_AREA = 0 0 1907.52 1134.00
export CORE_AREA = 4.80 3.78 1902.72 1130.22
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/port_registers.tcl
export MACRO_PLACE_HALO = 4.80 7.56
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# Place timing-driven, so that the lane logic is drawn towards the registers at the grid SRAM pins.
export GPL_TIMING_DRIVEN = 1

# Stitch the four scan chains by location once the cells are placed globally, ahead of repair, and release the
# SRAM port registers for repair
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl

# Repair slew and capacitance with room for sign-off's maximum RC, which is 12% over the extracted nominal
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export PLACE_DENSITY = 0.62
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Clock tree and repair
# The Liberty fanout limit of 8 binds the clock tree too, so leaf clusters stay at 8 sinks and the root
# is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.1

# Keep buffers in every repair, because buffer removal took the port buffers of two scan inputs
export SKIP_BUFFER_REMOVAL = 1

# Repair after the tree in POST_CTS_TCL, once the SRAM port registers are skewed and the port budgets
# follow the built tree. The flow unsets SDC_FILE by then, so the constraints go under a name of their own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export PART_SDC_FILE = $(PROJECT_ROOT)/constraints/nprach_part.flow.sdc

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl

# Reports
export SKIP_REPORT_METRICS = 1

# Fill
# Decap cells break M1.b on this kit, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
