#!/usr/bin/env python3
"""Copy a level's netlist with one scan connection changed, for the scan check's failing runs.
With --tie the SI pin of the flop at the given chain position is tied low, which opens the chain.
With --skip it is taken from the flop two places back, which leaves one flop out of the chain."""
import argparse
import pathlib
import re
import sys


def instance_block(text, name):
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    match = re.search(r"^ SDFH\w+ +" + re.escape(escaped) + r" *\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"break_chain: no scan flop {name} in the netlist")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chain_file")
    parser.add_argument("chain", type=int)
    parser.add_argument("position", type=int)
    parser.add_argument("output")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--tie", action="store_true")
    mode.add_argument("--skip", action="store_true")
    arguments = parser.parse_args()

    order = {}
    for line in pathlib.Path(arguments.chain_file).read_text().splitlines()[1:]:
        chain, position, instance, _ = line.split("\t")
        order[(int(chain), int(position))] = instance.replace("\\", "")
    text = pathlib.Path(arguments.netlist).read_text()
    target = instance_block(text, order[(arguments.chain, arguments.position)])
    if arguments.tie:
        source = "1'b0"
    else:
        earlier = instance_block(text, order[(arguments.chain, arguments.position - 2)])
        source = re.search(r"\.QN\((.*?)\)", earlier.group(1), re.S).group(1)

    pins, count = re.subn(r"\.SI\((.*?)\)", f".SI({source})", target.group(1), count=1, flags=re.S)
    if count != 1:
        sys.exit("break_chain: the flop has no SI connection")
    pathlib.Path(arguments.output).write_text(text[:target.start(1)] + pins + text[target.end(1):])
    print(f"chain {arguments.chain} position {arguments.position}: SI now from {source}")


if __name__ == "__main__":
    main()
