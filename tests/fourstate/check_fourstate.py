#!/usr/bin/env python3
"""Four-state simulation of duisburg_taa in Icarus: no control output may be X or Z once reset has ended."""
import argparse
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests" / "fourstate" / "duisburg_taa_fourstate_tb.sv"
TOP = "duisburg_taa_fourstate_tb"
PROBE_LINE = re.compile(r"FOURSTATE PROBE (\S+(?: \S+)*?) +unknown_cycles=(\d+) active_cycles=(\d+)")
KNOWN_LINES = [
    PROBE_LINE,
    re.compile(r"FOURSTATE UNKNOWN .+"),
    re.compile(r"FOURSTATE IDLE .+"),
    re.compile(r"FOURSTATE WATCHDOG .+"),
    re.compile(r"FOURSTATE END cycles=\d+"),
    re.compile(r"FOURSTATE PASS"),
    re.compile(r"FATAL: .*FOURSTATE FAIL .+"),
    re.compile(r"\s+Time: \d+ +Scope: .+"),
    re.compile(r".*: \$finish called at \d+ \(1ps\)"),
]

# exit codes: 1 for a finding, 2 when the check could not run
FINDING = 1
BROKEN = 2


def stop(message, code=BROKEN):
    print(f"FOURSTATE FAIL {message}")
    sys.exit(code)


def sources(rtl_dir):
    design = json.loads((ROOT / "design.json").read_text())
    files = [rtl_dir / pathlib.Path(name).name for name in design["files"]]
    files += sorted((ROOT / "tb" / "models").glob("*.sv"))
    files.append(BENCH)
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        stop("missing source " + ", ".join(missing))
    return [str(path) for path in files]


def run_tool(command, log, seconds):
    """Run a tool in its own process group, so that a time-out also ends what it started."""
    name = pathlib.Path(command[0]).name
    with log.open("w") as output:
        process = subprocess.Popen(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            stop(f"{name} ran longer than {seconds} s")
    return status, log.read_text().splitlines()


def build(rtl_dir, build_dir, seconds):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"missing tool {tool}")
    image = build_dir / "fourstate.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", TOP, "-o", str(image)] + sources(rtl_dir)
    status, _ = run_tool(command, build_dir / "build.log", seconds)
    if status != 0 or not image.is_file():
        stop(f"iverilog failed, see {build_dir / 'build.log'}")
    return image


def judge(status, lines):
    findings = []
    probes = []
    for line in lines:
        if not any(pattern.fullmatch(line) for pattern in KNOWN_LINES):
            findings.append(f"unparsed line: {line}")
            continue
        match = PROBE_LINE.fullmatch(line)
        if match:
            probes.append((match.group(1), int(match.group(2)), int(match.group(3))))
        elif line.split(" ", 2)[:2] in (["FOURSTATE", "UNKNOWN"], ["FOURSTATE", "IDLE"], ["FOURSTATE", "WATCHDOG"]):
            findings.append(line.split(" ", 1)[1])
    if status != 0:
        findings.append(f"vvp exited with {status}")
    if not probes:
        findings.append("no probe results")
    if not any(line == "FOURSTATE PASS" for line in lines):
        findings.append("no FOURSTATE PASS line")
    return probes, findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"))
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "checks" / "fourstate" / "rtl"))
    parser.add_argument("--seconds", type=int, default=300)
    arguments = parser.parse_args()
    build_dir = pathlib.Path(arguments.build_dir).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)

    image = build(pathlib.Path(arguments.rtl_dir).resolve(), build_dir, arguments.seconds)
    status, lines = run_tool(["vvp", "-n", str(image)], build_dir / "run.log", arguments.seconds)
    probes, findings = judge(status, lines)

    print(f"{'signal':36s}  {'unknown':>7s}  {'active':>6s}")
    for name, unknown, active in probes:
        print(f"{name:36s}  {unknown:7d}  {active:6d}")
    for finding in findings:
        print(f"  {finding}")
    if findings:
        stop(f"{len(findings)} findings, log in {build_dir / 'run.log'}", FINDING)
    print(f"FOURSTATE PASS {len(probes)} probes")


if __name__ == "__main__":
    main()
