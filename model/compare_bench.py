#!/usr/bin/env python3
import argparse
import re
import sys

import taa_model

WINDOW_LINE = re.compile(
    r"WINDOW group=(\d+) index=(\d+) start=(\d+) kind=(data|zero) crc=([0-9A-Fa-f]{8})"
)
CUT_LINE = re.compile(
    r"WINDOW_CUT group=(\d+) index=(\d+) start=(\d+) zero_from=(\d+) crc=([0-9A-Fa-f]{8})"
)
FIGURE_LINE = re.compile(r"FIGURE (\w+) ([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)")
LOAD_TOLERANCE = 0.005


def check_window(match):
    group, index, start = int(match[1]), int(match[2]), int(match[3])
    kind, crc = match[4], int(match[5], 16)
    if group >= taa_model.NUM_READERS:
        return f"group {group} out of range"
    if start > taa_model.COUNT_MASK:
        return f"start {start} out of range"
    expected = taa_model.Window(kind, start).crc()
    if crc != expected:
        return f"group {group} window {index} start {start} {kind}: crc {crc:08x}, model {expected:08x}"
    return None


def check_cut(match):
    group, index, start = int(match[1]), int(match[2]), int(match[3])
    zero_from, crc = int(match[4]), int(match[5], 16)
    if group >= taa_model.NUM_READERS:
        return f"group {group} out of range"
    if not 0 < zero_from < taa_model.WINDOW_BEATS:
        return f"group {group} window {index}: zero_from {zero_from} is not inside the window"
    expected = taa_model.beats_crc(taa_model.window_beats(start & taa_model.COUNT_MASK, zero_from))
    if crc != expected:
        return f"group {group} window {index} start {start} cut at {zero_from}: crc {crc:08x}, model {expected:08x}"
    return None


def check_figure(match):
    name, value = match[1], float(match[2])
    if name != "output_samples_per_cycle":
        return None
    load = taa_model.offered_load()
    if abs(value - load) > LOAD_TOLERANCE * load:
        return f"output_samples_per_cycle {value} is not within 0.5% of the offered load {load:.4f}"
    return None


def compare(lines, required_figures=()):
    failures = []
    windows = 0
    figures = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] not in ("WINDOW", "WINDOW_CUT", "FIGURE"):
            continue
        text = " ".join(fields)
        if fields[0] == "WINDOW_CUT":
            match = CUT_LINE.fullmatch(text)
            if match is None:
                failures.append(f"line {number}: unparsed cut window line: {text}")
                continue
            windows += 1
            fault = check_cut(match)
        elif fields[0] == "WINDOW":
            match = WINDOW_LINE.fullmatch(text)
            if match is None:
                failures.append(f"line {number}: unparsed window line: {text}")
                continue
            windows += 1
            fault = check_window(match)
        else:
            match = FIGURE_LINE.fullmatch(text)
            if match is None:
                failures.append(f"line {number}: unparsed figure line: {text}")
                continue
            figures[match[1]] = float(match[2])
            fault = check_figure(match)
        if fault:
            failures.append(f"line {number}: {fault}")

    if windows == 0:
        failures.append("no WINDOW line in the log")
    for name in required_figures:
        if name not in figures:
            failures.append(f"no FIGURE {name} in the log")
    return failures, windows, figures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check a testbench log against the Duisburg-TAA model.")
    parser.add_argument("log")
    parser.add_argument("--require-figure", action="append", default=[], metavar="NAME")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.log, encoding="utf-8", errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        print(f"compare_bench: {error}", file=sys.stderr)
        return 2

    failures, windows, figures = compare(lines, arguments.require_figure)
    for failure in failures:
        print(f"{arguments.log}: {failure}")
    for name, value in sorted(figures.items()):
        print(f"figure {name} = {value}")
    verdict = "FAIL" if failures else "PASS"
    print(f"compare_bench {verdict}: {windows} windows, {len(figures)} figures, {len(failures)} mismatches")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
