# Sign-off and hand-off

.PHONY: signoff signoff-part signoff-top signoff-release-part signoff-release-top own-checks-part own-checks-top \
  handoff drc-kit-macros

PART_GDS := $(PART_RESULTS)/6_final.gds
TOP_GDS := $(TOP_RESULTS)/6_final.gds
HANDOFF := $(BUILD)/handoff

# Run every check at both levels, then the project's own scripts
# scripts/signoff_all.sh builds the partition, runs its sign-off and own checks beside the top's build, then the
# top's sign-off, own checks and the hand-off, and writes each stage's time to build/signoff_logs/times.txt.
# A verdict of SIGNOFF OPEN exits 0, because each of its failures stands in signoff/pending.
signoff:
	scripts/signoff_all.sh

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run (make signoff sets it)
SIGNOFF_FLAGS ?=
signoff-part: $(PART_GDS)
	$(SIGNOFF) run signoff/nprach_part.toml $(SIGNOFF_FLAGS)

signoff-top: $(TOP_GDS) $(TOP_VIEW_FILES)
	$(SIGNOFF) run signoff/nprach_top.toml $(SIGNOFF_FLAGS)

# The release bars, in a folder of their own so that the sign-off runs above stay where the top's levels check
# and the hand-off read them. An item that stands in signoff/pending fails here.
signoff-release-part: $(PART_GDS)
	$(SIGNOFF) run signoff/nprach_part.toml --release --out $(BUILD)/signoff_release/nprach_part

signoff-release-top: $(TOP_GDS) $(TOP_VIEW_FILES)
	$(SIGNOFF) run signoff/nprach_top.toml --release --out $(BUILD)/signoff_release/nprach_top

# The top's Metal1-pin grid markers against the kit's SRAM outlines, from a top sign-off DRC that reads the
# partition's layout flat (run top-drc-1). Since sign-off takes the partition as a black box (its own run passed
# drc and lvs on the same GDS), the top's DRC has no such marker and this target is not among the own checks.
TOP_DRC_DIR ?= $(BUILD)/signoff/nprach_top/drc
PYTHON_EXE ?= python3
drc-kit-macros:
	$(PYTHON_EXE) scripts/drc_kit_macros.py $(TOP_DRC_DIR)/back.lyrdb $(TOP_DRC_DIR)/checked.gds metal1_pin_Offgrid

# Strict antenna check (scripts/antenna_strict.sh): the kit's antenna deck with a diffusion counted only from the
# stage at which its metal joins the gate, on the merged GDS, which holds the metal and gates inside the partitions
# and SRAMs that check_antennas does not see. It takes over half an hour at the top.
.PHONY: antenna-strict-part antenna-strict-top antenna-strict-cases
antenna-strict-part: $(PART_GDS)
	scripts/antenna_strict.sh $(PART_RESULTS)/6_final.gds nprach_part $(BUILD)/antenna_strict/nprach_part

antenna-strict-top: $(TOP_GDS)
	scripts/antenna_strict.sh $(TOP_RESULTS)/6_final.gds nprach_top $(BUILD)/antenna_strict/nprach_top

# Pin antenna check (scripts/antenna_pins.sh): the strict check on a copy of the top's merged GDS in which each
# input pin below TopMetal1 carries a 300 um stub of wire on its own layer, so that a gate behind a pin passes only
# where a diffusion joins it at or below the pin's layer, whatever the chip's wire. It takes as long as the
# strict check.
ANTENNA_PINS := FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) scripts/antenna_pins.sh
.PHONY: antenna-pins-top
antenna-pins-top: $(TOP_GDS)
	$(ANTENNA_PINS) $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds nprach_top $(BUILD)/antenna_pins/nprach_top

# The checks on five small layouts (tests/antenna/make_cases.py): the strict check must fail on a gate with no
# diffusion on its net and on one whose diffusion only a higher metal joins, and pass where the diffusion joins
# on Metal1; the pin check must fail on a pin whose gate has no diffusion, which the strict check passes, and
# pass where one joins on Metal1
antenna-strict-cases:
	rm -rf $(BUILD)/antenna_cases && mkdir -p $(BUILD)/antenna_cases
	$(PYTHON_EXE) tests/antenna/make_cases.py $(BUILD)/antenna_cases
	scripts/antenna_strict.sh $(BUILD)/antenna_cases/good.gds antenna_case $(BUILD)/antenna_cases/good
	for case in bad late; do \
	  if scripts/antenna_strict.sh $(BUILD)/antenna_cases/$$case.gds antenna_case $(BUILD)/antenna_cases/$$case; then \
	    echo "antenna-strict-cases: the check passed the $$case layout"; exit 1; fi; \
	  grep -q '^gates over the limit of 200: 1; over 220: 1' $(BUILD)/antenna_cases/$$case/summary.txt || exit 1; \
	done
	for case in pin_bad pin_good; do \
	  scripts/antenna_strict.sh $(BUILD)/antenna_cases/$$case.gds antenna_case $(BUILD)/antenna_cases/$$case || exit 1; \
	done
	$(ANTENNA_PINS) $(BUILD)/antenna_cases/pins.txt $(BUILD)/antenna_cases/pin_good.gds antenna_case \
	  $(BUILD)/antenna_cases/pin_good_stub
	if $(ANTENNA_PINS) $(BUILD)/antenna_cases/pins.txt $(BUILD)/antenna_cases/pin_bad.gds antenna_case \
	  $(BUILD)/antenna_cases/pin_bad_stub; then echo "antenna-strict-cases: the pin check passed pin_bad"; exit 1; fi
	grep -q '^gates over the limit of 200: 1; over 220: 1' $(BUILD)/antenna_cases/pin_bad_stub/strict/summary.txt
	@echo "antenna-strict-cases: the check fails on bad and late and passes good, and passes both pin cases;" \
	  "the pin check fails on pin_bad and passes pin_good"

# Project scripts for what the sign-off tool does not measure
own-checks-part: $(PART_GDS)
	failed=""; \
	for target in floorplan-check scan-shift-part ir-split-part flow-figures antenna-strict-part; do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "own-checks-part: failed in:$$failed"; exit 1; }

own-checks-top: $(TOP_GDS)
	failed=""; \
	for target in floorplan-check-top fourstate scan-shift-top ir-split flat-timing flow-figures-top; do \
	  $(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "own-checks-top: failed in:$$failed"; exit 1; }

# Collect the hand-off views of both levels
# GDS, abstract, Liberty for each corner, netlist, extracted parasitics for each corner (sign-off's extraction,
# so both levels' sign-off must have run), the constraints of each mode, and the technology set-up with its
# cell restrictions, layer RC per corner and the stage margins.
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff: $(PART_GDS) $(TOP_GDS) $(TOP_VIEW_FILES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/nprach_part $(HANDOFF)/nprach_top $(HANDOFF)/tech
	for level in nprach_part nprach_top; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(BUILD)/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	done
	cp $(PART_RESULTS)/6_final.gds $(HANDOFF)/nprach_part/nprach_part.gds
	cp $(PART_RESULTS)/6_final.v $(HANDOFF)/nprach_part/nprach_part.v
	cp $(TOP_VIEWS)/nprach_part.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/nprach_part_$(corner).lib) $(HANDOFF)/nprach_part/
	cp constraints/nprach_part.func.sdc constraints/nprach_part.shift.sdc $(HANDOFF)/nprach_part/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/nprach_top/nprach_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/nprach_top/nprach_top.v
	cp constraints/nprach_top.func.sdc constraints/nprach_top.shift.sdc $(HANDOFF)/nprach_top/
	grep -v '^ *set_driving_cell' constraints/nprach_top.func.sdc > $(HANDOFF)/nprach_top/views.sdc
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nprach_top/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_lef \
	  CORNERS=slow VIEW_FILE=$(HANDOFF)/nprach_top/nprach_top.lef
	for corner in slow typ fast; do \
	  spef=$$(ls $(HANDOFF)/nprach_top/nprach_top_$${corner}_*.spef) && \
	  $(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/nprach_top/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    CORNERS=$$corner VIEW_FILE=$(HANDOFF)/nprach_top/nprach_top_$$corner.lib VIEW_SDC=$(HANDOFF)/nprach_top/views.sdc \
	    VIEW_SPEF=$$spef || exit 1; \
	done
	rm $(HANDOFF)/nprach_top/views.sdc
	cp $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/layer_rc_corners.tcl $(PLATFORM_DIR)/make_tracks.tcl \
	  $(PLATFORM_DIR)/fastroute.tcl flow/tech/project.mk $(HANDOFF)/tech/
	cp $(TOP_PLATFORM_DIR)/setRC.tcl $(HANDOFF)/tech/setRC_top.tcl
	cp $(TOP_PLATFORM_DIR)/layer_rc_corners.tcl $(HANDOFF)/tech/layer_rc_corners_top.tcl
	for level in nprach_part nprach_top; do \
	  test ! -f $(BUILD)/flow_figures/$$level/6_final.endpoints || \
	    python3 scripts/flow_figures/stage_slack.py $(foreach stage,$(FIGURES_STAGES),$(BUILD)/flow_figures/$$level/$(stage).endpoints) \
	      > $(HANDOFF)/tech/stage_slack_$$level.txt || exit 1; \
	done
	ls -l $(HANDOFF)/nprach_part $(HANDOFF)/nprach_top
