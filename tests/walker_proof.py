#!/usr/bin/env python3
"""SymbiYosys jobs for the walker's bound invariant (tests/cases/mutants/walker_invariants.sv), on the design or on a
mutant of it. Called by tests/tests.mk (walker-invariants and its -fails twin).

tests/walker_proof.py DIR [PATCH]

DIR receives gso_walker.sv, the walker (patched by PATCH if given) with its clock gates replaced by the enables of
their flops, and three jobs: invariants_base.sby, a bounded run of four cycles from the reset, invariants_step.sby,
one-step induction from any later state, and invariants_deep.sby, a bounded run of 20 cycles, long enough for a
segmenting walk to reach the header pass.
"""
import re
import subprocess
import sys
from pathlib import Path

from mutant_proof import enables_for_gates

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "cases" / "mutants" / "walker_invariants.sv"

BASE = """[options]
mode bmc
depth 4

[engines]
smtbmc yices

[script]
read_slang {defines}gso_walker.sv walker_invariants.sv --top walker_invariants
prep -top walker_invariants
flatten
memory_map -formal
opt -fast

[files]
{folder}/gso_walker.sv
{harness}
"""

DEEP = BASE.replace("depth 4", "depth 20")

STEP = BASE.replace("mode bmc\ndepth 4", "mode prove\ndepth 1").replace(
    "smtbmc yices", "smtbmc --induction yices").replace("{defines}", "-D INDUCT ")


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    folder = Path(sys.argv[1]).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    original = (ROOT / "rtl" / "gso_walker.sv").read_text()
    walker = original
    if len(sys.argv) == 3:
        mutated = folder / "mutated"
        (mutated / "rtl").mkdir(parents=True, exist_ok=True)
        (mutated / "rtl" / "gso_walker.sv").write_text(original)
        subprocess.run(["patch", "-s", "-p1", "-F0", "-d", str(mutated), "-i", str(Path(sys.argv[2]).resolve())],
                       check=True)
        walker = (mutated / "rtl" / "gso_walker.sv").read_text()
        if walker == original:
            sys.exit(f"{sys.argv[2]}: nothing changed")
    # the formal front end takes no concurrent properties, so the walker's own two are left out of the copy
    walker, dropped = re.subn(r"\n  // every walk step.*?\n(  \w+: assert property \(.*?\);\n)+", "\n", walker,
                              flags=re.S)
    if dropped != 1:
        sys.exit("gso_walker.sv: its concurrent assertions were not found")
    (folder / "gso_walker.sv").write_text(enables_for_gates(walker, "gso_walker.sv"))
    (folder / "invariants_base.sby").write_text(BASE.format(folder=folder, harness=HARNESS, defines=""))
    (folder / "invariants_step.sby").write_text(STEP.format(folder=folder, harness=HARNESS))
    (folder / "invariants_deep.sby").write_text(DEEP.format(folder=folder, harness=HARNESS, defines=""))


if __name__ == "__main__":
    main()
