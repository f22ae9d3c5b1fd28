# verification targets

SIGNOFF_CONFIG := signoff/tx_gso.toml
SIGNOFF_CORES ?= 8

.PHONY: cases check-cases model-test bench ci-bench ci-early signoff-full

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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/ci_bench

ci-early: build/base/place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early build/base/place.def --out build/signoff/ci_early
