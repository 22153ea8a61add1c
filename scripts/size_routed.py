"""Instance list of a routed database for scripts/size_report.py (openroad -python, SIZE_ODB and SIZE_OUT set)"""
import os
import sys

import odb

path = os.environ.get("SIZE_ODB", "")
out_path = os.environ.get("SIZE_OUT", "")
if not path or not os.path.exists(path) or not out_path:
    print(f"size_routed: FAIL, no database '{path}' or no output path")
    sys.exit(1)

db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def is_hold(inst):
    name = inst.getName()
    return name.startswith("hold") and name[4:].isdigit()


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


# A hold chain's far ends: the pins that its last buffers drive
def chain_ends(inst, seen):
    ends = []
    for net in output_nets(inst):
        for bterm in net.getBTerms():
            ends.append("port")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if is_hold(load):
                if load.getName() not in seen:
                    seen.add(load.getName())
                    ends.extend(chain_ends(load, seen))
                continue
            ends.append(pin_kind(load, iterm.getMTerm().getName()))
    return ends


def pin_kind(inst, pin):
    master = inst.getMaster().getName()
    if master.startswith(("SDF", "DFF")):
        return f"flop {pin}"
    if master.startswith("ICG"):
        return f"clock gate {pin}"
    if master.startswith("fakeram"):
        return "SRAM pin"
    if inst.getMaster().getType() == "BLOCK":
        return f"{master} {pin}"
    return "logic input"


# The chain's source: the pin that drives its first buffer
def chain_source(inst):
    while True:
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return "unconnected"
        net = inputs[0].getNet()
        if len(net.getBTerms()):
            return "port"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return "unconnected"
        driver = drivers[0].getInst()
        if not is_hold(driver):
            pin = drivers[0].getMTerm().getName()
            master = driver.getMaster().getName()
            if master.startswith(("SDF", "DFF")):
                return f"flop {pin}"
            if driver.getMaster().getType() == "BLOCK":
                return f"{master} {pin}"
            return "logic output"
        inst = driver


with open(out_path, "w") as out:
    out.write("name\tmaster\ttype\tarea_um2\tclock_net\thold_ends\thold_source\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / (dbu * dbu)
        clock = any(net.getSigType() == "CLOCK" for net in output_nets(inst))
        ends = source = ""
        if is_hold(inst):
            ends = ",".join(sorted(set(chain_ends(inst, {inst.getName()}))))
            source = chain_source(inst)
        out.write(f"{inst.getName()}\t{master.getName()}\t{master.getType()}\t{area:.6f}\t{int(clock)}"
                  f"\t{ends}\t{source}\n")
print(f"size_routed: {block.getName()}, {len(block.getInsts())} instances written to {out_path}")
