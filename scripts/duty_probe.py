#!/usr/bin/env python3
import argparse
import re
import sys

import netlist_graph

SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
BIT = re.compile(r"\[\d+\]$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")


def group_of(instance):
    return BIT.sub("", SUFFIX.sub("", instance))


def clock_path(netlist, liberty, net):
    """Root port, clock gates passed and inversions from a clock pin back to its source."""
    gates = []
    inversions = 0
    while net not in netlist.ports:
        if net not in netlist.driver:
            return None, gates, inversions
        instance, _ = netlist.driver[net]
        cell = netlist.cells[instance]
        pins = netlist.pins[instance]
        if liberty.get(cell, {}).get("clock_gate"):
            gates.append(instance)
            net = pins["CLK"]
        elif PASS_THROUGH.match(cell):
            inversions += "inv" in cell
            net = pins["A"]
        else:
            return None, gates, inversions
    return net, gates, inversions


def flops(netlist, liberty):
    rows = []
    for instance, cell in sorted(netlist.cells.items()):
        info = liberty.get(cell, {})
        if not info.get("sequential") or info.get("clock_gate"):
            continue
        root, gates, inversions = clock_path(netlist, liberty, netlist.pins[instance]["CLK"])
        if root is None or inversions % 2:
            sys.exit(f"duty_probe: clock of {instance} does not trace back to a port with its own polarity")
        if "$_DFFE_" in instance:
            kind = "DFFE"
        elif gates:
            kind = "gated"
        else:
            kind = "DFF"
        rows.append({"instance": instance, "group": group_of(instance), "clock": root,
                     "gate": gates[0] if gates else "-", "kind": kind})
    return rows


def read_liberty(paths):
    liberty = {}
    for path in paths:
        netlist_graph.read_liberty(path, liberty)
    return liberty


def write_probe(rows, top, module, path):
    groups = {}
    for row in rows:
        groups.setdefault((row["clock"], row["group"]), []).append(row["instance"])
    clocks = sorted({clock for clock, _ in groups})
    with open(path, "w") as out:
        out.write("module ifd_duty_probe;\n\n")
        for clock in clocks:
            out.write(f"  longint unsigned cycles_{clock};\n")
        for index, ((clock, group), members) in enumerate(sorted(groups.items())):
            out.write(f"  logic [{len(members) - 1}:0] last_{index};\n")
            out.write(f"  longint unsigned changed_{index};\n")
        out.write("\n  initial begin\n")
        for clock in clocks:
            out.write(f"    cycles_{clock} = 0;\n")
        for index in range(len(groups)):
            out.write(f"    changed_{index} = 0;\n")
        out.write("  end\n")

        # sampled on the falling edge, where every flop of the clock has settled
        for clock in clocks:
            out.write(f"\n  always @(negedge {top}.{clock}) begin\n")
            out.write(f"    cycles_{clock} <= cycles_{clock} + 1;\n")
            for index, ((group_clock, group), members) in enumerate(sorted(groups.items())):
                if group_clock != clock:
                    continue
                bits = ", ".join(f"{top}.\\{member} .Q" for member in members)
                out.write(f"    if ({{{bits}}} !== last_{index}) changed_{index} <= changed_{index} + 1;\n")
                out.write(f"    last_{index} <= {{{bits}}};\n")
            out.write("  end\n")

        out.write("\n  final begin\n")
        for clock in clocks:
            out.write(f"    $display(\"DUTY_CYCLES {clock} %0d\", cycles_{clock});\n")
        for index, ((clock, group), members) in enumerate(sorted(groups.items())):
            out.write(f"    $display(\"DUTY_GROUP {group} %0d\", changed_{index});\n")
        out.write("  end\n\nendmodule\n\n")
        out.write(f"bind {module} ifd_duty_probe u_duty_probe ();\n")


def write_flops(rows, path):
    with open(path, "w") as out:
        out.write("instance\tgroup\tclock\tgate\tkind\n")
        for row in rows:
            out.write("\t".join(row[key] for key in ("instance", "group", "clock", "gate", "kind")) + "\n")


def read_flops(path):
    with open(path) as table:
        names = table.readline().rstrip("\n").split("\t")
        return [dict(zip(names, line.rstrip("\n").split("\t"))) for line in table if line.strip()]


def write_duty(rows, log, path):
    cycles = {}
    changed = {}
    for line in open(log):
        words = line.split()
        if len(words) == 3 and words[0] == "DUTY_CYCLES":
            cycles[words[1]] = int(words[2])
        elif len(words) == 3 and words[0] == "DUTY_GROUP":
            changed[words[1]] = int(words[2])
    groups = {}
    for row in rows:
        entry = groups.setdefault(row["group"], {"clock": row["clock"], "flops": 0, "kinds": set()})
        entry["flops"] += 1
        entry["kinds"].add(row["kind"])
    missing = [group for group in groups if group not in changed]
    if missing or not cycles:
        sys.exit(f"duty_probe: the simulation log has no count for {len(missing)} groups (first {missing[:3]})")
    names = {"DFF": "DFF", "DFFE": "DFFE with hold multiplexer", "gated": "behind an existing clock gate"}
    with open(path, "w") as out:
        out.write("group\tclock\tflops\tcycles_changed\tcycles\tduty\tkind\n")
        for group, entry in sorted(groups.items()):
            total = cycles[entry["clock"]]
            kind = " + ".join(names[kind] for kind in sorted(entry["kinds"]))
            out.write(f"{group}\t{entry['clock']}\t{entry['flops']}\t{changed[group]}\t{total}\t"
                      f"{changed[group] / total:.4f}\t{kind}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["probe", "table"])
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--top", default="gorgona_ifd_tb.dut")
    parser.add_argument("--module", default="gorgona_ifd")
    parser.add_argument("--flops", required=True)
    parser.add_argument("--probe")
    parser.add_argument("--log")
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.step == "probe":
        liberty = read_liberty(args.liberty)
        rows = flops(netlist_graph.Netlist(args.netlist, liberty), liberty)
        write_flops(rows, args.flops)
        write_probe(rows, args.top, args.module, args.probe)
        print(f"duty_probe: {len(rows)} flops in {len({row['group'] for row in rows})} groups")
    else:
        write_duty(read_flops(args.flops), args.log, args.out)


if __name__ == "__main__":
    main()
