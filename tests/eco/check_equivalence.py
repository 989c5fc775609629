#!/usr/bin/env python3
"""Equivalence of a tile netlist after the late change with the resynthesized RTL, with scan held
off (scan_en = scan_mode = 0). Registers are matched by name and cut: each netlist becomes the
combinational logic from the register states, SRAM outputs and input ports to the register
inputs, clock-gate enables, SRAM inputs and output ports. Yosys turns each side into an AIG
and ABC's cec proves the two equal, output by output."""
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow" / "taa_bank_tile"))
from netlist import LIBERTY_DIR, LIBERTY_FILES, VTS, Library, Logic, Netlist  # noqa: E402


def stop(message):
    print(f"EQUIVALENCE FAIL {message}")
    sys.exit(1)


def cut_netlist(logic, module, inputs, outputs, path):
    """The logic between the cut points as a module whose ports are numbered in the given key order."""
    netlist = logic.netlist
    names = {}

    def wire(net):
        if net in ("0", "1"):
            return f"1'b{net}"
        if net in Logic.HELD:
            return f"1'b{Logic.HELD[net]}"
        if net not in names:
            names[net] = f"{module}_n{len(names)}"
        return names[net]

    body = []
    for index, key in enumerate(inputs):
        kind, name = key
        net = logic.source_nets[key]
        if kind == "register":
            body.append(f"  assign {wire(net)} = ~in{index};")
        else:
            body.append(f"  assign {wire(net)} = in{index};")
    for index, key in enumerate(outputs):
        body.append(f"  assign out{index} = {wire(logic.endpoints[key][2])};")
    count = 0
    for instance, pins in netlist.instances.items():
        master = netlist.masters[instance]
        if netlist.kind(instance) != "logic" or master not in logic.library.inputs:
            continue
        if not logic.library.outputs[master]:
            continue
        connections = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {master} cell{count} ({connections});")
        count += 1
    ports = [f"input in{index}" for index in range(len(inputs))] + [f"output out{index}" for index in range(len(outputs))]
    declarations = [f"  wire {name};" for name in names.values()]
    path.write_text(f"module {module} (\n  " + ",\n  ".join(ports) + "\n);\n" + "\n".join(declarations + body) +
                    "\nendmodule\n")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist after the change (write_verilog of the ECO database)")
    parser.add_argument("reference", help="netlist synthesized from the patched RTL")
    parser.add_argument("--build-dir", default=str(ROOT / "build" / "checks" / "eco_equivalence"))
    parser.add_argument("--seconds", type=int, default=3600)
    arguments = parser.parse_args()
    build_dir = pathlib.Path(arguments.build_dir)
    build_dir.mkdir(parents=True, exist_ok=True)

    library = Library()
    sides = {}
    for side, path in (("gate", arguments.netlist), ("gold", arguments.reference)):
        logic = Logic(Netlist(path), library, 1)
        logic.source_nets = {value: net for net, value in logic.sources.items()
                             if value[0] != "port" or value[1] not in Logic.HELD}
        sides[side] = logic

    # A clock gate that the tree builder cloned (NAME_cloneN) is compared with its gate in the
    # reference: each clone must see the same enable.
    clones = {}
    for key in set(sides["gate"].endpoints) - set(sides["gold"].endpoints):
        match = re.fullmatch(r"(.*)_clone\d+", key[1])
        if key[0] == "gate" and match and (key[0], match.group(1)) in sides["gold"].endpoints:
            clones[key] = (key[0], match.group(1))

    # both sides must have the same registers, SRAM pins and ports
    for what, keys in (("inputs", lambda logic: set(logic.source_nets)),
                       ("outputs", lambda logic: set(logic.endpoints) - set(clones))):
        gate, gold = keys(sides["gate"]), keys(sides["gold"])
        if gate != gold:
            only_gate = sorted(gate - gold)[:3]
            only_gold = sorted(gold - gate)[:3]
            stop(f"{what} differ: only in the netlist {only_gate}, only in the reference {only_gold}")
    inputs = sorted(sides["gold"].source_nets)
    pairs = [(key, key) for key in sorted(sides["gold"].endpoints)] + sorted(clones.items())
    outputs = [gate for gate, _ in pairs]
    side_outputs = {"gate": outputs, "gold": [gold for _, gold in pairs]}
    if clones:
        print(f"{len(clones)} cloned clock gates compared with their gates")
    for side, logic in sides.items():
        cells = cut_netlist(logic, side, inputs, side_outputs[side], build_dir / f"{side}.v")
        print(f"{side}: {cells} logic cells, {len(inputs)} cut inputs, {len(outputs)} compared outputs")
    (build_dir / "points.txt").write_text("".join(f"out{index}\t{kind}\t{name}\n"
                                                  for index, (kind, name) in enumerate(outputs)))

    # every compared cone must be driven up to the cut points
    for side, logic in sides.items():
        for key in side_outputs[side]:
            try:
                logic.value(logic.endpoints[key][2])
            except KeyError as error:
                stop(f"{side}: {error.args[0]} in the cone of {key[0]} {key[1]}")

    liberty = " ".join(f"read_liberty -ignore_miss_func {LIBERTY_DIR / name.format(vt=vt)};"
                       for vt in VTS for name in LIBERTY_FILES)
    for side in sides:
        script = (f"{liberty} read_verilog {build_dir / side}.v; hierarchy -check -top {side}; flatten; "
                  f"techmap; opt -purge; aigmap; opt_clean; write_aiger -map {build_dir / side}.map {build_dir / side}.aig")
        run(["yosys", "-q", "-p", script], build_dir / f"yosys_{side}.log", arguments.seconds)
    if (build_dir / "gold.map").read_text() != (build_dir / "gate.map").read_text():
        stop("the two AIGs order their inputs and outputs differently")

    text = run(["yosys-abc", "-c", f"cec {build_dir / 'gold.aig'} {build_dir / 'gate.aig'}"], build_dir / "cec.log",
               arguments.seconds)
    verdict = [line for line in text.splitlines() if line.startswith(("Networks are", "Verification failed"))]
    print("\n".join(line[:160] for line in verdict))
    if "Networks are equivalent" not in text:
        names = {}
        for line in (build_dir / "gold.map").read_text().splitlines():
            fields = line.split()
            if fields[0] == "output":
                names[int(fields[1])] = outputs[int(fields[3][3:])]
        failing = [names.get(int(number)) for number in re.findall(r"^Output po(\d+):", text, re.M)]
        for point in failing[:10]:
            print(f"differs: {point[0]} {point[1]}" if point else "differs: unknown output")
        stop(f"the netlists are not equivalent, see {build_dir / 'cec.log'}")
    print(f"EQUIVALENCE PASS {len(outputs)} outputs")


def run(command, log, seconds):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} ran longer than {seconds} s")
    log.write_text(result.stdout)
    if result.returncode != 0:
        stop(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


if __name__ == "__main__":
    main()
