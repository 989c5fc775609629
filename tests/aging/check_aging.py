#!/usr/bin/env python3
"""Run the aging test of the patched testbench on the frozen arbiter and on the patched one.

The frozen arbiter must fail it with a wait above the bound, and the patched one must pass it.
"""
import argparse
import json
import pathlib
import re
import subprocess
import sys

BOUND_CYCLES = 24
ROOT = pathlib.Path(__file__).resolve().parents[2]
FIGURE_LINE = re.compile(r"FIGURE (starved_wait_cycles|aging_write_cycles) (\d+)")


def build(rtl_dir, tb_dir, build_dir, threads):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(rtl_dir / pathlib.Path(name).name) for name in design["files"]]
    sources += sorted(str(path) for path in (tb_dir / "models").glob("*.sv"))
    sources.append(str(tb_dir / "duisburg_taa_tb.sv"))
    missing = [name for name in sources if not pathlib.Path(name).is_file()]
    if missing:
        sys.exit(f"check_aging: missing sources: {' '.join(missing)}")
    # an unoptimized model builds in under a minute and still runs the test in seconds
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "--top-module", "duisburg_taa_tb", "-j", str(threads), "-Mdir", str(build_dir), "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += sources
    build_dir.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=3600)
    (build_dir / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"check_aging: build failed, see {build_dir / 'build.log'}")


def run(build_dir):
    try:
        result = subprocess.run([str(build_dir / "bench"), "+test=aging", "+period_ns=0.943"], cwd=ROOT,
                                capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        sys.exit("check_aging: the bench timed out")
    (build_dir / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    figures = {}
    for line in lines:
        match = FIGURE_LINE.fullmatch(line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    verdict = verdicts[-1] if verdicts else "no BENCH line"
    return figures, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco-dir", default=str(ROOT / "build" / "eco"))
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "tb" / "aging"))
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    eco_dir = pathlib.Path(arguments.eco_dir).resolve()
    build_root = pathlib.Path(arguments.build_dir)

    failures = []
    for name, rtl_dir, expect_pass in (("frozen", ROOT / "rtl", False), ("patched", eco_dir / "rtl", True)):
        build_dir = build_root / name
        build(rtl_dir, eco_dir / "tb", build_dir, arguments.threads)
        figures, verdict = run(build_dir)
        wait = figures.get("starved_wait_cycles")
        writes = figures.get("aging_write_cycles")
        print(f"{name} arbiter: starved_wait_cycles {wait}, aging_write_cycles {writes}, {verdict}")
        if wait is None or writes is None:
            failures.append(f"{name} arbiter: the run printed no figure, see {build_dir / 'run.log'}")
        elif expect_pass and (wait > BOUND_CYCLES or verdict != "BENCH PASS"):
            failures.append(f"{name} arbiter: wait {wait} cycles, at most {BOUND_CYCLES} needed, {verdict}")
        elif not expect_pass and (wait <= BOUND_CYCLES or verdict == "BENCH PASS"):
            failures.append(f"{name} arbiter: wait {wait} cycles, the test does not show the starved reader")
    for failure in failures:
        print(f"check_aging: {failure}")
    print(f"check_aging {'FAIL' if failures else 'PASS'}: bound {BOUND_CYCLES} cycles")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
