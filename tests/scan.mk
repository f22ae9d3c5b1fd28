# scan shift through the stitched chains of a placed or routed netlist

NETLIST ?= build/base/place.v
SCAN_CHAINS ?= build/base/scan_chains.txt
SCAN_DIR ?= build/scan
SCAN_THREADS ?= 2
SCAN_SOURCES := tb/scan_shift_tb.sv tb/gate_models.py tb/scan_chains.py $(wildcard tb/models/*.sv)

.PHONY: scan-shift scan-shift-fails

# $(call scan_bench,NETLIST,FOLDER): cell models, chain table and file list for one run
define scan_bench
	rm -rf $(2) && mkdir -p $(2)
	python3 tb/gate_models.py $(1) > $(2)/cells.v
	python3 tb/scan_chains.py $(SCAN_CHAINS) $(1) > $(2)/scan_chains.svh
	printf '%s\n' $(wildcard tb/models/*.sv) $(2)/cells.v $(1) tb/scan_shift_tb.sv > $(2)/files.f
endef

scan-shift: $(NETLIST) $(SCAN_CHAINS) $(SCAN_SOURCES)
	$(call scan_bench,$(NETLIST),$(SCAN_DIR)/shift)
	$(call simulate_gates,$(SCAN_DIR)/shift/files.f,scan_shift_tb,$(SCAN_DIR)/shift,$(SCAN_THREADS)) \
	    > $(SCAN_DIR)/shift/shift.log 2>&1 || { tail -20 $(SCAN_DIR)/shift/shift.log; exit 1; }
	grep -E "^(chain|SCAN)" $(SCAN_DIR)/shift/shift.log
	grep -q "^SCAN PASS" $(SCAN_DIR)/shift/shift.log

# The check must refuse a copy in which two flops of chains 2 and 4 have their scan inputs swapped.
# Both chains keep their length, so only the chain-specific patterns can tell them apart.
scan-shift-fails: $(NETLIST) $(SCAN_CHAINS) $(SCAN_SOURCES) tb/damage_scan.py
	mkdir -p $(SCAN_DIR)
	python3 tb/damage_scan.py $(SCAN_CHAINS) $(NETLIST) 2:900 4:900 > $(SCAN_DIR)/damaged.v
	$(call scan_bench,$(SCAN_DIR)/damaged.v,$(SCAN_DIR)/damaged)
	$(call simulate_gates,$(SCAN_DIR)/damaged/files.f,scan_shift_tb,$(SCAN_DIR)/damaged,$(SCAN_THREADS)) \
	    > $(SCAN_DIR)/damaged/shift.log 2>&1; status=$$?; \
	    grep -E "^MISMATCH|^chain [24]|SCAN FAIL" $(SCAN_DIR)/damaged/shift.log; \
	    test $$status -ne 0 && grep -q "SCAN FAIL" $(SCAN_DIR)/damaged/shift.log
