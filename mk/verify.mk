# Verification and CI targets

SIGNOFF := signoff
SO := $(BUILD)/so
TOP_PLACED := $(BUILD)/nprach_top/results/ihp-sg13g2/nprach_top/base/3_place.odb
PART_GPL := $(BUILD)/nprach_part/results/ihp-sg13g2/nprach_part/base/3_3_place_gp.odb
PART_FLOOR := $(BUILD)/nprach_part/results/ihp-sg13g2/nprach_part/base/2_floorplan.odb

.PHONY: lock cases model-check bench bench-part bench-top mutants mutants-part mutants-top coverage coverage-top coverage-part \
  early early-part early-top floorplan-check floorplan-check-top random-start ci

lock:
	$(SIGNOFF) lock

# Regenerate the test cases and check the model against them
cases:
	python3 model/gen_cases.py

model-check:
	python3 model/nprach_model.py tests/cases/*/
	python3 model/float_check.py

# Run the testbench at both levels
bench: bench-top bench-part

bench-top:
	$(SIGNOFF) run signoff/nprach_top.toml --only lock,design,bench --out $(SO)/top_bench

bench-part:
	$(SIGNOFF) run signoff/nprach_part.toml --only lock,design,bench --out $(SO)/part_bench

# Line and branch coverage of the benches at both levels
coverage: coverage-top coverage-part

coverage-top:
	$(SIGNOFF) run signoff/nprach_top.toml --only coverage --out $(SO)/top_cov

coverage-part:
	$(SIGNOFF) run signoff/nprach_part.toml --only coverage --out $(SO)/part_cov

# The top's RTL bench from random starts (registers, memories and bench variables), one Verilator seed a run
random-start:
	scripts/random_start.sh

# Mutants at both levels
mutants: mutants-top mutants-part

mutants-top:
	$(SIGNOFF) run signoff/nprach_top.toml --only mutants --out $(SO)/top_mutants

mutants-part:
	$(SIGNOFF) run signoff/nprach_part.toml --only mutants --out $(SO)/part_mutants

# Constraints before routing, the partition on its global placement and the top on its placed database
early: early-part early-top

early-part: $(PART_GPL)
	$(SIGNOFF) run signoff/nprach_part.toml --early $(PART_GPL) --out $(SO)/part_early

early-top: $(TOP_PLACED)
	$(SIGNOFF) run signoff/nprach_top.toml --early $(TOP_PLACED) --out $(SO)/top_early

# Hold the placed partition and the flow settings to the floorplan and scan targets
floorplan-check: $(PART_PLACED)
	LEVEL=nprach_part ODB=$(PART_PLACED) FLOOR_ODB=$(PART_FLOOR) FLOW_CONFIG=flow/nprach_part/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl

floorplan-check-top: $(TOP_PLACED)
	LEVEL=nprach_top ODB=$(TOP_PLACED) FLOOR_ODB=$(dir $(TOP_PLACED))2_floorplan.odb FLOW_CONFIG=flow/nprach_top/config.mk \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# Everything CI runs, the flow and the simulations side by side
ci:
	mkdir -p $(BUILD)
	$(MAKE) lock model-check antenna-strict-cases
	{ $(MAKE) part-gpl-check floorplan-check early-part && \
	  $(MAKE) top-place floorplan-check-top early-top PART_VIEW_STAGE=3_place; } > $(BUILD)/ci_flow.log 2>&1 & flow=$$!; \
	  $(MAKE) bench-top coverage-top mutants-top fourstate > $(BUILD)/ci_top.log 2>&1 & top=$$!; \
	  $(MAKE) bench-part coverage-part random-start formal-floor-history formal-beam-pipe mutants-part; sim=$$?; \
	  wait $$top; top_status=$$?; echo "ci: the top's simulations"; cat $(BUILD)/ci_top.log; \
	  wait $$flow; flow_status=$$?; tail -n 40 $(BUILD)/ci_flow.log; \
	  test $$sim -eq 0 && test $$top_status -eq 0 && test $$flow_status -eq 0
	@echo "ci: 1 passed, 0 failed"

# Bounded equivalence of the gated floor history with the history it replaced (tb/formal/floor_history.sby)
# FLOOR_HISTORY names the RTL under check; a mutated copy shows that the check can fail.
FLOOR_HISTORY ?= rtl/top/floor_history.sv
.PHONY: formal-floor-history
formal-floor-history:
	rm -rf $(BUILD)/formal/floor_history && mkdir -p $(BUILD)/formal/floor_history
	cp tb/formal/floor_history.sby tb/formal/floor_history_env.sv tb/models/sg13g2_slgcp_1.sv rtl/common/clock_gate.sv \
	  $(BUILD)/formal/floor_history/
	cp $(FLOOR_HISTORY) $(BUILD)/formal/floor_history/floor_history.sv
	cp tb/formal/floor_history_old.sv $(BUILD)/formal/floor_history/
	cd $(BUILD)/formal/floor_history && timeout 900 sby -f floor_history.sby > sby.log 2>&1; status=$$?; \
	  tail -3 sby.log; test $$status -eq 0 && grep -q "DONE (PASS" sby.log

# Equivalence of the beam pipe with its staged reset release and the pipe it replaced (tb/formal/beam_pipe.sby)
# BEAM_PIPE names the RTL under proof; a mutated copy shows that the proof can fail.
BEAM_PIPE ?= rtl/top/beam_pipe.sv
.PHONY: formal-beam-pipe
formal-beam-pipe:
	rm -rf $(BUILD)/formal/beam_pipe && mkdir -p $(BUILD)/formal/beam_pipe
	cp tb/formal/beam_pipe.sby tb/formal/beam_pipe_env.sv $(BUILD)/formal/beam_pipe/
	cp $(BEAM_PIPE) $(BUILD)/formal/beam_pipe/beam_pipe.sv
	cp tb/formal/beam_pipe_old.sv $(BUILD)/formal/beam_pipe/
	cd $(BUILD)/formal/beam_pipe && timeout 600 sby -f beam_pipe.sby > sby.log 2>&1; status=$$?; \
	  tail -3 sby.log; test $$status -eq 0 && grep -q "DONE (PASS" sby.log
