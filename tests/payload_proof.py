#!/usr/bin/env python3
"""SymbiYosys job for the payload buffer's write row (tests/cases/mutants/payload_row.sv): two buffers from one
state, one fed a row that equals the other's only under wr_en. Called by tests/tests.mk (payload-row-proof and its
-fails twin).

tests/payload_proof.py DIR [PATCH]

DIR receives gso_payload.sv, the buffer (patched by PATCH if given) with its clock gates replaced by the enables of
their flops, and payload.sby: a bounded run of four cycles from the common power-up and induction of four steps.
"""
import subprocess
import sys
from pathlib import Path

from mutant_proof import enables_for_gates

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "cases" / "mutants" / "payload_row.sv"

JOB = """[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang gso_payload.sv payload_row.sv --top payload_row
prep -top payload_row
flatten
setundef -undriven -anyseq
memory_map -formal
opt -fast

[files]
{folder}/gso_payload.sv
{harness}
"""


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    folder = Path(sys.argv[1]).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    original = (ROOT / "rtl" / "gso_payload.sv").read_text()
    payload = original
    if len(sys.argv) == 3:
        mutated = folder / "mutated"
        (mutated / "rtl").mkdir(parents=True, exist_ok=True)
        (mutated / "rtl" / "gso_payload.sv").write_text(original)
        subprocess.run(["patch", "-s", "-p1", "-F0", "-d", str(mutated), "-i", str(Path(sys.argv[2]).resolve())],
                       check=True)
        payload = (mutated / "rtl" / "gso_payload.sv").read_text()
        if payload == original:
            sys.exit(f"{sys.argv[2]}: nothing changed")
    (folder / "gso_payload.sv").write_text(enables_for_gates(payload, "gso_payload.sv"))
    (folder / "payload.sby").write_text(JOB.format(folder=folder, harness=HARNESS))


if __name__ == "__main__":
    main()
