# nprach_top build

.PHONY: top-views top-synth top-floorplan top-place top-gpl-check top-timing top-picture

# Partition views
# The top reads the partition's abstract and timing views from the partition's database of stage
# PART_VIEW_STAGE: 6_final for the hand-off, with the extracted parasitics, and 3_place where only the top's
# placement is wanted, as in CI.
PART_VIEW_STAGE ?= 6_final
TOP_VIEWS := $(BUILD)/top_flow
PART_PLACED := $(BUILD)/nprach_part/results/ihp-sg13g2/nprach_part/base/3_place.odb
PART_VIEW_ODB := $(BUILD)/nprach_part/results/ihp-sg13g2/nprach_part/base/$(PART_VIEW_STAGE).odb
VIEW_FLOW := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/nprach_part/config.mk \
  WORK_HOME=$(BUILD)/top_flow/views_work RUN_SCRIPT=$(CURDIR)/flow/nprach_top/views.tcl \
  PART_ODB=$(PART_VIEW_ODB) VIEW_SDC=$(TOP_VIEWS)/views.sdc
TOP_VIEW_FILES := $(TOP_VIEWS)/nprach_part.lef $(TOP_VIEWS)/nprach_part_flow.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/nprach_part_$(corner).lib)

top-views: $(TOP_VIEW_FILES)

# Drop the driving cell, because the timing model would count it into every arc, and free scan_en, so that
# the views carry the scan ports' arcs for the top's shift mode
$(TOP_VIEWS)/views.sdc: $(STAMPS)/views_sdc.hash
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $(STAMP_views_sdc) > $@
	echo 'unset_case_analysis [get_ports scan_en]' >> $@

STAMP_views_sdc := constraints/nprach_part.func.sdc
STAMP_views := flow/nprach_top/views.tcl
$(TOP_VIEWS)/nprach_part.lef: $(PART_VIEW_ODB) $(TOP_VIEWS)/views.sdc $(STAMPS)/views.hash
	$(VIEW_FLOW) run CORNERS=slow VIEW_FILE=$@ RUN_LOG_NAME_STEM=views_lef

# Move the abstract's Metal5 obstruction to the top's floorplan for the flow
# Global routing treats a macro obstructed up to Metal5 as blocking TopMetal1 too.
$(TOP_VIEWS)/nprach_part_flow.lef: $(TOP_VIEWS)/nprach_part.lef
	awk '/^    LAYER Metal5 ;$$/ {skip = 1; next} skip && /^     RECT/ {skip = 0; next} {skip = 0; print}' $< > $@
	grep -q 'LAYER Metal4' $@ && ! grep -q 'LAYER Metal5' $@

# Write each corner in a session of its own, since a session with several corners gives every view the slow
# clock-to-output
$(TOP_VIEWS)/nprach_part_%.lib: $(PART_VIEW_ODB) $(TOP_VIEWS)/views.sdc $(STAMPS)/views.hash
	$(VIEW_FLOW) run CORNERS=$* VIEW_FILE=$@ RUN_LOG_NAME_STEM=views_$*

# Top platform
# The top reads the platform from a folder of its own, whose layer RC is the top's (flow/nprach_top/setRC.tcl)
# and whose other files link to the platform's.
TOP_PLATFORM_DIR := $(BUILD)/platform_top/ihp-sg13g2
STAMP_top_platform := flow/nprach_top/setRC.tcl flow/tech/corner_rc.py
$(TOP_PLATFORM_DIR)/config.mk: $(PLATFORM_DIR)/config.mk $(STAMPS)/top_platform.hash
	rm -rf $(TOP_PLATFORM_DIR)
	mkdir -p $(TOP_PLATFORM_DIR)
	for file in $(PLATFORM_DIR)/*; do \
	  case $$(basename $$file) in setRC.tcl|layer_rc_corners.tcl|config.mk) ;; *) ln -s $$file $(TOP_PLATFORM_DIR)/ ;; esac; \
	done
	cp flow/nprach_top/setRC.tcl $(TOP_PLATFORM_DIR)/setRC.tcl
	python3 flow/tech/corner_rc.py $(TOP_PLATFORM_DIR)/setRC.tcl $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx \
	  $(TOP_PLATFORM_DIR)/layer_rc_corners.tcl
	cp $(PLATFORM_DIR)/config.mk $(TOP_PLATFORM_DIR)/config.mk

# Top flow
TOP_CONFIG := $(CURDIR)/flow/nprach_top/config.mk
TOP_WORK := $(BUILD)/nprach_top
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/nprach_top/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/nprach_top/base
TOP_FLOW := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK)
TOP_RTL := $(wildcard rtl/top/*.sv rtl/common/*.sv)
TOP_SDC := constraints/nprach_top.func.sdc constraints/nprach_top.shift.sdc

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

STAMP_top_synth := flow/nprach_top/config.mk $(sort $(TOP_RTL)) $(TOP_SDC) constraints/nprach_top.flow.sdc
$(TOP_RESULTS)/1_synth.odb: $(TOP_PLATFORM_DIR)/config.mk $(TOP_VIEW_FILES) $(STAMPS)/top_synth.hash
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) synth

STAMP_top_floorplan := $(addprefix flow/nprach_top/,scan.tcl macros.tcl spine.tcl pdn.tcl pins.tcl)
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(STAMPS)/top_floorplan.hash
	$(TOP_FLOW) do-floorplan

STAMP_top_gp := flow/nprach_top/pre_place.tcl flow/nprach_top/place.tcl flow/nprach_top/chains.tcl
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(STAMPS)/top_gp.hash
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

STAMP_top_place := flow/nprach_top/repair.tcl flow/nprach_top/diodes.tcl
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(STAMPS)/top_place.hash
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Check the global placement in both modes, and fail once both have run
top-gpl-check: $(TOP_RESULTS)/3_3_place_gp.odb flow/nprach_top/gpl_check.tcl
	failed=""; \
	for mode in func shift; do \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nprach_top/gpl_check.tcl RUN_LOG_NAME_STEM=3_3_gpl_check_$$mode \
	    CHECK_SDC=$(CURDIR)/constraints/nprach_top.$$mode.sdc || failed="$$failed $$mode"; \
	done; \
	test -z "$$failed" || { echo "top-gpl-check failed in:$$failed"; exit 1; }

# Report placed timing at the slow corner
top-timing: $(TOP_REPORTS)/3_place_timing.rpt

$(TOP_REPORTS)/3_place_timing.rpt: $(TOP_RESULTS)/3_place.odb flow/nprach_top/timing_report.tcl
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nprach_top/timing_report.tcl RUN_LOG_NAME_STEM=3_place_timing

top-picture: $(TOP_WORK)/placed.png

$(TOP_WORK)/placed.png: $(TOP_RESULTS)/3_place.odb flow/nprach_top/picture.py
	$(TOP_FLOW) 3_place.odb.def
	klayout -zz -rd design=$(TOP_RESULTS)/3_place.odb.def -rd platform=$(TOP_PLATFORM_DIR) -rd views=$(TOP_VIEWS) \
	  -rd image=$@ -r flow/nprach_top/picture.py

# Clock tree, routing and layout
.PHONY: top-cts top-route top-final top-gds

top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds: $(TOP_RESULTS)/6_final.gds

STAMP_top_cts := flow/nprach_top/post_cts.tcl
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(STAMPS)/top_cts.hash
	$(TOP_FLOW) do-cts

STAMP_top_grt := flow/nprach_top/pre_global_route.tcl flow/nprach_top/global_route.tcl flow/nprach_top/clock_far.tcl
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(STAMPS)/top_grt.hash
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nprach_top/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# Detailed route, then antennas on the detailed routes (flow/nprach_top/antenna_drt.tcl), then fill
STAMP_top_route := flow/nprach_top/antenna_drt.tcl
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(STAMPS)/top_route.hash
	$(TOP_FLOW) do-5_2_route NUM_CORES=$(DRT_CORES)
	$(TOP_FLOW) run NUM_CORES=$(DRT_CORES) RUN_SCRIPT=$(CURDIR)/flow/nprach_top/antenna_drt.tcl RUN_LOG_NAME_STEM=5_2_antenna
	$(TOP_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# Finish, then repair the last timing misses on the routed database, in two rounds, as the partition does
# Each round times each corner on the parasitics that sign-off extracts for it (flow/eco.tcl). In run
# top-eco-1 the same script on top-route-4 changed 862 cells against -2.08 ns and its detailed route did not
# converge; on run top-route-7 sign-off read -0.40 ns on 3 endpoints and hold -0.013 ns on 3. The ECO's port
# buffers that stand far from their loads come out again after it (flow/nprach_top/eco_ports.tcl). Last, on
# sign-off's extraction of that layout, the drivers of nets over the slew or capacitance limit are sized up
# (flow/nprach_top/eco_drive.tcl), since the rounds time the nets they make without parasitics. Then, in two
# rounds on sign-off's extraction, a buffer goes beside each weak gate that drives a long wire on a path below
# +0.10 ns, beside the next stage of each buffer on such a path that makes its wire run out and back, and beside
# the loads of each input port that still meets logic (flow/nprach_top/eco_setup.tcl). Last, each Metal2 input
# pin of the partitions gets an antenna diode under it on the top's side (flow/nprach_top/eco_diodes.tcl).
ECO_TOP = $(TOP_FLOW) run NUM_CORES=$(DRT_CORES) RUN_SCRIPT=$(CURDIR)/flow/nprach_top/eco_top.tcl \
  ECO_SDC=$(CURDIR)/constraints/nprach_top.flow.sdc ECO_SETUP_MARGIN=0.15 ECO_HOLD_MARGIN=0.06

STAMP_top_final := flow/eco.tcl flow/nprach_top/eco_top.tcl flow/nprach_top/eco_ports.tcl flow/nprach_top/eco_route.tcl \
  flow/nprach_top/eco_drive.tcl flow/nprach_top/eco_setup.tcl flow/nprach_top/eco_diodes.tcl
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(STAMPS)/top_final.hash
	$(TOP_FLOW) do-finish
	for round in 1 2; do \
	  rm -rf $(BUILD)/so/top_eco_$$round && \
	  signoff run signoff/nprach_top.toml --only parasitics --out $(BUILD)/so/top_eco_$$round \
	    -D top_results=$(TOP_RESULTS) && \
	  $(ECO_TOP) RUN_LOG_NAME_STEM=6_2_eco_$$round \
	    ECO_SPEF_SLOW=$(BUILD)/so/top_eco_$$round/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_FAST=$(BUILD)/so/top_eco_$$round/parasitics/fast_1p32V_m40C.spef || exit 1; \
	done
	$(TOP_FLOW) run NUM_CORES=$(DRT_CORES) RUN_SCRIPT=$(CURDIR)/flow/nprach_top/eco_ports.tcl RUN_LOG_NAME_STEM=6_3_eco_ports
	rm -rf $(BUILD)/so/top_eco_drive
	signoff run signoff/nprach_top.toml --only parasitics --out $(BUILD)/so/top_eco_drive -D top_results=$(TOP_RESULTS)
	$(TOP_FLOW) run NUM_CORES=$(DRT_CORES) RUN_SCRIPT=$(CURDIR)/flow/nprach_top/eco_drive.tcl RUN_LOG_NAME_STEM=6_4_eco_drive \
	  ECO_SDC=$(CURDIR)/constraints/nprach_top.flow.sdc \
	  ECO_SPEF_SLOW=$(BUILD)/so/top_eco_drive/parasitics/slow_1p08V_125C.spef \
	  ECO_SPEF_FAST=$(BUILD)/so/top_eco_drive/parasitics/fast_1p32V_m40C.spef
	for round in 1 2; do \
	  limits=""; [ $$round = 2 ] && limits="ECO_SETUP_DELAY=0.25 ECO_SETUP_CAP=20"; \
	  rm -rf $(BUILD)/so/top_eco_setup_$$round && \
	  signoff run signoff/nprach_top.toml --only parasitics --out $(BUILD)/so/top_eco_setup_$$round \
	    -D top_results=$(TOP_RESULTS) && \
	  $(TOP_FLOW) run NUM_CORES=$(DRT_CORES) RUN_SCRIPT=$(CURDIR)/flow/nprach_top/eco_setup.tcl \
	    RUN_LOG_NAME_STEM=6_5_eco_setup_$$round ECO_SDC=$(CURDIR)/constraints/nprach_top.flow.sdc $$limits \
	    ECO_SPEF_SLOW=$(BUILD)/so/top_eco_setup_$$round/parasitics/slow_1p08V_125C.spef \
	    ECO_SPEF_FAST=$(BUILD)/so/top_eco_setup_$$round/parasitics/fast_1p32V_m40C.spef || exit 1; \
	done
	$(TOP_FLOW) run NUM_CORES=$(DRT_CORES) RUN_SCRIPT=$(CURDIR)/flow/nprach_top/eco_diodes.tcl RUN_LOG_NAME_STEM=6_6_eco_diodes

# Merge the partition's layout into the top's
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.gds
	$(TOP_FLOW) do-gds
