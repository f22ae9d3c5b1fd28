#!/usr/bin/env python3
"""The walker mutant of rtl/gso_walker.sv line 692 against the design by a chain of equivalence checks on the walker
alone. Called by tools/tools.mk (walker-relation-equivalence and its -fails twin).

tools/walker_chain.py PATCH DIR THREADS BUDGET LIBS [--expect-different]

Links, each one run of eqcheck from a reset of one cycle, all inputs free after it (scan_en included):
  L0  the design's RTL    = design   gatesyn's netlist of the walker, with its synthesis stages as hints
  L1  design              = mutant   b_d2_hi free, the relation of walker_mutant.lec
  L2  the mutant's RTL    = mutant   as L0
Every link runs; exit 0 when every one is proved equivalent. With --expect-different only L1 runs, and exit 0
means the checker found the two different (exit 1), or gave no answer (exit 2) with the relation's invariant on the
mutant's bound shown false. A difference needs a segmenting walk of seven headers or more, which the checker's search
for a run has not reached.
"""
import json
import shutil
import subprocess
import sys
from pathlib import Path

from mutant_chain import run, verdict

REFUTED = "false under this relation: next(~reading | (b_b_d2_hi == b_bound))"

ROOT = Path(__file__).resolve().parent.parent
ICG = ROOT / "rtl" / "gso_icg.sv"
FREE = ["b_d2_hi"]

RTL_JOB = """input_paths:
  - ['in/gold.v', 'in/gold.v.boxes']
  - ['in/net.v', 'in/gold.v.boxes']
verilog_design1_top: 'gso_walker'
verilog_design2_top: 'gso_walker'
liberty_files: [{libs}]
mode: reset
reset: {{rst_n: 0}}
reset_cycles: 1
golden_x: free
coarse_cells: true
clock: ['clk']
unset_registers: chosen_after_reset
hints: ['in/stages']
threads: {threads}
budget_wall_s: {budget}
budget_rss_gb: 8
report_json: report.json
"""

NET_JOB = """input_paths:
  - ['in/gold.v']
  - ['in/net.v']
verilog_design1_top: 'gso_walker'
verilog_design2_top: 'gso_walker'
liberty_files: [{libs}]
mode: reset
reset: {{rst_n: 0}}
reset_cycles: 1
golden_x: free
clock: ['clk']
unset_registers: chosen_after_reset
hints: ['in/h']
threads: {threads}
budget_wall_s: {budget}
budget_rss_gb: 8
report_json: report.json
trace_vcd: difference.vcd
"""


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    expect_different = "--expect-different" in sys.argv
    if len(args) != 5:
        sys.exit(__doc__)
    patch, work, threads, budget, libs = Path(args[0]).resolve(), Path(args[1]).resolve(), args[2], args[3], args[4]
    lib_list = ", ".join(libs.split())
    shutil.rmtree(work, ignore_errors=True)

    # the two walkers
    walkers = {"design": ROOT / "rtl" / "gso_walker.sv", "mutant": work / "mutant" / "rtl" / "gso_walker.sv"}
    walkers["mutant"].parent.mkdir(parents=True)
    shutil.copy(walkers["design"], walkers["mutant"])
    subprocess.run(["patch", "-s", "-p1", "-F0", "-d", str(work / "mutant"), "-i", str(patch)], check=True)
    if walkers["mutant"].read_text() == walkers["design"].read_text():
        sys.exit(f"{patch}: nothing changed")

    nets, refs = {}, {}
    lib_args = [a for lib in libs.split() for a in ("--lib", lib)]
    for name, walker in walkers.items():
        folder = work / name
        folder.mkdir(exist_ok=True)
        (folder / "sources.f").write_text(f"{ICG}\n{walker}\n")
        if run(["gatesyn", str(ROOT / "tools" / "synth_unit.tcl"), "gso_walker", str(folder / "sources.f"),
                str(folder / "synth"), threads], folder / "synth.log", cwd=ROOT) != 0:
            sys.exit(f"synthesis of {name} failed: {folder / 'synth.log'}")
        nets[name] = folder / "synth"
        refs[name] = folder / "ref.v"
        if run(["gatesyn", "ref", "--top", "gso_walker", *lib_args, "--threads", threads, "-o", str(refs[name]),
                str(ICG), str(walker)], folder / "ref.log") != 0:
            sys.exit(f"reference of {name} failed: {folder / 'ref.log'}")

    links = [("L0", "rtl", "design", "design"), ("L1", "net", "design", "mutant"), ("L2", "rtl", "mutant", "mutant")]
    if expect_different:
        links = [link for link in links if link[0] == "L1"]
    results = []
    for name, kind, gold, cand in links:
        folder = work / "links" / name
        (folder / "in").mkdir(parents=True)
        if kind == "rtl":
            shutil.copy(refs[gold], folder / "in" / "gold.v")
            shutil.copy(str(refs[gold]) + ".boxes", folder / "in" / "gold.v.boxes")
            shutil.copy(nets[cand] / "synth.v", folder / "in" / "net.v")
            shutil.copytree(nets[cand] / "stages", folder / "in" / "stages")
            job = RTL_JOB
        else:
            subprocess.run([sys.executable, str(ROOT / "tools" / "mutant_hints.py"), str(nets[gold] / "synth.v"),
                            str(nets[cand] / "synth.v"), str(ROOT / "tools" / "walker_mutant.lec"),
                            str(folder / "in"), *FREE], check=True)
            job = NET_JOB
        (folder / "job.yaml").write_text(job.format(libs=lib_list, threads=threads, budget=budget))
        status = run(["eqcheck", "--config", "job.yaml"], folder / "eqcheck.log", cwd=folder)
        results.append((name, status, verdict(folder / "eqcheck.log")))
        print(f"{name}: exit {status}: {results[-1][2]}", flush=True)
    if expect_different:
        report = work / "links" / "L1" / "report.json"
        hints = json.loads(report.read_text()).get("hints", "") if report.exists() else ""
        refuted = results[0][1] == 2 and REFUTED in hints
        print(f"L1: the relation on the mutant's bound is {'shown false' if refuted else 'not shown false'}")
        sys.exit(0 if results[0][1] == 1 or refuted else 1)
    sys.exit(0 if len(results) == len(links) and all(s == 0 for _, s, _ in results) else 1)


if __name__ == "__main__":
    main()
