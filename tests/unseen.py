#!/usr/bin/env python3
"""Reset-insensitivity checks of the block's units, one unit at a time (Yosys's xprop pass and SymbiYosys).

A unit is reset-insensitive if what it drives after its reset depends neither on the state it powered up in nor on
what its inputs did while the reset was held. Yosys's sim pass runs the unit through RESET_CYCLES cycles of reset
with every other input unknown and writes the state after it back as the flops' initial values, so a register that
the reset leaves unknown starts unknown; xprop then encodes every unknown as a flag in two-valued logic. From there
every input is defined and free, the synchronous resets too, so later resets are covered, and the unit's
rst_async_n is free in every cycle. The check asserts every output defined in every cycle.

Where a contract (CONTRACTS, and the lines of tests/cases/unseen/contracts_*.txt) says that a signal between units
is driven and read only under a valid, the producer's check asserts it defined only under that valid and the
reader's check takes it as unknown without it, so the checks of producer and reader together cover the signal.

With --differ only the registers in tests/cases/unseen/differ.txt start unknown, and every other register starts in
any defined state: differ.txt lists the registers that may differ between the design's block and the mutant's at
the end of the core reset, by the reset-window check's register runs (make unseen-differ).

  python3 tests/unseen.py UNIT FOLDER [--mutant] [--differ] [--bad]
      writes FOLDER/reset.ys and FOLDER/encode.ys; run reset.ys in FOLDER with yosys, then
  python3 tests/unseen.py UNIT FOLDER --init
      (with --differ) writes initial.il, the state after the reset with the other unknowns made free; run encode.ys
  python3 tests/unseen.py UNIT FOLDER --jobs
      writes checks.il and the jobs prove.sby (property directed reachability), induct.sby (k-induction) and
      bmc.sby (a bounded run)

UNIT is one of UNITS. --mutant takes the aligner mutant's line 246 (unit aligner). --bad builds the unit with the
fault of FAULTS, for which the check must fail. Invariants that strengthen the induction are written into a unit's
copy from tests/cases/unseen/MODULE.svh: every wire inv_* there is asserted defined as well. The clock gates are
replaced by the enables of their flops and reg_clk is clk. The SRAMs are the stubs of
tests/cases/window/sram_stubs.sv, whose read register takes any defined value on a read, and the check asserts
their chip enable, write enable and address defined, and their write data while written.
"""
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))
from mutant_proof import enables_for_gates  # noqa: E402

RESET_CYCLES = 6
PATCH = ROOT / "tests" / "cases" / "mutants" / "aligner_drop_idle.patch"

UNITS = {
    # the ingress and the aligner as the block joins them, with the outputs that the rest reads under a valid
    # driven as zero without it (tests/cases/mutants/aligner_unit.sv)
    "aligner": ("aligner_unit", ["gso_ingress.sv", "gso_aligner.sv"], ["mutants/aligner_unit.sv"]),
    "walker": ("gso_walker", ["gso_walker.sv"], []),
    "template": ("gso_template", ["gso_template.sv", "gso_sram_64x256.sv", "gso_sram_64x28.sv"],
                 ["window/sram_stubs.sv"]),
    "payload": ("gso_payload", ["gso_payload.sv", "gso_sram_256x64.sv"], ["window/sram_stubs.sv"]),
    "segmenter": ("gso_segmenter", ["gso_segmenter.sv"], []),
    "merger": ("gso_merger", ["gso_merger.sv"], []),
    "egress": ("gso_egress", ["gso_egress.sv"], []),
    "regs": ("gso_regs", ["gso_regs.sv", "gso_sync.sv"], []),
}

# signal: the valid under which its producer drives it and its reader reads it (SystemVerilog over port names)
CONTRACTS = {
    "wr_bank": "wr_en", "wr_addr": "wr_en", "wr_row": "wr_en",
    "ent_kind": "ent_valid", "ent_bank": "ent_valid", "ent_rows": "ent_valid", "ent_lanes": "ent_valid",
    "ent_first": "ent_valid", "ent_last": "ent_valid", "ent_err": "ent_valid", "ent_poison": "ent_valid",
    "pay_sum": "pay_valid",
    "tw_addr": "tw_load", "tw_data": "tw_load", "tw_par": "tw_load",
}
for _name in ("h o6 ou ip l4 v4 udp csum id ipsum seq b12 b13 mss pay flags sa sb sd se sh slot herr par sok").split():
    CONTRACTS["rec_" + _name] = "rec_valid"
# further contracts, a line each: signal, then its valid
for _table in sorted((ROOT / "tests" / "cases" / "unseen").glob("contracts_*.txt")):
    for _line in _table.read_text().splitlines():
        if _line.strip() and not _line.startswith("#"):
            _signal, _valid = _line.split(None, 1)
            CONTRACTS[_signal] = _valid.strip()

# reg_async_n clears the register side asynchronously; held and freed as the synchronous resets are
SYNC_RESETS = {"rst_n", "core_rst_n", "xing_rst_n", "reg_rst_n_sync", "reg_async_n"}
FREE = {"rst_async_n"}
ZERO = {"scan_en", "test_mode"}
CLOCKS = {"clk", "reg_clk"}

# --bad: a fault for which the check must fail. In the payload buffer a read of one bank sets the other's write
# enable, so a macro is written from a write register that a reset can have loaded with a row sent without wr_en;
# the walker reports the super-packet's MSS as its header bound while idle, a register of differ.txt.
FAULTS = {
    "payload": ("gso_payload.sv", ROOT / "tests" / "cases" / "mutants" / "payload_we_read.patch"),
    "walker": ("gso_walker.sv", ROOT / "tests" / "cases" / "unseen" / "walker_hmin_idle.patch"),
}

# the unit through its reset: every input but the reset is unknown, and sim writes the state after the reset back
# as the flops' initial values (x where the reset leaves a register unknown)
RESET = """read_slang {files} --top unseen_top
hierarchy -top unseen_top
proc
flatten
memory_map -formal
opt_clean
{ties}sim -clock clk -resetn rst_n -rstlen {cycles} -n {cycles} -w
write_rtlil reset.il
"""

# the encoding of the unknowns, from the state after the reset
ENCODE = """read_rtlil {source}
async2sync
formalff -clk2ff{anyinit}
xprop -split-ports -split-public -assume-def-inputs
opt_clean
write_rtlil model.il
"""

SBY = """[options]
{options}

[engines]
{engine}

[script]
read_rtlil {model}
hierarchy -top unseen_top

[files]
{folder}/{model}
"""


def ports(text, top):
    head = re.search(rf"module {top}\b.*?\);", text, re.S)
    if not head:
        sys.exit(f"module {top} not found")
    found = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(?://.*)?$", head[0], re.M)
    if not found:
        sys.exit(f"module {top}: no ports parsed")
    return [(d, (w or "").strip(), n) for d, w, n in found]


def harness(unit_ports, top, rams):
    """The unit with its synchronous resets held by the harness's rst_n while sim runs the reset, and free after
    it; inputs under a contract unknown whenever their valid is low."""
    lines = ["// generated by tests/unseen.py: reset-insensitivity harness", "module unseen_top ("]
    body = []
    decl = ["  input  logic clk", "  input  logic rst_n"]
    conns = []
    for d, w, n in unit_ports:
        if n in CLOCKS:
            conns.append(f".{n}(clk)")
            continue
        if n in ZERO:
            conns.append(f".{n}(1'b0)")
            continue
        if n in SYNC_RESETS:
            decl.append(f"  input  logic {n}_free")
            body.append(f"  logic {n}_i; assign {n}_i = rst_n & {n}_free;")
            conns.append(f".{n}({n}_i)")
            continue
        decl.append(f"  {d:6} logic {w} {n}")
        if d == "output":
            conns.append(f".{n}({n})")
            valid = CONTRACTS.get(n, "1'b1")
            body.append(f"  (* keep *) logic chk_{n}; assign chk_{n} = {valid};")
            continue
        if n in CONTRACTS:
            body.append(f"  logic {w} {n}_i; assign {n}_i = ({CONTRACTS[n]}) ? {n} : 'x;")
        else:
            body.append(f"  logic {w} {n}_i; assign {n}_i = {n};")
        conns.append(f".{n}({n}_i)")
    for i, width in enumerate(rams):
        decl.append(f"  input  logic [{width - 1}:0] ram_data_{i}")
    lines.append(",\n".join(decl))
    lines.append(");")
    lines += body
    lines.append(f"  {top} dut (" + ", ".join(conns) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


RAMS = {"fakeram_256x64": 64, "fakeram7_64x256": 256, "fakeram7_64x28": 28}


def sources(unit, folder, variant):
    top, rtl, cases = UNITS[unit]
    names = []
    for name in rtl:
        text = (ROOT / "rtl" / name).read_text()
        if "gso_icg " in text:
            text = enables_for_gates(text, name, clocks=("clk", "reg_clk"))
        text = text.replace("posedge reg_clk", "posedge clk")
        if name == "gso_walker.sv":
            text, n = re.subn(r"^[ \t]*a_\w+: assert property \(.*?\);$", "", text, flags=re.S | re.M)
            if n != 2:
                sys.exit(f"{name}: {n} concurrent assertions found, expected 2")
        if name == "gso_aligner.sv" and variant == "mutant":
            text = one_line(text, PATCH, name)
        if variant == "bad" and FAULTS.get(unit, (None,))[0] == name:
            text = one_line(text, FAULTS[unit][1], name)
        module = re.search(r"^module (\w+)", text, re.M)[1]
        invariants = INVARIANTS / f"{module}.svh"
        if invariants.exists():
            if text.count("\nendmodule") != 1:
                sys.exit(f"{name}: one module expected")
            text = text.replace("\nendmodule", "\n" + invariants.read_text() + "\nendmodule")
        (folder / name).write_text(text)
        names.append(name)
    for case in cases:
        text = (ROOT / "tests" / "cases" / case).read_text()
        (folder / Path(case).name).write_text(text)
        names.append(Path(case).name)
    return names


def one_line(text, patch_file, name):
    """Applies a patch that changes one line, with no fuzz."""
    patch = patch_file.read_text()
    old = [x for x in re.findall(r"^-(.*\n)", patch, re.M) if not x.startswith("--")]
    new = [x for x in re.findall(r"^\+(.*\n)", patch, re.M) if not x.startswith("++")]
    if len(old) != 1 or len(new) != 1 or text.count(old[0]) != 1:
        sys.exit(f"{patch_file.name}: the changed line is not found once in {name}")
    return text.replace(old[0], new[0])


def ram_instances(folder, names):
    """(hierarchical macro instance, width) for every SRAM macro under the unit, in a fixed order."""
    found = []
    wrappers = {}
    for name in names:
        text = (folder / name).read_text()
        for m in re.finditer(r"module (gso_sram_\w+).*?endmodule", text, re.S):
            macro = re.search(r"(fakeram\w+) (\w+) \(", m[0])
            wrappers[m[1]] = (macro[1], macro[2])
    for name in names:
        text = (folder / name).read_text()
        if not name.startswith("gso_") or name.startswith("gso_sram"):
            continue
        for m in re.finditer(r"^(\s*)(gso_sram_\w+) (\w+) \(", text, re.M):
            found.append((m[2], m[3], m.start(), text))
    result = []
    for wrapper, inst, pos, text in found:
        scope = generate_scope(text, pos)
        macro, minst = wrappers[wrapper]
        result.append((f"dut.{scope}{inst}.{minst}", RAMS[macro]))
    return result


def generate_scope(text, pos):
    """The generate-block prefix of an instance, for the payload buffer's column loop (g_col[N].)."""
    before = text[:pos]
    m = list(re.finditer(r"for \(genvar (\w+) = 0; \1 < (\d+); \1\+\+\) begin : (\w+)", before))
    if not m:
        return ""
    return f"{m[-1][3]}[*]."


def main():
    unit = sys.argv[1]
    folder = Path(sys.argv[2]).resolve()
    args = sys.argv[3:]
    if unit not in UNITS:
        sys.exit(f"unit {unit}: not one of {', '.join(UNITS)}")
    if "--init" in args:
        initial(folder)
        return
    if "--jobs" in args:
        jobs(folder)
        return
    variant = "mutant" if "--mutant" in args else "bad" if "--bad" in args else "design"
    if variant == "mutant" and unit != "aligner":
        sys.exit("--mutant is for the unit aligner")
    if variant == "bad" and unit not in FAULTS:
        sys.exit(f"--bad: no fault for the unit {unit}")
    folder.mkdir(parents=True, exist_ok=True)
    names = sources(unit, folder, variant)
    top = UNITS[unit][0]
    text = "".join((folder / n).read_text() for n in names)
    rams = expand(ram_instances(folder, names))
    (folder / "unseen_top.sv").write_text(harness(ports(text, top), top, [w for _, w in rams]))
    ties = "".join(f"connect -set {inst}.any_data ram_data_{i}\n" for i, (inst, _) in enumerate(rams))
    (folder / "rams.txt").write_text("".join(f"{inst}\n" for inst, _ in rams))
    (folder / "reset.ys").write_text(RESET.format(files=" ".join(names + ["unseen_top.sv"]), ties=ties,
                                                  cycles=RESET_CYCLES))
    differ = "--differ" in args
    if differ:
        (folder / "differ.txt").write_text("".join(f"{n}\n" for n in differing(unit)))
    elif (folder / "differ.txt").exists():
        (folder / "differ.txt").unlink()
    (folder / "encode.ys").write_text(ENCODE.format(source="initial.il" if differ else "reset.il",
                                                    anyinit=" -ff2anyinit" if differ else ""))


def initial(folder):
    """With --differ: the state after the reset keeps unknown only the registers that may differ between the two
    blocks (differ.txt); every other register that the reset leaves unknown powers up in any defined state, the
    same in both blocks, as the reset-window check shows."""
    if not (folder / "differ.txt").exists():
        return
    keep = set((folder / "differ.txt").read_text().split())
    text = (folder / "reset.il").read_text()
    seen = set()

    def edit(m):
        value, name = m[1], m[2]
        if "x" not in value.split("'")[-1]:
            return m[0]
        if name in keep:
            seen.add(name)
            return m[0]
        # any defined value, the known bits included: a wider set of states than the reset leaves
        return m[0].split("\n", 1)[1]

    text = re.sub(r"^  attribute \\init (\S+)\n  wire (?:width \d+ )?(?:(?:input|output) \d+ )?\\(\S+)$", edit,
                  text, flags=re.M)
    missing = keep - seen
    if missing:
        sys.exit(f"reset.il: no unknown register {', '.join(sorted(missing))}")
    (folder / "initial.il").write_text(text)


INVARIANTS = ROOT / "tests" / "cases" / "unseen"
DIFFER = ROOT / "tests" / "cases" / "unseen" / "differ.txt"
# registers that the block's nets name after the unit that reads them
ALIASES = {"dut.u_merger.w_hdr": "dut.u_segmenter.w_hdr"}


def differing(unit):
    """The unit's registers that may differ between the design's block and the mutant's at the end of the core
    reset, by the reset-window check's register runs (tests/cases/unseen/differ.txt), in the unit's own names."""
    prefix = "dut.u_" + unit + "."
    names = []
    for line in DIFFER.read_text().splitlines():
        if not line.startswith("dut."):
            continue
        name = ALIASES.get(line, line)
        if name.startswith(prefix):
            names.append("dut." + name[len(prefix):])
    return names


def expand(rams):
    out = []
    for inst, width in rams:
        if "[*]" in inst:
            for col in range(9):
                out.append((inst.replace("[*]", f"[{col}]"), width))
        else:
            out.append((inst, width))
    return out


def wires(model):
    found = {}
    for m in re.finditer(r"^  wire (?:width (\d+) )?(?:(?:input|output) \d+ )?(\\\S+)$", model, re.M):
        found[m[2]] = int(m[1] or 1)
    return found


def assert_cells(checks):
    """One $assert for each (label, flags wire, width, enable wire): the flags are all clear where enable is 1."""
    cells = []
    for i, (label, wire, width, enable) in enumerate(checks):
        cells.append(
            f"  wire $chk$any{i}\n  wire $chk$ok{i}\n"
            f"  cell $reduce_or $chk$or{i}\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH {width}\n"
            f"    parameter \\Y_WIDTH 1\n    connect \\A {wire}\n    connect \\Y $chk$any{i}\n  end\n"
            f"  cell $not $chk$not{i}\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
            f"    connect \\A $chk$any{i}\n    connect \\Y $chk$ok{i}\n  end\n"
            f"  attribute \\src \"{label}\"\n  cell $assert \\chk_{i}\n    connect \\A $chk$ok{i}\n"
            f"    connect \\EN {enable}\n  end\n")
    return "".join(cells)


def flags_unknown(model):
    """An unknown bit left in a flag's initial value is an unknown flag: it is set, which is the cautious reading.
    Any other unknown initial bit stops the script."""
    def edit(m):
        value, name = m[1], m[2]
        if "x" not in value.split("'")[-1]:
            return m[0]
        if not name.endswith("_x"):
            sys.exit(f"model.il: unknown initial bits in {name}")
        width, bits = value.split("'")
        return m[0].replace(value, width + "'" + bits.replace("x", "1"), 1)
    return re.sub(r"^  attribute \\init (\S+)\n  wire (?:width \d+ )?(?:(?:input|output) \d+ )?\\(\S+)$", edit, model,
                  flags=re.M)


def decoders(model):
    """xprop decodes a kept wire back to four values (the unknown as x), which the proof engine cannot take; an
    enable decoded so counts as high where it is unknown, which checks more, not less."""
    def edit(m):
        return m[0].replace(m[1], m[1].replace("x", "1"))
    return re.sub(r"attribute \\xprop_decoder 1\n  cell \$bwmux \S+\n    parameter \\WIDTH \d+\n    connect \\A .*\n"
                  r"    connect \\B (\d+'[01x]+)\n", edit, model)


def differing_unknown(model, names):
    """formalff -ff2anyinit turns every flop without a defined initial value into one that powers up in any
    defined state, those of differ.txt too; their flags are set here, so that they start unknown after all. A flag
    whose flop drives a port is found through the module's connection to that port."""
    aliases = dict(re.findall(r"^  connect (\\\S+) (\\\S+)$", model, re.M))
    for name in names:
        wire = aliases.get(f"\\{name}_x", f"\\{name}_x")
        pattern = re.compile(r"^  attribute \\init \S+\n(  wire (?:width (\d+) )?(?:(?:input|output) \d+ )?"
                             + re.escape(wire) + r")$", re.M)
        found = list(pattern.finditer(model))
        if len(found) != 1:
            sys.exit(f"model.il: {len(found)} initial flags for {name}, expected one")
        m = found[0]
        width = int(m[2] or 1)
        model = model[:m.start()] + f"  attribute \\init {width}'{'1' * width}\n{m[1]}" + model[m.end():]
    return model


def jobs(folder):
    model = decoders(flags_unknown((folder / "model.il").read_text()))
    if (folder / "differ.txt").exists():
        model = differing_unknown(model, (folder / "differ.txt").read_text().split())
    if re.search(r"\d'[01]*x", model.replace("attribute \\init", "")):
        sys.exit("model.il: unknown constants are left")
    found = wires(model)
    checks = []
    outs = re.findall(r"^  wire (?:width (\d+) )?output \d+ \\(\S+)_x$", model, re.M)
    if not outs:
        sys.exit("model.il: no output flags found")
    for width, name in outs:
        enable = f"\\chk_{name}_d"
        if enable not in found:
            sys.exit(f"model.il: no wire {enable}")
        checks.append((f"output {name}", f"\\{name}_x", int(width or 1), enable))
    extra = []
    rams = (folder / "rams.txt").read_text().split()
    for i, ram in enumerate(rams):
        for pin in ("ce_in", "we_in", "addr_in"):
            flag = f"\\{ram}.{pin}_x"
            if flag not in found:
                sys.exit(f"model.il: no wire {flag}")
            extra.append((f"{ram} {pin}", flag, found[flag], "1'1"))
        # write data while written: enable = ce & we (their defined values)
        extra.append((f"{ram} wd_in while written", f"\\{ram}.wd_in_x", found[f"\\{ram}.wd_in_x"],
                      f"$wen${i}"))
    wen = "".join(
        f"  wire $wen${i}\n"
        f"  cell $and $wen$c{i}\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n    parameter \\A_WIDTH 1\n"
        f"    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n    connect \\A \\{ram}.ce_in_d\n"
        f"    connect \\B \\{ram}.we_in_d\n    connect \\Y $wen${i}\n  end\n"
        for i, ram in enumerate(rams))
    checks += extra
    # invariants written into a unit's copy (tests/cases/unseen/MODULE.svh): every wire inv_* is defined after
    # the reset; each is written as "guard ? value : '0", so that the value is defined wherever the guard holds
    for name in sorted(n for n in found if re.search(r"\.inv_\w+_x$", n)):
        checks.append((f"invariant {name[1:-2]}", name, found[name], "1'1"))
    head, tail = model.rsplit("\nend\n", 1)
    (folder / "checks.il").write_text(head + "\n" + wen + assert_cells(checks) + "end\n" + tail)
    (folder / "checks.txt").write_text("".join(f"chk_{i} {c[0]}\n" for i, c in enumerate(checks)))
    (folder / "prove.sby").write_text(SBY.format(options="mode prove", engine="abc pdr", model="checks.il",
                                                 folder=folder))
    (folder / "induct.sby").write_text(SBY.format(options="mode prove\ndepth 2", engine="smtbmc yices",
                                                  model="checks.il", folder=folder))
    (folder / "bmc.sby").write_text(SBY.format(options="mode bmc\ndepth 20", engine="smtbmc yices",
                                               model="checks.il", folder=folder))
    print(f"{len(checks)} checks ({len(rams)} SRAMs)")


if __name__ == "__main__":
    main()
