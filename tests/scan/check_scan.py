#!/usr/bin/env python3
"""Scan shift simulation of a placed level: every chain must deliver the pattern after exactly
as many flops as its chain file lists, with one inversion per flop."""
import argparse
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY_FILES = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                 "OA_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib",
                 "SIMPLE_{vt}_TT_nldm_211120.lib.gz"]
VTS = ["LVT", "RVT", "SLVT"]
MODELS = [ROOT / "tb" / "models" / "ICGx1_ASAP7_75t_R.sv", ROOT / "tb" / "models" / "fakeram_256x64.sv"]
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"

# chains of each level, and where the partitions' chains sit on the top's scan ports
PARTITIONS = {"taa_bank_tile": 4, "taa_extract": 4}
TOP = "duisburg_taa"
TOP_CHAINS = 22
TOP_OWN = [20, 21]
TOP_PARTITION_BITS = [("taa_bank_tile", f"u_tile{tile}", 4 * tile + chain, chain) for tile in range(4) for chain in range(4)] + \
                     [("taa_extract", "u_extract", 16 + chain, chain) for chain in range(4)]

CLOCKS = {"clk", "reg_clk"}
HELD_HIGH = {"scan_en", "scan_mode", "rst_n", "reg_rst_n"}
PREAMBLE = [bit % 2 for bit in range(64)] + \
           [int(bit == step) for step in range(16) for bit in range(16)] + \
           [int(bit != step) for step in range(16) for bit in range(16)]

FINDING = 1
BROKEN = 2


def stop(message, code=BROKEN):
    print(f"SCAN FAIL {message}")
    sys.exit(code)


def run_tool(command, log, seconds, environment=None):
    """Run a tool in its own process group, so that a time-out also ends the compilers it started."""
    name = pathlib.Path(command[0]).name
    with log.open("w") as output:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            stop(f"{name} ran longer than {seconds} s, see {log}")
    if status != 0:
        stop(f"{name} exited with {status}, see {log}")
    return log.read_text()


def read_chains(path):
    """Chain lengths and end parities from a chain file written by the scan stitcher."""
    if not path.is_file():
        stop(f"missing chain file {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "chain\tposition\tinstance\tqn_inverted":
        stop(f"{path}: no header line")
    members = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("0", "1"):
            stop(f"{path}:{number}: unparsed line: {line}")
        chain, position, instance, inverted = int(fields[0]), int(fields[1]), fields[2], int(fields[3])
        if position != len(members.setdefault(chain, [])):
            stop(f"{path}:{number}: chain {chain} position {position} out of order")
        if inverted != (position + 1) % 2:
            stop(f"{path}:{number}: qn_inverted {inverted} does not follow from position {position}")
        members[chain].append(instance)
    chains = {}
    for chain, instances in members.items():
        chains[chain] = (len(instances), len(instances) % 2, instances)
    return chains


def write_netlist(database, chain_file, netlist, seconds):
    if not database.is_file():
        stop(f"missing database {database}")
    # the stitcher writes the chain file while the placement stage runs, before the database
    if database.stat().st_mtime < chain_file.stat().st_mtime:
        stop(f"{database} is older than {chain_file}, so placement may still be running")
    netlist.parent.mkdir(parents=True, exist_ok=True)
    netlist.unlink(missing_ok=True)
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_NETLIST=str(netlist))
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
               str(ROOT / "tests" / "scan" / "write_netlist.tcl")]
    run_tool(command, netlist.with_suffix(".log"), seconds, environment)
    if not netlist.is_file():
        stop(f"openroad wrote no {netlist}")


def check_members(netlist, chains, source):
    """Every scan flop of the netlist is on exactly one chain of its chain file, and no other cell is."""
    flops = set()
    for name in re.findall(r"^ SDFH\w+ +(\\\S+ |\S+) +\(", netlist.read_text(), re.M):
        flops.add(name.strip().lstrip("\\"))
    listed = [instance.replace("\\", "") for _, _, instances in chains.values() for instance in instances]
    unknown = [name for name in listed if name not in flops]
    if unknown:
        stop(f"{source} lists {len(unknown)} instances that are no scan flops of {netlist.name}, first {unknown[0]}")
    if len(set(listed)) != len(listed):
        stop(f"{source} lists a flop twice")
    if len(flops) != len(listed):
        stop(f"{netlist.name} has {len(flops)} scan flops, {source} lists {len(listed)}")


def simulation_copy(netlist, build_dir):
    """Copy of a netlist in which no instance shares its name with a net, which Verilog forbids and Verilator rejects."""
    text = netlist.read_text()
    nets = {name.strip() for name in re.findall(r"^ (?:wire|input|output|inout) (?:\[\d+:\d+\] )?(\\\S+ |\S+);", text, re.M)}
    renamed = []

    def rename(match):
        name = match.group(2)
        if name.strip() not in nets:
            return match.group(0)
        renamed.append(name.strip())
        return match.group(1) + (name[:-1] + "_instance " if name.startswith("\\") else name + "_instance")

    text = re.sub(r"^( \w+ +)(\\\S+ |\S+)(?= +\()", rename, text, flags=re.M)
    if renamed:
        print(f"note: {netlist.name} has {len(renamed)} instances named like a net (first {renamed[0]}), "
              "renamed in the simulated copy")
    copy = build_dir / f"{netlist.stem}.sim.v"
    copy.write_text(text)
    return copy


def write_cell_models(path, seconds):
    """Functional models of the standard cells from their typical Liberty (the ICG is left out by read_liberty)."""
    commands = []
    for vt in VTS:
        for name in LIBERTY_FILES:
            library = LIBERTY / ("asap7sc7p5t_" + name.format(vt=vt))
            if not library.is_file():
                stop(f"missing Liberty file {library}")
            commands.append(f"read_liberty -ignore_miss_func {library}")
    commands.append(f"write_verilog -noattr {path}")
    run_tool(["yosys", "-q", "-p", "; ".join(commands)], path.with_suffix(".log"), seconds)


def module_ports(netlist, module):
    """Port directions and widths of one module of a netlist written by OpenROAD."""
    text = netlist.read_text()
    match = re.search(rf"^module {module} \((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        stop(f"{netlist}: no module {module}")
    ports = {}
    for direction, width, name in re.findall(r"^ (input|output|inout) (\[\d+:0\] )?(\w+);", match.group(2), re.M):
        ports[name] = (direction, int(width[1:].split(":")[0]) + 1 if width else 1)
    return ports


def write_wrapper(path, netlist, module, chains):
    ports = module_ports(netlist, module)
    for name in ("clk", "scan_in", "scan_out", "scan_en", "scan_mode"):
        if name not in ports:
            stop(f"{netlist}: {module} has no port {name}")
    if ports["scan_in"][1] != chains or ports["scan_out"][1] != chains:
        stop(f"{netlist}: scan ports are {ports['scan_in'][1]} bits wide, {chains} chains expected")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction != "input":
            connections.append(f"    .{name}()")
        elif name in CLOCKS:
            connections.append(f"    .{name}(clk)")
        elif name in HELD_HIGH:
            connections.append(f"    .{name}({width}'b1)")
        else:
            connections.append(f"    .{name}({width}'d0)")
    path.write_text(
        "module scan_dut (\n"
        "  input  logic clk,\n"
        f"  input  logic [{chains - 1}:0] scan_in,\n"
        f"  output logic [{chains - 1}:0] scan_out\n"
        ");\n\n"
        f"  {module} u_level (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def make_patterns(chains, cycles):
    patterns = []
    for chain in range(chains):
        generator = random.Random(7919 * (chain + 1))
        bits = PREAMBLE + [generator.getrandbits(1) for _ in range(cycles - len(PREAMBLE))]
        patterns.append(bits[:cycles])
    return patterns


def cell_outputs(models):
    """Output pins of each standard cell, from the cell models that Yosys wrote."""
    outputs = {}
    for module, body in re.findall(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", pathlib.Path(models).read_text(), re.S | re.M):
        outputs[module] = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", body, re.M))
    if not outputs:
        stop(f"{models}: no cell models")
    return outputs


def open_cell_output(warning, outputs):
    """True when a PINMISSING warning names an output pin of a standard cell's instance."""
    match = re.match(r"%Warning-PINMISSING: (.+?):(\d+):\d+: Instance has missing pin: '(\w+)'", warning)
    if not match:
        stop(f"verilator: unparsed line {warning}")
    path, number, pin = match.group(1), int(match.group(2)), match.group(3)
    lines = pathlib.Path(path).read_text().splitlines()
    if number > len(lines):
        stop(f"verilator: {path} has no line {number}")
    cell = lines[number - 1].split()[0] if lines[number - 1].split() else ""
    return pin in outputs.get(cell, set())


def build_and_run(build_dir, sources, chains, cycles, patterns, seconds):
    pattern_file = build_dir / "pattern.mem"
    with pattern_file.open("w") as file:
        for cycle in range(cycles):
            file.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))) + "\n")
    model_dir = build_dir / "verilator"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wwarn-WIDTH", "-Wwarn-PINMISSING",
               "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", f"-GCHAINS={chains}", f"-GCYCLES={cycles}",
               "-CFLAGS", "-O0", "-j", "3", "--Mdir", str(model_dir), "-o", "Vscan_shift_tb"] + [str(path) for path in sources]
    started = time.monotonic()
    run_tool(command, build_dir / "verilator.log", seconds)
    # A port that the partition netlist and the top's view disagree on shows only as a
    # warning. The one warning that stands is an output left open on a standard cell: the
    # tree's dummy loads after the clock tree have no load on Y.
    outputs = cell_outputs(sources[0])
    for line in (build_dir / "verilator.log").read_text().splitlines():
        if line.startswith("%Warning-PINMISSING") and open_cell_output(line, outputs):
            continue
        if line.startswith(("%Warning-WIDTH", "%Warning-PINMISSING")):
            stop(f"verilator: {line}")
    built = time.monotonic()
    output = run_tool([str(model_dir / "Vscan_shift_tb"), f"+pattern={pattern_file}"], build_dir / "run.log", seconds)
    finished = time.monotonic()
    print(f"verilator build {built - started:.0f} s, simulation {finished - built:.0f} s")
    return output.splitlines()


def read_captures(lines, chains, cycles):
    captures = []
    started = ended = False
    for line in lines:
        if line == f"SCAN START chains={chains} cycles={cycles}":
            started = True
        elif line == "SCAN END":
            ended = True
        elif re.fullmatch(rf"CAPTURE [01]{{{chains}}}", line):
            captures.append(line.split()[1])
        elif re.fullmatch(r"- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t: .+|Verilator: .+)", line):
            pass
        else:
            stop(f"unparsed simulation line: {line}")
    if not started or not ended or len(captures) != cycles:
        stop(f"simulation incomplete: {len(captures)} of {cycles} cycles captured")
    return [[int(capture[chains - 1 - chain]) for capture in captures] for chain in range(chains)]


def measure(sent, received):
    """Every delay and inversion under which the chain output repeats its input."""
    sent_bytes = bytes(sent)
    inverted_bytes = bytes(1 - bit for bit in sent)
    received_bytes = bytes(received)
    matches = []
    for delay in range(len(sent) - len(PREAMBLE)):
        window = received_bytes[delay:]
        if window == sent_bytes[:len(sent) - delay]:
            matches.append((delay, 0))
        if window == inverted_bytes[:len(sent) - delay]:
            matches.append((delay, 1))
    return matches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[*PARTITIONS, TOP])
    parser.add_argument("--build-dir", help="default build/checks/scan/LEVEL")
    parser.add_argument("--netlist", help="simulate this netlist of the level instead of writing one from its database")
    parser.add_argument("--stage", default="place", help="database of each level, build/LEVEL/STAGE.odb (default place)")
    parser.add_argument("--chains", help="chain file of the level, default build/LEVEL/scan_chains.txt")
    parser.add_argument("--seconds", type=int, default=1800, help="limit for each tool run")
    arguments = parser.parse_args()
    level = arguments.level
    build_dir = pathlib.Path(arguments.build_dir or ROOT / "build" / "checks" / "scan" / arguments.stage / level).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)

    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            stop(f"missing tool {tool}")
    for model in MODELS + [BENCH]:
        if not model.is_file():
            stop(f"missing model {model}")

    # expected chains on the level's scan ports
    chain_file = pathlib.Path(arguments.chains or ROOT / "build" / level / "scan_chains.txt")
    own = read_chains(chain_file)
    expected = {}
    partition_netlists = []
    if level == TOP:
        for chain in TOP_OWN:
            if chain not in own:
                stop(f"{chain_file}: no chain {chain}")
            expected[chain] = own[chain][:2] + (f"top chain {chain}",)
        if set(own) != set(TOP_OWN):
            stop(f"{chain_file}: chains {sorted(own)}, expected {TOP_OWN}")
        for partition in PARTITIONS:
            partition_file = ROOT / "build" / partition / "scan_chains.txt"
            chains = read_chains(partition_file)
            if set(chains) != set(range(PARTITIONS[partition])):
                stop(f"{partition} chain file lists chains {sorted(chains)}")
            for name, instance, bit, chain in TOP_PARTITION_BITS:
                if name == partition:
                    expected[bit] = chains[chain][:2] + (f"{instance} chain {chain}",)
            netlist = build_dir / f"{partition}.v"
            write_netlist(ROOT / "build" / partition / f"{arguments.stage}.odb", partition_file, netlist, arguments.seconds)
            check_members(netlist, chains, partition_file)
            partition_netlists.append(simulation_copy(netlist, build_dir))
        count = TOP_CHAINS
    else:
        count = PARTITIONS[level]
        if set(own) != set(range(count)):
            stop(f"{chain_file}: chains {sorted(own)}, expected 0 to {count - 1}")
        expected = {chain: own[chain][:2] + (f"chain {chain}",) for chain in own}

    # netlist, cell models and bench
    if arguments.netlist:
        netlist = pathlib.Path(arguments.netlist).resolve()
        if not netlist.is_file():
            stop(f"missing netlist {netlist}")
    else:
        netlist = build_dir / f"{level}.v"
        write_netlist(ROOT / "build" / level / f"{arguments.stage}.odb", chain_file, netlist, arguments.seconds)
    check_members(netlist, own, chain_file)
    cells = build_dir / "cells.v"
    write_cell_models(cells, arguments.seconds)
    wrapper = build_dir / "scan_dut.sv"
    write_wrapper(wrapper, netlist, level, count)

    longest = max(length for length, _, _ in expected.values())
    cycles = 2 * longest + len(PREAMBLE)
    patterns = make_patterns(count, cycles)
    sources = [cells] + MODELS + partition_netlists + [simulation_copy(netlist, build_dir), wrapper, BENCH]
    lines = build_and_run(build_dir, sources, count, cycles, patterns, arguments.seconds)
    received = read_captures(lines, count, cycles)

    # judge each chain
    failures = 0
    print(f"{'chain':>5}  {'source':18}  {'flops':>6}  {'measured':>8}  {'inverted':>8}  result")
    for chain in range(count):
        length, parity, source = expected[chain]
        matches = measure(patterns[chain], received[chain])
        found = ",".join(str(delay) for delay, _ in matches) or "none"
        inverted = ",".join(str(invert) for _, invert in matches) or "-"
        good = matches == [(length, parity)]
        failures += not good
        print(f"{chain:5d}  {source:18}  {length:6d}  {found:>8}  {inverted:>8}  {'PASS' if good else 'FAIL'}")
    print(f"{cycles} shift cycles at 100 MHz, pattern of {cycles - longest} bits against a longest chain of {longest}")
    if failures:
        stop(f"{level}: {failures} of {count} chains wrong", FINDING)
    print(f"SCAN PASS {level}: {count} chains")


if __name__ == "__main__":
    main()
