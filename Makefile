include tools/tools.mk

# layout flow: synthesis to GDS, one database a stage under $(BASE)

THREADS ?= 8
REVISION ?= base
BASE ?= build/$(REVISION)
SOURCES ?= $(BASE)/sources.f
SDC ?= constraints/func.sdc
LIB_DIR := /opt/orfs/flow/platforms/asap7/lib/NLDM
MACROS := fakeram_256x64 fakeram7_64x256 fakeram7_64x28
CONSTRAINTS := $(wildcard constraints/*.sdc)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The final revision is the frozen base RTL and bench with the patch in eco/ applied to a copy under $(BASE)/src.
DESIGN_JSON := $(if $(filter final,$(REVISION)),design_final.json,design.json)
REVISION_PATCH := $(if $(filter final,$(REVISION)),eco/final_rtl.patch eco/final_tb.patch)
LAYOUT_ENV = THREADS=$(THREADS) BASE=$(BASE) SDC=$(SDC) NETLIST=$(BASE)/synth/tx_gso.v
LAYOUT_PYTHON = BASE=$(BASE) PYTHONPATH=flow openroad -python -exit
HANDOFF := $(BASE)/handoff
# --record renews runs/signoff.csv from the sign-off run
SIGNOFF_RECORD ?=

# A stage depends on a stamp of its sources and settings, which is rewritten only when their hash changes. A new
# checkout dates every file anew, so dates alone would redo every stage that build/ already holds.
# $(call content,STAGE,FILES,SETTINGS)
STAMPS := $(BASE)/stamps
content = $(shell mkdir -p $(STAMPS); hash=$$({ sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64); \
    [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ] || echo "$$hash" > $(STAMPS)/$(1); echo $(STAMPS)/$(1))
PLATFORM_SCRIPTS := flow/platform.tcl flow/design.tcl flow/modes.tcl

.PHONY: synth floorplan place clock_tree global_route route eco final gds handoff signoff clock-report clock-report-fails handoff-sdc-fails \
    equivalence check-floorplan check-floorplan-fails congestion picture layout-picture flow-clean power-sources pin-order revision-sources revision-signoff revision-handoff pin-comparison

synth: $(BASE)/synth/tx_gso.v
floorplan: $(BASE)/floorplan.odb
place: $(BASE)/place.odb
clock_tree: $(BASE)/cts.odb
global_route: $(BASE)/global_route.odb
route: $(BASE)/route.odb
eco: $(BASE)/eco.odb
final: $(BASE)/final.def
gds: $(BASE)/final.gds

$(BASE)/sources.f: $(call content,sources,$(DESIGN_JSON) $(REVISION_PATCH) $(if $(REVISION_PATCH),$(RTL) tb/tx_gso_tb.sv))
	mkdir -p $(BASE)
	$(if $(REVISION_PATCH),rm -rf $(BASE)/src && mkdir -p $(BASE)/src && cp -r rtl tb $(BASE)/src/ && \
	    $(foreach patch,$(REVISION_PATCH),patch -s -d $(BASE)/src -p1 --no-backup-if-mismatch < $(patch) &&) true)
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["files"]))' > $@

# the patched copy for the final revision's bench and sign-off
revision-sources: $(BASE)/sources.f

$(BASE)/synth/tx_gso.v: $(SOURCES) $(call content,synth,$(RTL) $(REVISION_PATCH) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(SDC))
	rm -rf $(BASE)/synth && mkdir -p $(BASE)/synth/rtl
	cp $$(cat $(SOURCES)) $(BASE)/synth/rtl/
	sed 's|.*/|$(BASE)/synth/rtl/|' $(SOURCES) > $(BASE)/synth/sources.f
	$(call synthesize,$(BASE)/synth/sources.f,$(SDC),$(BASE)/synth) > $(BASE)/synth/synth.log 2>&1 || { tail -20 $(BASE)/synth/synth.log; exit 1; }
	mv $(BASE)/synth/synth.v $@
	$(call synthesis_summary,$(BASE)/synth/synth.log)

$(BASE)/outline.odb $(BASE)/outline.def &: $(BASE)/synth/tx_gso.v $(call content,outline,flow/outline.tcl flow/platform.tcl,$(SDC))
	$(LAYOUT_ENV) $(call lay_out,flow/outline.tcl,$(BASE)/outline.log)
	grep "^outline:" $(BASE)/outline.log

$(BASE)/macros.tcl: $(BASE)/outline.def $(call content,macros,flow/place_macros.py flow/layout_db.py)
	$(LAYOUT_PYTHON) flow/place_macros.py > $(BASE)/macros.log 2>&1 || { tail -5 $(BASE)/macros.log; exit 1; }
	tail -1 $(BASE)/macros.log

# both revisions place their pins from the committed pin order
$(BASE)/pins.tcl: $(BASE)/outline.def $(call content,pins,flow/place_pins.py flow/pin_order.txt flow/layout_db.py)
	$(LAYOUT_PYTHON) flow/place_pins.py > $(BASE)/pins.log 2>&1 || { tail -5 $(BASE)/pins.log; exit 1; }
	tail -1 $(BASE)/pins.log

$(BASE)/floorplan.odb $(BASE)/floorplan.def &: $(BASE)/outline.odb $(BASE)/macros.tcl $(BASE)/pins.tcl \
    $(call content,floorplan,flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl flow/platform.tcl,$(SDC))
	$(LAYOUT_ENV) $(call lay_out,flow/floorplan.tcl,$(BASE)/floorplan.log)
	grep "^scan:" $(BASE)/floorplan.log

$(BASE)/global.odb: $(BASE)/floorplan.odb \
    $(call content,global,flow/global_place.tcl flow/scan_stitch.tcl tools/repair_design.tcl $(PLATFORM_SCRIPTS) $(CONSTRAINTS),$(SDC))
	$(LAYOUT_ENV) $(call lay_out,flow/global_place.tcl,$(BASE)/global.log)
	grep "^scan chain" $(BASE)/global.log

$(BASE)/place.odb $(BASE)/place.def $(BASE)/place.v &: $(BASE)/global.odb \
    $(call content,place,flow/detail_place.tcl flow/check_constraints.tcl flow/check_layout.tcl $(PLATFORM_SCRIPTS) $(CONSTRAINTS),$(SDC))
	$(LAYOUT_ENV) $(call lay_out,flow/detail_place.tcl,$(BASE)/place.log)
	grep -E "^constraints:|^macros:|^supplies:|setup_wns" $(BASE)/place.log

$(BASE)/cts.odb: $(BASE)/place.odb $(call content,cts,flow/clock_tree.tcl tools/clock_trunk.tcl $(PLATFORM_SCRIPTS) $(CONSTRAINTS),$(SDC))
	$(LAYOUT_ENV) $(call lay_out,flow/clock_tree.tcl,$(BASE)/cts.log)
	grep -E "^cts:|balance round" $(BASE)/cts.log

$(BASE)/global_route.odb: $(BASE)/cts.odb \
    $(call content,global_route,flow/global_route.tcl flow/timing_summary.tcl tools/repair_design.tcl $(PLATFORM_SCRIPTS) $(CONSTRAINTS),$(SDC))
	$(LAYOUT_ENV) $(call lay_out,flow/global_route.tcl,$(BASE)/global_route.log)
	grep -E "^global_route" $(BASE)/global_route.log

$(BASE)/route.odb: $(BASE)/global_route.odb $(call content,route,flow/detail_route.tcl $(PLATFORM_SCRIPTS),$(SDC))
	$(LAYOUT_ENV) $(call lay_out,flow/detail_route.tcl,$(BASE)/detail_route.log)
	grep "Number of violations" $(BASE)/detail_route.log | tail -1

# last setup and hold ends, repaired on the routed database with sign-off's extraction
$(BASE)/eco.odb: $(BASE)/route.odb \
    $(call content,eco,flow/eco.tcl flow/via_resistance.tcl flow/timing_summary.tcl tools/routed_repair.tcl $(PLATFORM_SCRIPTS) $(CONSTRAINTS),$(SDC))
	$(LAYOUT_ENV) $(call lay_out,flow/eco.tcl,$(BASE)/eco.log)
	grep -E "^(routed|eco):" $(BASE)/eco.log

$(BASE)/final.odb $(BASE)/final.def $(BASE)/final.v &: $(BASE)/eco.odb \
    $(call content,final,flow/finish.tcl flow/timing_summary.tcl $(PLATFORM_SCRIPTS) $(CONSTRAINTS),$(SDC))
	$(LAYOUT_ENV) $(call lay_out,flow/finish.tcl,$(BASE)/final.log)
	grep -E "^final" $(BASE)/final.log

$(BASE)/final.gds: $(BASE)/final.def $(call content,gds,flow/merge_gds.py)
	$$PYTHON_EXE flow/merge_gds.py $(BASE)/final.def $@ > $(BASE)/gds.log 2>&1 || { tail -5 $(BASE)/gds.log; exit 1; }
	tail -1 $(BASE)/gds.log

$(BASE)/final.spef: $(BASE)/final.odb \
    $(call content,extract,flow/extract.tcl flow/via_resistance.tcl flow/timing_summary.tcl $(PLATFORM_SCRIPTS) $(CONSTRAINTS),$(SDC))
	$(LAYOUT_ENV) $(call lay_out,flow/extract.tcl,$(BASE)/extract.log)
	grep -E "^extracted" $(BASE)/extract.log

# clock figures on the extracted wires at both corners; the report fails on a miss
clock-report: $(BASE)/final.spef $(call content,clock_report,flow/clock_report.tcl $(PLATFORM_SCRIPTS))
	CLOCK_DB=$(BASE)/final.odb CLOCK_SPEF=$(BASE)/final.spef CLOCK_REPORT=$(BASE)/reports/clock.txt \
	    $(LAYOUT_ENV) $(call lay_out,flow/clock_report.tcl,$(BASE)/clock_report.log)
	cat $(BASE)/reports/clock.txt

# The report must refuse the placed design, whose clocks are still ideal.
clock-report-fails: $(BASE)/place.odb
	CLOCK_DB=$(BASE)/place.odb CLOCK_REPORT=$(BASE)/reports/clock_placed.txt $(LAYOUT_ENV) \
	    $(LAYOUT) flow/clock_report.tcl > $(BASE)/clock_placed.log 2>&1; status=$$?; \
	    grep -E "^(MISS|Error)" $(BASE)/clock_placed.log; test $$status -ne 0

# hand-off views of both revisions; each corner's Liberty is written in a session of its own
handoff:
	for revision in base final; do $(MAKE) -s revision-handoff REVISION=$$revision || exit 1; done

revision-handoff: $(HANDOFF)/tx_gso.gds $(HANDOFF)/tx_gso.lef $(HANDOFF)/tx_gso_slow.lib $(HANDOFF)/tx_gso_fast.lib \
    $(HANDOFF)/tx_gso.v $(HANDOFF)/tx_gso_slow.spef $(HANDOFF)/tx_gso_fast.spef $(HANDOFF)/tx_gso_func.sdc \
    $(HANDOFF)/tx_gso_shift.sdc

$(HANDOFF)/tx_gso_%.lib: $(BASE)/final.spef $(call content,timing_view,flow/timing_view.tcl $(PLATFORM_SCRIPTS) $(CONSTRAINTS),$(SDC))
	CORNER=$* $(LAYOUT_ENV) $(call lay_out,flow/timing_view.tcl,$(BASE)/timing_view_$*.log)

# the abstract is written in the slow corner's session
$(HANDOFF)/tx_gso.lef: $(HANDOFF)/tx_gso_slow.lib
	test -f $@

$(HANDOFF)/tx_gso.gds: $(BASE)/final.gds
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/tx_gso.v: $(BASE)/final.v
	mkdir -p $(HANDOFF) && cp $< $@

$(HANDOFF)/tx_gso_%.spef: $(BASE)/final.spef
	mkdir -p $(HANDOFF) && cp $< $@

# Each mode's constraints written out whole on the routed block, then read back alone in a new session, where every
# port and endpoint slack must come out as with the project's constraints.
HANDOFF_SDC_SCRIPTS := flow/handoff_sdc.tcl flow/check_handoff_sdc.tcl flow/port_slacks.tcl flow/platform.tcl
$(HANDOFF)/tx_gso_%.sdc: $(BASE)/final.spef $(call content,handoff_sdc,$(HANDOFF_SDC_SCRIPTS) $(CONSTRAINTS))
	mkdir -p $(HANDOFF) && rm -f $@
	MODE=$* HANDOFF_SDC=$@.new $(LAYOUT_ENV) $(call lay_out,flow/handoff_sdc.tcl,$(BASE)/handoff_sdc_$*.log)
	MODE=$* HANDOFF_SDC=$@.new $(LAYOUT_ENV) $(call lay_out,flow/check_handoff_sdc.tcl,$(BASE)/check_handoff_sdc_$*.log)
	grep "^handoff sdc" $(BASE)/check_handoff_sdc_$*.log
	mv $@.new $@

# The check must refuse an SDC that sources the project's constraints without the routed clocks.
handoff-sdc-fails: $(BASE)/final.spef
	rm -rf $(BASE)/sdc_sourced && mkdir -p $(BASE)/sdc_sourced && cp -r constraints $(BASE)/sdc_sourced/
	printf 'source [file join [file dirname [info script]] constraints func.sdc]\n' > $(BASE)/sdc_sourced/tx_gso_func.sdc
	MODE=func HANDOFF_SDC=$(BASE)/sdc_sourced/tx_gso_func.sdc $(LAYOUT_ENV) \
	    $(LAYOUT) flow/check_handoff_sdc.tcl > $(BASE)/sdc_sourced/check.log 2>&1; status=$$?; \
	    grep -E "^handoff sdc|ideal" $(BASE)/sdc_sourced/check.log; test $$status -ne 0

# Sign-off from a clean checkout: each revision to GDS, the project's own checks on its routed layout, then its
# whole sign-off run, which needs most of the memory and runs alone. The final's frozen check reads the base.
signoff:
	status=0; \
	for revision in base final; do $(MAKE) -s revision-signoff REVISION=$$revision || status=1; done; \
	$(MAKE) -s pin-comparison || status=1; \
	exit $$status

revision-signoff: $(BASE)/final.gds $(BASE)/final.def
	status=0; \
	$(MAKE) -s check-floorplan || status=1; \
	$(MAKE) -s clock-report || status=1; \
	$(MAKE) -s scan-shift NETLIST=$(BASE)/final.v SCAN_CHAINS=$(BASE)/scan_chains.txt SCAN_DIR=$(BASE)/scan || status=1; \
	$(MAKE) -s xcheck-netlist XCHECK_NETLIST=$(BASE)/final.v XCHECK=$(BASE)/xcheck || status=1; \
	signoff run signoff/tx_gso.toml -D revision=$(REVISION) -D variant=$(REVISION) -j $(THREADS) \
	    --out build/signoff/$(REVISION) $(SIGNOFF_RECORD) || status=1; \
	exit $$status

# the pin order is written once from the outline and the port list, and kept under revision control
pin-order: $(BASE)/outline.def
	$(LAYOUT_PYTHON) flow/pin_order.py flow/pin_order.txt

# both revisions' pins by edge; fails unless every pin has the same edge, layer and position in both
pin-comparison: build/base/final.def build/final/final.def
	$(LAYOUT_PYTHON) flow/pin_table.py build/pin_table.rst base=build/base/final.def final=build/final/final.def \
	    > build/pin_table.log 2>&1; status=$$?; tail -1 build/pin_table.log; exit $$status

# the supplies' feed points in the sign-off configuration, where the parent's straps cross the M9 straps
power-sources: $(BASE)/floorplan.def
	python3 flow/power_sources.py $< signoff/tx_gso.toml

# judged on the routed DEF; CI gives the placed one
FLOORPLAN_DEF ?= $(BASE)/final.def
check-floorplan: $(FLOORPLAN_DEF) $(call content,check_floorplan,flow/check_floorplan.py flow/layout_db.py)
	REVISION=$(REVISION) $(LAYOUT_PYTHON) flow/check_floorplan.py $(FLOORPLAN_DEF)

# The check must refuse a damaged copy: column 0's bank A turned away from its channel, and no mouth blockages.
check-floorplan-fails: $(BASE)/place.def
	sed -e '/g_col\\\[0\\\]\.u_bank_a\.u_ram fakeram_256x64/s/) FN ;/) N ;/' -e '/PLACEMENT + SOFT RECT/d' \
	    -e 's/^BLOCKAGES [0-9]* ;/BLOCKAGES 0 ;/' $< > $(BASE)/damaged.def
	$(LAYOUT_PYTHON) flow/check_floorplan.py $(BASE)/damaged.def > $(BASE)/damaged.log 2>&1; status=$$?; \
	    grep -E "^(MISS|floorplan check)" $(BASE)/damaged.log; test $$status -ne 0

# against the copy of the RTL that was synthesized, so that an edit during the run cannot split the two
equivalence: $(BASE)/place.v
	$(call prove,$(BASE)/synth/sources.f,$(BASE)/place.v,$(realpath $(BASE))/equivalence)

congestion: $(BASE)/reports/mid_cut.txt

$(BASE)/route.guide: $(BASE)/place.odb $(call content,congestion,flow/congestion.tcl $(PLATFORM_SCRIPTS))
	$(LAYOUT_ENV) $(call lay_out,flow/congestion.tcl,$(BASE)/congestion.log)
	grep -i "overflow\|exceed" $(BASE)/congestion.log

$(BASE)/reports/mid_cut.txt: $(BASE)/route.guide $(call content,mid_cut,flow/mid_cut.py flow/layout_db.py)
	$(LAYOUT_PYTHON) flow/mid_cut.py > $(BASE)/mid_cut.log 2>&1 || { tail -5 $(BASE)/mid_cut.log; exit 1; }
	cat $@

picture: $(BASE)/place.def
	QT_QPA_PLATFORM=offscreen BASE=$(BASE) openroad -gui -exit flow/picture.tcl > $(BASE)/picture.log 2>&1 || { tail -5 $(BASE)/picture.log; exit 1; }

# the routed layout coloured by unit, small enough for the documents
layout-picture: $(BASE)/final.def
	$$PYTHON_EXE flow/layout_picture.py $< $(BASE)/layout.png > $(BASE)/layout_picture.log 2>&1 \
	    || { tail -5 $(BASE)/layout_picture.log; exit 1; }
	python3 -c 'import os; size = os.path.getsize("$(BASE)/layout.png"); print(f"layout.png {size} bytes"); assert size < 150000'

flow-clean:
	rm -rf $(BASE)

include tests/tests.mk
include tests/scan.mk
