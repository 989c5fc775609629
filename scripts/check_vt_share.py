#!/usr/bin/env python3
"""SLVT share of the cells in each partition and in the flat design, against 32%."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIMIT_PCT = 32.0
COPIES = {"taa_bank_tile": 4, "taa_extract": 1, "duisburg_taa": 1}
SCRIPT = """source flow/common/cell_counts.tcl
read_db $::env(VT_DB)
report_cell_mix
"""


def fail(message):
    print(f"vt share: FAIL: {message}")
    sys.exit(1)


def cell_mix(level, database, log_dir):
    if not database.is_file():
        fail(f"missing database {database}")
    script = log_dir / "cell_mix.tcl"
    script.write_text(SCRIPT)
    log = log_dir / f"{level}.log"
    environment = dict(os.environ, VT_DB=str(database))
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], cwd=ROOT,
                                env=environment, capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        fail("missing tool openroad")
    except subprocess.TimeoutExpired:
        fail(f"{level}: openroad timed out")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{level}: openroad exit {result.returncode}, see {log}")
    return result.stdout


def parse(level, text):
    total = None
    counts = {}
    for line in text.splitlines():
        match = re.match(r"^cells\s+(\d+)$", line.strip())
        if match:
            total = int(match.group(1))
        match = re.match(r"^vt (\S+)\s+(\d+)\s+([\d.]+)%$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    if total is None or not counts:
        fail(f"{level}: no cell mix in the report")
    if sum(counts.values()) != total:
        fail(f"{level}: threshold-voltage counts {sum(counts.values())} do not add up to {total} cells")
    return total, counts.get("SL", 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="final", help="database build/LEVEL/STAGE.odb (default final)")
    parser.add_argument("--mix", action="append", default=[], metavar="LEVEL=FILE",
                        help="read a saved report_cell_mix of the level instead of its database")
    arguments = parser.parse_args()
    saved = dict(item.split("=", 1) for item in arguments.mix)
    log_dir = ROOT / "build" / "checks" / "vt_share"
    log_dir.mkdir(parents=True, exist_ok=True)

    failed = False
    flat_cells = 0
    flat_slvt = 0
    for level, copies in COPIES.items():
        if level in saved:
            text = pathlib.Path(saved[level]).read_text()
        else:
            text = cell_mix(level, ROOT / "build" / level / f"{arguments.stage}.odb", log_dir)
        cells, slvt = parse(level, text)
        share = 100.0 * slvt / cells
        verdict = "pass" if share <= LIMIT_PCT else "FAIL"
        failed |= share > LIMIT_PCT
        print(f"{level:14s} cells {cells:7d} SLVT {slvt:6d} {share:5.1f}% {verdict}")
        flat_cells += copies * cells
        flat_slvt += copies * slvt
    share = 100.0 * flat_slvt / flat_cells
    failed |= share > LIMIT_PCT
    print(f"{'flat':14s} cells {flat_cells:7d} SLVT {flat_slvt:6d} {share:5.1f}% {'FAIL' if share > LIMIT_PCT else 'pass'}")
    if failed:
        fail(f"SLVT above {LIMIT_PCT}% of cells")
    print("vt share: PASS")


if __name__ == "__main__":
    main()
