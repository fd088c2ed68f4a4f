#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys

import netlist_graph
from duty_probe import group_of, read_liberty
from power_budget import Budget, list_table, mw, read_activity, read_duty, read_power, unit_of

SETUP_REPAIR = re.compile(r"^(rebuffer|remap|split)\d")
DESIGN_REPAIR = re.compile(r"^(wire|fanout|load_slew|max_cap|max_length|input|output)\d")
HOLD_REPAIR = re.compile(r"^hold\d")


def total(budget, names):
    return sum(sum(budget.power[name][1:]) for name in names)


def clock_figures(budget):
    """Clock-pin power of an idle flop, clocked and gated, and ungated tree power per sink, from the table itself."""
    idle = collections.defaultdict(list)
    for name, kind in budget.kind.items():
        if kind != "flop" or budget.flop_clock.get(name) != "clk_core":
            continue
        if float(budget.duty[group_of(name)]["duty"]) >= 0.01:
            continue
        key = "gated" if budget.flop_gated[name] else ("DFFE" if "$_DFFE_" in name else None)
        if key:
            idle[key].append(budget.power[name][1])
    # only the buffers that drive the registers go quiet behind a new gate, so the trunk is left out
    tree = collections.Counter()
    for name in budget.clock_cell:
        if budget.clock_cell[name] != {"ungated"}:
            continue
        net = [net for pin, net in budget.netlist.pins[name].items() if pin != "A"][0]
        if any(budget.kind[load] in ("flop", "macro") for load, _ in budget.netlist.loads.get(net, [])):
            tree[budget.clock_root[name]] += sum(budget.power[name][1:])
    per_sink = {clock: tree[clock] / budget.sinks[(clock, "ungated")] for clock in tree}
    gates = [sum(budget.power[name][1:]) for name, kind in budget.kind.items() if kind == "gate"]
    return {"clocked": statistics.mean(idle["DFFE"]), "gated": statistics.mean(idle["gated"]),
            "clocked_count": len(idle["DFFE"]), "gated_count": len(idle["gated"]),
            "tree": per_sink, "gate": statistics.mean(gates)}


def drives_port(budget, net):
    """True where a net reaches a functional output port through buffers and inverters alone."""
    if net in budget.netlist.ports:
        return not net.startswith("scan_out")
    for load, _ in budget.netlist.loads.get(net, []):
        cell = budget.netlist.cells[load]
        if re.match(r"^sg13g2_(buf|inv)_", cell):
            output = [value for pin, value in budget.netlist.pins[load].items() if pin in ("X", "Y")]
            if output and drives_port(budget, output[0]):
                return True
    return False


def crossing(budget, flops):
    """Clocks other than its own that a group's outputs reach, and whether it drives an output port."""
    clocks = set()
    port = False
    for flop in flops:
        net = budget.netlist.pins[flop]["Q"]
        port |= drives_port(budget, net)
        for load, _ in budget.netlist.loads.get(net, []):
            if budget.kind[load] == "flop":
                clocks.add(budget.flop_clock[load])
            elif budget.kind[load] == "logic":
                for index in budget.reached(load):
                    group = budget.sink_info[index][1]
                    if group:
                        clocks.add(budget.duty[group]["clock"])
    return clocks - {budget.flop_clock[flops[0]]}, port


def members(budget):
    groups = collections.defaultdict(list)
    for name, kind in budget.kind.items():
        if kind == "flop":
            groups[group_of(name)].append(name)
    return groups


def gating(budget, figures, out):
    rows = []
    summed = 0.0
    for group, flops in sorted(members(budget).items()):
        entry = budget.duty[group]
        duty = float(entry["duty"])
        if len(flops) < 8 or duty >= 0.5 or "hold multiplexer" not in entry["kind"]:
            continue
        if unit_of(group) == "synchronizers":
            continue
        others, port = crossing(budget, flops)
        idle = 1.0 - duty
        clock = entry["clock"]
        own = total(budget, flops) / len(flops)
        clock_part = len(flops) * (min(own, figures["clocked"]) - figures["gated"] + figures["tree"][clock]) * idle
        multiplexer = total(budget, {budget.data_driver[flop] for flop in flops if flop in budget.data_driver})
        note = []
        if others:
            note.append("crossing source to " + ", ".join(sorted(others)))
        if port:
            note.append("port register")
        saving = clock_part + multiplexer - figures["gate"]
        if not note:
            summed += saving
        rows.append([f"``{group}``", clock, len(flops), f"{duty:.4f}", mw(clock_part), mw(multiplexer), mw(saving),
                     "; ".join(note) or "gate"])
    rows.sort(key=lambda row: -float(row[6]))
    out.write(list_table(["Register group", "Clock", "Flops", "Duty", "Clock saving (mW)", "Multiplexer (mW)",
                          "Saving (mW)", "Rule"], rows))
    return summed, len([row for row in rows if row[-1] == "gate"]), len(rows)


def holds(budget, figures, activity, out):
    rows = []
    lanes = collections.defaultdict(list)
    for name, kind in budget.kind.items():
        match = re.match(r"^u_core\.g_lane\[(\d+)\]", name)
        if match and kind == "flop":
            lanes[int(match.group(1))].append(name)
    for name, unit in budget.logic_unit.items():
        if unit == "u_core.g_lane":
            lane = re.match(r"^u_core\.g_lane\[(\d+)\]", budget.logic_group.get(name, ""))
            if lane:
                lanes[int(lane.group(1))].append(name)
    lane_sum = 0.0
    for lane in sorted(lanes):
        names = lanes[lane]
        flops = [name for name in names if budget.kind[name] == "flop" and not budget.flop_gated[name]]
        valid = [value for key, value in activity.items()
                 if key.startswith(f"u_core.g_lane[{lane}].u_lane.valid_pipe[0]") and key.endswith(".Q")][0][1]
        data = total(budget, names) - len(flops) * figures["clocked"]
        saving = data * (1.0 - valid)
        lane_sum += saving
        rows.append([f"lane {lane} operand hold", f"{valid:.3f} valid", mw(data), mw(saving),
                     "upper bound: every data toggle of the lane in its invalid cycles"])

    macro_sum = 0.0
    for name, kind in sorted(budget.kind.items()):
        if kind != "macro":
            continue
        wrapper = name.rsplit(".", 1)[0]
        for port in ("A", "B"):
            men = activity.get(f"{name}.{port}_MEN")
            if men is None:
                continue
            share = men[1]
            registers = [flop for flop in members(budget).get(f"{wrapper}.rdata_q", [])]
            reads = port == "B" or "capbuf" not in name
            if registers and reads:
                own = min(total(budget, registers) / len(registers), figures["clocked"])
                saving = len(registers) * (own - figures["gated"] + figures["tree"]["clk_core"]) * (1.0 - share)
                macro_sum += saving
                rows.append([f"``{wrapper}.rdata_q`` gated by the read strobe", f"{share:.3f} enabled",
                             mw(total(budget, registers)), mw(saving), f"{len(registers)} flops"])
            drivers = set()
            for pin_name, net in budget.netlist.pins[name].items():
                if re.match(rf"^{port}_(ADDR|DIN)\[", pin_name) and net in budget.netlist.driver:
                    drivers.add(budget.netlist.driver[net][0])
            drivers = {driver for driver in drivers if budget.kind[driver] in ("logic", "flop")}
            switching = sum(budget.power[driver][2] for driver in drivers)
            saving = switching * (1.0 - share)
            macro_sum += saving
            rows.append([f"``{name}`` port {port} address and data hold", f"{share:.3f} enabled",
                         mw(switching), mw(saving), "upper bound: pin nets toggle as often when idle"])
    out.write(list_table(["Measure", "Measured share", "Power now (mW)", "Saving (mW)", "Basis"], rows))
    return lane_sum, macro_sum


def structural(budget, figures, activity, out):
    rows = []
    vectors = [name for name, kind in budget.kind.items() if kind == "flop" and name.startswith("u_core.u_feed.u_vectors.v")]
    vector_logic = [name for name, group in budget.logic_group.items() if group.startswith("u_core.u_feed.u_vectors.v")]
    gated_sinks = budget.sinks[("clk_core", "gated")]
    below = sum(sum(budget.power[name][1:]) for name, place in budget.clock_cell.items()
                if "below gates" in place and budget.clock_root[name] == "clk_core")
    vector_tree = below * len(vectors) / gated_sinks
    now = total(budget, vectors) + total(budget, vector_logic) + vector_tree
    entries = 32
    gross = now * (1.0 - 1.0 / entries)

    # read multiplexer: a 32-to-1 tree per bit, half its nodes toggling on each move of the read address,
    # at the median energy per output toggle of the two-input multiplexers in the layout
    energies = []
    for name, cell in budget.netlist.cells.items():
        if cell.startswith("sg13g2_mux2"):
            density = activity.get(f"{name}.X", (0.0, 0.0))[0]
            if density > 0:
                energies.append(sum(budget.power[name][1:]) / density)
    energy = statistics.median(energies)
    width = 32
    cells = 2 * (entries - 1) * width
    moves = statistics.mean(float(budget.duty[group_of(name)]["duty"]) for name in vectors)
    core_hz = activity["clk_core"][0] / 2.0
    multiplexer = cells * 0.5 * energy * core_hz * moves
    gates = 2 * entries * figures["gate"]
    saving = gross - multiplexer - gates
    area = cells * budget.liberty["sg13g2_mux2_1"]["area"] + 2 * entries * budget.liberty["sg13g2_slgcp_1"]["area"]
    rows.append(["V0 and V1 as addressed entries with a gate each", f"{len(vectors)} flops, {moves:.3f} mean duty",
                 mw(now), mw(saving),
                 f"one entry of 32 written where all shift ({mw(gross)} mW), less a read multiplexer of {cells} "
                 f"cells ({mw(multiplexer)} mW at {energy * 1e15:.1f} fJ a toggle) and {2 * entries} gates; "
                 f"{area:,.0f} um2 added before the rotation logic that goes"])

    for name in sorted(name for name, kind in budget.kind.items() if kind == "macro"):
        for port in ("A", "B"):
            men = activity.get(f"{name}.{port}_MEN")
            if not men or men[1] == 0.0 or ("capbuf" in name and port == "A"):
                continue
            power = sum(budget.power[name][1:])
            rows.append([f"``{name}`` port {port} reads", f"{men[1]:.3f} enabled", mw(power),
                         mw(power / men[1] * 0.01), "per point of enabled cycles removed"])
    out.write(list_table(["Measure", "Measured", "Power now (mW)", "Saving (mW)", "Basis"], rows))
    return saving


def repair(budget, synthesized, liberty, out):
    synth = netlist_graph.Netlist(synthesized, liberty)
    classes = collections.defaultdict(list)
    upsized_increment = 0.0
    for name, cell in budget.netlist.cells.items():
        kind = budget.kind[name]
        if kind in ("physical", "macro"):
            continue
        if name in budget.clock_cell or kind == "gate":
            continue
        if SETUP_REPAIR.match(name):
            classes["setup repair buffers and remapped logic"].append(name)
        elif DESIGN_REPAIR.match(name):
            classes["slew, capacitance, fanout and port buffers"].append(name)
        elif HOLD_REPAIR.match(name):
            classes["hold buffers"].append(name)
        elif name in synth.cells and synth.cells[name] != cell and kind == "logic":
            classes["cells sized up from synthesis"].append(name)
            before = liberty[synth.cells[name]]["area"]
            after = liberty[cell]["area"]
            upsized_increment += sum(budget.power[name][1:]) * max(0.0, 1.0 - before / after)
    rows = []
    for label, names in sorted(classes.items()):
        area = sum(liberty[budget.netlist.cells[name]]["area"] for name in names)
        rows.append([label, len(names), f"{area:,.0f}", mw(total(budget, names))])
    rows.append(["increment of the sized-up cells, by area ratio", "", "", mw(upsized_increment)])
    out.write(list_table(["Cells", "Count", "Area (um2)", "Power (mW)"], rows))
    return total(budget, classes["setup repair buffers and remapped logic"]) + upsized_increment


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--duty", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--total-mw", type=float, required=True)
    parser.add_argument("--bar-mw", type=float, default=42.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    budget = Budget(netlist_graph.Netlist(args.netlist, liberty), liberty, read_power(args.power))
    budget.duty = read_duty(args.duty)
    activity = read_activity(args.activity)
    if not activity:
        sys.exit("power_savings: no activity read")
    figures = clock_figures(budget)

    with open(args.out, "w") as out:
        out.write(f"Clock figures: an idle always-clocked flop {figures['clocked'] * 1e6:.2f} uW "
                  f"(mean of {figures['clocked_count']}), an idle gated flop {figures['gated'] * 1e6:.2f} uW "
                  f"(mean of {figures['gated_count']}), ungated tree per sink "
                  + ", ".join(f"{clock} {value * 1e6:.2f} uW" for clock, value in sorted(figures["tree"].items()))
                  + f", one clock gate {figures['gate'] * 1e6:.2f} uW.\n\n")
        out.write("A\n\n")
        gating_sum, gated, listed = gating(budget, figures, out)
        out.write(f"\nA total: {gating_sum * 1e3:.3f} mW from {gated} of {listed} groups\n\nB\n\n")
        lane_sum, macro_sum = holds(budget, figures, activity, out)
        out.write(f"\nB total: lanes {lane_sum * 1e3:.3f} mW, macros {macro_sum * 1e3:.3f} mW\n\nC\n\n")
        vector_sum = structural(budget, figures, activity, out)
        out.write("\nD\n\n")
        repair_sum = repair(budget, args.synthesized, liberty, out)
        after = args.total_mw - (gating_sum + lane_sum + macro_sum) * 1e3
        out.write(f"\nD total, all setup repair: {repair_sum * 1e3:.3f} mW\n\n"
                  f"A and B: {args.total_mw:.2f} - {(gating_sum + lane_sum + macro_sum) * 1e3:.2f} = {after:.2f} mW "
                  f"against {args.bar_mw:.1f} mW; with C's vectors {after - vector_sum * 1e3:.2f} mW\n")
    print(open(args.out).read().split("\nA\n")[0])


if __name__ == "__main__":
    main()
