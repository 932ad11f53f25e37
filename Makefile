# Dungarvan-NPRACH build

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
PLATFORM_DIR := $(BUILD)/platform/ihp-sg13g2

.PHONY: platform part-synth part-floorplan part-place part-gpl-check part-picture

# Stage stamps
# Each stage's committed inputs are hashed into build/stamps/STAGE.hash, which is rewritten only when the hash
# changes. The stages depend on the stamps and on the stage before, so a stage is redone when its inputs'
# content changes, not their dates: a new checkout of the same files leaves a restored build/ where it was.
# To see what a target would rebuild without rehashing, run make -n TARGET STAMP_CHECK= after a real make.
STAMPS := $(BUILD)/stamps
STAMP_CHECK ?= FORCE
.PHONY: FORCE
FORCE:
$(STAMPS)/%.hash: $(STAMP_CHECK)
	@mkdir -p $(@D); \
	for f in $(STAMP_$*); do test -f "$$f" || { echo "stamp $*: input $$f is missing" >&2; exit 1; }; done; \
	test -n "$(STAMP_$*)" || { echo "stamp $*: no inputs listed" >&2; exit 1; }; \
	h=$$(for f in $(STAMP_$*); do echo "$$f"; cat "$$f"; done | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$h" ]; then :; else echo "$$h" > $@; echo "stamp $*: inputs changed"; fi

# Technology
platform: $(PLATFORM_DIR)/config.mk

STAMP_platform := $(sort $(wildcard flow/tech/*))
$(PLATFORM_DIR)/config.mk: $(STAMPS)/platform.hash
	flow/tech/build_platform.sh $(PLATFORM_DIR)

# Partition flow
PART_CONFIG := $(CURDIR)/flow/nprach_part/config.mk
PART_WORK := $(BUILD)/nprach_part
PART_RESULTS := $(PART_WORK)/results/ihp-sg13g2/nprach_part/base
PART_REPORTS := $(PART_WORK)/reports/ihp-sg13g2/nprach_part/base
PART_FLOW := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK)
PART_RTL := $(wildcard rtl/part/*.sv rtl/common/*.sv)

# Threads of the stages that run the detailed router (detailed routing, antenna rounds and the ECO rounds).
# The other stages keep each config.mk's NUM_CORES of 8. The detailed router takes most of both levels' build
# time (README, stage times), and at 8 threads make signoff from an empty build/ adds up to over six hours.
DRT_CORES ?= 14

part-synth: $(PART_RESULTS)/1_synth.odb
part-floorplan: $(PART_RESULTS)/2_floorplan.odb
part-place: $(PART_RESULTS)/3_place.odb $(PART_REPORTS)/3_place_timing.rpt

STAMP_part_synth := flow/nprach_part/config.mk flow/nprach_part/synth_keep.tcl $(sort $(PART_RTL)) \
  constraints/nprach_part.func.sdc constraints/nprach_part.flow.sdc
$(PART_RESULTS)/1_synth.odb: $(PLATFORM_DIR)/config.mk $(STAMPS)/part_synth.hash
	$(PART_FLOW) clean_synth
	$(PART_FLOW) synth

PART_FLOORPLAN_HOOKS := $(addprefix flow/nprach_part/,scan.tcl pins.tcl sram_roles.tcl macros.tcl port_registers.tcl rows.tcl pdn.tcl)

STAMP_part_floorplan := $(PART_FLOORPLAN_HOOKS)
$(PART_RESULTS)/2_floorplan.odb: $(PART_RESULTS)/1_synth.odb $(STAMPS)/part_floorplan.hash
	$(PART_FLOW) do-floorplan

STAMP_part_gp := flow/nprach_part/chains.tcl flow/nprach_part/post_global_place.tcl
$(PART_RESULTS)/3_3_place_gp.odb: $(PART_RESULTS)/2_floorplan.odb $(STAMPS)/part_gp.hash
	$(PART_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

STAMP_part_place := flow/nprach_part/place_repair.tcl
$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/3_3_place_gp.odb $(STAMPS)/part_place.hash
	$(PART_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

STAMP_part_timing := flow/nprach_part/timing_report.tcl
$(PART_REPORTS)/3_place_timing.rpt: $(PART_RESULTS)/3_place.odb $(STAMPS)/part_timing.hash
	$(PART_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nprach_part/timing_report.tcl RUN_LOG_NAME_STEM=3_place_timing

# Check the global placement in both modes
part-gpl-check: $(PART_RESULTS)/3_3_place_gp.odb
	$(PART_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nprach_part/gpl_check.tcl RUN_LOG_NAME_STEM=3_3_gpl_check_func \
	  CHECK_SDC=$(CURDIR)/constraints/nprach_part.func.sdc
	$(PART_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nprach_part/gpl_check.tcl RUN_LOG_NAME_STEM=3_3_gpl_check_shift \
	  CHECK_SDC=$(CURDIR)/constraints/nprach_part.shift.sdc

part-picture: $(PART_WORK)/placed.png

$(PART_WORK)/placed.png: $(PART_RESULTS)/3_place.odb flow/nprach_part/picture_shapes.tcl flow/nprach_part/picture.py
	$(PART_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nprach_part/picture_shapes.tcl RUN_LOG_NAME_STEM=3_place_picture \
	  PICTURE_SHAPES=$(PART_WORK)/placed_shapes.txt
	klayout -zz -rd shapes=$(PART_WORK)/placed_shapes.txt -rd image=$@ -r flow/nprach_part/picture.py

include flow/nprach_top/top.mk
include mk/verify.mk
include mk/fourstate.mk
include mk/ir.mk
include mk/figures.mk
include mk/scan.mk
include mk/flat.mk
include mk/signoff.mk

# Clock tree, routing and layout
.PHONY: part-cts part-route part-final part-gds

part-cts: $(PART_RESULTS)/4_cts.odb
part-route: $(PART_RESULTS)/5_route.odb
part-final: $(PART_RESULTS)/6_final.odb
part-gds: $(PART_RESULTS)/6_final.gds

STAMP_part_cts := flow/nprach_part/post_cts.tcl flow/nprach_part/sram_skew.tcl
$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(STAMPS)/part_cts.hash
	$(PART_FLOW) do-cts

STAMP_part_grt := flow/nprach_part/pre_global_route.tcl flow/nprach_part/diodes.tcl
$(PART_RESULTS)/5_1_grt.odb: $(PART_RESULTS)/4_cts.odb $(STAMPS)/part_grt.hash
	$(PART_FLOW) do-5_1_grt

$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/5_1_grt.odb
	$(PART_FLOW) do-5_2_route NUM_CORES=$(DRT_CORES)
	$(PART_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# Finish, then repair the last timing and electrical misses on the routed database, in two rounds
# Each round times each corner on the parasitics that sign-off extracts for it. A net that a round splits keeps
# its old extracted parasitics in that round, so the round misjudges it: in run part-eco-2 a write-data
# register whose far loads went behind a hold buffer read as met and missed hold by 0.13 ns at sign-off, and
# a new hold buffer drove 310 fF. The second round reads them extracted.
ECO_PART = $(PART_FLOW) run NUM_CORES=$(DRT_CORES) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
  ECO_SDC=$(CURDIR)/constraints/nprach_part.flow.sdc ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.08

STAMP_part_final := flow/eco.tcl
$(PART_RESULTS)/6_final.odb: $(PART_RESULTS)/5_route.odb $(STAMPS)/part_final.hash
	$(PART_FLOW) do-finish
	for round in 1 2; do \
	  rm -rf $(BUILD)/so/part_eco_$$round && \
	  signoff run signoff/nprach_part.toml --only parasitics --out $(BUILD)/so/part_eco_$$round && \
	  $(ECO_PART) RUN_LOG_NAME_STEM=6_2_eco_$$round \
	    ECO_SPEF_SLOW=$(BUILD)/so/part_eco_$$round/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_FAST=$(BUILD)/so/part_eco_$$round/parasitics/fast_1p32V_m40C.spef || exit 1; \
	done

$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/6_final.odb
	$(PART_FLOW) do-gds

# Reduce the flow's routing view of the partition, and a drawing of the top's merged GDS (partitions' layouts
# shown, scripts/layout_picture.py), to the pictures kept in runs/
.PHONY: routed-pictures
routed-pictures: $(PART_RESULTS)/6_final.gds
	convert $(PART_REPORTS)/final_routing.webp.png -resize 700x -colors 32 PNG8:runs/nprach_part_routed.png
	test ! -f $(TOP_RESULTS)/6_final.gds || { \
	  mkdir -p $(BUILD)/pictures && \
	  $(PYTHON_EXE) scripts/layout_picture.py $(TOP_RESULTS)/6_final.gds $(PLATFORM_DIR)/sg13g2.lyp \
	    $(BUILD)/pictures/nprach_top.png 1500 1000 && \
	  convert $(BUILD)/pictures/nprach_top.png -resize 700x -colors 32 PNG8:runs/nprach_top_routed.png; }
