# verification targets

SIGNOFF_CONFIG := signoff/tx_gso.toml
SIGNOFF_CORES ?= 8

.PHONY: cases check-cases model-test bench ci-bench ci-final-bench ci-early signoff-full

cases:
	python3 model/gen_cases.py

# the committed vectors must be what the generator writes
check-cases: cases
	git diff --exit-code --stat -- tests/cases

model-test:
	python3 -m pytest -q tests

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

# the final revision's bench, coverage and mutants, on the frozen RTL and bench with the patches of eco/ applied
ci-final-bench:
	$(MAKE) -s revision-sources REVISION=final
	signoff run $(SIGNOFF_CONFIG) -D revision=final -D variant=final -j $(SIGNOFF_CORES) \
	    --only lock,design,bench,coverage,mutants --out build/signoff/ci_final_bench

ci-early: build/base/place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early build/base/place.def --out build/signoff/ci_early

# four-state check: no control output is unknown once both resets are through, on the RTL and on the netlist

XCHECK ?= build/xcheck
XCHECK_NETLIST ?= $(firstword $(wildcard $(BASE)/place.v) $(BASE)/synth/tx_gso.v)
CELL_MODEL_DIR := /opt/orfs/flow/platforms/asap7/verilog/stdcell
XCHECK_MACROS := tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-fails

# The kit models the RVT cells only, so the netlist's L and SL cells get wrappers of the same logic.
# $(call xcheck_netlist_files,NETLIST,DIR)
define xcheck_netlist_files
	mkdir -p $(2)
	python3 tb/cell_shim.py $(1) $(CELL_MODEL_DIR) > $(2)/cells.v
	ls $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v > $(2)/files.f
	printf '%s\n' $(2)/cells.v $(XCHECK_MACROS) $(1) tb/xcheck_tb.sv >> $(2)/files.f
endef

# $(call xcheck_run,DIR)
xcheck_run = $(call simulate_unknown_start,$(1)/files.f,xcheck_tb,$(1)/sim.log); status=$$?; \
    grep "^XCHECK" $(1)/sim.log; test $$status -eq 0 && grep -q "^XCHECK PASS" $(1)/sim.log

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	mkdir -p $(XCHECK)/rtl
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(XCHECK)/rtl/files.f
	printf '%s\n' tb/models/DFFASRHQNx1_ASAP7_75t_L.sv tb/models/ICGx2_ASAP7_75t_L.sv $(XCHECK_MACROS) \
	    tb/xcheck_tb.sv >> $(XCHECK)/rtl/files.f
	$(call xcheck_run,$(XCHECK)/rtl)

xcheck-netlist: $(XCHECK_NETLIST)
	$(call xcheck_netlist_files,$<,$(XCHECK)/netlist)
	$(call xcheck_run,$(XCHECK)/netlist)

# The check must refuse a netlist copy whose core reset retiming flop has its input cut.
xcheck-fails: $(XCHECK_NETLIST)
	mkdir -p $(XCHECK)/cut
	sed '/u_rst_core\.retime_q\[0\]/,/;/s/\.D([^)]*)/.D()/' $< > $(XCHECK)/cut/tx_gso.v
	! cmp -s $< $(XCHECK)/cut/tx_gso.v
	$(call xcheck_netlist_files,$(XCHECK)/cut/tx_gso.v,$(XCHECK)/cut)
	$(call simulate_unknown_start,$(XCHECK)/cut/files.f,xcheck_tb,$(XCHECK)/cut/sim.log); \
	    grep "^XCHECK" $(XCHECK)/cut/sim.log; grep -q "^XCHECK FAIL: a control output was unknown" $(XCHECK)/cut/sim.log

# The final revision built with HDR_BYTES 256 and 320, each run on the case generated for it
# (tests/cases/jumbo_window_256 and jumbo_window_320) with the bench's HDR_BYTES set to match. The bench leaves the
# design's parameter alone, so each window gets a copy of the RTL whose top defaults to it. The twin runs the same
# on a walker whose header pass does not wait for window row r + 1 (tests/cases/mutants/final_window_wait.patch),
# and passes only if every run finds an egress beat that differs.

WINDOW_DIR ?= build/window
WINDOW_SIZES := 256 320
WINDOW_MUTANT ?= tests/cases/mutants/final_window_wait.patch
WINDOW_MODELS := tb/models/DFFASRHQNx1_ASAP7_75t_L.sv tb/models/ICGx2_ASAP7_75t_L.sv $(XCHECK_MACROS)

.PHONY: final-window-bench final-window-bench-fails

# $(call window_files,RTL_DIR,DIR,SIZE): DIR/rtl_SIZE and DIR/files_SIZE.f, as one shell command
window_files = rm -rf $(2)/rtl_$(3) && mkdir -p $(2) && cp -r $(1) $(2)/rtl_$(3) \
    && sed -i "s/^  parameter int HDR_BYTES = 192$$/  parameter int HDR_BYTES = $(3)/" $(2)/rtl_$(3)/tx_gso.sv \
    && grep -q "^  parameter int HDR_BYTES = $(3)$$" $(2)/rtl_$(3)/tx_gso.sv \
    && python3 -c 'import json; print("\n".join(json.load(open("design_final.json"))["files"]))' \
        | sed "s|^build/final/src/rtl/|$(2)/rtl_$(3)/|" > $(2)/files_$(3).f \
    && printf '%s\n' $(WINDOW_MODELS) build/final/src/tb/tx_gso_tb.sv >> $(2)/files_$(3).f

# $(call window_run,DIR,SIZE)
window_run = $(call simulate_bench,$(1)/files_$(2).f,tx_gso_tb,HDR_BYTES=$(2),+test=case +case=jumbo_window_$(2),\
    $(1)/sim_$(2).log)

final-window-bench:
	$(MAKE) -s revision-sources REVISION=final
	status=0; for size in $(WINDOW_SIZES); do \
	    $(call window_files,build/final/src/rtl,$(WINDOW_DIR)/design,$$size) || exit 1; \
	    $(call window_run,$(WINDOW_DIR)/design,$$size); run=$$?; \
	    echo "HDR_BYTES $$size: $$(grep -E '^(run case:|BENCH)' $(WINDOW_DIR)/design/sim_$$size.log | tr '\n' ' ')"; \
	    test $$run -eq 0 && grep -q '^BENCH PASS$$' $(WINDOW_DIR)/design/sim_$$size.log || status=1; \
	done; exit $$status

final-window-bench-fails:
	$(MAKE) -s revision-sources REVISION=final
	rm -rf $(WINDOW_DIR)/mutant && mkdir -p $(WINDOW_DIR)/mutant && cp -r build/final/src/rtl $(WINDOW_DIR)/mutant/
	patch -s -p1 -F0 -d $(WINDOW_DIR)/mutant -i $(abspath $(WINDOW_MUTANT))
	status=0; for size in $(WINDOW_SIZES); do \
	    $(call window_files,$(WINDOW_DIR)/mutant/rtl,$(WINDOW_DIR)/mutant,$$size) || exit 1; \
	    $(call window_run,$(WINDOW_DIR)/mutant,$$size); run=$$?; \
	    echo "HDR_BYTES $$size: $$(grep -m1 -E '^BENCH' $(WINDOW_DIR)/mutant/sim_$$size.log)"; \
	    grep -m1 '^mismatch' $(WINDOW_DIR)/mutant/sim_$$size.log; \
	    test $$run -ne 0 && grep -q '^BENCH FAIL case: egress beat [0-9]* differs' $(WINDOW_DIR)/mutant/sim_$$size.log \
	        || status=1; \
	done; exit $$status

# Proof of the surviving aligner mutant by induction over the aligner, its mutant and the ingress that feeds both
# (tests/cases/mutants), and the same proof on a mutant of the line that must fail with a counterexample.

MUTANT_PROOF ?= build/mutant/proof

.PHONY: mutant-proof mutant-proof-fails

# $(call mutant_proof,PATCH,DIR)
mutant_proof = rm -rf $(2) && python3 tests/mutant_proof.py $(1) $(2) \
    && { sby -f $(2)/proof.sby -d $(2)/run > $(2)/sby.log 2>&1; status=$$?; grep -E "summary|DONE" $(2)/sby.log | tail -6; }

mutant-proof:
	$(call mutant_proof,tests/cases/mutants/aligner_drop_idle.patch,$(MUTANT_PROOF)/idle); test $$status -eq 0

mutant-proof-fails:
	$(call mutant_proof,tests/cases/mutants/aligner_drop_hold.patch,$(MUTANT_PROOF)/hold); \
	    test $$status -ne 0 && grep -q "DONE (FAIL" $(MUTANT_PROOF)/hold/sby.log

# The design's invariants behind the aligner mutant (tests/cases/mutants/aligner_invariants.sv): a bounded run from
# the reset and one-step induction, which together prove them; and the induction without the ready-flag invariant,
# which must find a counterexample.

.PHONY: mutant-invariants mutant-invariants-fails

mutant-invariants:
	rm -rf $(MUTANT_PROOF)/invariants && python3 tests/mutant_proof.py tests/cases/mutants/aligner_drop_idle.patch $(MUTANT_PROOF)/invariants
	sby -f $(MUTANT_PROOF)/invariants/invariants_base.sby -d $(MUTANT_PROOF)/invariants/base > $(MUTANT_PROOF)/invariants/base.log 2>&1; \
	    grep -E "DONE" $(MUTANT_PROOF)/invariants/base.log; grep -q "DONE (PASS" $(MUTANT_PROOF)/invariants/base.log
	sby -f $(MUTANT_PROOF)/invariants/invariants_step.sby -d $(MUTANT_PROOF)/invariants/step > $(MUTANT_PROOF)/invariants/step.log 2>&1; \
	    grep -E "returned" $(MUTANT_PROOF)/invariants/step.log; grep -q "returned pass for induction" $(MUTANT_PROOF)/invariants/step.log

mutant-invariants-fails:
	rm -rf $(MUTANT_PROOF)/invariants_bad && python3 tests/mutant_proof.py tests/cases/mutants/aligner_drop_idle.patch $(MUTANT_PROOF)/invariants_bad
	sby -f $(MUTANT_PROOF)/invariants_bad/invariants_step_bad.sby -d $(MUTANT_PROOF)/invariants_bad/step > $(MUTANT_PROOF)/invariants_bad/step.log 2>&1; \
	    grep -E "returned|failed assertion" $(MUTANT_PROOF)/invariants_bad/step.log; grep -q "returned FAIL for induction" $(MUTANT_PROOF)/invariants_bad/step.log

# The walker's bound invariant behind the mutant of rtl/gso_walker.sv line 692 (tests/cases/mutants/walker_invariants.sv),
# on the design and on that mutant: a bounded run from the reset and one-step induction, which together prove it; and
# a bounded run of 20 cycles on the mutant that loads a wrong bound, which must find a run that breaks it.

WALKER_PROOF ?= build/mutant/walker_proof

.PHONY: walker-invariants walker-invariants-fails

# $(call walker_invariants,DIR,PATCH)
define walker_invariants
	rm -rf $(1) && python3 tests/walker_proof.py $(1) $(2)
	sby -f $(1)/invariants_base.sby -d $(1)/base > $(1)/base.log 2>&1; \
	    grep -E "DONE" $(1)/base.log; grep -q "DONE (PASS" $(1)/base.log
	sby -f $(1)/invariants_step.sby -d $(1)/step > $(1)/step.log 2>&1; \
	    grep -E "returned" $(1)/step.log; grep -q "returned pass for induction" $(1)/step.log
endef

walker-invariants:
	$(call walker_invariants,$(WALKER_PROOF)/design,)
	$(call walker_invariants,$(WALKER_PROOF)/every,tests/cases/mutants/walker_d2_every.patch)

walker-invariants-fails:
	rm -rf $(WALKER_PROOF)/wrong && python3 tests/walker_proof.py $(WALKER_PROOF)/wrong tests/cases/mutants/walker_d2_wrong.patch
	sby -f $(WALKER_PROOF)/wrong/invariants_deep.sby -d $(WALKER_PROOF)/wrong/deep > $(WALKER_PROOF)/wrong/deep.log 2>&1; \
	    grep -E "failed assertion|DONE" $(WALKER_PROOF)/wrong/deep.log; grep -q "DONE (FAIL" $(WALKER_PROOF)/wrong/deep.log \
	    && grep -q "failed assertion walker_invariants.bound_held" $(WALKER_PROOF)/wrong/deep.log

# The payload buffer reads wr_row only under wr_en (tests/cases/mutants/payload_row.sv): two buffers from one
# power-up, fed rows that agree only while wr_en is high, keep equal outputs and macro pins. Proved by a bounded run
# and induction of four steps. The twin runs it on a buffer whose read of one bank sets the other's write enable,
# which must fail.

PAYLOAD_PROOF ?= build/mutant/payload_proof

.PHONY: payload-row-proof payload-row-proof-fails

payload-row-proof:
	rm -rf $(PAYLOAD_PROOF)/design && python3 tests/payload_proof.py $(PAYLOAD_PROOF)/design
	sby -f $(PAYLOAD_PROOF)/design/payload.sby -d $(PAYLOAD_PROOF)/design/job > $(PAYLOAD_PROOF)/design/job.log 2>&1; \
	    grep -E "returned|DONE" $(PAYLOAD_PROOF)/design/job.log; grep -q "DONE (PASS" $(PAYLOAD_PROOF)/design/job.log

payload-row-proof-fails:
	rm -rf $(PAYLOAD_PROOF)/we_read && python3 tests/payload_proof.py $(PAYLOAD_PROOF)/we_read \
	    tests/cases/mutants/payload_we_read.patch
	sby -f $(PAYLOAD_PROOF)/we_read/payload.sby -d $(PAYLOAD_PROOF)/we_read/job > $(PAYLOAD_PROOF)/we_read/job.log 2>&1; \
	    grep -E "Assert failed|DONE" $(PAYLOAD_PROOF)/we_read/job.log; grep -q "DONE (FAIL" $(PAYLOAD_PROOF)/we_read/job.log \
	    && grep -q "basecase.*Assert failed in payload_row: row_held" $(PAYLOAD_PROOF)/we_read/job.log

# The reset window of the aligner mutant at the block's ports (tests/reset_window.py): one copy of the block in which
# line 246 reads an unknown where the design and the mutant differ, from any power-up alike in both, the retiming
# flops of the reset synchronizers included. reset-window proves by a bounded run that every output port and every
# SRAM pin is the same in both up to the first cycle after the core reset. reset-window-registers lists the registers that may still differ in that cycle.
# reset-window-fails passes only if two runs fail: the aligner's mode found unknown within three cycles (the unknown
# is live), and the window run on a block whose in_tready is not gated by the reset found unknown at in_tready.

RESET_WINDOW ?= build/mutant/reset_window

.PHONY: reset-window reset-window-registers reset-window-fails

# $(call reset_window_model,DIR,OPTION)
reset_window_model = rm -rf $(1) && python3 tests/reset_window.py $(1) $(2) && (cd $(1) && yosys -q -l model.log model.ys > /dev/null) \
    && python3 tests/reset_window.py $(1) --jobs

# $(call reset_window_failed,LOG,CHECKS,LABEL): the run failed, and at the check of that label
reset_window_failed = grep -E "Assert failed|DONE" $(1); grep -q "DONE (FAIL" $(1) \
    && grep -q "Assert failed in window_top: $$(grep " $(3)$$" $(2) | cut -d' ' -f1)$$" $(1)

reset-window:
	$(call reset_window_model,$(RESET_WINDOW)/mutant,)
	sby -f $(RESET_WINDOW)/mutant/window.sby -d $(RESET_WINDOW)/mutant/window > $(RESET_WINDOW)/mutant/window.log 2>&1; \
	    grep -E "returned|DONE" $(RESET_WINDOW)/mutant/window.log; grep -q "DONE (PASS" $(RESET_WINDOW)/mutant/window.log

reset-window-registers:
	test -f $(RESET_WINDOW)/mutant/registers.sby || { $(call reset_window_model,$(RESET_WINDOW)/mutant,); }
	sby -f $(RESET_WINDOW)/mutant/registers.sby -d $(RESET_WINDOW)/mutant/registers > $(RESET_WINDOW)/mutant/registers.log 2>&1; \
	    grep -E "returned|DONE" $(RESET_WINDOW)/mutant/registers.log; grep -q "DONE (" $(RESET_WINDOW)/mutant/registers.log
	grep -oE "Assert failed in window_top: chk_[0-9]+" $(RESET_WINDOW)/mutant/registers.log | sed 's/.*: //' | sort -u \
	    | while read c; do grep "^$$c " $(RESET_WINDOW)/mutant/registers_checks.txt; done | cut -d' ' -f2- \
	    > $(RESET_WINDOW)/mutant/registers_open.txt; wc -l < $(RESET_WINDOW)/mutant/registers_open.txt

reset-window-fails:
	test -f $(RESET_WINDOW)/mutant/live.sby || { $(call reset_window_model,$(RESET_WINDOW)/mutant,); }
	sby -f $(RESET_WINDOW)/mutant/live.sby -d $(RESET_WINDOW)/mutant/live > $(RESET_WINDOW)/mutant/live.log 2>&1; \
	    grep -E "Assert failed|DONE" $(RESET_WINDOW)/mutant/live.log; grep -q "DONE (FAIL" $(RESET_WINDOW)/mutant/live.log
	$(call reset_window_model,$(RESET_WINDOW)/ready_ungated,--bad)
	sby -f $(RESET_WINDOW)/ready_ungated/window.sby -d $(RESET_WINDOW)/ready_ungated/window \
	    > $(RESET_WINDOW)/ready_ungated/window.log 2>&1; \
	    $(call reset_window_failed,$(RESET_WINDOW)/ready_ungated/window.log,$(RESET_WINDOW)/ready_ungated/window_checks.txt,port in_tready)

# Reset insensitivity by unit (tests/unseen.py): after its reset a unit drives every output defined (under its valid,
# where a contract names one) whatever it powered up in and whatever its inputs did during the reset. The aligner's
# unit, the design's and the mutant's, is checked with every register that the reset leaves unknown; the other units
# with only the registers that may differ between the design's block and the mutant's at the end of the core reset
# (tests/cases/unseen/differ.txt), the rest powered up in any defined state. unseen-unit runs one unit:
#   make unseen-unit UNSEEN_UNIT=walker UNSEEN_OPTION=--differ UNSEEN_ENGINE=prove|induct
UNSEEN ?= build/mutant/unseen
UNSEEN_UNIT ?= aligner
UNSEEN_OPTION ?=
UNSEEN_ENGINE ?= prove
UNSEEN_DIR ?= $(UNSEEN)/$(UNSEEN_UNIT)$(subst --,_,$(UNSEEN_OPTION))
# unit:option:engine
UNSEEN_RUNS := aligner::induct aligner:--mutant:induct walker:--differ:induct segmenter:--differ:induct \
    template:--differ:prove payload:--differ:prove merger:--differ:prove egress:--differ:prove regs:--differ:prove

.PHONY: unseen unseen-quick unseen-unit unseen-fails unseen-differ

# $(call unseen_model,UNIT,DIR,OPTION)
unseen_model = rm -rf $(2) && python3 tests/unseen.py $(1) $(2) $(3) && (cd $(2) && yosys -q -l reset.log reset.ys > /dev/null) \
    && python3 tests/unseen.py $(1) $(2) --init && (cd $(2) && yosys -q -l encode.log encode.ys > /dev/null) \
    && python3 tests/unseen.py $(1) $(2) --jobs

unseen-unit:
	$(call unseen_model,$(UNSEEN_UNIT),$(UNSEEN_DIR),$(UNSEEN_OPTION))
	sby -f $(UNSEEN_DIR)/$(UNSEEN_ENGINE).sby -d $(UNSEEN_DIR)/$(UNSEEN_ENGINE) > $(UNSEEN_DIR)/$(UNSEEN_ENGINE).log 2>&1; \
	    grep -E "Assert failed|DONE" $(UNSEEN_DIR)/$(UNSEEN_ENGINE).log | head -20; grep -q "DONE (PASS" $(UNSEEN_DIR)/$(UNSEEN_ENGINE).log

# the units whose checks take seconds, run in CI
UNSEEN_QUICK := template:--differ:prove payload:--differ:prove merger:--differ:prove egress:--differ:prove \
    regs:--differ:prove

unseen unseen-quick: UNSEEN_LIST = $(if $(filter unseen-quick,$@),$(UNSEEN_QUICK),$(UNSEEN_RUNS))

unseen unseen-quick:
	status=0; for run in $(UNSEEN_LIST); do \
	    unit=$${run%%:*}; rest=$${run#*:}; option=$${rest%%:*}; engine=$${rest#*:}; \
	    $(MAKE) -s unseen-unit UNSEEN_UNIT=$$unit UNSEEN_OPTION=$$option UNSEEN_ENGINE=$$engine \
	        || { echo "unseen: $$run fails"; status=1; }; \
	done; exit $$status

# the registers that may differ at the end of the core reset, by the reset window's register runs of the units that
# hold any (the split runs of the others found none); writes tests/cases/unseen/differ.txt
UNSEEN_DIFFER_UNITS := u_walker u_segmenter u_merger

unseen-differ:
	test -f $(RESET_WINDOW)/mutant/registers_u_walker.sby || { $(call reset_window_model,$(RESET_WINDOW)/mutant,); }
	for unit in $(UNSEEN_DIFFER_UNITS); do \
	    sby -f $(RESET_WINDOW)/mutant/registers_$$unit.sby -d $(RESET_WINDOW)/mutant/registers_$$unit \
	        > $(RESET_WINDOW)/mutant/registers_$$unit.log 2>&1 & \
	done; wait
	for unit in $(UNSEEN_DIFFER_UNITS); do grep -q "DONE (" $(RESET_WINDOW)/mutant/registers_$$unit.log || exit 1; done
	{ echo "# generated by make unseen-differ from the reset window's register runs; do not edit"; \
	  for unit in $(UNSEEN_DIFFER_UNITS); do \
	    grep -oE "Assert failed in window_top: chk_[0-9]+" $(RESET_WINDOW)/mutant/registers_$$unit.log | sed 's/.*: //' \
	        | sort -u | while read c; do grep "^$$c " $(RESET_WINDOW)/mutant/registers_$${unit}_checks.txt | cut -d' ' -f2; done; \
	  done | sort; } > tests/cases/unseen/differ.txt
	grep -vc "^#" tests/cases/unseen/differ.txt

# passes only if both faults fail the check: the payload buffer with a read that sets the other bank's write enable
# (a contract input read without its valid), and the walker whose idle header bound reads the super-packet's MSS (a
# register of differ.txt)
unseen-fails:
	$(call unseen_model,payload,$(UNSEEN)/payload_bad,--differ --bad)
	sby -f $(UNSEEN)/payload_bad/prove.sby -d $(UNSEEN)/payload_bad/prove > $(UNSEEN)/payload_bad/prove.log 2>&1; \
	    grep -E "Assert failed|DONE" $(UNSEEN)/payload_bad/prove.log | head -5; grep -q "DONE (FAIL" $(UNSEEN)/payload_bad/prove.log
	$(call unseen_model,walker,$(UNSEEN)/walker_bad,--differ --bad)
	sby -f $(UNSEEN)/walker_bad/induct.sby -d $(UNSEEN)/walker_bad/induct > $(UNSEEN)/walker_bad/induct.log 2>&1; \
	    grep -E "Assert failed|DONE" $(UNSEEN)/walker_bad/induct.log | head -5; grep -q "DONE (FAIL" $(UNSEEN)/walker_bad/induct.log \
	    && grep -q "^$$(grep -oE 'Assert failed in unseen_top: chk_[0-9]+' $(UNSEEN)/walker_bad/induct.log | head -1 | sed 's/.*: //') output walk_hmin$$" \
	        $(UNSEEN)/walker_bad/checks.txt
