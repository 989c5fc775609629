#!/usr/bin/env python3
"""Unit benches of the descriptor queue and a group reader with a driven write pointer, for starts that wait up to 2^31 samples."""
import argparse
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "waiting"
CLOCK_GATE = ["taa_pkg.sv", "taa_clock_gate.sv"]
BENCHES = {
    "desc_queue": ("desc_queue_waiting_tb", CLOCK_GATE + ["taa_desc_queue.sv"]),
    "group_reader": ("group_reader_waiting_tb", CLOCK_GATE + [
        "taa_command_fifo.sv", "taa_request_issue.sv", "taa_landing_fifo.sv",
        "taa_window_aligner.sv", "taa_skid_buffer.sv", "taa_group_reader.sv"]),
}
KNOWN_LINES = [
    re.compile(r"WAITING PASS \S+ .+"),
    re.compile(r"WAITING FAIL \S+: .+"),
    re.compile(r".*: \$finish called at \d+ \(1ps\)"),
]

# exit codes: 1 for a finding, 2 when the check could not run
FINDING = 1
BROKEN = 2


def stop(message, code=BROKEN):
    print(f"WAITING FAIL {message}")
    sys.exit(code)


def sources(name, rtl_dir):
    top, rtl = BENCHES[name]
    files = [rtl_dir / file for file in rtl]
    files.append(ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv")
    files.append(HERE / f"{top}.sv")
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        stop("missing source " + ", ".join(missing))
    return top, [str(path) for path in files]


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
            stop(f"{name} ran longer than {seconds} s, log in {log}")
    return status, log.read_text().splitlines()


def run_bench(name, rtl_dir, build_dir, seconds):
    top, files = sources(name, rtl_dir)
    image = build_dir / f"{name}.vvp"
    image.unlink(missing_ok=True)
    status, _ = run_tool(["iverilog", "-g2012", "-s", top, "-o", str(image)] + files,
                         build_dir / f"{name}.build.log", seconds)
    if status != 0 or not image.is_file():
        stop(f"iverilog failed on {name}, see {build_dir / (name + '.build.log')}")

    began = time.monotonic()
    status, lines = run_tool(["vvp", "-n", str(image)], build_dir / f"{name}.log", seconds)
    elapsed = time.monotonic() - began

    findings = [line for line in lines if line.startswith("WAITING FAIL")]
    findings += [f"unparsed line: {line}" for line in lines if not any(pattern.fullmatch(line) for pattern in KNOWN_LINES)]
    if status != 0:
        findings.append(f"vvp exited with {status}")
    passed = [line for line in lines if line.startswith(f"WAITING PASS {name} ")]
    if not passed:
        findings.append(f"no WAITING PASS {name} line")
    return elapsed, passed, findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"))
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "checks" / "waiting" / "rtl"))
    parser.add_argument("--seconds", type=float, default=120)
    arguments = parser.parse_args()
    rtl_dir = pathlib.Path(arguments.rtl_dir).resolve()
    build_dir = pathlib.Path(arguments.build_dir).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"missing tool {tool}")

    failed = []
    for name in BENCHES:
        elapsed, passed, findings = run_bench(name, rtl_dir, build_dir, arguments.seconds)
        for finding in findings:
            print(f"  {finding}")
        for line in passed:
            print(f"  {line}")
        print(f"{name}: {'FAIL' if findings else 'pass'} in {elapsed:.1f} s, log in {build_dir / (name + '.log')}")
        if findings:
            failed.append(name)

    if failed:
        stop(f"{', '.join(failed)}", FINDING)
    print(f"WAITING PASS {len(BENCHES)} benches")


if __name__ == "__main__":
    main()
