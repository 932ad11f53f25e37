# Static IR drop split between the levels

.PHONY: ir-split ir-split-part ir-split-top

PART_ODB ?= $(BUILD)/nprach_part/results/ihp-sg13g2/nprach_part/base/6_final.odb
TOP_ODB ?= $(BUILD)/nprach_top/results/ihp-sg13g2/nprach_top/base/6_final.odb
IR_OUT ?= $(BUILD)/ir_split

# Slow corner
IR_SUPPLY ?= 1.08
IR_LIB := $(PLATFORM_DIR)/lib
PART_LIBS ?= $(IR_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(IR_LIB)/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(IR_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
TOP_LIBS ?= $(IR_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(BUILD)/top_flow/nprach_part_slow.lib
IR_PART_SDC ?= constraints/nprach_part.func.sdc
IR_TOP_SDC ?= constraints/nprach_top.func.sdc

# Budget and load
# The 3% per rail splits into 2% in a partition and 1% at the top. A TopMetal2 stripe of each net crosses
# the partition every 100 um, which sets the partition's feed pitch.
IR_PART_LIMIT_PCT ?= 2.0
IR_TOP_LIMIT_PCT ?= 1.0
IR_ACTIVITY ?= 0.2
IR_FEED_PITCH ?= 100.0
IR_THREADS ?= 2

IR_RUN = IR_OUT=$(IR_OUT) IR_SUPPLY=$(IR_SUPPLY) IR_ACTIVITY=$(IR_ACTIVITY) IR_FEED_PITCH=$(IR_FEED_PITCH) \
  IR_THREADS=$(IR_THREADS) IR_PART_LIMIT_PCT=$(IR_PART_LIMIT_PCT) IR_TOP_LIMIT_PCT=$(IR_TOP_LIMIT_PCT) \
  PART_ODB=$(PART_ODB) PART_SDC=$(IR_PART_SDC) PART_LIBS="$(PART_LIBS)" \
  TOP_ODB=$(TOP_ODB) TOP_SDC=$(IR_TOP_SDC) TOP_LIBS="$(TOP_LIBS)" \
  IR_VSRC_VDD=$(IR_VSRC_VDD) IR_VSRC_VSS=$(IR_VSRC_VSS) \
  scripts/ir_split.sh

# The top takes each partition's power from the partition's run, so both levels run in that order.
ir-split:
	$(IR_RUN) part top

ir-split-part:
	$(IR_RUN) part

ir-split-top:
	$(IR_RUN) top
