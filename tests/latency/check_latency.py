#!/usr/bin/env python3
"""Build and run the read-latency bench, and fail if any uncontended read is slower than the budget."""
import argparse
import json
import pathlib
import re
import subprocess
import sys

BUDGET_CYCLES = 11
READERS = 8
TILES = 4
ROOT = pathlib.Path(__file__).resolve().parents[2]
PAIR_LINE = re.compile(r"LATENCY reader=(\d+) tile=(\d+) reads=(\d+) min=(-?\d+) max=(\d+)")
END_LINE = re.compile(r"LATENCY END errors=(\d+) cycles=(\d+)")


def build(rtl_dir, build_dir, threads):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(rtl_dir / pathlib.Path(name).name) for name in design["files"]]
    sources += sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.sv"))
    sources.append(str(ROOT / "tests" / "latency" / "latency_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "latency_tb", "-j", str(threads), "-Mdir", str(build_dir), "-o", "Vlatency"]
    command += sources
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800)
    (build_dir / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"check_latency: build failed, see {build_dir / 'build.log'}")


def run(build_dir, period_ns):
    binary = build_dir / "Vlatency"
    try:
        result = subprocess.run([str(binary), f"+period_ns={period_ns}"], cwd=ROOT, capture_output=True, text=True,
                                timeout=600)
    except subprocess.TimeoutExpired:
        sys.exit("check_latency: the bench timed out")
    (build_dir / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"check_latency: the bench exited with {result.returncode}, see {build_dir / 'run.log'}")
    return result.stdout.splitlines()


def judge(lines):
    failures = [line for line in lines if line.startswith("LATENCY FAIL")]
    pairs = {}
    ended = False
    for line in lines:
        match = PAIR_LINE.fullmatch(line.strip())
        if match:
            reader, tile, reads, fastest, slowest = (int(value) for value in match.groups())
            pairs[(reader, tile)] = (reads, fastest, slowest)
        elif END_LINE.fullmatch(line.strip()):
            ended = True
    if not ended:
        failures.append("no LATENCY END line")
    print("reader  tile  reads  min  max")
    for reader in range(READERS):
        for tile in range(TILES):
            if (reader, tile) not in pairs:
                failures.append(f"reader {reader} tile {tile}: no result")
                continue
            reads, fastest, slowest = pairs[(reader, tile)]
            print(f"{reader:6d}  {tile:4d}  {reads:5d}  {fastest:3d}  {slowest:3d}")
            if reads == 0:
                failures.append(f"reader {reader} tile {tile}: no read measured")
            elif slowest > BUDGET_CYCLES:
                failures.append(f"reader {reader} tile {tile}: a read took {slowest} cycles, budget {BUDGET_CYCLES}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"))
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "tb" / "latency"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--period-ns", default="0.943")
    parser.add_argument("--no-build", action="store_true")
    arguments = parser.parse_args()
    build_dir = pathlib.Path(arguments.build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)
    if not arguments.no_build:
        build(pathlib.Path(arguments.rtl_dir).resolve(), build_dir, arguments.threads)
    failures = judge(run(build_dir, arguments.period_ns))
    for failure in failures:
        print(f"check_latency: {failure}")
    print(f"check_latency {'FAIL' if failures else 'PASS'}: budget {BUDGET_CYCLES} cycles")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
