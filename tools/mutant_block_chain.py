#!/usr/bin/env python3
"""The chain of tools/mutant_chain.py lifted to the block: each aligner of the chain in a copy of the block's top
whose rest reads the unit of ingress and aligner through the masks of tests/cases/mutants/aligner_unit.sv
(tests/mutant_step.py), so that every link compares the block's ports. Called by tools/tools.mk
(mutant-block-equivalence).

tools/mutant_block_chain.py PATCH DIR THREADS BUDGET LIBS [--expect-different] [--links=B1,B3] [--unset=coupled]

Links, each one run of eqcheck from a reset of six cycles on both resets, scan_en and test_mode at 0:
  B0  the masked block with the design's RTL aligner        = design    the clock gates taken as enables
  B1  design     = design_a   second-stage loads      (aligner_stage2.lec)
  B2  design_a   = design_v   rotation                (aligner_rotation.lec)
  B3  design_v   = mutant_v   the mutant's relation   (aligner_mutant.lec)
  B4  mutant_v   = mutant_b   segment resets          (aligner_idle.lec)
  B5  mutant_b   = mutant_a   rotation                (aligner_rotation.lec)
  B6  mutant_a   = mutant     second-stage loads      (aligner_stage2.lec)
  B7  the masked block with the mutant's RTL aligner        = mutant    the clock gates taken as enables
Each name is gatesyn's netlist of the masked block (tools/synth_unit.tcl, no constraints) with that aligner of the chain, every clock
gate of the block replaced by the enable of its flops. Every register outside the unit is
mapped to its namesake. With --expect-different only B3 runs, and exit 0 means the checker found the two different.
--unset=coupled makes each claim one from any two power-ups alike in the registers the checker pairs, as in
tools/mutant_chain.py.
"""
import json
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))
from mutant_chain import SEGMENT, STAGE2, chain_aligners, run, verdict  # noqa: E402
from mutant_proof import enables_for_gates  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
WRAPPERS = ROOT / "tests" / "cases" / "mutants" / "sram_write.sv"

JOB = """input_paths:
  - ['in/gold.v'{gold_boxes}]
  - ['in/net.v'{net_boxes}]
verilog_design1_top: 'tx_gso'
verilog_design2_top: 'tx_gso'
liberty_files: [{libs}]
mode: reset
reset: {{rst_n: 0, reg_rst_n: 0}}
reset_cycles: 6
golden_x: free
{coarse}clock: ['clk', 'reg_clk']
control_rule: off
constants: {{scan_en: 0, test_mode: 0}}
clock_gates: as_enables
unset_registers: {unset}
hints: ['{hints}']
threads: {threads}
budget_wall_s: {budget}
budget_rss_gb: 16
report_json: report.json
"""


def block_files(folder, ingress, aligner, gates):
    """FOLDER/rtl with the block's sources, the macro wrappers, the given ingress and aligner, and the masked top.
    Without GATES every clock gate of the rest is replaced by the enable of its flops, as in the two units."""
    rtl = folder / "rtl"
    rtl.mkdir(parents=True, exist_ok=True)
    names = [name for name in json.loads((ROOT / "design.json").read_text())["files"]
             if not Path(name).name.startswith("gso_sram_")]
    for name in names:
        text = (ROOT / name).read_text()
        if not gates and "gso_icg " in text and Path(name).name != "gso_icg.sv":
            text = enables_for_gates(text, Path(name).name, ("clk", "reg_clk"))
        (rtl / Path(name).name).write_text(text)
    shutil.copy(WRAPPERS, rtl)
    shutil.copy(ingress, rtl / "gso_ingress.sv")
    shutil.copy(aligner, rtl / "gso_aligner.sv")
    subprocess.run([sys.executable, str(ROOT / "tests" / "mutant_step.py"), str(ROOT / "rtl" / "tx_gso.sv"),
                    str(rtl / "tx_gso.sv")], check=True)
    files = [rtl / WRAPPERS.name] + [rtl / Path(name).name for name in names]
    (folder / "sources.f").write_text("".join(f"{f}\n" for f in files))
    return folder / "sources.f"


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    expect_different = "--expect-different" in sys.argv
    if len(args) != 5:
        sys.exit(__doc__)
    patch, work, threads, budget, libs = Path(args[0]), Path(args[1]).resolve(), args[2], args[3], args[4]
    lib_list = ", ".join(libs.split())
    lib_args = [a for lib in libs.split() for a in ("--lib", lib)]
    shutil.rmtree(work, ignore_errors=True)
    src, aligners = chain_aligners(patch, work / "unit")

    chosen = [a.split("=", 1)[1].split(",") for a in sys.argv if a.startswith("--links=")]
    unset = ([a.split("=", 1)[1] for a in sys.argv if a.startswith("--unset=")] or ["chosen_after_reset"])[-1]
    if unset not in ("chosen_after_reset", "coupled"):
        sys.exit(f"--unset={unset}: chosen_after_reset or coupled")
    links = [("B0", "rtl", "design", "design", None, []),
             ("B1", "net", "design", "design_a", "aligner_stage2.lec", STAGE2),
             ("B2", "net", "design_a", "design_v", "aligner_rotation.lec", ["u_aligner.s2_hi"]),
             ("B3", "net", "design_v", "mutant_v", "aligner_mutant.lec", ["u_aligner.mode"] + SEGMENT),
             ("B4", "net", "mutant_v", "mutant_b", "aligner_idle.lec", SEGMENT),
             ("B5", "net", "mutant_b", "mutant_a", "aligner_rotation.lec", ["u_aligner.s2_hi"]),
             ("B6", "net", "mutant_a", "mutant", "aligner_stage2.lec", STAGE2),
             ("B7", "rtl", "mutant", "mutant", None, [])]
    if expect_different:
        links = [link for link in links if link[0] == "B3"]
    elif chosen:
        links = [link for link in links if link[0] in chosen[0]]
    needed = {name for link in links for name in link[2:4]}

    # the masked block with each aligner of the chain, synthesized
    nets = {}
    for name in sorted(needed):
        folder = work / "block" / name
        sources = block_files(folder, src / "gso_ingress.sv", aligners[name], False)
        if run(["gatesyn", str(ROOT / "tools" / "synth_unit.tcl"), "tx_gso", str(sources), str(folder / "synth"),
                threads], folder / "synth.log", cwd=ROOT) != 0:
            sys.exit(f"synthesis of {name} failed: {folder / 'synth.log'}")
        nets[name] = folder / "synth" / "synth.v"

    # the masked block with the design's and the mutant's RTL, clock gates as written
    refs = {}
    for name, aligner in (("design", ROOT / "rtl" / "gso_aligner.sv"),
                          ("mutant", src / "mutated" / "rtl" / "gso_aligner.sv")):
        if name not in {link[2] for link in links if link[1] == "rtl"}:
            continue
        folder = work / "ref" / name
        sources = block_files(folder, ROOT / "rtl" / "gso_ingress.sv", aligner, True)
        refs[name] = folder / "ref.v"
        if run(["gatesyn", "ref", "--top", "tx_gso", *lib_args, "--threads", threads, "-o", str(refs[name]),
                *sources.read_text().split()], folder / "ref.log") != 0:
            sys.exit(f"reference of {name} failed: {folder / 'ref.log'}")

    results = []
    for name, kind, gold, cand, relation, free in links:
        folder = work / "links" / name
        (folder / "in").mkdir(parents=True)
        if kind == "rtl":
            shutil.copy(refs[gold], folder / "in" / "gold.v")
            shutil.copy(str(refs[gold]) + ".boxes", folder / "in" / "gold.v.boxes")
            shutil.copy(nets[cand], folder / "in" / "net.v")
            shutil.copytree(nets[cand].parent / "stages", folder / "in" / "stages")
            job = JOB.format(gold_boxes=", 'in/gold.v.boxes'", net_boxes=", 'in/gold.v.boxes'", coarse="coarse_cells: true\n",
                             hints="in/stages", libs=lib_list, threads=threads, budget=budget, unset=unset)
        else:
            subprocess.run([sys.executable, str(ROOT / "tools" / "mutant_hints.py"), str(nets[gold]), str(nets[cand]),
                            str(ROOT / "tools" / relation), str(folder / "in"), *free], check=True)
            job = JOB.format(gold_boxes="", net_boxes="", coarse="", hints="in/h", libs=lib_list, threads=threads,
                             budget=budget, unset=unset)
        (folder / "job.yaml").write_text(job)
        status = run(["eqcheck", "--config", "job.yaml"], folder / "eqcheck.log", cwd=folder)
        results.append((name, status, verdict(folder / "eqcheck.log")))
        print(f"{name}: exit {status}: {results[-1][2]}", flush=True)
    if expect_different:
        sys.exit(0 if results[0][1] == 1 else 1)
    sys.exit(0 if len(results) == len(links) and all(s == 0 for _, s, _ in results) else 1)


if __name__ == "__main__":
    main()
