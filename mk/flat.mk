# Flat timing of both levels

.PHONY: flat-timing

FLAT_DIR ?= $(BUILD)/flat_timing

# Final databases, from which the netlists are written unless given
TOP_ODB ?= $(BUILD)/nprach_top/results/ihp-sg13g2/nprach_top/base/6_final.odb
PART_ODB ?= $(BUILD)/nprach_part/results/ihp-sg13g2/nprach_part/base/6_final.odb
TOP_NETLIST ?=
PART_NETLIST ?=

# Extracted parasitics for each corner, or estimate to take them from the placed databases
FLAT_PARASITICS ?= spef
TOP_SPEF_slow ?= $(BUILD)/signoff/nprach_top/parasitics/slow_1p08V_125C.spef
TOP_SPEF_fast ?= $(BUILD)/signoff/nprach_top/parasitics/fast_1p32V_m40C.spef
PART_SPEF_slow ?= $(BUILD)/signoff/nprach_part/parasitics/slow_1p08V_125C.spef
PART_SPEF_fast ?= $(BUILD)/signoff/nprach_part/parasitics/fast_1p32V_m40C.spef

# Session settings
FLAT_CONSTRAINTS ?= constraints
FLAT_CLOCK_TREE ?= 1
FLAT_PARTIAL_MAX ?= 0
FLAT_TIMEOUT ?= 1800
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2

FLAT_SETTINGS := FLAT_DIR FLAT_CONSTRAINTS FLAT_PARASITICS TOP_ODB PART_ODB TOP_NETLIST PART_NETLIST TOP_SPEF_slow TOP_SPEF_fast \
  PART_SPEF_slow PART_SPEF_fast FLAT_CLOCK_TREE FLAT_PARTIAL_MAX FLAT_TIMEOUT FLAT_JOBS FLAT_THREADS

flat-timing:
	$(foreach name,$(FLAT_SETTINGS),$(name)='$($(name))') PLATFORM_DIR='$(PLATFORM_DIR)' scripts/flat_timing.sh
