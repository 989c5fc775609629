#!/usr/bin/env python3
"""Functional patch of the routed tile: the logic of the resynthesized RTL that the routed
netlist lacks, as a list of cells to remove, cells and registers to add, and pins to reconnect,
which flow/taa_bank_tile/eco.tcl applies to the database."""
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import Library, Logic, Netlist, register_name  # noqa: E402

WIDTH = 4096


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="netlist of the routed database (write_verilog)")
    parser.add_argument("synthesized", help="netlist of the patched RTL")
    parser.add_argument("patch", help="JSON patch to write")
    arguments = parser.parse_args()

    library = Library()
    old = Logic(Netlist(arguments.routed), library, WIDTH)
    new = Logic(Netlist(arguments.synthesized), library, WIDTH)

    # Clones of a clock gate, which the tree stage adds, share its enable net, so each
    # follows its gate.
    clones = {}
    for key in list(old.endpoints):
        match = re.fullmatch(r"(.*)_clone[0-9]+", key[1])
        if key[0] == "gate" and match and ("gate", match.group(1)) in old.endpoints:
            clones.setdefault(("gate", match.group(1)), []).append(old.endpoints.pop(key)[0])

    old_registers = {key[1]: value[0] for key, value in old.endpoints.items() if key[0] == "register"}
    new_registers = {key[1]: value[0] for key, value in new.endpoints.items() if key[0] == "register"}
    removed_registers = sorted(set(old_registers) - set(new_registers))
    added_registers = sorted(set(new_registers) - set(old_registers))
    if removed_registers:
        sys.exit(f"eco_patch: registers {removed_registers[:5]} are gone from the new netlist; "
                 "removing registers needs the scan chains bridged, which this patch does not do")
    missing = sorted(set(old.endpoints) - set(new.endpoints))
    if missing:
        sys.exit(f"eco_patch: endpoints {missing[:5]} are missing in the new netlist")

    # Endpoints that the new registers feed, or whose function changed otherwise. Random
    # words miss a difference that needs two wide fields to be equal, so the cone decides.
    fed = new_register_loads(new, [new.netlist.instances[new_registers[name]]["QN"] for name in added_registers])
    changed = []
    for key in sorted(new.endpoints):
        _, _, new_net = new.endpoints[key]
        if key not in old.endpoints or new_net in fed:
            changed.append(key)
            continue
        _, _, old_net = old.endpoints[key]
        if new.value(new_net) != old.value(old_net):
            if new.value(new_net) == old.value(old_net) ^ old.mask and key[0] == "register":
                sys.exit(f"eco_patch: register {key[1]} is stored inverted in the new netlist")
            changed.append(key)
    print(f"endpoints: {len(new.endpoints)}, changed: {len(changed)}, new registers: {len(added_registers)}")

    # The new cones are copied down to the cut points, which the routed netlist shares by
    # name. Routed logic is not reused by its simulated function: a net that matched on every
    # random pattern still differed where two stamps of the aging compare were equal.
    cut_points = {key: net for net, key in old.sources.items()}

    cells = []
    new_nets = {}
    mapped = {}
    read_points = set()
    registers = {}
    for name in added_registers:
        instance = new_registers[name]
        qn = new.netlist.instances[instance]["QN"]
        mapped[qn] = f"eco_{len(new_nets)}"
        new_nets[qn] = mapped[qn]
        registers[name] = {"name": instance, "master": new.netlist.masters[instance], "QN": mapped[qn]}

    def copy(net):
        """The routed net of a new net: its cut point, or the output of copied cells."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            if current in ("0", "1"):
                raise ValueError("constant inside a changed cone")
            if current in new.sources:
                if new.sources[current] not in cut_points:
                    raise ValueError(f"cut point {new.sources[current]} is not in the routed netlist")
                mapped[current] = cut_points[new.sources[current]]
                read_points.add(mapped[current])
                stack.pop()
                continue
            instance, pin = new.driver[current]
            master = new.netlist.masters[instance]
            pins = new.netlist.instances[instance]
            inputs = [pins[name] for name in library.inputs[master] if name in pins]
            pending = [input_net for input_net in inputs if input_net not in mapped]
            if pending:
                stack.extend(pending)
                continue
            connections = {name: mapped[pins[name]] for name in library.inputs[master] if name in pins}
            for output in library.outputs[master]:
                if output in pins:
                    target = f"eco_{len(new_nets)}"
                    new_nets[pins[output]] = target
                    mapped[pins[output]] = target
                    connections[output] = target
            cells.append({"name": f"eco_cell_{len(cells)}", "master": master, "pins": connections,
                          "source": instance})
            stack.pop()
        return mapped[net]

    connects = []
    for key in changed:
        new_instance, pin, new_net = new.endpoints[key]
        net = copy(new_net)
        if key[0] == "register" and key[1] in registers:
            registers[key[1]]["D"] = net
        elif key[0] == "port":
            connects.append({"port": pin, "net": net})
        else:
            old_instance = old.endpoints[key][0]
            connects.append({"instance": old_instance, "pin": pin, "net": net})
            for clone in clones.get(key, []):
                connects.append({"instance": clone, "pin": pin, "net": net})

    # Routed logic that only the changed endpoints used is swept. What the unchanged endpoints
    # and the scan, clock and enable pins still read stays.
    changed_set = set(changed)
    kept_pins = []
    for key, (instance, pin, net) in old.endpoints.items():
        if key not in changed_set:
            kept_pins.append(net)
    for instance, pins in old.netlist.instances.items():
        if old.netlist.kind(instance) != "logic":
            for pin, net in pins.items():
                if pin in ("CLK", "SE", "SI", "clk"):
                    kept_pins.append(net)
    for port in old.netlist.outputs:
        if port.startswith("scan_out"):
            kept_pins.append(old.netlist.port_nets[port])
    needed = set()
    for net in kept_pins + sorted(read_points):
        needed |= cone_all(old, net)
    old_cone = set()
    for key in changed:
        if key in old.endpoints:
            old_cone |= old.cone(old.endpoints[key][2])
    removed = sorted(old_cone - needed)

    patch = {
        "changed": [list(key) for key in changed],
        "added_registers": [registers[name] for name in added_registers],
        "removed": removed,
        "cells": cells,
        "nets": sorted(set(new_nets.values())),
        "connect": connects,
    }
    pathlib.Path(arguments.patch).write_text(json.dumps(patch, indent=1) + "\n")
    print(f"cells removed: {len(removed)}, cells added: {len(cells)}, registers added: {len(added_registers)}, "
          f"cut points read: {len(read_points)}, pins reconnected: {len(connects)}")
    for key in changed:
        print(f"changed {key[0]} {key[1]}")


def new_register_loads(logic, nets):
    """Every net that the given nets reach through logic."""
    found = set(nets)
    stack = list(nets)
    while stack:
        net = stack.pop()
        for instance, _ in logic.loads.get(net, []):
            if logic.netlist.kind(instance) != "logic":
                continue
            master = logic.netlist.masters[instance]
            for pin in logic.library.outputs[master]:
                output = logic.netlist.instances[instance].get(pin)
                if output is not None and output not in found:
                    found.add(output)
                    stack.append(output)
    return found


def cone_all(logic, net):
    """Every logic instance behind a net, whatever its pins feed: data, scan, clock or enable."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current not in logic.driver:
            continue
        seen.add(current)
        instance, _ = logic.driver[current]
        if logic.netlist.kind(instance) != "logic":
            continue
        found.add(instance)
        stack.extend(logic.netlist.instances[instance].values())
    return found


if __name__ == "__main__":
    main()
