# SCAN SHIFT
# The routed netlist is taken once it exists, the stitched database before it.
SCAN_SHIFT := python3 flow/checks/scan_shift.py --threads $(THREADS)
SCAN_SHIFT_BUILD := $(BUILD_ROOT)/scan_shift
SCAN_PART_NETLIST ?= $(firstword $(wildcard $(PART_BUILD)/final.v) $(PART_BUILD)/stitch.odb)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_BUILD)/final.v) $(TOP_BUILD)/stitch.odb)
SCAN_PART_CHAINS ?= $(PART_BUILD)/chains.txt
SCAN_TOP_CHAINS ?= $(TOP_BUILD)/chains.txt

.PHONY: scan-shift-$(PART) scan-shift-$(TOP) scan-shift-negative
scan-shift-$(PART):
	$(SCAN_SHIFT) --top $(PART) --netlist $(SCAN_PART_NETLIST) --chains $(SCAN_PART_CHAINS) \
	  --build $(SCAN_SHIFT_BUILD)/$(PART)

scan-shift-$(TOP):
	$(SCAN_SHIFT) --top $(TOP) --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PART_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) --part-chains $(SCAN_PART_CHAINS) --build $(SCAN_SHIFT_BUILD)/$(TOP)

# A copy of the partition with two SI pins swapped in chain 0 and one SI pin
# left open in chain 1. The check must find a short chain 0 and an unknown
# value on chain 1.
SCAN_NEGATIVE_BUILD := $(SCAN_SHIFT_BUILD)/negative
scan-shift-negative:
	python3 tests/cases/scan_chain_break.py $(SCAN_PART_NETLIST) $(SCAN_PART_CHAINS) $(SCAN_NEGATIVE_BUILD)/broken.v
	if $(SCAN_SHIFT) --top $(PART) --netlist $(SCAN_NEGATIVE_BUILD)/broken.v --chains $(SCAN_PART_CHAINS) \
	    --build $(SCAN_NEGATIVE_BUILD) > $(SCAN_NEGATIVE_BUILD)/result.txt; then \
	  cat $(SCAN_NEGATIVE_BUILD)/result.txt; echo "scan-shift-negative: FAIL, the broken netlist passed"; exit 1; \
	fi
	cat $(SCAN_NEGATIVE_BUILD)/result.txt
	grep -Eq '^ +0 .* FAIL mismatch$$' $(SCAN_NEGATIVE_BUILD)/result.txt
	grep -Eq '^ +1 .* FAIL [0-9]+ X/Z cycles after the flush$$' $(SCAN_NEGATIVE_BUILD)/result.txt
	@echo "scan-shift-negative: PASS, both broken chains were caught"
