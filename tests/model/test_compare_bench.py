import subprocess
import sys

import compare_bench
import taa_model as model


def run_compare(root, log, *options):
    script = root / "model" / "compare_bench.py"
    return subprocess.run([sys.executable, str(script), str(log), *options],
                          capture_output=True, text=True, timeout=120)


def test_good_log_passes(root):
    result = run_compare(root, root / "tests" / "cases" / "bench_log_good.txt")
    assert result.returncode == 0, result.stdout
    assert "19 windows" in result.stdout


def test_bad_log_fails(root):
    result = run_compare(root, root / "tests" / "cases" / "bench_log_bad.txt")
    assert result.returncode == 1
    assert "line 15: group 5 window 1 start 23343" in result.stdout
    assert "offered load" in result.stdout
    assert "cut at 343" in result.stdout


def test_missing_log_fails(root, tmp_path):
    result = run_compare(root, tmp_path / "absent.txt")
    assert result.returncode != 0


def test_log_without_windows_fails(root, tmp_path):
    log = tmp_path / "empty.txt"
    log.write_text("FIGURE output_samples_per_cycle 3.476\nBENCH PASS\n")
    result = run_compare(root, log)
    assert result.returncode == 1
    assert "no WINDOW line" in result.stdout


def test_unparsed_lines_fail():
    good = f"WINDOW group=0 index=0 start=0 kind=data crc={model.window_crc(0):08x}"
    for bad in (
        "WINDOW group=0 index=0 start=0 kind=data crc=1c57190",
        "WINDOW group=0 start=0 kind=data crc=01c57190",
        "WINDOW group=0 index=0 start=0 kind=partial crc=01c57190",
        "FIGURE output_samples_per_cycle",
        "FIGURE output_samples_per_cycle fast",
    ):
        failures, _, _ = compare_bench.compare([good, bad])
        assert len(failures) == 1
        assert "unparsed" in failures[0]


def test_window_checks():
    zero = f"WINDOW group=7 index=3 start=123 kind=zero crc={model.ZERO_WINDOW_CRC:08X}"
    odd = f"WINDOW group=1 index=0 start=4385 kind=data crc={model.window_crc(4385):08x}"
    assert compare_bench.compare([zero, odd])[0] == []
    wrong_kind = f"WINDOW group=1 index=0 start=4385 kind=zero crc={model.window_crc(4385):08x}"
    assert len(compare_bench.compare([wrong_kind])[0]) == 1
    wrong_group = f"WINDOW group=8 index=0 start=4385 kind=data crc={model.window_crc(4385):08x}"
    assert "out of range" in compare_bench.compare([wrong_group])[0][0]


def test_figure_tolerance():
    window = f"WINDOW group=0 index=0 start=0 kind=data crc={model.window_crc(0):08x}"
    for value, faults in (("3.476", 0), ("3.4600", 0), ("3.458", 1), ("3.494", 1), ("3.492", 0)):
        failures, _, _ = compare_bench.compare([window, f"FIGURE output_samples_per_cycle {value}"])
        assert len(failures) == faults, value
    assert compare_bench.compare([window, "FIGURE max_bank_wait_cycles 30"])[0] == []


def test_required_figure():
    window = f"WINDOW group=0 index=0 start=0 kind=data crc={model.window_crc(0):08x}"
    failures, _, _ = compare_bench.compare([window], ["output_samples_per_cycle"])
    assert failures == ["no FIGURE output_samples_per_cycle in the log"]


def test_unparsed_cut_line_fails():
    cut = "WINDOW_CUT group=2 index=0 start=1292 zero_from=x crc=1f1b0ce0"
    assert len(compare_bench.compare([cut])[0]) >= 1
