# nprach_top flow settings

export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/nprach_top

export PLATFORM = ihp-sg13g2
# The top's platform folder differs from the partition's in its layer RC alone (flow/nprach_top/setRC.tcl).
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform_top/ihp-sg13g2
export DESIGN_NAME = nprach_top
export DESIGN_NICKNAME = nprach_top

# Pin the thread count, since other runs use the same machine
export NUM_CORES = 8

# Partition views
# The four partitions are one hardened macro, read from its abstract and timing views. The flow reads a copy
# of the abstract whose obstruction stops at Metal4, and the floorplan obstructs Metal5 over each partition.
PART_VIEWS = $(PROJECT_ROOT)/build/top_flow
export ADDITIONAL_LEFS = $(PART_VIEWS)/nprach_part_flow.lef
export ADDITIONAL_LIBS = $(PART_VIEWS)/nprach_part_slow.lib
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/nprach_part/results/ihp-sg13g2/nprach_part/base/6_final.gds

# Synthesis
# nprach_part is a black box whose ports come from its Liberty view among ADDITIONAL_LIBS. Its RTL stays out,
# because the front end would elaborate the whole partition below it.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/nprach_top.flow.sdc
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9708
export REMOVE_ABC_BUFFERS = 1

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PART_VIEWS)/nprach_part_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PART_VIEWS)/nprach_part_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PART_VIEWS)/nprach_part_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# The die holds the 2 by 2 array of partitions around the spine. The partition's size is read from its
# abstract. The channel is a whole number of sites and the spine a whole number of rows. The core is the
# whole die, since every macro must fit in it, and the rows outside the spine are removed later.
PART_SIZE = $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PART_VIEWS)/nprach_part.lef 2>/dev/null)
export CHANNEL_WIDTH = 39.84
export SPINE_HEIGHT = 302.40
export DIE_AREA = $(shell echo $(PART_SIZE) | awk '{printf "0 0 %.2f %.2f", 2 * $$1 + $(CHANNEL_WIDTH), 2 * $$2 + $(SPINE_HEIGHT)}')
export CORE_AREA = $(DIE_AREA)
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/spine.tcl
export SPINE_UTILIZATION = 0.48

# Power grid
# TopMetal2 carries VDD and VSS and nothing else. Its stripes cross the die from west to east, join the
# partitions' TopMetal1 supply pins and are fed at their west and east ends.
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Pins and routing layers
# The pins are placed once the grid is built, since the TopMetal1 pins run between the supply stripes.
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1

# Placement
# Global placement is timing-driven. Without it, placement spread noise_est over the west 2.25 mm of the spine,
# and its magnitudes-to-parts adder paths missed setup by 1.6 ns after repair (run top-route-6); placed
# timing-driven from the same floorplan, the top met setup at placement with +0.47 ns (trial top-place-7,
# runs/top_route.rst).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.62
# Design-rule repair keeps 20% off the slew and capacitance limits: the spine's long wires read 40 to 50%
# over the capacitance limit at sign-off in run top-route-4, against none in the flow.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/diodes.tcl

# Clock tree and repair
# The Liberty fanout limit of 8 binds the clock trees too. The tree builder reads each partition's clock
# latency from the clock-tree-path arcs of its timing view and balances the top's registers to it.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.06

# Repair after the tree in POST_CTS_TCL, so that the port budgets follow the built tree. The flow unsets
# SDC_FILE by then, so the constraints go under a name of their own.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export TOP_SDC_FILE = $(PROJECT_ROOT)/constraints/nprach_top.flow.sdc

# Reports
export SKIP_REPORT_METRICS = 1

# Fill
# Decap cells break M1.b on this kit, so the rows get plain fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
# Global routing left 69 overflows on 15 pin wires in run top-route-1, each a sideways step over a partition
# where only TopMetal1 runs, and none once the pins' tile columns were kept clear of the stripes (run
# top-route-3). It still goes on with any overflow, so that detailed routing can be tried.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -allow_congestion -verbose
# The stock global-route step reroutes after its repairs without that allowance and stops on the same
# overflow, so the top runs a global-route script of its own (flow/nprach_top/global_route.tcl).
# Antennas are repaired on the global routes there, and not again after detailed routing (see that script).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
