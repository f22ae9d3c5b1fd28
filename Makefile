include tools/tools.mk

.SECONDEXPANSION:

# layout flow: synthesis to detailed placement, one database a stage under $(BASE)

THREADS ?= 8
BASE ?= build/base
SOURCES ?= $(BASE)/sources.f
SDC ?= constraints/func.sdc
LIB_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
MACROS := fakeram_256x64 fakeram7_64x256 fakeram7_64x28
CONSTRAINTS := $(wildcard constraints/*.sdc)
LAYOUT_ENV = THREADS=$(THREADS) BASE=$(BASE) SDC=$(SDC) NETLIST=$(BASE)/synth/tx_gso.v
LAYOUT_PYTHON = BASE=$(BASE) PYTHONPATH=flow openroad -python -exit

.PHONY: synth floorplan place eqcheck check-floorplan check-floorplan-fails congestion picture flow-clean

synth: $(BASE)/synth/tx_gso.v
floorplan: $(BASE)/floorplan.odb
place: $(BASE)/place.odb

$(BASE)/sources.f: design.json
	mkdir -p $(BASE)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

$(BASE)/synth/tx_gso.v: $(SOURCES) $$(shell cat $(SOURCES) 2>/dev/null) $(CONSTRAINTS) tools/synth.tcl
	rm -rf $(BASE)/synth && mkdir -p $(BASE)/synth/rtl
	cp $$(cat $(SOURCES)) $(BASE)/synth/rtl/
	sed 's|.*/|$(BASE)/synth/rtl/|' $(SOURCES) > $(BASE)/synth/sources.f
	$(call synthesize,$(BASE)/synth/sources.f,$(SDC),$(BASE)/synth) > $(BASE)/synth/synth.log 2>&1 || { tail -20 $(BASE)/synth/synth.log; exit 1; }
	mv $(BASE)/synth/synth.v $@
	$(call synthesis_summary,$(BASE)/synth/synth.log)

$(BASE)/outline.odb $(BASE)/outline.def &: $(BASE)/synth/tx_gso.v flow/outline.tcl flow/platform.tcl
	$(LAYOUT_ENV) $(call lay_out,flow/outline.tcl,$(BASE)/outline.log)
	grep "^outline:" $(BASE)/outline.log

$(BASE)/macros.tcl: $(BASE)/outline.def flow/place_macros.py flow/layout_db.py
	$(LAYOUT_PYTHON) flow/place_macros.py > $(BASE)/macros.log 2>&1 || { tail -5 $(BASE)/macros.log; exit 1; }
	tail -1 $(BASE)/macros.log

$(BASE)/pins.tcl: $(BASE)/outline.def flow/place_pins.py flow/layout_db.py
	$(LAYOUT_PYTHON) flow/place_pins.py > $(BASE)/pins.log 2>&1 || { tail -5 $(BASE)/pins.log; exit 1; }
	tail -1 $(BASE)/pins.log

$(BASE)/floorplan.odb $(BASE)/floorplan.def &: $(BASE)/outline.odb $(BASE)/macros.tcl $(BASE)/pins.tcl \
    flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl
	$(LAYOUT_ENV) $(call lay_out,flow/floorplan.tcl,$(BASE)/floorplan.log)
	grep "^scan:" $(BASE)/floorplan.log

$(BASE)/global.odb: $(BASE)/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/design.tcl
	$(LAYOUT_ENV) $(call lay_out,flow/global_place.tcl,$(BASE)/global.log)
	grep "^scan chain" $(BASE)/global.log

$(BASE)/place.odb $(BASE)/place.def $(BASE)/place.v &: $(BASE)/global.odb flow/detail_place.tcl \
    flow/check_constraints.tcl flow/check_layout.tcl $(CONSTRAINTS)
	$(LAYOUT_ENV) $(call lay_out,flow/detail_place.tcl,$(BASE)/place.log)
	grep -E "^constraints:|^macros:|^supplies:|setup_wns" $(BASE)/place.log

check-floorplan: $(BASE)/place.def
	$(LAYOUT_PYTHON) flow/check_floorplan.py $(BASE)/place.def

# The check must refuse a damaged copy: column 0's bank A turned away from its channel, and no mouth blockages.
check-floorplan-fails: $(BASE)/place.def
	sed -e '/g_col\\\[0\\\]\.u_bank_a\.u_ram fakeram_256x64/s/) FN ;/) N ;/' -e '/PLACEMENT + SOFT RECT/d' \
	    -e 's/^BLOCKAGES [0-9]* ;/BLOCKAGES 0 ;/' $< > $(BASE)/damaged.def
	$(LAYOUT_PYTHON) flow/check_floorplan.py $(BASE)/damaged.def > $(BASE)/damaged.log 2>&1; status=$$?; \
	    grep -E "^(MISS|floorplan check)" $(BASE)/damaged.log; test $$status -ne 0

# against the copy of the RTL that was synthesized, so that an edit during the run cannot split the two
eqcheck: $(BASE)/place.v
	$(call prove,$(BASE)/synth/sources.f,$(BASE)/place.v,$(realpath $(BASE))/eqcheck)

congestion: $(BASE)/reports/mid_cut.txt

$(BASE)/route.guide: $(BASE)/place.odb flow/congestion.tcl
	$(LAYOUT_ENV) $(call lay_out,flow/congestion.tcl,$(BASE)/congestion.log)
	grep -i "overflow\|exceed" $(BASE)/congestion.log

$(BASE)/reports/mid_cut.txt: $(BASE)/route.guide flow/mid_cut.py
	$(LAYOUT_PYTHON) flow/mid_cut.py > $(BASE)/mid_cut.log 2>&1 || { tail -5 $(BASE)/mid_cut.log; exit 1; }
	cat $@

picture: $(BASE)/place.def
	QT_QPA_PLATFORM=offscreen BASE=$(BASE) openroad -gui -exit flow/picture.tcl > $(BASE)/picture.log 2>&1 || { tail -5 $(BASE)/picture.log; exit 1; }

flow-clean:
	rm -rf $(BASE)

include tests/tests.mk
include tests/scan.mk
