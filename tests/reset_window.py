#!/usr/bin/env python3
"""Reset-window check of the aligner mutant (gso_aligner.sv line 246) at the block's ports.

One copy of the block stands for the design and the mutant together: line 246 reads an unknown where the two
differ ("hd_last | 1'bx"), every register powers up in any defined state (alike in both), and Yosys's xprop
pass encodes the unknowns in two-valued logic, so a bit that may differ between the two blocks is a bit whose
unknown flag can be set. rst_n and reg_rst_n are low for the first six cycles; the core reset reaches the
units through the reset synchronizer's retiming flops, which power up in any state, so the units may run for
up to two cycles first. The clock gates are replaced by the enables of their flops, reg_clk is clk, the SRAMs
are stubs whose read register takes any defined value on a read (tests/cases/window/sram_stubs.sv), and the
two asynchronous stages of the synchronizer are flops (tests/cases/window/reset_sync_formal.sv).

  python3 tests/reset_window.py FOLDER [--bad]

writes FOLDER/model.ys, which builds the encoded model, and after it has run (yosys -q model.ys in FOLDER),
  python3 tests/reset_window.py FOLDER --jobs
writes the bounded checks as SymbiYosys jobs:
  window.sby    every output port and every SRAM pin (chip enable, write enable, address, and the write data
                while the write enable is set) is defined in every cycle up to the first cycle after the core
                reset (cycle END);
  live.sby      the aligner's mode is defined in the first three cycles; it must fail, since the unknown of
                line 246 reaches mode where the retiming flops let the unit run before its reset;
  registers.sby at cycle END, every register of the block is defined: one assertion for each, run with
                --keep-going, so that the log names every register that may still differ; and the same
                split by unit, registers_UNIT.sby.
--bad builds the same model with in_tready no longer gated by the reset's immediate assertion (the
interface's "in_tready is low from the cycle in which rst_n falls"), on which window.sby must fail at port
in_tready, since the ingress's registered ready flag can take the difference before the core reset.
"""
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))
from mutant_proof import enables_for_gates  # noqa: E402

CASES = ROOT / "tests" / "cases" / "window"
RESET_CYCLES = 6
END = RESET_CYCLES + 4      # the first cycle in which the core reset is high again
LINE = "      mode_n = hd_last ? M_IDLE : mode;\n"
RTL = ["gso_aligner.sv", "gso_egress.sv", "gso_ingress.sv", "gso_merger.sv", "gso_payload.sv", "gso_regs.sv",
       "gso_segmenter.sv", "gso_sram_256x64.sv", "gso_sram_64x256.sv", "gso_sram_64x28.sv", "gso_sync.sv",
       "gso_template.sv", "gso_walker.sv", "tx_gso.sv"]
CASE_FILES = ["reset_sync_formal.sv", "sram_stubs.sv", "window_top.sv"]

MODEL = """read_slang {files} --top window_top -G RESET_CYCLES={reset}
hierarchy -top window_top
proc
flatten
memory_map -formal
opt_clean
{ties}formalff -clk2ff -ff2anyinit
xprop -split-ports -split-public -assume-def-inputs
opt_clean
write_rtlil model.il
"""


def sources(folder, variant):
    for name in RTL:
        text = (ROOT / "rtl" / name).read_text()
        if "gso_icg " in text:
            text = enables_for_gates(text, name, clocks=("clk", "reg_clk"))
        text = text.replace("posedge reg_clk", "posedge clk")
        if name == "gso_walker.sv":
            text, n = re.subn(r"^[ \t]*a_\w+: assert property \(.*?\);$", "", text, flags=re.S | re.M)
            if n != 2:
                sys.exit(f"{name}: {n} concurrent assertions found, expected 2")
        if name == "gso_aligner.sv":
            if text.count(LINE) != 1:
                sys.exit(f"{name}: line 246 not found")
            if variant == "mutant":
                text = text.replace(LINE, "      mode_n = (hd_last | 1'bx) ? M_IDLE : mode;\n")
            elif variant == "bad":
                text = text.replace(LINE, "      mode_n = (hd_last | 1'bx) ? M_IDLE : mode;\n")
        if name == "gso_ingress.sv" and variant == "bad":
            gate = "assign in_tready = in_tready_q & rst_async_n;"
            if text.count(gate) != 1:
                sys.exit(f"{name}: the gate of in_tready not found")
            text = text.replace(gate, "assign in_tready = in_tready_q;")
        (folder / name).write_text(text)
    for name in CASE_FILES:
        (folder / name).write_text((CASES / name).read_text())


OUTPUTS = ["in_tready", "out_tdata", "out_tpar", "out_tkeep", "out_tlast", "out_tvalid", "reg_ack", "reg_rdata",
           "scan_out"]

SBY = """[options]
mode bmc
depth {depth}
{extra}
[engines]
{engine}

[script]
read_rtlil {model}
hierarchy -top window_top

[files]
{folder}/{model}
"""


def wires(model):
    """Public wires of the encoded model: name -> width."""
    found = {}
    for m in re.finditer(r"^  wire (?:width (\d+) )?(?:(?:input|output) \d+ )?(\\\S+)$", model, re.M):
        found[m[2]] = int(m[1] or 1)
    return found


def add_checks(model, checks, enable, writes=()):
    """Appends to the module one assertion for each (label, wire, width): the wire's unknown flags are all clear
    while enable holds (enable is a cycle, or None for every cycle), and one for each (label, wire, width, ce,
    we) of writes: the flags are clear in every cycle where the defined values of ce and we are both 1."""
    cells = []
    for i, (label, wire, width, ce, we) in enumerate(writes):
        cells.append(
            f"  wire $wchk$any{i}\n  wire $wchk$ok{i}\n  wire $wchk$en{i}\n"
            f"  cell $reduce_or $wchk$or{i}\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH {width}\n"
            f"    parameter \\Y_WIDTH 1\n    connect \\A {wire}\n    connect \\Y $wchk$any{i}\n  end\n"
            f"  cell $not $wchk$not{i}\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
            f"    connect \\A $wchk$any{i}\n    connect \\Y $wchk$ok{i}\n  end\n"
            f"  cell $and $wchk$and{i}\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n    parameter \\A_WIDTH 1\n"
            f"    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n    connect \\A {ce}\n    connect \\B {we}\n"
            f"    connect \\Y $wchk$en{i}\n  end\n"
            f"  attribute \\src \"{label}\"\n  cell $assert \\wchk_{i}\n    connect \\A $wchk$ok{i}\n"
            f"    connect \\EN $wchk$en{i}\n  end\n")
    if enable is not None:
        cells.append(f"  wire $chk$en\n  cell $eq $chk$en$cell\n    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                     f"    parameter \\A_WIDTH 8\n    parameter \\B_WIDTH 8\n    parameter \\Y_WIDTH 1\n"
                     f"    connect \\A \\cyc_d\n    connect \\B 8'{enable:08b}\n    connect \\Y $chk$en\n  end\n")
    en = "$chk$en" if enable is not None else "1'1"
    for i, (label, wire, width) in enumerate(checks):
        cells.append(
            f"  wire $chk$any{i}\n  wire $chk$ok{i}\n"
            f"  cell $reduce_or $chk$or{i}\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH {width}\n"
            f"    parameter \\Y_WIDTH 1\n    connect \\A {wire}\n    connect \\Y $chk$any{i}\n  end\n"
            f"  cell $not $chk$not{i}\n    parameter \\A_SIGNED 0\n    parameter \\A_WIDTH 1\n    parameter \\Y_WIDTH 1\n"
            f"    connect \\A $chk$any{i}\n    connect \\Y $chk$ok{i}\n  end\n"
            f"  attribute \\src \"{label}\"\n  cell $assert \\chk_{i}\n    connect \\A $chk$ok{i}\n    connect \\EN {en}\n  end\n")
    head, tail = model.rsplit("\nend\n", 1)
    return head + "\n" + "".join(cells) + "end\n" + tail


def jobs(folder):
    model = (folder / "model.il").read_text()
    found = wires(model)

    window, defined = [], []

    def need(label, name):
        """A check of name_x; where the encoding holds only name_d, its unknown flags are constant 0, which the
        run lists."""
        if name + "_x" in found:
            window.append((label, name + "_x", found[name + "_x"]))
        elif name + "_d" in found:
            defined.append(label)
        else:
            sys.exit(f"model.il: no wire {name}_x or {name}_d")

    for port in OUTPUTS:
        need(f"port {port}", f"\\{port}")
    rams = sorted({m[1] for m in re.finditer(r"^\\(dut\.\S+\.u_ram)\.ce_in_x$", "\n".join(found), re.M)})
    if len(rams) != 21:
        sys.exit(f"model.il: {len(rams)} SRAMs found, expected 21")
    for ram in rams:
        for pin in ("ce_in", "we_in", "addr_in"):
            need(f"{ram} {pin}", f"\\{ram}.{pin}")
    writes = []
    for ram in rams:
        data, ce, we = (f"\\{ram}.{pin}" for pin in ("wd_in", "ce_in", "we_in"))
        if data + "_x" not in found:
            defined.append(f"{ram} wd_in")
            continue
        for pin in (ce, we):
            if pin + "_d" not in found:
                sys.exit(f"model.il: no wire {pin}_d")
        writes.append((f"{ram} wd_in while written", data + "_x", found[data + "_x"], ce + "_d", we + "_d"))
    (folder / "window.il").write_text(add_checks(model, window, None, writes))
    (folder / "window_checks.txt").write_text("".join(f"chk_{i} {c[0]}\n" for i, c in enumerate(window))
                                              + "".join(f"wchk_{i} {c[0]}\n" for i, c in enumerate(writes)))
    (folder / "window.sby").write_text(SBY.format(depth=END + 1, extra="", engine="smtbmc yices", model="window.il",
                                                  folder=folder))
    (folder / "window_defined.txt").write_text("".join(f"{label}\n" for label in defined))
    print(f"window.sby: {len(window) + len(writes)} checks; defined in the encoding: {', '.join(defined) or 'none'}")

    # every register with unknown flags, by the flags' flops
    regs = set()
    for q in re.findall(r"^  cell \$ff \S+\n(?:    parameter .*\n)*(?:    connect \\D .*\n)?    connect \\Q (.*)$",
                        model, re.M):
        regs.update(n for n in re.findall(r"(\\\S+?)(?: \[\d+(?::\d+)?\])?(?=[ }]|$)", q) if n.endswith("_x"))
    regs.discard("\\cyc_x")
    checks = [(name[1:-2], name, found[name]) for name in sorted(regs)]
    (folder / "registers.il").write_text(add_checks(model, checks, END))
    (folder / "registers_checks.txt").write_text("".join(f"chk_{i} {c[0]}\n" for i, c in enumerate(checks)))
    live = [("dut.u_aligner mode", "\\dut.u_aligner.mode_x", found["\\dut.u_aligner.mode_x"])]
    (folder / "live.il").write_text(add_checks(model, live, None))
    (folder / "live.sby").write_text(SBY.format(depth=3, extra="", engine="smtbmc yices", model="live.il",
                                                folder=folder))
    (folder / "registers.sby").write_text(SBY.format(depth=END + 1, extra="", engine="smtbmc --keep-going yices",
                                                     model="registers.il", folder=folder))
    print(f"registers.sby: {len(checks)} registers, at cycle {END}")
    # the same, one job for each unit, so that the units' runs can go side by side
    units = sorted({c[0].split(".")[1] if c[0].startswith("dut.") else "top" for c in checks})
    for unit in units:
        part = [c for c in checks if (c[0].split(".")[1] if c[0].startswith("dut.") else "top") == unit]
        (folder / f"registers_{unit}.il").write_text(add_checks(model, part, END))
        (folder / f"registers_{unit}_checks.txt").write_text("".join(f"chk_{i} {c[0]}\n" for i, c in enumerate(part)))
        (folder / f"registers_{unit}.sby").write_text(SBY.format(depth=END + 1, extra="",
                                                                 engine="smtbmc --keep-going yices",
                                                                 model=f"registers_{unit}.il", folder=folder))
    print(f"registers_UNIT.sby: {', '.join(units)}")


def main():
    folder = Path(sys.argv[1]).resolve()
    args = sys.argv[2:]
    if "--jobs" in args:
        jobs(folder)
        return
    variant = "bad" if "--bad" in args else "mutant"
    folder.mkdir(parents=True, exist_ok=True)
    sources(folder, variant)
    ties = [f"connect -set dut.u_payload.g_col[{col}].u_bank_{bank}.u_ram.any_data "
            f"ram_payload[{64 * (2 * col + i) + 63}:{64 * (2 * col + i)}]\n"
            for col in range(9) for i, bank in enumerate("ab")]
    ties += ["connect -set dut.u_template.u_data_lo.u_ram.any_data ram_template[255:0]\n",
             "connect -set dut.u_template.u_data_hi.u_ram.any_data ram_template[511:256]\n",
             "connect -set dut.u_template.u_parity.u_ram.any_data ram_parity\n"]
    (folder / "model.ys").write_text(MODEL.format(files=" ".join(RTL + CASE_FILES), reset=RESET_CYCLES,
                                                  ties="".join(ties)))


if __name__ == "__main__":
    main()
