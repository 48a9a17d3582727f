#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import fail, read_clocks, read_instances, table, unit_of  # noqa: E402

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
LEAKAGE_GROUP = re.compile(r"leakage_power\s*\(\s*\)\s*\{")
LEAKAGE_VALUE = re.compile(r"value\s*:\s*([-+\d.eE]+)\s*;")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def read_activity(path):
    rates = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unreadable activity line: {line.strip()[:120]!r}")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        fail(f"{path}: no activity lines")
    return rates


# LIBERTY LEAKAGE
# The kit gives no cell_leakage_power, so a cell's leakage is the mean of its leakage_power states.
def read_leakage(lib_dir):
    leakage = {}
    for path in glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_TT_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        values = defaultdict(list)
        in_leakage = False
        with opener(path, "rt") as file:
            for line in file:
                text = line.strip()
                if text.startswith("cell (") or text.startswith("cell("):
                    cell = text.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                elif LEAKAGE_GROUP.match(text):
                    in_leakage = True
                elif in_leakage and LEAKAGE_VALUE.match(text):
                    values[cell].append(float(LEAKAGE_VALUE.match(text).group(1)))
                    in_leakage = False
        for cell, numbers in values.items():
            leakage[cell] = sum(numbers) / len(numbers)
    if not leakage:
        fail(f"{lib_dir}: no leakage found in the TT Liberty files")
    return leakage


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description="registers that hold, the core_clk tree, and leakage by threshold")
    parser.add_argument("instances")
    parser.add_argument("clocks")
    parser.add_argument("activity", help="sign-off's activity/activity.tcl of the same run")
    parser.add_argument("--lib-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    parser.add_argument("--clock-nets", help="table of scripts/clock_net_caps.tcl, to split clock switching into wire and pins")
    parser.add_argument("--toggle", type=float, default=0.1, help="largest D toggles a core cycle that count as holding")
    arguments = parser.parse_args()

    instances = read_instances(arguments.instances)
    clocks = read_clocks(arguments.clocks)
    rates = read_activity(arguments.activity)
    if "core_clk" not in rates:
        fail(f"{arguments.activity}: no activity on core_clk")
    cycles_per_s = rates["core_clk"] / 2

    # FREE-RUNNING REGISTERS
    units = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, ""])
    for name, (clock_list, role, gating) in clocks.items():
        if role != "register" or clock_list != ["core_clk"] or gating != "free":
            continue
        cell, internal, switching, _, total = instances[name]
        entry = units[unit_of(name)]
        entry[0] += 1
        d_rate = rates.get(name + ".D")
        if d_rate is None:
            continue
        toggles = d_rate / cycles_per_s
        if toggles > arguments.toggle:
            continue
        entry[1] += 1
        entry[2] += internal
        entry[3] += switching
        entry[4] += total
        group = re.sub(r"\[\d+\]", "[*]", name.split("$")[0])
        slot = groups[group]
        slot[0] += 1
        slot[1] += toggles
        slot[2] += internal
        slot[3] += total
        slot[4] = unit_of(name)
    rows = [[unit, count, holding, mw(internal), mw(switching), mw(total)]
            for unit, (count, holding, internal, switching, total) in sorted(units.items(), key=lambda item: -item[1][4])]
    rows.append(["all", sum(entry[0] for entry in units.values()), sum(entry[1] for entry in units.values()),
                 mw(sum(entry[2] for entry in units.values())), mw(sum(entry[3] for entry in units.values())),
                 mw(sum(entry[4] for entry in units.values()))])
    table(["unit", "free-running", f"D toggles <= {arguments.toggle}", "internal mW", "switching mW", "total mW"],
          rows, "Registers on the free-running core_clk whose D rarely changes")

    rows = [[group, count, f"{toggle_sum / count:.4f}", mw(internal), mw(total)]
            for group, (count, toggle_sum, internal, total, _) in
            sorted(groups.items(), key=lambda item: -item[1][3])[:15]]
    table(["register", "bits", "D toggles a cycle", "internal mW", "total mW"], rows, "Largest of these registers")

    # CORE_CLK NETWORK
    # A driver's switching power charges its net, so it is split by the net's wire and pin capacitance.
    wire_share = {}
    if arguments.clock_nets:
        with open(arguments.clock_nets) as file:
            if file.readline().rstrip("\n") != "driver\tnet\tclock\tpin_ff\twire_ff":
                fail(f"{arguments.clock_nets}:1: unexpected header")
            for number, line in enumerate(file, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    fail(f"{arguments.clock_nets}:{number}: {len(fields)} fields, expected 5")
                try:
                    pin_ff, wire_ff = float(fields[3]), float(fields[4])
                except ValueError:
                    fail(f"{arguments.clock_nets}:{number}: a capacitance is not a number")
                wire_share[fields[0]] = (pin_ff, wire_ff)
    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (clock_list, role, _) in clocks.items():
        if role != "clock" or clock_list != ["core_clk"]:
            continue
        kind = "tree buffers" if name.startswith("clkbuf_") else "clock gates"
        if name.startswith("sram_clock_buffer_"):
            kind = "SRAM clock buffers"
        cell, internal, switching, leakage, total = instances[name]
        if arguments.clock_nets and name not in wire_share:
            fail(f"{arguments.clock_nets}: no net for the clock cell {name}")
        pin_ff, wire_ff = wire_share.get(name, (0.0, 0.0))
        wire = switching * wire_ff / (pin_ff + wire_ff) if pin_ff + wire_ff > 0 else 0.0
        for key in (kind, "all"):
            entry = parts[key]
            for index, value in enumerate((1, internal, switching, leakage, total, wire, pin_ff, wire_ff)):
                entry[index] += value
    headings = ["core_clk network", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]
    if arguments.clock_nets:
        headings += ["of it wire mW", "pin pF", "wire pF"]
    rows = []
    for kind in ("tree buffers", "SRAM clock buffers", "clock gates", "all"):
        entry = parts[kind]
        row = [kind, entry[0]] + [mw(value) for value in entry[1:5]]
        if arguments.clock_nets:
            row += [mw(entry[5]), f"{entry[6] / 1e3:.2f}", f"{entry[7] / 1e3:.2f}"]
        rows.append(row)
    table(headings, rows, "The core_clk network")

    # LEAKAGE BY THRESHOLD
    leakage = read_leakage(arguments.lib_dir)
    flavours = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, _, _, cell_leakage, _) in instances.items():
        match = re.match(r"(.*)_ASAP7_75t_(SL|L|R)$", cell)
        if not match or clocks[name][1] == "none":
            continue
        flavour = match.group(2)
        entry = flavours[flavour]
        entry[0] += 1
        entry[1] += cell_leakage
        twin = f"{match.group(1)}_ASAP7_75t_R"
        if flavour == "R" or cell_leakage == 0.0:
            entry[2] += cell_leakage
        elif twin in leakage and leakage.get(cell):
            entry[2] += cell_leakage * leakage[twin] / leakage[cell]
        else:
            fail(f"{name}: no Liberty leakage for {cell} or {twin}")
    rows = []
    for flavour in ("SL", "L", "R"):
        count, now, as_rvt = flavours[flavour]
        rows.append([FLAVOURS[flavour], count, f"{now * 1e6:.1f}", f"{as_rvt * 1e6:.1f}", f"{(now - as_rvt) * 1e6:.1f}"])
    now = sum(entry[1] for entry in flavours.values())
    as_rvt = sum(entry[2] for entry in flavours.values())
    rows.append(["all cells", sum(entry[0] for entry in flavours.values()), f"{now * 1e6:.1f}", f"{as_rvt * 1e6:.1f}",
                 f"{(now - as_rvt) * 1e6:.1f}"])
    table(["threshold", "cells", "leakage uW", "as RVT uW", "saving uW"], rows, "Cell leakage by threshold")


if __name__ == "__main__":
    main()
