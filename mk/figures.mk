# Flow figures

RESULTS ?= $(BUILD)/nprach_part/results/ihp-sg13g2/nprach_part/base
FIGURES_WORK ?= $(BUILD)/flow_figures/nprach_part
FIGURES_SDC ?= $(CURDIR)/constraints/nprach_part.func.sdc
FIGURES_ENDPOINTS ?= 500
FIGURES_SCRIPTS := $(CURDIR)/scripts/flow_figures
FIGURES_SETRC ?= $(PLATFORM_DIR)/setRC.tcl
FIGURES_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: flow-figures flow-figures-top layer-rc grt-slack stage-slack figures-force

flow-figures: layer-rc grt-slack stage-slack

# Keys of signoff/pending under which a figure's miss may stand
LAYER_RC_PENDING ?= layer_rc_part

# Setup margins of placement, clock tree, global route and detailed route (doc/floorplan.rst, doc/floorplan_top.rst)
STAGE_MARGINS ?= 0.10 0.30 0.10

# The same figures on the top, timed with the partition's slow view
flow-figures-top:
	$(MAKE) --no-print-directory flow-figures RESULTS=$(TOP_RESULTS) FIGURES_WORK=$(BUILD)/flow_figures/nprach_top \
	  FIGURES_SDC=$(CURDIR)/constraints/nprach_top.func.sdc LAYER_RC_PENDING=layer_rc_top STAGE_MARGINS="0.10 0.15 0.20 0" FIGURES_SETRC=$(TOP_PLATFORM_DIR)/setRC.tcl \
	  FIGURES_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_VIEWS)/nprach_part_slow.lib"

# Time one stage at a time, because each session takes four threads
.NOTPARALLEL: flow-figures grt-slack stage-slack

layer-rc: $(FIGURES_WORK)/6_final.endpoints
	python3 $(FIGURES_SCRIPTS)/layer_rc.py $(FIGURES_WORK)/6_final.wires $(FIGURES_WORK)/6_final.setrc --tolerance 5 \
	  --pending "$(LAYER_RC_PENDING)"

# Global route against the detailed route of the same netlist: 5_route.odb is 5_1_grt.odb routed and filled,
# before any ECO changes a cell.
grt-slack: $(FIGURES_WORK)/5_1_grt.endpoints $(FIGURES_WORK)/5_route.endpoints
	python3 $(FIGURES_SCRIPTS)/grt_slack.py $^ --endpoints $(FIGURES_ENDPOINTS) --tolerance 0.3 --pending grt_slack

FIGURES_STAGES := 3_place 4_cts 5_1_grt 5_route 6_final

stage-slack: $(foreach stage,$(FIGURES_STAGES),$(FIGURES_WORK)/$(stage).endpoints)
	python3 $(FIGURES_SCRIPTS)/stage_slack.py $^ --margins $(STAGE_MARGINS)

# Time each stage with the parasitics it has
# The databases are no prerequisites, so that a figure never starts the partition flow. Every stage is
# timed again on each call, once per make run.
$(FIGURES_WORK)/3_place.endpoints: STAGE_PARASITICS := placement
$(FIGURES_WORK)/3_place.endpoints: STAGE_CLOCKS := ideal
$(FIGURES_WORK)/4_cts.endpoints: STAGE_PARASITICS := placement
$(FIGURES_WORK)/4_cts.endpoints: STAGE_CLOCKS := propagated
$(FIGURES_WORK)/5_1_grt.endpoints: STAGE_PARASITICS := global_routing
$(FIGURES_WORK)/5_1_grt.endpoints: STAGE_CLOCKS := propagated
$(FIGURES_WORK)/5_route.endpoints: STAGE_PARASITICS := extracted
$(FIGURES_WORK)/5_route.endpoints: STAGE_CLOCKS := propagated
$(FIGURES_WORK)/6_final.endpoints: STAGE_PARASITICS := extracted
$(FIGURES_WORK)/6_final.endpoints: STAGE_CLOCKS := propagated

$(FIGURES_WORK)/%.endpoints: figures-force
	@mkdir -p $(FIGURES_WORK)
	@echo "flow figures: timing $(RESULTS)/$*.odb"
	@ODB=$(RESULTS)/$*.odb SDC=$(FIGURES_SDC) LIBS="$(FIGURES_LIBS)" SETRC=$(FIGURES_SETRC) \
	  RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules PARASITICS=$(STAGE_PARASITICS) CLOCKS=$(STAGE_CLOCKS) \
	  OUTPUT=$@ openroad -no_init -exit $(FIGURES_SCRIPTS)/stage_timing.tcl > $(FIGURES_WORK)/$*.log 2>&1 \
	  || { tail -n 5 $(FIGURES_WORK)/$*.log; exit 1; }
	@grep "^stage timing" $(FIGURES_WORK)/$*.log

figures-force:
