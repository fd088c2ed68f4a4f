#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import netlist_graph
from duty_probe import clock_path, group_of, read_liberty

UNITS = ["u_core.g_lane", "u_core.u_feed.u_vectors", "u_core.u_feed", "u_core.u_eigen", "u_core.u_cov_store",
         "u_core.u_accumulator", "u_core.u_peak", "u_core.u_sequencer", "u_ahb", "u_capture", "u_report",
         "u_sample_buffer"]
PORT_UNITS = {"rpt_": "u_report", "H": "u_ahb", "irq": "u_ahb", "smp_": "u_capture", "scan_out": "test controls"}
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
CLOCK_PINS = re.compile(r"^[AB]_CLK$|^CLK$")
TEST_INPUTS = {"scan_en", "scan_mode"}


def unit_of(name):
    if name.startswith(("u_sync_", "u_rst_")):
        return "synchronizers"
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "["):
            return unit
    return "top level"


def port_unit(port):
    for prefix, unit in PORT_UNITS.items():
        if port.startswith(prefix):
            return unit
    return "top level"


def read_power(path):
    power = {}
    with open(path) as table:
        table.readline()
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            power[name] = (cell, float(internal), float(switching), float(leakage))
    return power


def read_duty(path):
    with open(path) as table:
        names = table.readline().rstrip("\n").split("\t")
        return {row["group"]: row for row in (dict(zip(names, line.rstrip("\n").split("\t"))) for line in table)}


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


class Budget:
    def __init__(self, netlist, liberty, power):
        self.netlist = netlist
        self.liberty = liberty
        self.power = power
        self.kind = {}
        for name, cell in netlist.cells.items():
            info = liberty.get(cell, {})
            if PHYSICAL.match(cell):
                self.kind[name] = "physical"
            elif cell.startswith("RM_"):
                self.kind[name] = "macro"
            elif info.get("clock_gate"):
                self.kind[name] = "gate"
            elif info.get("sequential"):
                self.kind[name] = "flop"
            else:
                self.kind[name] = "logic"
        self.trace_clocks()
        self.attribute_logic()

    def trace_clocks(self):
        """Root clock and position of every clock cell: below a gate, or feeding gated or ungated sinks."""
        self.clock_root = {}
        self.clock_cell = {}
        self.flop_clock = {}
        self.flop_gated = {}
        self.sinks = collections.Counter()
        for name, kind in self.kind.items():
            if kind not in ("flop", "macro", "gate"):
                continue
            for pin, net in self.netlist.pins[name].items():
                if not CLOCK_PINS.match(pin) or net not in self.netlist.driver and net not in self.netlist.ports:
                    continue
                root, gates, _ = clock_path(self.netlist, self.liberty, net)
                if root is None:
                    continue
                if kind == "flop":
                    self.flop_clock[name] = root
                    self.flop_gated[name] = bool(gates)
                if kind == "gate":
                    self.clock_root[name] = root
                    continue
                self.sinks[(root, "gated" if gates else "ungated")] += 1
                below = bool(gates)
                while net not in self.netlist.ports:
                    driver, _ = self.netlist.driver[net]
                    if self.kind[driver] == "gate":
                        below = False
                        net = self.netlist.pins[driver]["CLK"]
                        continue
                    self.clock_root[driver] = root
                    place = self.clock_cell.setdefault(driver, set())
                    place.add("below gates" if below else ("gated" if gates else "ungated"))
                    net = self.netlist.pins[driver]["A"]

    def clock_row(self, name):
        if self.kind[name] == "gate":
            return "clock gates"
        place = self.clock_cell[name]
        root = self.clock_root[name]
        if "below gates" in place:
            return f"clock tree {root}, below gates"
        if place == {"gated"}:
            return f"clock tree {root}, trunk to gated registers"
        if place == {"ungated"}:
            return f"clock tree {root}, ungated registers"
        return f"clock tree {root}, shared trunk"

    def attribute_logic(self):
        """Each logic cell goes to the unit, and register group, of most of the sinks that its output reaches first."""
        sink_id = {}
        sink_info = []

        def sink(key, unit, group, role):
            if key not in sink_id:
                sink_id[key] = len(sink_info)
                sink_info.append((unit, group, role))
            return sink_id[key]

        reach = {}
        sys.setrecursionlimit(100000)

        def reached(cell):
            if cell in reach:
                return reach[cell]
            reach[cell] = set()
            found = set()
            for pin, net in self.netlist.pins[cell].items():
                if self.liberty.get(self.netlist.cells[cell], {}).get("pins", {}).get(pin.split("[")[0]) != "output":
                    continue
                if net in self.netlist.ports:
                    found.add(sink(("port", net), port_unit(net), None, "data"))
                for load, load_pin in self.netlist.loads.get(net, []):
                    kind = self.kind[load]
                    if kind == "logic":
                        found |= reached(load)
                    elif kind == "flop":
                        role = {"D": "data", "SCD": "test", "SCE": "test", "RESET_B": "reset"}.get(load_pin, "data")
                        found.add(sink((load, load_pin), unit_of(load), group_of(load), role))
                    elif kind == "gate":
                        role = "test" if load_pin == "SCE" else "data"
                        found.add(sink((load, load_pin), unit_of(load), None, role))
                    elif kind == "macro":
                        role = "test" if "BIST" in load_pin else "data"
                        found.add(sink((load, load_pin), unit_of(load), None, role))
            reach[cell] = found
            return found

        self.logic_unit = {}
        self.logic_group = {}
        self.shared = 0
        for name, kind in self.kind.items():
            if kind != "logic" or name in self.clock_cell:
                continue
            found = reached(name)
            data = [sink_info[index] for index in found if sink_info[index][2] == "data"]
            roles = {sink_info[index][2] for index in found}
            if data:
                units = collections.Counter(unit for unit, _, _ in data)
                self.logic_unit[name] = units.most_common(1)[0][0]
                self.shared += len(units) > 1
                groups = collections.Counter(group for _, group, _ in data if group)
                if groups:
                    self.logic_group[name] = groups.most_common(1)[0][0]
            elif roles == {"reset"}:
                self.logic_unit[name] = "reset trees"
            elif roles:
                self.logic_unit[name] = "test controls"
            else:
                self.logic_unit[name] = "unattributed"
        self.reached = reached
        self.sink_info = sink_info
        self.data_driver = {}
        for name, kind in self.kind.items():
            if kind == "flop":
                net = self.netlist.pins[name].get("D")
                driver = self.netlist.driver.get(net, (None,))[0]
                if driver and self.kind[driver] == "logic":
                    self.data_driver[name] = driver

    def row_of(self, name):
        kind = self.kind[name]
        if kind == "macro":
            return f"macro {name}", "macro"
        if kind == "gate" or name in self.clock_cell:
            return self.clock_row(name), "clock"
        if kind == "flop":
            return unit_of(name), "registers"
        if kind == "logic":
            return self.logic_unit[name], "combinational"
        return None, None


def mw(value):
    return f"{value * 1e3:.3f}"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def unit_table(budget, duty):
    classes = ("registers", "combinational", "clock", "macro")
    rows = collections.OrderedDict()
    flops = collections.Counter()
    duty_sum = collections.Counter()
    for name, (cell, internal, switching, leakage) in budget.power.items():
        if name not in budget.kind:
            sys.exit(f"power_budget: {name} of the power table is not in the netlist")
        row, category = budget.row_of(name)
        if row is None:
            if internal + switching + leakage > 0:
                sys.exit(f"power_budget: physical cell {name} draws power")
            continue
        entry = rows.setdefault(row, {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                      **{key: 0.0 for key in classes}})
        entry["cells"] += 1
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        entry[category] += internal + switching + leakage
        if category == "registers":
            flops[row] += 1
            duty_sum[row] += float(duty[group_of(name)]["duty"])
    return rows, flops, duty_sum


def order(rows):
    def key(item):
        name = item[0]
        if name in UNITS:
            return (0, UNITS.index(name))
        if name in ("synchronizers", "top level", "reset trees", "test controls"):
            return (1, name)
        if name.startswith("clock"):
            return (2, name)
        if name.startswith("macro"):
            return (3, name)
        return (4, name)
    return sorted(rows.items(), key=key)


def write_units(budget, duty, out):
    rows, flops, duty_sum = unit_table(budget, duty)
    header = ["Row", "Cells", "Flops", "Registers (mW)", "Logic (mW)", "Clock (mW)", "Macro (mW)",
              "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)", "Mean duty"]
    table = []
    total = collections.Counter()
    for name, entry in order(rows):
        whole = entry["internal"] + entry["switching"] + entry["leakage"]
        for key in ("cells", "internal", "switching", "leakage", "registers", "combinational", "clock", "macro"):
            total[key] += entry[key]
        total["flops"] += flops[name]
        table.append([name, entry["cells"], flops[name] or "", mw(entry["registers"]), mw(entry["combinational"]),
                      mw(entry["clock"]), mw(entry["macro"]), mw(entry["internal"]), mw(entry["switching"]),
                      f"{entry['leakage'] * 1e6:.2f}", mw(whole),
                      f"{duty_sum[name] / flops[name]:.3f}" if flops[name] else ""])
    whole = total["internal"] + total["switching"] + total["leakage"]
    table.append(["Total", total["cells"], total["flops"], mw(total["registers"]), mw(total["combinational"]),
                  mw(total["clock"]), mw(total["macro"]), mw(total["internal"]), mw(total["switching"]),
                  f"{total['leakage'] * 1e6:.2f}", mw(whole), ""])
    out.write(list_table(header, table))
    return rows, total


def group_rows(budget, duty):
    groups = {}
    for name, kind in budget.kind.items():
        if kind != "flop":
            continue
        cell, internal, switching, leakage = budget.power[name]
        entry = groups.setdefault(group_of(name), {"flops": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                                   "logic": 0.0, "driver": 0.0})
        entry["flops"] += 1
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        if name in budget.data_driver:
            entry["driver"] += sum(budget.power[budget.data_driver[name]][1:])
    for name, group in budget.logic_group.items():
        groups[group]["logic"] += sum(budget.power[name][1:])
    for group, entry in groups.items():
        entry.update({key: duty[group][key] for key in ("clock", "kind", "duty")})
    return groups


def write_groups(groups, out, limit):
    header = ["Register group", "Clock", "Flops", "Kind", "Duty", "Internal (mW)", "Switching (mW)",
              "Leakage (uW)", "Flops (mW)", "Logic (mW)"]
    kinds = {"DFF": "DFF", "DFFE with hold multiplexer": "DFFE", "behind an existing clock gate": "gated"}
    table = []
    ranked = sorted(groups.items(), key=lambda item: -(item[1]["internal"] + item[1]["switching"] + item[1]["logic"]))
    for group, entry in ranked[:limit]:
        table.append([f"``{group}``", entry["clock"], entry["flops"],
                      " + ".join(kinds.get(kind, kind) for kind in entry["kind"].split(" + ")), entry["duty"],
                      mw(entry["internal"]), mw(entry["switching"]), f"{entry['leakage'] * 1e6:.2f}",
                      mw(entry["internal"] + entry["switching"] + entry["leakage"]), mw(entry["logic"])])
    out.write(list_table(header, table))


def write_families(groups, out):
    """Groups that differ only in a lane, entry or word index, summed."""
    families = {}
    for group, entry in groups.items():
        family = re.sub(r"\[\d+\]", "[*]", group)
        row = families.setdefault(family, {"groups": 0, "flops": 0, "power": 0.0, "logic": 0.0, "changed": 0.0,
                                           "kinds": set(), "clock": entry["clock"]})
        row["groups"] += 1
        row["flops"] += entry["flops"]
        row["power"] += entry["internal"] + entry["switching"] + entry["leakage"]
        row["logic"] += entry["logic"]
        row["changed"] += float(entry["duty"]) * entry["flops"]
        row["kinds"].add(entry["kind"])
    kinds = {"DFF": "DFF", "DFFE with hold multiplexer": "DFFE", "behind an existing clock gate": "gated"}
    table = []
    for family, row in sorted(families.items(), key=lambda item: -item[1]["power"]):
        if row["flops"] < 32:
            continue
        table.append([f"``{family}``", row["clock"], row["groups"], row["flops"],
                      " + ".join(sorted(kinds.get(kind, kind) for kind in row["kinds"])),
                      f"{row['changed'] / row['flops']:.3f}", mw(row["power"]), mw(row["logic"])])
    out.write(list_table(["Register family", "Clock", "Groups", "Flops", "Kind", "Mean duty", "Flops (mW)",
                          "Logic (mW)"], table))


def write_group_tsv(groups, path):
    with open(path, "w") as out:
        out.write("group\tclock\tflops\tkind\tduty\tinternal_w\tswitching_w\tleakage_w\tlogic_w\tdata_driver_w\n")
        for group, entry in sorted(groups.items()):
            out.write("\t".join(str(value) for value in (
                group, entry["clock"], entry["flops"], entry["kind"], entry["duty"], entry["internal"],
                entry["switching"], entry["leakage"], entry["logic"], entry["driver"])) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--duty", required=True)
    parser.add_argument("--total-mw", type=float, required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--groups-tsv", required=True)
    parser.add_argument("--families", required=True)
    parser.add_argument("--top-groups", type=int, default=30)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    netlist = netlist_graph.Netlist(args.netlist, liberty)
    budget = Budget(netlist, liberty, read_power(args.power))
    duty = read_duty(args.duty)
    missing = [name for name in netlist.cells if name not in budget.power]
    if missing:
        sys.exit(f"power_budget: {len(missing)} cells of the netlist have no power (first {missing[:3]})")

    with open(args.units, "w") as out:
        rows, total = write_units(budget, duty, out)
    whole = (total["internal"] + total["switching"] + total["leakage"]) * 1e3
    if abs(whole - args.total_mw) > 0.01:
        sys.exit(f"power_budget: the rows add up to {whole:.3f} mW, not {args.total_mw} mW")
    groups = group_rows(budget, duty)
    with open(args.groups, "w") as out:
        write_groups(groups, out, args.top_groups)
    write_group_tsv(groups, args.groups_tsv)
    with open(args.families, "w") as out:
        write_families(groups, out)
    unattributed = rows.get("unattributed", {"cells": 0})
    print(f"power_budget: {whole:.3f} mW in {len(rows)} rows, {unattributed['cells']} logic cells unattributed, "
          f"{budget.shared} logic cells reach more than one unit")


if __name__ == "__main__":
    main()
