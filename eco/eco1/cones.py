#!/usr/bin/env python3
# ============================================================================
# cones.py  Fan-in cones of the changed registers, from the ECO netlist
# ============================================================================
"""Write the changed registers' fan-in cones of a flat Yosys netlist as Tcl.

    cones.py ECO_NETLIST BASE_NETLIST CELL_LEF OUT_TCL REGISTER...

A cone runs back from a register's D pin through combinational cells to
register outputs and input ports. The registers named on the command line
are the changed ones of both netlists; registers of the ECO netlist that the
base netlist lacks are added to them. The Tcl file sets eco_cells,
eco_targets, eco_new_registers and eco_boundary for eco/eco1/eco.tcl.
"""

import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?:,|\s*$)", re.S)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def output_pins(lef):
    outputs = {}
    macro = None
    pin = None
    for line in open(lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            outputs[macro] = set()
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
            outputs[macro].add(pin)
    return outputs


def read_netlist(path, outputs):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
        high, low, name = match.groups()
        name = clean(name)
        if high is None:
            inputs.add(name)
        else:
            for bit in range(int(low), int(high) + 1):
                inputs.add("%s[%d]" % (name, bit))
    cells = {}
    driver = {}
    for match in CELL.finditer(body):
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = {}
        for pin, net in PIN.findall(pins):
            if net:
                connections[pin] = clean(net)
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in outputs.get(master, ()):
                driver[net] = (name, pin)
    return cells, driver, inputs


def is_register(master):
    return master.startswith("sg13g2_df") or master.startswith("sg13g2_sdf")


def cone(cells, driver, inputs, net, seen, boundary):
    stack = [net]
    while stack:
        net = stack.pop()
        if net in boundary or net in seen:
            continue
        if net in inputs:
            boundary[net] = ("port", net, "")
            continue
        if net not in driver:
            raise SystemExit("cones: net %s has no driver" % net)
        name, pin = driver[net]
        master, connections = cells[name]
        if is_register(master):
            boundary[net] = ("register", name, pin)
            continue
        if "lgcp" in master or not master.startswith("sg13g2_"):
            raise SystemExit("cones: net %s is driven by %s %s" % (net, master, name))
        seen[name] = net
        for other_pin, other in connections.items():
            if other_pin not in OUTPUTS[master]:
                stack.append(other)


def tcl_list(items):
    return "{" + " ".join("{%s}" % item for item in items) + "}"


if __name__ == "__main__":
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    eco_path, base_path, lef, out = sys.argv[1:5]
    changed = sys.argv[5:]
    OUTPUTS = output_pins(lef)
    cells, driver, inputs = read_netlist(eco_path, OUTPUTS)
    base_cells, _, _ = read_netlist(base_path, OUTPUTS)

    registers = {name for name, (master, _) in cells.items() if is_register(master)}
    base_registers = {name for name, (master, _) in base_cells.items() if is_register(master)}
    new = sorted(registers - base_registers)
    gone = sorted(base_registers - registers)
    if gone:
        raise SystemExit("cones: registers of the base netlist missing: %s" % gone[:10])
    for name in changed:
        if name not in registers:
            raise SystemExit("cones: no register %s in %s" % (name, eco_path))
    targets = sorted(set(changed) | set(new))

    seen = {}
    boundary = {}
    for name in targets:
        cone(cells, driver, inputs, cells[name][1]["D"], seen, boundary)

    # Peers of a new register: registers of the same clock and reset nets,
    # whose clock and reset nets in the database the new one may join.
    peers = {}
    for name in new:
        master, connections = cells[name]
        key = (connections.get("CLK"), connections.get("RESET_B"))
        peers[name] = sorted(other for other in registers
                             if other not in new and
                             (cells[other][1].get("CLK"), cells[other][1].get("RESET_B")) == key)
        if not peers[name]:
            raise SystemExit("cones: new register %s has no peer on its clock and reset" % name)

    with open(out, "w") as handle:
        handle.write("# Written by eco/eco1/cones.py from %s; not edited by hand.\n" % eco_path)
        handle.write("set eco_cells [dict create]\n")
        for name in sorted(seen):
            master, connections = cells[name]
            pins = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(connections.items()))
            handle.write("dict set eco_cells {%s} [list %s [dict create %s]]\n" % (name, master, pins))
        handle.write("set eco_targets [dict create]\n")
        for name in targets:
            master, connections = cells[name]
            pins = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(connections.items()))
            handle.write("dict set eco_targets {%s} [list %s [dict create %s]]\n" % (name, master, pins))
        handle.write("set eco_new_registers %s\n" % tcl_list(new))
        handle.write("set eco_peers [dict create]\n")
        for name in new:
            handle.write("dict set eco_peers {%s} %s\n" % (name, tcl_list(peers[name])))
        handle.write("set eco_boundary [dict create]\n")
        for net, (kind, name, pin) in sorted(boundary.items()):
            handle.write("dict set eco_boundary {%s} [list %s {%s} %s]\n" % (net, kind, name, pin))
    print("cones: %d targets (%d new), %d cone cells, %d boundary nets"
          % (len(targets), len(new), len(seen), len(boundary)))
