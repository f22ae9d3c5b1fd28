SYNTHESIS := gatesyn
LAYOUT := laypnr -exit
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# $(call synthesize,FILE_LIST,SDC,RESULT_DIR)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(THREADS)

# $(call synthesis_summary,LOG): cells, area and the slack estimate
synthesis_summary = grep -E "FLOW-040|^cells|^area" $(1)

# $(call lay_out,SCRIPT,LOG)
lay_out = $(LAYOUT) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# Four-state run from an unknown start: no register or memory gets a drawn initial value. The cell
# models' timing checks are off, since the run has no delays to check.
# $(call simulate_unknown_start,FILE_LIST,TOP,LOG)
simulate_unknown_start = $(SIMULATOR) sim -f $(1) --top $(2) --threads 1 --build-threads $(THREADS) \
    --timescale 1ns/1ps +notimingchecks > $(3) 2>&1

# Equivalence of the last placed netlist against the RTL. The checker refuses inputs in its own folder and paths
# through links, so it runs in the real folder with its inputs one level down.
# $(call prove,FILE_LIST,NETLIST,WORK_DIR)
define prove
	rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTHESIS) ref --top tx_gso $(EQUIVALENCE_LIBS) --remove-port scan_out --threads $(THREADS) \
	    -o $(3)/in/ref.v $$(cat $(1)) > $(3)/ref.log 2>&1 || { tail -20 $(3)/ref.log; exit 1; }
	python3 flow/strip_ports.py scan_out < $(2) > $(3)/in/net.v
	cp -r $(dir $(2))synth/stages $(3)/in/stages
	sed -e 's|@THREADS@|$(THREADS)|' -e 's|@LIBS@|$(EQUIVALENCE_LIB_LIST)|' tools/eqcheck_job.yaml > $(3)/job.yaml
	cd $(3) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 $(3)/eqcheck.log; \
	    test $$status -eq 0 || { echo "equivalence not proved (exit $$status)"; exit 1; }
endef

EQUIVALENCE_LIB_FILES = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
    $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))))) \
    $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
EQUIVALENCE_LIBS = $(foreach lib,$(EQUIVALENCE_LIB_FILES),--lib $(lib))
EQUIVALENCE_LIB_LIST = $(subst $(eval) ,$(comma) ,$(strip $(EQUIVALENCE_LIB_FILES)))
comma := ,

# Gate-level run of a netlist with cell models and no delays, so the models' specify blocks are left out.
# $(call simulate_gates,FILE_LIST,TOP,INCLUDE_DIR,THREADS)
simulate_gates = $(SIMULATOR) sim -f $(1) --top $(2) +incdir+$(3) --timescale 1ns/1ps -nospecify \
    --threads $(4) --build-threads $(4)
