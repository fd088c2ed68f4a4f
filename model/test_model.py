import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import ifd_model
from ifd_model import bl, sat, scale_part

CASE_NAMES = [name for name, _, _ in gen_cases.CASES]


@pytest.fixture(scope="module")
def results():
    return {name: gen_cases.build(function)[4] for name, function, _ in gen_cases.CASES}


def hermitian_pairs():
    for i in range(ifd_model.DIM):
        for j in range(i, ifd_model.DIM):
            yield i, j


# primitives

def test_bit_length():
    assert [bl(value) for value in (0, -1, 1, 32767, -32768, 32768, -32769)] == [0, 0, 1, 15, 15, 16, 16]


def test_saturate_function():
    assert sat(1 << 31, 32) == (1 << 31) - 1
    assert sat(-(1 << 31) - 5, 32) == -(1 << 31)
    assert sat(123, 32) == 123


# capture

def test_capture_clamp_is_symmetric():
    assert scale_part(-2048, 4095) == -32767
    assert scale_part(2047, 4095) == 32767
    assert scale_part(-513, 4095) == -32767
    assert scale_part(512, 4095) == 32760


def test_capture_rounds_down():
    assert scale_part(-1, 100) == -2
    assert scale_part(1, 100) == 1
    assert scale_part(-2048, 64) == -2048
    assert scale_part(-7, 0) == 0


def test_capture_splits_parts():
    x = ifd_model.capture([0x800FFF] + [0x7FF001] + [0] * 510, 64)
    assert x[0] == (-2048, -1)
    assert x[1] == (2047, 1)


# windows

@pytest.mark.parametrize("period", range(32, 64))
def test_windows_inside_snapshot(period):
    for phase in range(period):
        offset, starts = ifd_model.window_starts(phase, period)
        assert offset == (period - phase) % period
        assert 7 <= len(starts) <= 16
        assert starts[-1] + 31 <= 511
        assert len(starts) == 16 or starts[-1] + period > 480


def test_window_counts():
    assert len(ifd_model.window_starts(0, 32)[1]) == 16
    assert len(ifd_model.window_starts(7, 32)[1]) == 15
    assert len(ifd_model.window_starts(0, 63)[1]) == 8
    assert len(ifd_model.window_starts(1, 63)[1]) == 7


# detection

def test_ds_p40_finds_period_and_chip(results):
    assert results["ds_p40"]["T"] == 40
    assert results["ds_p40"]["L"] == 4


def test_ds_p32_finds_period_and_chip(results):
    result = results["ds_p32_phase"]
    assert result["T"] == 32
    assert result["L"] == 2
    assert [snapshot["M"] for snapshot in result["snapshots"]] == [16, 15, 15, 15]


# arithmetic properties

@pytest.mark.parametrize("name", ["ds_p40", "ds_p32_phase", "gain100"])
def test_covariance_hermitian(results, name):
    for snapshot in results[name]["snapshots"]:
        v = snapshot["V"]
        cc = snapshot["Cc"]
        for i, j in hermitian_pairs():
            assert v[i][j] == (v[j][i][0], -v[j][i][1])
            assert cc[i][j][0] == cc[j][i][0]
            assert cc[i][j][1] + cc[j][i][1] in (0, -1)
        for i in range(ifd_model.DIM):
            assert v[i][i][1] == 0


@pytest.mark.parametrize("name", CASE_NAMES)
def test_normalization(results, name):
    result = results[name]
    assert len(result["sv"]) == ifd_model.ITERATIONS
    for y, v, shift in zip(result["y"], result["v"][1:], result["sv"]):
        top = max(bl(part) for value in y for part in value)
        assert shift == top - 15
        assert -15 <= shift <= 22
        parts = [part for value in v for part in value]
        assert all(-32768 <= part <= 32767 for part in parts)
        if top:
            assert max(bl(part) for part in parts) == 15
        for (y_re, y_im), (v_re, v_im) in zip(y, v):
            if shift >= 0:
                assert (v_re, v_im) == (y_re >> shift, y_im >> shift)
            else:
                assert (v_re, v_im) == (y_re << -shift, y_im << -shift)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_store_exponent(results, name):
    result = results[name]
    written = max(bl(part) for snapshot in result["snapshots"] for row in snapshot["C"] for value in row for part in value)
    assert result["Bmax"] == written
    assert result["eC"] == max(0, written - 15)
    assert all(-32768 <= part <= 32767 for row in result["Cm"] for value in row for part in value)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_fluctuation_and_peaks(results, name):
    result = results[name]
    f = result["F"]
    assert f[0] == 0 and f[256] == 0
    assert all(0 <= value < 1 << 64 for value in f)
    slots = result["peaks"]
    values = [value for _, value in slots]
    assert values == sorted(values, reverse=True)
    assert all(value >> result["ps"] < 1 << 24 for value in values)
    for (lag, value), (next_lag, next_value) in zip(slots, slots[1:]):
        if value == next_value and next_lag:
            assert lag < next_lag


@pytest.mark.parametrize("name", CASE_NAMES)
def test_rs_fits_and_r_bound(results, name):
    for snapshot in results[name]["snapshots"]:
        assert all(abs(part) < 1 << 40 for value in snapshot["R"] for part in value)
        assert all(bl(part) <= 31 for value in snapshot["Rs"] for part in value)
        assert all(bl(part) <= 31 for row in snapshot["Cc"] for value in row for part in value)


# special cases

def test_zero_input(results):
    result = results["zero"]
    assert all(value == (0, 0) for row in result["C"] for value in row)
    assert all(value == (0, 0) for value in result["v"][-1])
    assert result["maxima"] == []
    assert result["sv16"] == -15
    assert result["words"] == [0] * 9 + [0xF100] + [0] * 32


def test_ties_and_plateau(results):
    result = results["ties"]
    assert result["peaks"] == [(150, 1 << 23), (170, 1 << 23), (60, 1 << 22), (1, 1 << 21), (40, 1 << 21),
                               (0, 0), (0, 0), (0, 0)]
    assert result["F"][41] == result["F"][40]
    assert result["T"] == 60


def test_fewer_than_eight_maxima(results):
    result = results["sparse"]
    assert [lag for lag, _ in result["peaks"][:3]] == sorted([30, 60, 90], key=lambda lag: -result["F"][lag])
    assert result["words"][4:9] == [0] * 5


def test_saturation(results):
    result = results["saturation"]
    high = (1 << 31) - 1
    low = -(1 << 31)
    for snapshot in result["snapshots"]:
        assert all(abs(part) == 32767 for value in snapshot["x"] for part in value)
    s1_parts = [part for value in result["S1"] for part in value]
    assert high in s1_parts and low in s1_parts
    c_parts = [part for row in result["C"] for value in row for part in value]
    assert high in c_parts and low in c_parts
    assert result["eC"] == 16
    assert max(result["S2"]) < ifd_model.S2_LIMIT


def test_s2_saturates_at_eight_snapshots():
    rng = random.Random(8)
    run = ifd_model.Run(4095, 3, 0)
    for _ in range(8):
        run.add_snapshot(gen_cases.full_scale_rotation(rng), 0)
    result = run.finish()
    assert result["S2"][0] == ifd_model.S2_LIMIT


def test_gain_pair(results):
    low = results["gain64"]
    high = results["gain100"]
    for first, second in zip(low["snapshots"], high["snapshots"]):
        for (i64, q64), (i100, q100) in zip(first["x"], second["x"]):
            assert i100 == (i64 * 100) // 64
            assert q100 == (q64 * 100) // 64
    assert [snapshot["M"] for snapshot in low["snapshots"]] == [8, 7]


def test_single_snapshot(results):
    result = results["single"]
    assert result["N"] == 1
    assert all(value == 0 for value in result["F"])
    assert result["T"] == 0
    assert result["L"] == 5


def test_last_lag_ranks_among_peaks(results):
    result = results["lag255"]
    assert result["F"][255] > result["F"][254]
    assert [lag for lag, _ in result["peaks"]].index(255) == 3


def test_last_lag_changes_words(results, monkeypatch):
    # a peak search that never takes lag 255 as a maximum must give other words
    def without_last_lag(f):
        return [tau for tau in range(1, ifd_model.LAGS - 1) if f[tau] > f[tau - 1] and f[tau] >= f[tau + 1]]

    monkeypatch.setattr(ifd_model, "local_maxima", without_last_lag)
    changed = gen_cases.build(gen_cases.case_lag255)[4]
    assert 255 not in [lag for lag, _ in changed["peaks"]]
    assert changed["words"][:9] != results["lag255"]["words"][:9]


def test_faint_input(results):
    result = results["faint"]
    assert result["eC"] == 0
    assert {part for row in result["C"] for value in row for part in value} == {-1, 0, 1, 2}
    first = result["y"][2][0]
    assert first == (0, -4096)
    assert bl(first[1]) == max(bl(part) for part in first) == 12


def test_run_rejects_bad_use():
    run = ifd_model.Run(64, 1, 0)
    with pytest.raises(ValueError):
        run.add_snapshot([0] * 512, 3)
    run.add_snapshot([0] * 512, 0)
    with pytest.raises(ValueError):
        run.finish()
    with pytest.raises(ValueError):
        run.add_snapshot([0] * 512, 32)


# throughput figures

def test_phase_cycles():
    assert ifd_model.lag_phase_cycles(3) == 33067
    assert ifd_model.cov_phase_cycles(3) == 5984
    assert ifd_model.lag_phase_cycles(4) == 24704
    assert ifd_model.cov_phase_cycles(4) == 4352
    assert ifd_model.cov_phase_cycles(5) == 7 * (48 + 512)


# register file and core reset

def edges_where(flags):
    return [n for n, flag in enumerate(flags) if flag]


def test_register_maps():
    older = ifd_model.register_map("1.1")
    newer = ifd_model.register_map("1.2")
    assert 0x01C not in older
    assert newer[0x01C] == ("CORE_RESET", "WO", None)
    assert 0x018 not in older and 0x018 not in newer
    assert older[0x000] == newer[0x000] == ("ID", "RO", 0x49464401)
    assert {address: entry for address, entry in newer.items() if address != 0x01C} == older
    assert ifd_model.register_map("1.0") == older
    assert newer[0x100 + 4 * 44] == ("RESULT44", "RO", 0)
    with pytest.raises(ValueError):
        ifd_model.register_map("1.3")


def test_core_reset_single_write():
    trace = ifd_model.core_reset_edges({0})
    assert edges_where(trace["request"]) == [0, 1, 2, 3]
    assert edges_where(trace["held"]) == [0, 1, 2, 3]
    assert edges_where(trace["status_core_reset"]) == [1, 2, 3, 4, 5, 6]
    assert edges_where(trace["start_refused"]) == [0, 1, 2, 3, 4, 5, 6]


def test_core_reset_absent_in_release_1_1():
    trace = ifd_model.core_reset_edges({0}, release="1.1")
    assert not any(trace["request"]) and not any(trace["status_core_reset"]) and not any(trace["start_refused"])


@pytest.mark.parametrize("second", range(1, 7))
def test_core_reset_restarts(second):
    trace = ifd_model.core_reset_edges({0, second})
    assert edges_where(trace["request"])[-1] == second + 3
    assert edges_where(trace["status_core_reset"]) == list(range(1, second + 7))
    assert edges_where(trace["start_refused"]) == list(range(0, second + 7))
    held_without_break = edges_where(trace["held"]) == list(range(0, second + 4))
    assert held_without_break == (second <= 4)


@pytest.mark.parametrize("bus_edge", range(0, 5))
def test_core_reset_cleared_by_bus_reset(bus_edge):
    trace = ifd_model.core_reset_edges({0}, bus_reset={bus_edge})
    assert edges_where(trace["request"]) == list(range(0, min(bus_edge + 1, 4)))
    assert not any(trace["request"][bus_edge + 1:])


def test_core_reset_with_pin_reset():
    trace = ifd_model.core_reset_edges({0}, pin_reset=set(range(2, 8)))
    assert edges_where(trace["held"]) == list(range(0, 8))
    assert edges_where(trace["status_core_reset"]) == list(range(1, 11))
    assert edges_where(trace["start_refused"]) == list(range(0, 11))
    assert edges_where(trace["request"]) == [0, 1, 2, 3]


def test_core_reset_in_scan_mode():
    trace = ifd_model.core_reset_edges({0}, scan_mode=True)
    assert edges_where(trace["request"]) == [0, 1, 2, 3]
    assert not any(trace["held"]) and not any(trace["status_core_reset"])
    assert edges_where(trace["start_refused"]) == [0, 1, 2, 3, 4]


# case files

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_file_matches(name):
    case = ifd_model.read_case(os.path.join(gen_cases.CASE_DIR, f"{name}.hex"))
    assert ifd_model.run_case(case)["words"] == case["expected"]


def test_case_files_current():
    assert subprocess.run([sys.executable, gen_cases.__file__, "--check"], capture_output=True).returncode == 0


def test_check_catches_wrong_word(tmp_path):
    source = os.path.join(gen_cases.CASE_DIR, "ties.hex")
    with open(source) as handle:
        lines = handle.read().splitlines()
    index = next(k for k, line in enumerate(lines) if line.endswith("// PEAK2"))
    word = int(lines[index].split()[0], 16) ^ 1
    lines[index] = f"{word:08x} // PEAK2"
    broken = tmp_path / "broken.hex"
    broken.write_text("\n".join(lines) + "\n")
    command = [sys.executable, ifd_model.__file__, str(broken)]
    output = subprocess.run(command, capture_output=True, text=True)
    assert output.returncode == 1
    assert "MISMATCH" in output.stdout


def test_reader_rejects_short_file(tmp_path):
    broken = tmp_path / "short.hex"
    broken.write_text("00000040\n00000000\n00000000\n00000001\n00000000\n")
    with pytest.raises(ValueError):
        ifd_model.read_case(str(broken))
