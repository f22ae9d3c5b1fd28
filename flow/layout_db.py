import os
import re

from openroad import Design, Tech

PLATFORM = "/opt/orfs/flow/platforms/asap7"
MACRO_MASTERS = ("fakeram_256x64", "fakeram7_64x256", "fakeram7_64x28")
_loaded = []


def load(def_file):
    tech = Tech()
    tech.readLef(f"{PLATFORM}/lef/asap7_tech_1x_201209.lef")
    tech.readLef(f"{PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef")
    tech.readLef(f"{PLATFORM}/lef/asap7sc7p5t_28_SL_1x_220121a.lef")
    for master in MACRO_MASTERS:
        tech.readLef(f"{PLATFORM}/lef/{master}.lef")
    design = Design(tech)
    design.readDef(def_file)
    # the block lives only as long as its design
    _loaded.append((tech, design))
    return design.getBlock()


def plain(name):
    # flat names keep their escapes, and the hierarchy separator follows synthesis
    return name.replace("\\", "").replace("/", ".")


def find_macros(block):
    """Payload banks by column and side, template macros by role; anything else is an error."""
    payload = {}
    template = {}
    others = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = plain(inst.getName())
        kind = master.getName()
        bank = re.fullmatch(r"u_payload\.g_col\[(\d+)\]\.u_bank_([ab])\.u_ram", name)
        data = re.fullmatch(r"u_template\.u_data_(lo|hi)\.u_ram", name)
        if bank and kind == "fakeram_256x64":
            payload[(int(bank.group(1)), bank.group(2))] = inst
        elif data and kind == "fakeram7_64x256":
            template[data.group(1)] = inst
        elif name == "u_template.u_parity.u_ram" and kind == "fakeram7_64x28":
            template["parity"] = inst
        else:
            others.append(inst)
    return payload, template, others


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def snap(value, step, origin=0.0, up=False):
    count = (value - origin) / step
    count = int(-(-count // 1)) if up else int(count // 1)
    return round(origin + count * step, 6)


def env(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        raise SystemExit(f"{name} is not set")
    return value
