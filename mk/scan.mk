# Scan shift simulation

PART_ODB ?= $(BUILD)/nprach_part/results/ihp-sg13g2/nprach_part/base/6_final.odb
TOP_ODB ?= $(BUILD)/nprach_top/results/ihp-sg13g2/nprach_top/base/6_final.odb
SCAN_TIMEOUT ?= 3600
SCAN_WORK := $(BUILD)/scan_shift
SCAN_SHIFT := python3 scripts/scan_shift/scan_shift.py --timeout $(SCAN_TIMEOUT)

.PHONY: scan-shift-part scan-shift-top scan-shift-bad

# Shift through the partition's four chains
scan-shift-part:
	$(SCAN_SHIFT) --level nprach_part --part-odb $(PART_ODB) --work $(SCAN_WORK)/part

# Shift through the top's 21 chains, with the partition netlist in every u_partK
scan-shift-top:
	$(SCAN_SHIFT) --level nprach_top --part-odb $(PART_ODB) --top-odb $(TOP_ODB) --work $(SCAN_WORK)/top

# Cut partition chain 1 in a copy of the netlist, which must fail
scan-shift-bad:
	mkdir -p $(SCAN_WORK)/bad
	SCAN_ODB=$(PART_ODB) SCAN_NETLIST=$(SCAN_WORK)/bad/nprach_part.v \
	  openroad -exit -no_init -threads 2 scripts/scan_shift/write_netlist.tcl
	python3 -B scripts/scan_shift/break_chain.py $(SCAN_WORK)/bad/nprach_part.v $(SCAN_WORK)/bad/nprach_part_broken.v
	$(SCAN_SHIFT) --level nprach_part --part-netlist $(SCAN_WORK)/bad/nprach_part_broken.v --work $(SCAN_WORK)/bad
