import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+|[^\s,{}]+")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", re.M)
LIB_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
BUS = re.compile(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
DIRECTION = re.compile(r"direction\s*:\s*\"?(\w+)\"?")
AREA = re.compile(r"^\s*area\s*:\s*([\d.]+)", re.M)

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(path, cells=None):
    """Pin directions and area of every cell in a Liberty file."""
    cells = {} if cells is None else cells
    text = open(path).read()
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        area = AREA.search(body)
        pins = {}
        marks = sorted([(m.start(), m.group(1), "pin") for m in LIB_PIN.finditer(body)] +
                       [(m.start(), m.group(1), "bus") for m in BUS.finditer(body)])
        for position, (offset, pin, _) in enumerate(marks):
            stop = marks[position + 1][0] if position + 1 < len(marks) else len(body)
            direction = DIRECTION.search(body, offset, stop)
            if direction and pin not in pins:
                pins[pin] = direction.group(1)
        cells[name] = {"area": float(area.group(1)) if area else 0.0, "pins": pins,
                       "sequential": bool(re.search(r"^\s*(ff|latch|ff_bank)\s*\(", body, re.M)),
                       "clock_gate": "clock_gating_integrated_cell" in body}
    return cells


class Netlist:
    """A flat gate-level netlist with the drivers and loads of each net."""

    def __init__(self, path, liberty):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports[bare(name)] = direction
                if width:
                    high, low = (int(value) for value in width.strip("[]").split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{bare(name)}[{bit}]"] = direction
        self.cells = {}
        self.pins = {}
        for match in INSTANCE.finditer(body):
            cell, name = match.group(1), bare(match.group(2))
            if cell in KEYWORDS:
                continue
            self.cells[name] = cell
            pins = {}
            for pin, net in PIN.findall(match.group(3)):
                if net.startswith("{"):
                    bits = [bare(bit) for bit in NET.findall(net)]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net.strip():
                    pins[pin] = bare(net)
            self.pins[name] = pins
        self.driver = {}
        self.loads = {}
        for name, pins in self.pins.items():
            directions = liberty.get(self.cells[name], {}).get("pins", {})
            for pin, net in pins.items():
                if directions.get(pin.split("[")[0]) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
