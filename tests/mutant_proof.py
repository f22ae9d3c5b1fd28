#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MITER = ROOT / "tests" / "cases" / "mutants" / "aligner_drop_miter.sv"

ICG = re.compile(r"gso_icg\s+\w+\s*\(\s*\.clk\s*\((?P<clk>[^)]*)\)\s*,\s*\.en\s*\((?P<en>.*?)\)\s*,"
                 r"\s*\.test_en\s*\((?P<test>[^)]*)\)\s*,\s*\.gclk\s*\((?P<gclk>\w+)\)\s*\);", re.S)

SBY = """[options]
mode prove
timeout 2400

[engines]
abc pdr

[script]
read_slang --allow-hierarchical-const gso_ingress.sv gso_aligner.sv gso_aligner_mutant.sv aligner_drop_miter.sv --top aligner_drop_miter
prep -top aligner_drop_miter

[files]
{folder}/gso_ingress.sv
{folder}/gso_aligner.sv
{folder}/gso_aligner_mutant.sv
{miter}
"""


# one-step induction of the same miter, with its arrays as plain registers so that the solver sees bit vectors
INDUCT = """[options]
mode prove
depth 1

[engines]
smtbmc yices

[script]
read_slang --allow-hierarchical-const gso_ingress.sv gso_aligner.sv gso_aligner_mutant.sv aligner_drop_miter.sv --top aligner_drop_miter
prep -top aligner_drop_miter
flatten
memory_map -formal
opt -fast

[files]
{folder}/gso_ingress.sv
{folder}/gso_aligner.sv
{folder}/gso_aligner_mutant.sv
{miter}
"""


# the design's invariants on tests/cases/mutants/aligner_invariants.sv: a bounded run from the reset, and one-step
# induction from any state after the first cycle; {defines} adds -D options (NO_READY_INV for the run that must fail)
INVARIANTS_BASE = """[options]
mode bmc
depth 4

[engines]
smtbmc yices

[script]
read_slang {defines}--allow-hierarchical-const gso_ingress.sv gso_aligner.sv aligner_invariants.sv --top aligner_invariants
prep -top aligner_invariants
flatten
memory_map -formal
opt -fast

[files]
{folder}/gso_ingress.sv
{folder}/gso_aligner.sv
{invariants}
"""

INVARIANTS_STEP = INVARIANTS_BASE.replace("mode bmc\ndepth 4", "mode prove\ndepth 1").replace(
    "smtbmc yices", "smtbmc --induction yices").replace("read_slang {defines}", "read_slang -D INDUCT {defines}")

INVARIANTS = ROOT / "tests" / "cases" / "mutants" / "aligner_invariants.sv"


def enables_for_gates(text, name, clocks=("clk",)):
    """Each flop behind a gso_icg gets the gate's enable on the ungated clock, and the gate goes. The cell
    latches its enable while the clock is low, so the flop loads at exactly the edges where the gate passes one."""
    gates = list(ICG.finditer(text))
    if not gates:
        sys.exit(f"{name}: no clock gate found")
    for gate in gates:
        old = f"always_ff @(posedge {gate['gclk']}) begin"
        new = f"always_ff @(posedge {gate['clk'].strip()}) if (({gate['en'].strip()}) | ({gate['test'].strip()})) begin"
        if text.count(old) != 1:
            sys.exit(f"{name}: '{old}' found {text.count(old)} times, expected once")
        text = text.replace(old, new).replace(gate.group(0), "")
    others = set(re.findall(r"@\(posedge\s+(\w+)\)", text)) - set(clocks)
    if others:
        sys.exit(f"{name}: flops on {', '.join(sorted(others))} are left")
    return text


def main():
    patch, folder = Path(sys.argv[1]), Path(sys.argv[2]).resolve()
    folder.mkdir(parents=True, exist_ok=True)

    mutated = folder / "mutated"
    (mutated / "rtl").mkdir(parents=True, exist_ok=True)
    original = (ROOT / "rtl" / "gso_aligner.sv").read_text()
    (mutated / "rtl" / "gso_aligner.sv").write_text(original)
    # fuzz 0, so a patch whose context has moved fails here and is written again by tests/gen_mutants.py
    subprocess.run(["patch", "-s", "-p1", "-F0", "-d", str(mutated), "-i", str(patch.resolve())], check=True)
    mutant = (mutated / "rtl" / "gso_aligner.sv").read_text()
    if mutant == original:
        sys.exit(f"{patch}: nothing changed")
    mutant, renamed = re.subn(r"^module gso_aligner\b", "module gso_aligner_mutant", mutant, flags=re.M)
    if renamed != 1:
        sys.exit("gso_aligner.sv: module header not found")

    (folder / "gso_ingress.sv").write_text(enables_for_gates((ROOT / "rtl" / "gso_ingress.sv").read_text(),
                                                             "gso_ingress.sv"))
    (folder / "gso_aligner.sv").write_text(enables_for_gates(original, "gso_aligner.sv"))
    (folder / "gso_aligner_mutant.sv").write_text(enables_for_gates(mutant, "gso_aligner_mutant.sv"))
    (folder / "proof.sby").write_text(SBY.format(folder=folder, miter=MITER))
    (folder / "induct.sby").write_text(INDUCT.format(folder=folder, miter=MITER))
    for name, text in (("invariants_base", INVARIANTS_BASE), ("invariants_step", INVARIANTS_STEP)):
        for suffix, defines in (("", ""), ("_bad", "-D NO_READY_INV ")):
            (folder / f"{name}{suffix}.sby").write_text(text.format(folder=folder, invariants=INVARIANTS,
                                                                    defines=defines))


if __name__ == "__main__":
    main()
