#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-check of the bit-exact model
# ============================================================================

import os
import pathlib
import shutil
import subprocess
import sys
import tempfile

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numpy as np  # noqa: E402

from rim import fft, ident, partition, sequences, stimulus, tables, top  # noqa: E402

MODEL_DIR = pathlib.Path(__file__).resolve().parent
CASES_DIR = MODEL_DIR.parent / "tests" / "cases"
FFT_TOLERANCE = 4


def check_identified(identity, nid1):
    assert identity.nid1 == nid1, f"identified N_ID_1 {identity.nid1}, expected {nid1}"
    assert identity.ratio > 16, f"ratio {identity.ratio} does not separate the best hypothesis"


def expect_failure(check, *arguments):
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__}{arguments[1:]} accepted a wrong input")


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

def test_fft_matches_numpy():
    rng = np.random.default_rng(1)
    for _ in range(100):
        sample_i = rng.integers(-128, 128, 256)
        sample_q = rng.integers(-128, 128, 256)
        bins_i, bins_q = fft.fft(sample_i, sample_q)
        reference = np.fft.fft((sample_i + 1j * sample_q) * 64) / 256
        error = max(np.abs(bins_i - reference.real).max(), np.abs(bins_q - reference.imag).max())
        assert error <= FFT_TOLERANCE, f"FFT error {error:.2f} LSB"


def test_fft_bit_reversed_store():
    sample_i = np.zeros(256, dtype=np.int64)
    sample_q = np.zeros(256, dtype=np.int64)
    sample_i[0] = 100
    store_i, _ = fft.fft_store(sample_i, sample_q)
    assert np.all(store_i == 25), "impulse at 0 must give a flat spectrum of 100 * 64 / 256"


# ----------------------------------------------------------------------------
# Sequences and tables
# ----------------------------------------------------------------------------

def test_pss_sequence_start():
    assert list(sequences.PSS_X[:7]) == [0, 1, 1, 0, 1, 1, 1]
    assert list(sequences.SSS_X0[:7]) == [1, 0, 0, 0, 0, 0, 0]


def test_pss_correlation_properties():
    for first in range(3):
        for second in range(3):
            value = int(np.dot(sequences.pss(first), sequences.pss(second)))
            if first == second:
                assert value == 127
            else:
                assert abs(value) < 20, f"PSS {first} and {second} correlate to {value}"


def test_sss_correlation_properties():
    for nid2 in range(3):
        matrix = sequences.sss_matrix(nid2)
        gram = matrix @ matrix.T
        assert np.all(np.diag(gram) == 127)
        off_diagonal = np.abs(gram[~np.eye(sequences.GROUP_COUNT, dtype=bool)])
        assert off_diagonal.max() < 40, f"SSS cross-correlation {off_diagonal.max()}"


def test_tables_scale():
    assert tables.NCO_COS[0] == 2047 and tables.NCO_SIN[256] == 2047
    assert tables.TWIDDLE_REAL[0] == 16384 and tables.TWIDDLE_IMAG[64] == -16384
    assert tables.PSS_CI[0, 0] == 1, "an exactly zero part takes the +1 sign"


# ----------------------------------------------------------------------------
# Identity test
# ----------------------------------------------------------------------------

def clean_symbols(nid1, nid2, gain):
    waveform = stimulus.ssb_waveform(nid1, nid2, np.random.default_rng(5), pbch=False)
    low_rate = waveform[::4] * gain
    start = stimulus.CYCLIC_PREFIX - 10
    pss_part = low_rate[start:start + 256]
    sss_start = start + 2 * (256 + stimulus.CYCLIC_PREFIX)
    sss_part = low_rate[sss_start:sss_start + 256]
    quantize = lambda x: (np.clip(np.rint(x.real), -128, 127).astype(np.int64),
                          np.clip(np.rint(x.imag), -128, 127).astype(np.int64))
    return fft.fft(*quantize(pss_part)), fft.fft(*quantize(sss_part))


def test_correct_nid1_scores_highest():
    for nid1, nid2 in ((0, 0), (111, 1), (335, 2)):
        pss_bins, sss_bins = clean_symbols(nid1, nid2, 3.0)
        identity = ident.identify(pss_bins, sss_bins, nid2)
        check_identified(identity, nid1)
        assert identity.scores[nid1] == identity.scores.max()


def test_wrong_nid1_is_rejected():
    pss_bins, sss_bins = clean_symbols(200, 1, 3.0)
    identity = ident.identify(pss_bins, sss_bins, 1)
    check_identified(identity, 200)
    expect_failure(check_identified, identity, 201)


# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

def test_lag_rate_formula():
    assert partition.lag_schedule(4, 32) == (1, 576, 64)
    assert abs(partition.lag_rate(32) - 1000 * 64 / 576) < 1e-9
    meeting = [lanes for lanes in range(1, 65) if partition.lag_rate(lanes) >= partition.REQUIRED_LAG_RATE]
    assert meeting[0] == 29, f"smallest lane count meeting the rate is {meeting[0]}"
    assert partition.keeps_up(29) and not partition.keeps_up(28)


# ----------------------------------------------------------------------------
# Partition and sequencer
# ----------------------------------------------------------------------------

def test_rank_rules():
    accumulator = np.array([[5, 9, 9, 3, 0, 7, 8, 8, 1, 20]], dtype=np.int64)
    accumulator = np.vstack([accumulator, np.zeros((2, 10), dtype=np.int64)])
    peaks = partition.rank(accumulator, 4)
    assert [(p.bin, p.power) for p in peaks] == [(9, 20), (1, 9), (6, 8)]


def test_schedule():
    settings = top.Settings.from_registers({"SPACING": 2 << 8 | 4, "PERIODS": 3})
    assert top.schedule(settings) == ([2, 6, 10], 14)
    assert top.schedule(top.Settings.from_registers({"SPACING": 0, "PERIODS": 0})) == ([0], 1)
    assert top.schedule(top.Settings.from_registers({"SPACING": 2 << 8 | 17, "PERIODS": 2})) == ([2, 19], 36)
    assert top.schedule(top.Settings.from_registers({"SPACING": 2 << 8 | 2})) is None
    assert top.schedule(top.Settings.from_registers({"SPACING": 15 << 8})) is None


def test_register_ranges():
    assert top.Settings.from_registers({"BINS": 1025}).bins == 1024
    assert top.Settings.from_registers({"BINS": 2047}).bins == 1024
    assert top.Settings.from_registers({"BINS": 0}).bins == 1
    assert top.decode(0x1404) == ("core", 1) and top.decode(0x1FFC) == ("core", 255)
    assert top.decode(0x0FFC) == ("local", None) and top.decode(0x2000) == ("none", None)
    assert top.control(False, True, True) and not top.control(True, True, True)


def test_period_starts():
    strobe = np.zeros(5000, dtype=bool)
    strobe[[0, 2100]] = True
    assert top.period_starts(strobe, 1400, 5) == [0, 1400, 2100, 3500, 4900]


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

def run_cases(folders):
    command = [sys.executable, str(MODEL_DIR / "run_model.py"), *map(str, folders)]
    return subprocess.run(command, capture_output=True, text=True)


def test_committed_cases_match_model():
    sys.path.insert(0, str(MODEL_DIR))
    import gen_cases
    expected = {"beam/" + case.name for case in gen_cases.BEAM_CASES}
    expected |= {"top/" + case.name for case in gen_cases.TOP_CASES}
    folders = sorted(path.parent for path in CASES_DIR.glob("beam/**/config.hex"))
    folders += sorted(path.parent for path in CASES_DIR.glob("top/**/regs.hex"))
    found = {str(folder.relative_to(CASES_DIR)) for folder in folders}
    assert found == expected, f"case folders differ from the generator's list: {sorted(found ^ expected)}"
    completed = run_cases(folders)
    assert completed.returncode == 0, completed.stdout[-2000:]


def test_corrupted_case_is_rejected():
    with tempfile.TemporaryDirectory() as scratch:
        copy = pathlib.Path(scratch) / "basic"
        shutil.copytree(CASES_DIR / "top" / "basic", copy)
        lines = (copy / "results_expect.hex").read_text().split()
        lines[1] = f"{int(lines[1], 16) ^ 1:08x}"
        (copy / "results_expect.hex").write_text("\n".join(lines) + "\n")
        completed = run_cases([copy])
        assert completed.returncode == 1, "a wrong N_ID in results_expect.hex was accepted"


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
