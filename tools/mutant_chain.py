#!/usr/bin/env python3
"""The aligner mutant against the design by a chain of equivalence checks on the unit of ingress and aligner
(tests/cases/mutants/aligner_unit.sv). Called by tools/tools.mk (mutant-relation-equivalence and its -fails twin).

tools/mutant_chain.py PATCH DIR THREADS BUDGET LIBS [--expect-different] [--links=L1,L3] [--reset-sync]
    [--reset-cycles=N] [--unset=coupled] [--in-reset]

Links, each one run of eqcheck from a reset held for six cycles (--reset-cycles sets another count), all inputs free
after it:
  L0  the design's RTL, with its clock gates      = design     the clock gates taken as enables
  L1  design                                      = design_a   second-stage loads      (aligner_stage2.lec)
  L2  design_a                                    = design_v   rotation                (aligner_rotation.lec)
  L3  design_v                                    = mutant_v   the mutant's relation   (aligner_mutant.lec)
  L4  mutant_v                                    = mutant_b   segment resets          (aligner_idle.lec)
  L5  mutant_b                                    = mutant_a   rotation                (aligner_rotation.lec)
  L6  mutant_a                                    = mutant     second-stage loads      (aligner_stage2.lec)
  L7  the mutant's RTL, with its clock gates      = mutant     the clock gates taken as enables
design and mutant are gatesyn's netlists of the unit with the clock gates replaced by the enables of their flops
(tests/mutant_proof.py); the others have the changes of tests/mutant_variants.py: _a second-stage loads, _b and _v
also the rotation, mutant_v also the segment resets. Every link runs; exit 0 when every one is proved equivalent.
With --expect-different only L3 runs, and exit 0 means the checker found the two different (exit 1). --links
runs only the links named, and passes when those are proved. --reset-sync gives the unit the block's reset path: its
rst_n goes through the core's gso_reset_sync (u_rst_core, test_mode at 0), which drives the ingress's and the
aligner's resets as in the block, so each link's reset is the block's.

--unset=coupled makes each claim one from any two power-ups that are alike in the registers the checker pairs,
where by default the golden's registers that no reset sets may be picked after the reset. The RTL's clock gates hold
latches that have no partner in the netlists, so in that form L0 and L7 take as reference the sources that the
netlists are synthesized from, with the clock gates replaced by enables, instead of the RTL as written.

--in-reset runs one check instead of the links: the design's netlist against the mutant's, register by register
from the first cycle, with rst_n held low in every cycle. With --expect-different rst_n is free, and exit 0 means
the checker found the two different.
"""
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UNIT = ROOT / "tests" / "cases" / "mutants" / "aligner_unit.sv"
STAGE2 = ["u_aligner.s2_lane=9:0", "u_aligner.s2_first"]
SEGMENT = ["u_aligner." + n for n in
           "seg_lo rot seg_started seg_first flush_pending piece_rows piece_first".split()]

RTL_JOB = """input_paths:
  - ['in/gold.v', 'in/gold.v.boxes']
  - ['in/net.v', 'in/gold.v.boxes']
verilog_design1_top: 'aligner_unit'
verilog_design2_top: 'aligner_unit'
liberty_files: [{libs}]
mode: reset
reset: {{rst_n: 0}}
reset_cycles: {cycles}
golden_x: free
coarse_cells: true
clock: ['clk']
clock_gates: as_enables
unset_registers: {unset}
threads: {threads}
budget_wall_s: {budget}
budget_rss_gb: 8
report_json: report.json
"""

NET_JOB = """input_paths:
  - ['in/gold.v']
  - ['in/net.v']
verilog_design1_top: 'aligner_unit'
verilog_design2_top: 'aligner_unit'
liberty_files: [{libs}]
mode: reset
reset: {{rst_n: 0}}
reset_cycles: {cycles}
golden_x: free
clock: ['clk']
unset_registers: {unset}
hints: ['in/h']
threads: {threads}
budget_wall_s: {budget}
budget_rss_gb: 8
report_json: report.json
"""


IN_RESET_JOB = """input_paths:
  - ['in/gold.v']
  - ['in/net.v']
verilog_design1_top: 'aligner_unit'
verilog_design2_top: 'aligner_unit'
liberty_files: [{libs}]
mode: strict
{constants}golden_x: free
clock: ['clk']
threads: {threads}
budget_wall_s: {budget}
budget_rss_gb: 8
report_json: report.json
"""


def in_reset(nets, work, lib_list, threads, budget, expect_different):
    """The design's and the mutant's netlists register by register, rst_n held low unless a difference is asked."""
    folder = work / "links" / "in_reset"
    (folder / "in").mkdir(parents=True)
    shutil.copy(nets["design"], folder / "in" / "gold.v")
    shutil.copy(nets["mutant"], folder / "in" / "net.v")
    constants = "" if expect_different else "constants: {rst_n: 0}\n"
    (folder / "job.yaml").write_text(IN_RESET_JOB.format(libs=lib_list, threads=threads, budget=budget,
                                                          constants=constants))
    status = run(["eqcheck", "--config", "job.yaml"], folder / "eqcheck.log", cwd=folder)
    print(f"in_reset: exit {status}: {verdict(folder / 'eqcheck.log')}", flush=True)
    sys.exit(0 if status == (1 if expect_different else 0) else 1)


def run(cmd, log, cwd=None):
    with open(log, "w") as out:
        return subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def verdict(log):
    lines = [l for l in Path(log).read_text().splitlines() if "Verdict:" in l]
    return lines[-1].split("Verdict:", 1)[1].strip()[:160] if lines else "no verdict in " + str(log)


def chain_aligners(patch, work):
    """The aligners of the chain, gates taken as enables, each in WORK/NAME/gso_aligner.sv."""
    src = work / "src"
    subprocess.run([sys.executable, str(ROOT / "tests" / "mutant_proof.py"), str(patch), str(src)], check=True)
    variants = ROOT / "tests" / "mutant_variants.py"
    mutant_text = (src / "gso_aligner_mutant.sv").read_text().replace("module gso_aligner_mutant", "module gso_aligner", 1)
    plan = {"design": ("", []), "mutant": ("", []),
            "design_a": ("design", ["--stage2-loads"]), "design_v": ("design", ["--stage2-loads", "--rotation"]),
            "mutant_a": ("mutant", ["--stage2-loads"]), "mutant_b": ("mutant", ["--stage2-loads", "--rotation"]),
            "mutant_v": ("mutant", ["--stage2-loads", "--rotation", "--idle-resets"])}
    aligners = {name: work / name / "gso_aligner.sv" for name in plan}
    for name, (source, changes) in plan.items():
        aligners[name].parent.mkdir(parents=True)
        if name == "design":
            shutil.copy(src / "gso_aligner.sv", aligners[name])
        elif name == "mutant":
            aligners[name].write_text(mutant_text)
        else:
            subprocess.run([sys.executable, str(variants), str(aligners[source]), str(aligners[name]), *changes],
                           check=True)
    return src, aligners


def unit_with_reset_sync(text):
    """The unit's top with the block's core reset synchronizer between its rst_n and the two units."""
    edits = [("  input  logic          rst_n,\n  input  logic          rst_async_n,\n", "  input  logic          rst_n,\n"),
             ("  assign scan_en = 1'b0;\n",
              "  assign scan_en = 1'b0;\n\n  logic          core_async_n;\n  logic          core_rst_n;\n\n"
              "  gso_reset_sync u_rst_core (\n    .clk, .arst_n (rst_n), .test_mode (1'b0), .rst_async_n (core_async_n),\n"
              "    .rst_n (core_rst_n)\n  );\n"),
             ("    .clk, .rst_n, .rst_async_n, .scan_en,\n", "    .clk, .rst_n (core_rst_n), .rst_async_n (core_async_n), .scan_en,\n"),
             ("    .clk, .rst_n, .scan_en,\n", "    .clk, .rst_n (core_rst_n), .scan_en,\n")]
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"aligner_unit.sv: '{old.strip()}' found {text.count(old)} times, expected once")
        text = text.replace(old, new)
    return text


def main():
    global UNIT
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    expect_different = "--expect-different" in sys.argv
    if len(args) != 5:
        sys.exit(__doc__)
    patch, work, threads, budget, libs = Path(args[0]), Path(args[1]).resolve(), args[2], args[3], args[4]
    lib_list = ", ".join(libs.split())
    unset = ([a.split("=", 1)[1] for a in sys.argv if a.startswith("--unset=")] or ["chosen_after_reset"])[-1]
    if unset not in ("chosen_after_reset", "coupled"):
        sys.exit(f"--unset={unset}: chosen_after_reset or coupled")
    reset_held = "--in-reset" in sys.argv
    shutil.rmtree(work, ignore_errors=True)
    src, aligners = chain_aligners(patch, work)
    if reset_held:
        aligners = {name: aligners[name] for name in ("design", "mutant")}
    extra = []
    if "--reset-sync" in sys.argv:
        UNIT = work / "aligner_unit.sv"
        UNIT.write_text(unit_with_reset_sync((ROOT / "tests" / "cases" / "mutants" / "aligner_unit.sv").read_text()))
        extra = [ROOT / "rtl" / "gso_reset_sync.sv"]
    nets = {}
    for name, aligner in aligners.items():
        folder = aligner.parent
        (folder / "sources.f").write_text("".join(f"{f}\n" for f in [*extra, src / "gso_ingress.sv", aligner, UNIT]))
        if run(["gatesyn", str(ROOT / "tools" / "synth_unit.tcl"), "aligner_unit", str(folder / "sources.f"),
                str(folder / "synth"), threads], folder / "synth.log", cwd=ROOT) != 0:
            sys.exit(f"synthesis of {name} failed: {folder / 'synth.log'}")
        nets[name] = folder / "synth" / "synth.v"
    if reset_held:
        in_reset(nets, work, lib_list, threads, budget, expect_different)

    lib_args = [a for lib in libs.split() for a in ("--lib", lib)]
    refs = {}
    for name, aligner in (("design", ROOT / "rtl" / "gso_aligner.sv"),
                          ("mutant", src / "mutated" / "rtl" / "gso_aligner.sv")):
        refs[name] = work / "ref" / f"{name}.v"
        refs[name].parent.mkdir(exist_ok=True)
        if unset == "coupled":
            sources = (work / name / "sources.f").read_text().split()
        else:
            sources = [*[str(f) for f in extra], str(ROOT / "rtl" / "gso_icg.sv"), str(ROOT / "rtl" / "gso_ingress.sv"),
                       str(aligner), str(UNIT)]
        if run(["gatesyn", "ref", "--top", "aligner_unit", *lib_args, "--threads", threads, "-o", str(refs[name]),
                *sources],
               work / "ref" / f"{name}.log") != 0:
            sys.exit(f"reference of {name} failed")

    links = [("L0", "rtl", refs["design"], nets["design"], None, []),
             ("L1", "net", nets["design"], nets["design_a"], "aligner_stage2.lec", STAGE2),
             ("L2", "net", nets["design_a"], nets["design_v"], "aligner_rotation.lec", ["u_aligner.s2_hi"]),
             ("L3", "net", nets["design_v"], nets["mutant_v"], "aligner_mutant.lec", ["u_aligner.mode"] + SEGMENT),
             ("L4", "net", nets["mutant_v"], nets["mutant_b"], "aligner_idle.lec", SEGMENT),
             ("L5", "net", nets["mutant_b"], nets["mutant_a"], "aligner_rotation.lec", ["u_aligner.s2_hi"]),
             ("L6", "net", nets["mutant_a"], nets["mutant"], "aligner_stage2.lec", STAGE2),
             ("L7", "rtl", refs["mutant"], nets["mutant"], None, [])]
    chosen = [a.split("=", 1)[1].split(",") for a in sys.argv if a.startswith("--links=")]
    cycles = int(([a.split("=", 1)[1] for a in sys.argv if a.startswith("--reset-cycles=")] or ["6"])[-1])
    if expect_different:
        links = [link for link in links if link[0] == "L3"]
    elif chosen:
        links = [link for link in links if link[0] in chosen[0]]
    results = []
    for name, kind, gold, cand, relation, free in links:
        folder = work / "links" / name
        (folder / "in").mkdir(parents=True)
        if kind == "rtl":
            shutil.copy(gold, folder / "in" / "gold.v")
            shutil.copy(str(gold) + ".boxes", folder / "in" / "gold.v.boxes")
            shutil.copy(cand, folder / "in" / "net.v")
            job = RTL_JOB
        else:
            relation_file = ROOT / "tools" / (relation or "aligner_none.lec")
            subprocess.run([sys.executable, str(ROOT / "tools" / "mutant_hints.py"), str(gold), str(cand),
                            str(relation_file), str(folder / "in"), *free], check=True)
            job = NET_JOB
        (folder / "job.yaml").write_text(job.format(libs=lib_list, threads=threads, budget=budget, cycles=cycles, unset=unset))
        status = run(["eqcheck", "--config", "job.yaml"], folder / "eqcheck.log", cwd=folder)
        results.append((name, status, verdict(folder / "eqcheck.log")))
        print(f"{name}: exit {status}: {results[-1][2]}", flush=True)
    if expect_different:
        sys.exit(0 if results[0][1] == 1 else 1)
    sys.exit(0 if len(results) == len(links) and all(s == 0 for _, s, _ in results) else 1)


if __name__ == "__main__":
    main()
