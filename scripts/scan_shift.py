#!/usr/bin/env python3
"""Trace the scan chains of a netlist, then shift patterns through all of them in the simulator."""

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SCAN_DATA = "SCD"
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate4sd\d|inv)_\d+$")
SIM_TIMEOUT = 600
SPARE = "spare_*"


def fail(text):
    sys.exit(f"scan_shift: FAIL, {text}")


def cell_models(paths):
    """Pin directions of every cell, and which cells are flip-flops, from the kit's Verilog models."""
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                outputs.update(word.strip() for word in declaration.group(1).split(","))
            cells[name] = {"outputs": outputs, "flop": re.search(r"\bihp_dff\w*\s*\(", body) is not None}
    return cells


def statements(path):
    """The statements of a flat netlist, comments removed, with escaped names kept whole."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement, escaped = [], False
    for char in text:
        if escaped:
            statement.append(char)
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        if char == ";":
            yield " ".join("".join(statement).split())
            statement = []
        else:
            statement.append(char)
    rest = " ".join("".join(statement).split())
    if rest and rest != "endmodule":
        fail(f"{path}: text after the last statement: {rest[:80]}")


def read_netlist(path, cells):
    instances = {}
    aliases = {}
    ports = {}
    top = None
    connection = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)")
    for statement in statements(path):
        words = statement.split(" ", 1)
        if words[0] == "endmodule":
            fail(f"{path}: more than one module, the netlist must be flat")
        if words[0] == "module":
            top = re.match(r"module (\S+?)\s*\(", statement).group(1)
        elif words[0] in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+)", statement)
            if not match:
                fail(f"{path}: unparsed port line: {statement[:80]}")
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
        elif words[0] == "wire":
            continue
        elif words[0] == "assign":
            match = re.fullmatch(r"assign (\S+(?: \[\d+\])?) = (\S+(?: \[\d+\])?)", statement)
            if not match:
                fail(f"{path}: unparsed assign: {statement[:80]}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
        else:
            match = re.fullmatch(r"(\w+) (\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?) ?\((.*)\)", statement)
            if not match or match.group(1) not in cells:
                fail(f"{path}: unparsed statement or unknown cell: {statement[:80]}")
            pins = {}
            body = match.group(3)
            for pin in connection.finditer(body):
                pins[pin.group(1)] = net_name(pin.group(2)) if not pin.group(2).startswith("{") else None
            if connection.sub("", body).strip():
                fail(f"{path}: unparsed connections: {statement[:80]}")
            instances[match.group(2).strip()] = (match.group(1), pins)
    if top is None or not instances:
        fail(f"{path}: no module or no instances read")
    return top, ports, instances, aliases


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split(" ")[0] if " [" not in text else text
    return text.replace(" ", "")


class Netlist:
    def __init__(self, path, cells):
        self.top, self.ports, self.instances, aliases = read_netlist(path, cells)
        self.cells = cells

        def resolve(net):
            seen = set()
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            return net

        self.readers = defaultdict(list)
        self.driver = {}
        self.pin_net = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = resolve(net)
                self.pin_net[(name, pin)] = net
                if pin in cells[master]["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.readers[resolve(port)].append(("PORT", port))
            else:
                self.driver[port] = ("PORT", port)

    def master(self, instance):
        return self.instances[instance][0]

    def source_port(self, net, limit=64):
        """The input port behind a net through buffers, inverters and clock gates, with the inversion count."""
        inversions = 0
        for _ in range(limit):
            owner, pin = self.driver.get(net, (None, None))
            if owner is None:
                return None, inversions
            if owner == "PORT":
                return pin, inversions
            master = self.master(owner)
            if TRANSPARENT.match(master):
                inversions += "_inv_" in master
                net = self.pin_net.get((owner, "A"))
            elif pin == "GCLK":
                net = self.pin_net.get((owner, "CLK"))
            else:
                return None, inversions
        return None, inversions

    def next_hops(self, net, gate_ports):
        """Scan data pins and output ports that a net reaches through buffers and the scan-out gate."""
        found, queue, seen = [], [(net, 0)], set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.readers.get(net, []):
                if owner == "PORT":
                    found.append((owner, pin, inversions))
                    continue
                master = self.master(owner)
                if TRANSPARENT.match(master):
                    queue.append((self.pin_net.get((owner, "X" if "_inv_" not in master else "Y")),
                                  inversions + ("_inv_" in master)))
                elif re.match(r"sg13g2_n?and2_\d+$", master):
                    # timing repair may rebuild the scan-out AND as a NAND and an inverter
                    other = self.pin_net.get((owner, "B" if pin == "A" else "A"))
                    port, port_inversions = self.source_port(other)
                    if port in gate_ports and port_inversions % 2 == 0:
                        inverting = "_nand2_" in master
                        queue.append((self.pin_net.get((owner, "Y" if inverting else "X")), inversions + inverting))
                elif pin == SCAN_DATA and self.cells[master]["flop"]:
                    found.append((owner, pin, inversions))
        return found


def trace(netlist, chain):
    """Flops from scan_in[chain] to scan_out[chain], in shift order, and the inversions along the way."""
    gate_ports = {"scan_mode", "scan_en"}
    net = f"scan_in[{chain}]"
    order, inversions = [], 0
    while True:
        hops = [hop for hop in netlist.next_hops(net, gate_ports)
                if hop[0] != "PORT" or hop[1].startswith("scan_out")]
        if len(hops) != 1:
            where = order[-1] if order else f"scan_in[{chain}]"
            listed = ", ".join(f"{owner}.{pin}" for owner, pin, _ in hops[:4]) or "nothing"
            fail(f"chain {chain} after {where}: {len(hops)} scan data pins or scan outputs reached ({listed})")
        owner, pin, hop_inversions = hops[0]
        inversions += hop_inversions
        if owner == "PORT":
            if pin != f"scan_out[{chain}]":
                fail(f"chain {chain} ends on {pin}")
            return order, inversions % 2
        if owner in order or len(order) > len(netlist.instances):
            fail(f"chain {chain} loops at {owner}")
        order.append(owner)
        net = netlist.pin_net.get((owner, "Q"))
        if net is None:
            fail(f"chain {chain}: {owner} has no Q connection")


def traced_chains(netlist, expected):
    """Each chain traced, with the clock ports of its flops, the flop counts on the chains and in the netlist, the spare
    flops, which are counted apart, and the problems found against the expected clocks."""
    chains, problems = {}, []
    for chain, wanted in sorted(expected.items()):
        order, inverted = trace(netlist, chain)
        clocks = set()
        for flop in order:
            port, inversions = netlist.source_port(netlist.pin_net.get((flop, "CLK")))
            clocks.add(port if inversions % 2 == 0 else f"~{port}")
        chains[chain] = (order, inverted, clocks)
        if clocks != {wanted}:
            problems.append(f"chain {chain} is clocked by {sorted(map(str, clocks))}, wants {wanted}")
    flops = [name for name, (master, _) in netlist.instances.items() if netlist.cells[master]["flop"]]
    spares = [name for name in flops if fnmatch.fnmatchcase(name, SPARE)]
    total = sum(len(order) for order, _, _ in chains.values())
    unchained = sorted(set(flops) - set(spares) - {flop for order, _, _ in chains.values() for flop in order})
    if unchained or total != len(flops) - len(spares):
        problems.append(f"{len(flops) - len(spares) - total} flops are on no chain ({', '.join(unchained[:3])})")
    return chains, total, len(flops) - len(spares), spares, problems


def run_bench(simulator, top, work, libraries, files, plusargs, tool):
    """Compile and run a gate-level testbench. A crash, a time-out or a non-zero exit fails."""
    command = simulator.split() + ["--top", top, "--work", str(work)]
    if plusargs:
        command += ["--plusargs", str(plusargs)]
    for library in libraries:
        command += ["--lib", library]
    log = Path(work) / "sim.log"
    try:
        result = subprocess.run(command + files, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=SIM_TIMEOUT)
    except subprocess.TimeoutExpired:
        sys.exit(f"{tool}: FAIL, the simulation ran past {SIM_TIMEOUT} s")
    except OSError as error:
        sys.exit(f"{tool}: FAIL, cannot start the simulator: {error}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = [line for line in result.stdout.splitlines()[-20:] if not line.startswith(("SCAN ", "RESET "))]
        print("\n".join(tail))
        for line in result.stdout.splitlines():
            if line.startswith(("SCAN ", "RESET ")):
                print(line)
        sys.exit(f"{tool}: FAIL, simulation exit {result.returncode}, log {log}")
    return result.stdout


def chain_clocks(settings):
    text = Path(settings).read_text()
    match = re.search(r"^set scan_chains \{(.*?)^\}", text, re.S | re.M)
    if not match:
        fail(f"{settings}: no scan_chains setting")
    clocks = {}
    for clock, chains in re.findall(r"(\S+)\s*\{([^}]*)\}", match.group(1)):
        for chain in chains.split():
            clocks[int(chain)] = clock
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--settings", required=True, help="flow settings with the scan_chains map")
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the standard cells and macros")
    parser.add_argument("--bench", required=True, help="shift testbench")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a gate-level bench")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.settings, args.bench, *args.cells]:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # chains from the netlist
    netlist = Netlist(args.netlist, cell_models(args.cells))
    expected_clock = chain_clocks(args.settings)
    chains, chained, flops, spares, problems = traced_chains(netlist, {chain: expected_clock.get(chain) for chain in range(8)})
    plusargs = []
    for chain, (order, inverted, clocks) in chains.items():
        print(f"chain {chain}: {len(order)} flops, clock {', '.join(sorted(map(str, clocks)))}, "
              f"{'inverting' if inverted else 'not inverting'}, first {order[0] if order else '-'}")
        plusargs += [f"+length{chain}={len(order)}", f"+invert{chain}={inverted}"]
    print(f"{chained} flops on the chains, {flops} flops in the netlist")
    print(f"{len(spares)} spare flops ({SPARE}) set apart, since their inputs are tied and they belong to no chain")
    if problems:
        fail("; ".join(problems))

    # shift simulation
    (work / "chains.args").write_text("\n".join(plusargs) + "\n")
    output = run_bench(args.simulator, "scan_shift_tb", work, args.cells, [args.bench, args.netlist],
                       work / "chains.args", "scan_shift")
    results = 0
    for line in output.splitlines():
        if line.startswith("SCAN "):
            print(line)
            results += line.startswith("SCAN chain ")
    if results != 8 or "SCAN PASS" not in output:
        fail(f"{results} of 8 chains reported, no pass, log {work / 'sim.log'}")
    print("scan_shift: pass")


if __name__ == "__main__":
    main()
