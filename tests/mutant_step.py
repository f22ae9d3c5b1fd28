#!/usr/bin/env python3
"""Writes a copy of the block's top in which the rest of the block reads the unit of ingress and aligner as
tests/cases/mutants/aligner_unit.sv drives its outputs.

tests/mutant_step.py TOP OUT [--wrong=PORT:ENABLE] [--reset-gate] [--pass-row]

--wrong masks PORT with the unit's output ENABLE in place of its own mask, which the block must show. --reset-gate also
holds every output that the rest reads at zero while the core reset is asserted. --pass-row leaves wr_row unmasked,
for the payload buffer's own check reads it under wr_en.
"""
import re
import sys
from pathlib import Path

# unit outputs that the rest of the block reads, as (instance, port, net)
INGRESS = ["cap_valid", "cap_first", "cap_drop", "cap_last", "cap_idx", "cap_data", "cap_err", "cap_desc",
           "ev_sp_in", "ev_par_in", "ev_desc_err"]
ALIGNER = ["res_take", "wr_en", "wr_bank", "wr_addr", "wr_row", "ent_valid", "ent_kind", "ent_bank", "ent_rows",
           "ent_lanes", "ent_first", "ent_last", "ent_err", "ent_poison", "pay_valid", "pay_sum"]
READS = [("u_ingress", port, port) for port in INGRESS] + [("u_ingress", "idle", "idle_ingress")] + \
        [("u_aligner", port, port) for port in ALIGNER] + [("u_aligner", "idle", "idle_aligner")]

# ingress to aligner and back, and the port
INSIDE = ["hd_valid", "hd_data", "hd_par", "hd_err", "hd_lanes", "hd_last", "hd_mis", "hd_drop", "hd_idx", "hd_mss",
          "hd_len", "hd_pop", "al_ready", "in_tready"]

# the enable under which aligner_unit.sv passes each output
ENABLES = {"wr_bank": "wr_en", "wr_addr": "wr_en", "wr_row": "wr_en", "pay_sum": "pay_valid",
           **{port: "ent_valid" for port in ["ent_kind", "ent_bank", "ent_rows", "ent_lanes", "ent_first",
                                             "ent_last", "ent_err", "ent_poison"]}}


def instance_span(text, name):
    match = re.search(r"^\s*gso_\w+\s*(#\s*\(.*?\)\s*)?" + name + r"\s*\(", text, re.M | re.S)
    if not match:
        sys.exit(f"instance {name} not found")
    end = text.index(");", match.end())
    return match.end(), end


def width(text, net):
    match = re.search(r"^\s*logic\s*(\[[^\]]*\])?\s*" + net + r"\s*;", text, re.M)
    if not match:
        sys.exit(f"declaration of {net} not found")
    return match.group(1) or ""


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    if len(args) != 2:
        sys.exit(__doc__)
    reset = ["core_rst_n"] if "--reset-gate" in sys.argv else []
    text = Path(args[0]).read_text()
    enables = dict(ENABLES)
    for item in sys.argv[1:]:
        if item.startswith("--wrong="):
            port, enable = item.split("=", 1)[1].split(":")
            enables[port] = enable
    if "--pass-row" in sys.argv:
        del enables["wr_row"]

    # every output of the two is either read through a mask here or stays inside the unit
    for instance, module in (("u_ingress", "gso_ingress"), ("u_aligner", "gso_aligner")):
        source = (Path(args[0]).parent / f"{module}.sv").read_text()
        outputs = re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", source, re.M)
        known = {port for name, port, _ in READS if name == instance} | set(INSIDE)
        if set(outputs) - known:
            sys.exit(f"{instance}: outputs {sorted(set(outputs) - known)} are not accounted for")
    for net in INSIDE[:-1]:
        if len(re.findall(r"(?<!\.)\b" + net + r"\b", text)) != 3:
            sys.exit(f"{net} is read outside the unit")

    # the two idle flags are read only together, in the status register's AND
    status = re.findall(r"sts_idle\s*<=\s*([^;]*);", text)
    for net in ("idle_ingress", "idle_aligner"):
        if len(re.findall(r"(?<!\.)\b" + net + r"\b", text)) != 3 or not any(net in s and "|" not in s for s in status):
            sys.exit(f"{net} is read outside the status register's AND")

    # connect each read output to a net of its own
    for instance, port, net in READS:
        start, end = instance_span(text, instance)
        body, count = re.subn(r"\." + port + r"(\s*)\(\s*" + net + r"\s*\)", "." + port + r"\1(unit_" + net + ")",
                              text[start:end])
        if count != 1:
            sys.exit(f"{instance}.{port} ({net}) connected {count} times, expected once")
        text = text[:start] + body + text[end:]

    lines = ["", "  // unit outputs as the unit's check compares them", ""]
    for _, _, net in READS:
        lines.append(f"  logic {width(text, net)} unit_{net};".replace("logic  ", "logic "))
    lines.append("")
    for _, port, net in READS:
        if net == "idle_ingress":
            lines.append("  assign idle_ingress = " + " & ".join(reset + ["unit_idle_ingress", "unit_idle_aligner"]) + ";")
            continue
        if net == "idle_aligner":
            lines.append("  assign idle_aligner = 1'b1;")
            continue
        gate = " & ".join(reset + ([f"unit_{enables[port]}"] if port in enables else []))
        if not gate:
            lines.append(f"  assign {net} = unit_{net};")
        elif width(text, net):
            lines.append(f"  assign {net} = ({gate}) ? unit_{net} : '0;")
        else:
            lines.append(f"  assign {net} = {gate} & unit_{net};")
    lines.append("")

    anchor = text.index("  gso_ingress")
    text = text[:anchor] + "\n".join(lines).lstrip("\n") + "\n" + text[anchor:]
    Path(args[1]).write_text(text)


if __name__ == "__main__":
    main()
