#!/usr/bin/env python3
"""Bit-exact reference model of the Gorgona-IFD detector.

Complex values are (re, im) tuples of Python ints.
"""

import argparse
import sys

SNAPSHOT = 512
LAGS = 256
DIM = 32
MAX_WINDOWS = 16
ITERATIONS = 16
SLOTS = 8
RESULT_WORDS = 42
START_CONSTANT = 0x6A09E667

PART_LIMIT = 32767
S2_LIMIT = (1 << 64) - 1


def bl(value):
    if value < 0:
        value = -value - 1
    return value.bit_length()


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def sign_extend(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def shift_right(value, amount):
    return (value[0] >> amount, value[1] >> amount)


def scale_part(part12, gain):
    return min(max((part12 * gain) >> 6, -PART_LIMIT), PART_LIMIT)


def capture(raw_samples, gain):
    if len(raw_samples) != SNAPSHOT:
        raise ValueError(f"a snapshot has {SNAPSHOT} samples, got {len(raw_samples)}")
    samples = []
    for raw in raw_samples:
        if not 0 <= raw < 1 << 24:
            raise ValueError(f"sample 0x{raw:x} is wider than 24 bits")
        i12 = sign_extend(raw >> 12, 12)
        q12 = sign_extend(raw, 12)
        samples.append((scale_part(i12, gain), scale_part(q12, gain)))
    return samples


def lag_products(x):
    products = []
    for tau in range(LAGS):
        re = 0
        im = 0
        for n in range(tau, SNAPSHOT):
            a = x[n]
            b = x[n - tau]
            re += a[0] * b[0] + a[1] * b[1]
            im += a[1] * b[0] - a[0] * b[1]
        products.append((re, im))
    return products


def window_starts(phase, period):
    offset = (period - phase) % period
    count = min(MAX_WINDOWS, (480 - offset) // period + 1)
    return offset, [offset + m * period for m in range(count)]


def window_covariance(x, starts):
    v = [[None] * DIM for _ in range(DIM)]
    for i in range(DIM):
        for j in range(DIM):
            re = 0
            im = 0
            for s in starts:
                a = x[s + i]
                b = x[s + j]
                re += a[0] * b[0] + a[1] * b[1]
                im += a[1] * b[0] - a[0] * b[1]
            v[i][j] = (re, im)
    return v


def start_vector():
    return [(-16384 if (START_CONSTANT >> j) & 1 else 16384, 0) for j in range(DIM)]


def normalize(y):
    top = max(bl(part) for value in y for part in value)
    shift = top - 15
    if shift >= 0:
        v = [(re >> shift, im >> shift) for re, im in y]
    else:
        v = [(re << -shift, im << -shift) for re, im in y]
    return v, shift


def power_iteration(cm, v):
    y = []
    for i in range(DIM):
        re = 0
        im = 0
        for j in range(DIM):
            re += v[j][0] * cm[j][i][0] + v[j][1] * cm[j][i][1]
            im += v[j][1] * cm[j][i][0] - v[j][0] * cm[j][i][1]
        y.append((re, im))
    return y


def fluctuation(s1, s2, nlog):
    f = [0] * (LAGS + 1)
    for tau in range(1, LAGS):
        a = s1[tau][0] ** 2 + s1[tau][1] ** 2
        f[tau] = max(0, s2[tau] - (a >> nlog))
    return f


def local_maxima(f):
    return [tau for tau in range(1, LAGS) if f[tau] > f[tau - 1] and f[tau] >= f[tau + 1]]


def peak_list(f):
    maxima = sorted(local_maxima(f), key=lambda tau: (-f[tau], tau))
    slots = [(tau, f[tau]) for tau in maxima[:SLOTS]]
    slots += [(0, 0)] * (SLOTS - len(slots))
    return slots, maxima


def symbol_period(slots):
    top = slots[0][1]
    if top == 0:
        return 0
    lags = [lag for lag, value in slots if lag != 0 and value >= top >> 1]
    return min(lags)


def sign_changes(v):
    positions = []
    for j in range(1, DIM):
        d = v[j][0] * v[j - 1][0] + v[j][1] * v[j - 1][1]
        if d < 0:
            positions.append(j)
    return positions


def chip_length(positions):
    if len(positions) < 2:
        return 0
    return min(b - a for a, b in zip(positions, positions[1:]))


def pack_words(t, length, changes, ps, slots, ec, sv16, v):
    words = [t | length << 8 | changes << 16 | ps << 24]
    for lag, value in slots:
        words.append(lag << 24 | value >> ps)
    words.append(ec | (sv16 & 0xFF) << 8)
    for re, im in v:
        words.append((re & 0xFFFF) << 16 | (im & 0xFFFF))
    return words


class Run:
    """One run of N snapshots. Feed add_snapshot() N times, then call finish()."""

    def __init__(self, gain, nlog, symp):
        if not 0 <= gain <= 4095:
            raise ValueError(f"gain {gain} is outside 0 to 4095")
        if not 0 <= nlog <= 7:
            raise ValueError(f"NLOG {nlog} is outside 0 to 7")
        if not 0 <= symp <= 31:
            raise ValueError(f"SYMP {symp} is outside 0 to 31")
        self.gain = gain
        self.nlog = nlog
        self.symp = symp
        self.period = 32 + symp
        self.count = 1 << nlog
        self.snapshots = []
        self.s1 = None
        self.s2 = None
        self.c = None
        self.bmax = 0

    def add_snapshot(self, raw_samples, phase):
        if len(self.snapshots) == self.count:
            raise ValueError(f"the run already has its {self.count} snapshots")
        if not 0 <= phase < self.period:
            raise ValueError(f"code phase {phase} is outside 0 to {self.period - 1}")
        if not self.snapshots and phase != 0:
            raise ValueError("the first snapshot of a run has code phase 0")
        first = not self.snapshots

        x = capture(raw_samples, self.gain)

        # lag phase and accumulator words
        r = lag_products(x)
        rs = [shift_right(value, 9) for value in r]
        q = [re * re + im * im for re, im in rs]
        if first:
            self.s1 = list(rs)
            self.s2 = list(q)
        else:
            self.s1 = [(sat(a[0] + b[0], 32), sat(a[1] + b[1], 32)) for a, b in zip(self.s1, rs)]
            self.s2 = [min(a + b, S2_LIMIT) for a, b in zip(self.s2, q)]

        # covariance phase and store
        offset, starts = window_starts(phase, self.period)
        v = window_covariance(x, starts)
        cc = [[shift_right(value, 4) for value in row] for row in v]
        if first:
            self.c = [list(row) for row in cc]
        else:
            self.c = [[(sat(a[0] + b[0], 32), sat(a[1] + b[1], 32)) for a, b in zip(row_c, row_cc)]
                      for row_c, row_cc in zip(self.c, cc)]
        for row in self.c:
            for re, im in row:
                self.bmax = max(self.bmax, bl(re), bl(im))

        snapshot = {
            "phase": phase,
            "offset": offset,
            "M": len(starts),
            "starts": starts,
            "x": x,
            "R": r,
            "Rs": rs,
            "q": q,
            "S1": list(self.s1),
            "S2": list(self.s2),
            "V": v,
            "Cc": cc,
            "C": [list(row) for row in self.c],
            "Bmax": self.bmax,
        }
        self.snapshots.append(snapshot)
        return snapshot

    def finish(self):
        if len(self.snapshots) != self.count:
            raise ValueError(f"the run has {len(self.snapshots)} of its {self.count} snapshots")

        # eigen solve
        ec = max(0, self.bmax - 15)
        cm = [[shift_right(value, ec) for value in row] for row in self.c]
        v = start_vector()
        vectors = [v]
        products = []
        shifts = []
        for _ in range(ITERATIONS):
            y = power_iteration(cm, v)
            v, shift = normalize(y)
            products.append(y)
            vectors.append(v)
            shifts.append(shift)
        sv16 = shifts[-1]

        # peaks and symbol period
        f = fluctuation(self.s1, self.s2, self.nlog)
        slots, maxima = peak_list(f)
        ftop = slots[0][1]
        ps = max(0, bl(ftop) - 24)
        t = symbol_period(slots)

        # chip rate
        positions = sign_changes(v)
        changes = len(positions)
        length = chip_length(positions)

        words = pack_words(t, length, changes, ps, slots, ec, sv16, v)
        return {
            "G": self.gain,
            "NLOG": self.nlog,
            "SYMP": self.symp,
            "P": self.period,
            "N": self.count,
            "snapshots": self.snapshots,
            "S1": self.s1,
            "S2": self.s2,
            "C": self.c,
            "Bmax": self.bmax,
            "eC": ec,
            "Cm": cm,
            "v": vectors,
            "y": products,
            "sv": shifts,
            "sv16": sv16,
            "F": f,
            "maxima": maxima,
            "peaks": slots,
            "Ftop": ftop,
            "ps": ps,
            "mantissas": [value >> ps for _, value in slots],
            "T": t,
            "sign_changes": positions,
            "K": changes,
            "L": length,
            "words": words,
        }


def lag_phase_cycles(lanes):
    groups = -(-LAGS // lanes)
    return sum(SNAPSHOT - g * lanes for g in range(groups))


def cov_phase_cycles(lanes, windows=MAX_WINDOWS):
    sets = -(-DIM // lanes)
    # the caches of a set fill in 32 cycles from both read ports, 48 with five lanes
    fill = 48 if lanes > 4 else 32
    return sets * (fill + DIM * windows)


RELEASES = ("1.0", "1.1", "1.2")
RESULT_BASE = 0x100
RESULT_REGISTERS = 45
CORE_RESET_CYCLES = 4

# address, name, access, reset value, first release
REGISTERS = (
    (0x000, "ID", "RO", 0x49464401, "1.0"),
    (0x004, "CTRL", "RW", 0x00000004, "1.0"),
    (0x008, "STATUS", "RO, W1C", 0x00000000, "1.0"),
    (0x00C, "GAIN", "RW", 0x00000040, "1.0"),
    (0x010, "RUNCFG", "RW", 0x00000000, "1.0"),
    (0x014, "START", "WO", None, "1.0"),
    (0x01C, "CORE_RESET", "WO", None, "1.2"),
)


def register_map(release):
    """Registers of the AHB-Lite slave by byte address. Unmapped addresses read 0 and ignore writes."""
    if release not in RELEASES:
        raise ValueError(f"release {release} is not one of {', '.join(RELEASES)}")
    level = RELEASES.index(release)
    registers = {address: (name, access, reset)
                 for address, name, access, reset, first in REGISTERS if RELEASES.index(first) <= level}
    for k in range(RESULT_REGISTERS):
        registers[RESULT_BASE + 4 * k] = (f"RESULT{k}", "RO", 0)
    return registers


def core_reset_edges(writes, edges=16, bus_reset=(), pin_reset=(), scan_mode=False, release="1.2"):
    """CORE_RESET as the bus sees it, one step per HCLK rising edge.

    writes are the edges that end a CORE_RESET write's data phase, bus_reset the edges at
    which hclk_active samples HRESETn low, and pin_reset the edges after which rst_core_n is
    low for one cycle. request, held and seen give the state in the cycle after each edge.
    status_core_reset[n] is the CORE_RESET bit of a STATUS read whose data phase ends at
    edge n, and start_refused[n] whether the reset refuses a START whose address phase ends at edge n.
    """
    register = RELEASES.index(release) >= RELEASES.index("1.2")
    requested = False
    count = 0
    first_stage = True
    second_stage = True
    was_held = False
    trace = {"request": [], "held": [], "seen": [], "status_core_reset": [], "start_refused": []}

    for n in range(edges):
        # request register and count, cleared only through hclk_active
        if n - 1 in bus_reset:
            requested = False
            count = 0
        elif register and n in writes:
            requested = True
            count = CORE_RESET_CYCLES - 1
        elif count:
            count -= 1
        else:
            requested = False

        # reset synchronizer of the HCLK side, released two edges after its input
        held = (requested and not scan_mode) or n in pin_reset
        if was_held:
            first_stage, second_stage = False, False
        else:
            first_stage, second_stage = True, first_stage
        if held:
            first_stage, second_stage = False, False
        if scan_mode:
            seen = n in pin_reset
        else:
            seen = held or not second_stage

        previous_request = trace["request"][-1] if n else False
        previous_seen = trace["seen"][-1] if n else False
        trace["status_core_reset"].append(previous_seen)
        trace["start_refused"].append((register and n in writes) or previous_request or previous_seen)
        trace["request"].append(requested)
        trace["held"].append(held)
        trace["seen"].append(seen)
        was_held = held

    return trace


def read_case(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            for token in text.split():
                try:
                    words.append(int(token, 16))
                except ValueError:
                    raise ValueError(f"{path}:{number}: not a hex word: {token!r}") from None
    if len(words) < 4:
        raise ValueError(f"{path}: no header")
    gain, nlog, symp, count = words[:4]
    if count != 1 << nlog:
        raise ValueError(f"{path}: N is {count} but NLOG is {nlog}")
    expected_length = 4 + count * (1 + SNAPSHOT) + RESULT_WORDS
    if len(words) != expected_length:
        raise ValueError(f"{path}: {len(words)} words, expected {expected_length}")
    snapshots = []
    position = 4
    for _ in range(count):
        phase = words[position]
        samples = words[position + 1:position + 1 + SNAPSHOT]
        snapshots.append((samples, phase))
        position += 1 + SNAPSHOT
    return {
        "G": gain,
        "NLOG": nlog,
        "SYMP": symp,
        "snapshots": snapshots,
        "expected": words[position:],
    }


def run_case(case):
    run = Run(case["G"], case["NLOG"], case["SYMP"])
    for samples, phase in case["snapshots"]:
        run.add_snapshot(samples, phase)
    return run.finish()


WORD_NAMES = ["SUMMARY"] + [f"PEAK{k}" for k in range(SLOTS)] + ["EIGEXP"] + [f"EIGVEC{j}" for j in range(DIM)]


def format_value(value):
    if isinstance(value, tuple):
        return f"({value[0]}, {value[1]})"
    return str(value)


def dump(result, key):
    if key in result:
        item = result[key]
    elif key in result["snapshots"][0]:
        item = [snapshot[key] for snapshot in result["snapshots"]]
    else:
        names = sorted(set(result) | set(result["snapshots"][0]))
        print(f"no value named {key}, choose from: {' '.join(names)}")
        return False
    if not isinstance(item, list):
        print(f"{key} = {format_value(item)}")
        return True
    for index, entry in enumerate(item):
        if isinstance(entry, list):
            for inner, value in enumerate(entry):
                if isinstance(value, list):
                    for column, element in enumerate(value):
                        print(f"{key}[{index}][{inner}][{column}] = {format_value(element)}")
                else:
                    print(f"{key}[{index}][{inner}] = {format_value(value)}")
        else:
            print(f"{key}[{index}] = {format_value(entry)}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Run a case file through the reference model and check its result words.")
    parser.add_argument("case", help="case file (tests/cases/NAME.hex)")
    parser.add_argument("--dump", action="append", default=[], metavar="KEY",
                        help="also print an intermediate value, for example Rs, S1, C, eC, v, sv, F, peaks")
    args = parser.parse_args()

    try:
        case = read_case(args.case)
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        return 2
    result = run_case(case)

    mismatches = 0
    for index, (word, expected) in enumerate(zip(result["words"], case["expected"])):
        mark = ""
        if word != expected:
            mark = f"  MISMATCH, file has {expected:08x}"
            mismatches += 1
        print(f"{index:2d} {WORD_NAMES[index]:<9} {word:08x}{mark}")
    print(f"T {result['T']}  L {result['L']}  K {result['K']}  ps {result['ps']}  eC {result['eC']}  sv16 {result['sv16']}")

    dumped = all([dump(result, key) for key in args.dump])

    if not dumped:
        return 2
    if mismatches:
        print(f"FAIL: {mismatches} of {RESULT_WORDS} words differ")
        return 1
    print(f"PASS: {RESULT_WORDS} words match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
