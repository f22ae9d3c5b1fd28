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

# Run of the testbench on the RTL with parameters of its top (NAME=VALUE) and its plusargs, on one thread.
# $(call simulate_bench,FILE_LIST,TOP,PARAMETERS,PLUSARGS,LOG)
simulate_bench = $(SIMULATOR) sim -f $(1) --top $(2) $(foreach parameter,$(3),-G $(parameter)) --threads 1 \
    --build-threads 2 --timescale 1ns/1ps $(4) > $(5) 2>&1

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

# Sequential equivalence of a mutant of the RTL with the RTL, at the top's ports from reset. The RTL is the
# reference, and the mutant's netlist the candidate with its synthesis stages as hints. Only the expected exit
# status passes: 0 for a mutant that is to be proved equal, 1 for one that is to be found different.
# $(call prove_mutant,PATCH,WORK_DIR,EXPECTED_STATUS)
define prove_mutant
	rm -rf $(2) && mkdir -p $(2)/design/rtl $(2)/mutant/rtl $(2)/synth $(2)/in
	cp $(RTL) $(2)/design/rtl/
	cp $(RTL) $(2)/mutant/rtl/
	patch -s -p1 -F0 -d $(2)/mutant -i $(abspath $(1))
	printf '$(2)/mutant/%s\n' $(RTL) > $(2)/mutant/sources.f
	$(call synthesize,$(2)/mutant/sources.f,$(SDC),$(2)/synth) > $(2)/synth/synth.log 2>&1 || { tail -20 $(2)/synth/synth.log; exit 1; }
	$(SYNTHESIS) ref --top tx_gso $(EQUIVALENCE_LIBS) --threads $(THREADS) -o $(2)/in/ref.v \
	    $(addprefix $(2)/design/,$(RTL)) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	cp $(2)/synth/synth.v $(2)/in/net.v
	cp -r $(2)/synth/stages $(2)/in/stages
	sed -e 's|@THREADS@|$(THREADS)|' -e 's|@LIBS@|$(EQUIVALENCE_LIB_LIST)|' -e 's|@BUDGET@|$(MUTANT_BUDGET)|' \
	    tools/mutant_job.yaml > $(2)/job.yaml
	cd $(2) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; grep -E "Verdict|diagnosis" $(2)/eqcheck.log; \
	    test $$status -eq $(3) || { echo "equivalence checker exit $$status, expected $(3)"; exit 1; }
endef

MUTANT_DIR ?= $(realpath build)/mutant
MUTANT_BUDGET ?= 1800

.PHONY: mutant-equivalence mutant-equivalence-fails

# the surviving aligner mutant, to be proved equal to the RTL
mutant-equivalence:
	$(call prove_mutant,tests/cases/mutants/aligner_drop_idle.patch,$(MUTANT_DIR)/equivalence_idle,0)

# a mutant of the same line that keeps dropping the next super-packet, to be found different
mutant-equivalence-fails:
	$(call prove_mutant,tests/cases/mutants/aligner_drop_hold.patch,$(MUTANT_DIR)/equivalence_hold,1)

# The same question for the unit that holds the mutated line: the ingress and the aligner behind it
# (tests/cases/mutants/aligner_unit.sv), whose outputs to the segmenter and payload buffer are compared only under
# their valid and write enable, as those units read them. The unmutated unit is the reference.
# $(call prove_mutant_unit,PATCH,WORK_DIR,EXPECTED_STATUS)
UNIT_SOURCES := rtl/gso_icg.sv rtl/gso_ingress.sv
UNIT_TOP := tests/cases/mutants/aligner_unit.sv
define prove_mutant_unit
	rm -rf $(2) && mkdir -p $(2)/mutant/rtl $(2)/synth $(2)/in
	cp rtl/gso_aligner.sv $(2)/mutant/rtl/
	patch -s -p1 -F0 -d $(2)/mutant -i $(abspath $(1))
	printf '%s\n' $(UNIT_SOURCES) $(2)/mutant/rtl/gso_aligner.sv $(UNIT_TOP) > $(2)/mutant/sources.f
	$(SYNTHESIS) tools/synth_unit.tcl aligner_unit $(2)/mutant/sources.f $(2)/synth $(THREADS) > $(2)/synth/synth.log 2>&1 \
	    || { tail -20 $(2)/synth/synth.log; exit 1; }
	$(SYNTHESIS) ref --top aligner_unit $(EQUIVALENCE_LIBS) --threads $(THREADS) -o $(2)/in/ref.v \
	    $(UNIT_SOURCES) rtl/gso_aligner.sv $(UNIT_TOP) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	cp $(2)/synth/synth.v $(2)/in/net.v
	cp -r $(2)/synth/stages $(2)/in/stages
	sed -e 's|@THREADS@|$(THREADS)|' -e 's|@LIBS@|$(EQUIVALENCE_LIB_LIST)|' -e 's|@BUDGET@|$(MUTANT_BUDGET)|' \
	    tools/mutant_unit_job.yaml > $(2)/job.yaml
	cd $(2) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; grep -E "Verdict|Found difference" $(2)/eqcheck.log; \
	    test $$status -eq $(3) || { echo "equivalence checker exit $$status, expected $(3)"; exit 1; }
endef

.PHONY: mutant-unit-equivalence mutant-unit-equivalence-fails

mutant-unit-equivalence:
	$(call prove_mutant_unit,tests/cases/mutants/aligner_drop_idle.patch,$(MUTANT_DIR)/unit_idle,0)

mutant-unit-equivalence-fails:
	$(call prove_mutant_unit,tests/cases/mutants/aligner_drop_hold.patch,$(MUTANT_DIR)/unit_hold,1)

# The same question answered by a chain of checks (tools/mutant_chain.py): each clock gate taken as the enable of its
# flops, two variants that differ only in registers that are not read, and hints that state the relation of
# doc/verification.rst (tools/aligner_*.lec, written out by tools/mutant_hints.py). The twin runs the link with the
# mutant that keeps dropping, which must be found different.
MUTANT_CHAIN_BUDGET ?= 1800

.PHONY: mutant-relation-equivalence mutant-relation-equivalence-fails

mutant-relation-equivalence:
	python3 tools/mutant_chain.py tests/cases/mutants/aligner_drop_idle.patch $(MUTANT_DIR)/chain_idle \
	    $(THREADS) $(MUTANT_CHAIN_BUDGET) "$(EQUIVALENCE_LIB_FILES)"

mutant-relation-equivalence-fails:
	python3 tools/mutant_chain.py tests/cases/mutants/aligner_drop_hold.patch $(MUTANT_DIR)/chain_hold \
	    $(THREADS) $(MUTANT_CHAIN_BUDGET) "$(EQUIVALENCE_LIB_FILES)" --expect-different

# The same chain with the unit's reset taken through the block's core reset synchronizer (--reset-sync), which
# would carry the chain's claim to the block's reset. A listed miss, out of CI: some links give no answer.
.PHONY: mutant-relation-reset-sync

MUTANT_RESET_CYCLES ?= 6

mutant-relation-reset-sync:
	python3 tools/mutant_chain.py tests/cases/mutants/aligner_drop_idle.patch $(MUTANT_DIR)/chain_sync$(MUTANT_RESET_CYCLES) \
	    $(THREADS) $(MUTANT_CHAIN_BUDGET) "$(EQUIVALENCE_LIB_FILES)" --reset-sync --reset-cycles=$(MUTANT_RESET_CYCLES)

# Two further forms of the chain's question (doc/verification.rst, section Power-ups alike). mutant-unit-in-reset
# compares the design's unit with the mutant's register by register while rst_n is held low in every cycle; its twin
# frees rst_n, and the two must then be found different. mutant-relation-coupled runs the chain from any two
# power-ups alike in the registers that the checker pairs, with L0 and L7 against references of the netlists' own
# sources; its twin runs L3 on the mutant that keeps dropping. The chain in that form is a listed miss, out of CI:
# its second-stage links give no answer.
.PHONY: mutant-unit-in-reset mutant-unit-in-reset-fails mutant-relation-coupled mutant-relation-coupled-fails

mutant-unit-in-reset:
	python3 tools/mutant_chain.py tests/cases/mutants/aligner_drop_idle.patch $(MUTANT_DIR)/in_reset \
	    $(THREADS) $(MUTANT_CHAIN_BUDGET) "$(EQUIVALENCE_LIB_FILES)" --in-reset

mutant-unit-in-reset-fails:
	python3 tools/mutant_chain.py tests/cases/mutants/aligner_drop_idle.patch $(MUTANT_DIR)/in_reset_free \
	    $(THREADS) $(MUTANT_CHAIN_BUDGET) "$(EQUIVALENCE_LIB_FILES)" --in-reset --expect-different

mutant-relation-coupled:
	python3 tools/mutant_chain.py tests/cases/mutants/aligner_drop_idle.patch $(MUTANT_DIR)/chain_coupled \
	    $(THREADS) $(MUTANT_CHAIN_BUDGET) "$(EQUIVALENCE_LIB_FILES)" --unset=coupled

mutant-relation-coupled-fails:
	python3 tools/mutant_chain.py tests/cases/mutants/aligner_drop_hold.patch $(MUTANT_DIR)/chain_coupled_hold \
	    $(THREADS) $(MUTANT_CHAIN_BUDGET) "$(EQUIVALENCE_LIB_FILES)" --unset=coupled --expect-different

# The walker mutant of rtl/gso_walker.sv line 692 by a chain of three checks on the walker alone
# (tools/walker_chain.py): the design's and the mutant's RTL each against its netlist, and the two netlists with b_d2_hi
# left free and the relation of tools/walker_mutant.lec as hints. The twin runs the middle link on the mutant that
# loads a wrong bound, which must be found different or have the relation shown false. The relation's step is decided
# in seconds and the rest of the budget goes to a search that has not found that mutant's difference, so the twin
# gets a budget of its own.
WALKER_FAILS_BUDGET ?= 300

.PHONY: walker-relation-equivalence walker-relation-equivalence-fails

walker-relation-equivalence:
	python3 tools/walker_chain.py tests/cases/mutants/walker_d2_every.patch $(MUTANT_DIR)/walker_every \
	    $(THREADS) $(MUTANT_CHAIN_BUDGET) "$(EQUIVALENCE_LIB_FILES)"

walker-relation-equivalence-fails:
	python3 tools/walker_chain.py tests/cases/mutants/walker_d2_wrong.patch $(MUTANT_DIR)/walker_wrong \
	    $(THREADS) $(WALKER_FAILS_BUDGET) "$(EQUIVALENCE_LIB_FILES)" --expect-different

# The step from the unit's ports to the block's: the block's RTL against the netlist of a copy of its top in which
# the rest of the block reads the unit's outputs as tests/cases/mutants/aligner_unit.sv drives them
# (tests/mutant_step.py), in the reset mode of the chain's links to the RTL. Both take the macro wrappers of
# tests/cases/mutants/sram_write.sv, as the block chain does. The targets pass wr_row unmasked (--pass-row): a core
# reset loads the payload buffer's write register from it, which the checker cannot relate when the copy masks it,
# and payload-row-proof shows the mask changes nothing the buffer returns. PATCH is empty for the design's aligner.
# $(call prove_mutant_step,PATCH,WORK_DIR,EXPECTED_STATUS,MASK_OPTIONS)
STEP_RTL = $(filter-out rtl/gso_sram_%,$(RTL))
MUTANT_STEP_BUDGET ?= 900
define prove_mutant_step
	rm -rf $(2) && mkdir -p $(2)/plain/rtl $(2)/masked/rtl $(2)/synth $(2)/in
	cp $(STEP_RTL) tests/cases/mutants/sram_write.sv $(2)/plain/rtl/
	$(if $(1),patch -s -p1 -F0 -d $(2)/plain -i $(abspath $(1)))
	cp $(2)/plain/rtl/*.sv $(2)/masked/rtl/
	python3 tests/mutant_step.py $(2)/plain/rtl/tx_gso.sv $(2)/masked/rtl/tx_gso.sv $(4)
	printf '$(2)/plain/rtl/%s\n' sram_write.sv $(notdir $(STEP_RTL)) > $(2)/plain/sources.f
	sed 's|/plain/|/masked/|' $(2)/plain/sources.f > $(2)/masked/sources.f
	$(call synthesize,$(2)/masked/sources.f,$(SDC),$(2)/synth) > $(2)/synth/synth.log 2>&1 || { tail -20 $(2)/synth/synth.log; exit 1; }
	$(SYNTHESIS) ref --top tx_gso $(EQUIVALENCE_LIBS) --threads $(THREADS) -o $(2)/in/ref.v $$(cat $(2)/plain/sources.f) \
	    > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	cp $(2)/synth/synth.v $(2)/in/net.v
	cp -r $(2)/synth/stages $(2)/in/stages
	sed -e 's|@THREADS@|$(THREADS)|' -e 's|@LIBS@|$(EQUIVALENCE_LIB_LIST)|' -e 's|@BUDGET@|$(MUTANT_STEP_BUDGET)|' \
	    tools/mutant_step_job.yaml > $(2)/job.yaml
	cd $(2) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; grep -E "Verdict|Found difference" $(2)/eqcheck.log; \
	    test $$status -eq $(3) || { echo "equivalence checker exit $$status, expected $(3)"; exit 1; }
endef

.PHONY: mutant-step-equivalence mutant-step-design mutant-step-mutant mutant-step-equivalence-fails

# the design's aligner and the mutant's, each in the block with and without the masks; make -k runs both
mutant-step-equivalence: mutant-step-design mutant-step-mutant

mutant-step-design:
	$(call prove_mutant_step,,$(MUTANT_DIR)/step_design,0,--pass-row)

mutant-step-mutant:
	$(call prove_mutant_step,tests/cases/mutants/aligner_drop_idle.patch,$(MUTANT_DIR)/step_mutant,0,--pass-row)

# the super-packet event masked by wr_en, which loses the counts that the register block returns, to be found
# different; a wrong mask of ent_first, which only the egress shows, gave no answer in 900 s
mutant-step-equivalence-fails:
	$(call prove_mutant_step,,$(MUTANT_DIR)/step_wrong,1,--wrong=ev_sp_in:wr_en --pass-row)

# The chain lifted to the block (tools/mutant_block_chain.py): each aligner of the chain in the masked copy of the
# block's top, so that every link compares the block's ports from the block's own reset. Its links to the netlists
# give no answer (doc/verification.rst, section From the unit to the block), so it stands as a listed miss, out of
# CI, and has no twin yet.
MUTANT_BLOCK_BUDGET ?= 1800

.PHONY: mutant-block-equivalence

mutant-block-equivalence:
	python3 tools/mutant_block_chain.py tests/cases/mutants/aligner_drop_idle.patch $(MUTANT_DIR)/block_idle \
	    $(THREADS) $(MUTANT_BLOCK_BUDGET) "$(EQUIVALENCE_LIB_FILES)"

# clear the default goal, so that the Makefile's first target stays the default
.DEFAULT_GOAL :=
