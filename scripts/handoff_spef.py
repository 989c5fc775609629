#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="copy one corner's parasitics from a sign-off run, once the run is shown to have judged the database")
    parser.add_argument("--run", required=True, help="sign-off output folder (build/signoff/NAME)")
    parser.add_argument("--database", required=True, help="routed database of the hand-off, as the configuration names it")
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("output")
    arguments = parser.parse_args()

    run = pathlib.Path(arguments.run)
    report = run / "report.json"
    spef = run / "parasitics" / f"{arguments.corner}.spef"
    if not report.is_file():
        sys.exit(f"handoff: no sign-off report at {report}")
    judged = json.loads(report.read_text()).get("inputs", {}).get(arguments.database)
    if judged is None:
        sys.exit(f"handoff: {report} does not list {arguments.database} among the files it judged")
    if not pathlib.Path(arguments.database).is_file():
        sys.exit(f"handoff: no database at {arguments.database}")
    if sha256(arguments.database) != judged:
        sys.exit(f"handoff: {arguments.database} has changed since the sign-off run in {run}, so its parasitics are stale")
    if not spef.is_file():
        sys.exit(f"handoff: the sign-off run in {run} left no {spef.name}")

    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    partial = output.with_name(output.name + ".partial")
    shutil.copyfile(spef, partial)
    partial.rename(output)
    print(f"handoff: {output} from {spef}")


if __name__ == "__main__":
    main()
