#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Functional ECO patch from two netlist dumps
# ============================================================================
# The old dump is the frozen database, the new one the resynthesized patched
# copy. Registers, ports and macro pins with the same name are the shared
# sources of a random simulation. A register or output whose input differs
# is changed, and its fan-in cone in the new netlist is copied back to the
# first nets whose signatures equal a net of the old database.

import argparse
import gzip
import hashlib
import json
import re
import sys

import numpy as np

WORDS = 512

parser = argparse.ArgumentParser()
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--libs", required=True, help="Liberty files, space separated")
parser.add_argument("--tcl", required=True, help="patch for eco_functional.tcl")
parser.add_argument("--report", required=True)
parser.add_argument("--prefix", default="eco_rail")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--check-seed", type=int, default=7)
args = parser.parse_args()


def fail(message):
    print(f"eco_cones: FAIL ({message})")
    sys.exit(1)


# ============================================================================
# Liberty functions
# ============================================================================

def read_liberty(paths):
    functions = {}
    sequential = set()
    inputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, [])
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in inputs[cell]:
                        inputs[cell].append(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin and direction == "output":
                    functions[cell][pin] = match.group(1)
    return functions, sequential, inputs


def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_][\w]*|[()!*&+|^']|\d", text)
    code = []
    for token in tokens:
        if token in pins:
            code.append(f"v[{token!r}]")
        elif token == "!":
            code.append("~")
        elif token in ("*", "&"):
            code.append("&")
        elif token in ("+", "|"):
            code.append("|")
        elif token == "^":
            code.append("^")
        elif token in "()":
            code.append(token)
        elif token == "0":
            code.append("zero")
        elif token == "1":
            code.append("one")
        else:
            fail(f"function {text!r}: token {token!r}")
    expression = " ".join(code)
    return eval(f"lambda v, zero, one: ({expression})")


# ============================================================================
# Netlist dumps
# ============================================================================

class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = {}
        self.outputs = {}
        self.location = {}
        self.ports = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    self.master[fields[1]] = fields[2]
                    self.pins[fields[1]] = {}
                    self.outputs[fields[1]] = set()
                    self.location[fields[1]] = (int(fields[3]), int(fields[4]))
                elif fields[0] == "P":
                    self.pins[fields[1]][fields[2]] = fields[3]
                    if fields[4] == "OUTPUT":
                        self.outputs[fields[1]].add(fields[2])
                elif fields[0] == "B":
                    self.ports[fields[1]] = (fields[2], fields[3])
                else:
                    fail(f"{path}: unparsed line {line.strip()!r}")
        if not self.master:
            fail(f"{path}: no instances")


functions, sequential, lib_inputs = read_liberty(args.libs.split())
old = Netlist(args.old)
new = Netlist(args.new)


def is_sequential(master):
    return master in sequential or not functions.get(master)


def constant(master):
    if master.startswith("TIEHI"):
        return "one"
    if master.startswith("TIELO"):
        return "zero"
    return None


# ============================================================================
# Simulation
# ============================================================================

compiled = {}


def simulate(netlist, seed):
    rng_words = {}

    def source(key):
        if key not in rng_words:
            digest = int(hashlib.sha256(repr((seed, key)).encode()).hexdigest()[:8], 16)
            rng_words[key] = np.random.default_rng(digest).integers(0, 2 ** 63, WORDS, dtype=np.uint64) \
                ^ (np.random.default_rng(digest + 1).integers(0, 2, WORDS, dtype=np.uint64) << np.uint64(63))
        return rng_words[key]

    zero = np.zeros(WORDS, dtype=np.uint64)
    one = ~zero
    value = {}
    driver = {}
    loads = {}
    for inst, pins in netlist.pins.items():
        master = netlist.master[inst]
        for pin, net in pins.items():
            if pin in netlist.outputs[inst]:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    for port, (direction, net) in netlist.ports.items():
        if direction == "INPUT":
            value[net] = source(("port", port))
            driver[net] = ("port", port)
        else:
            loads.setdefault(net, []).append(("port", port))

    for inst, pins in netlist.pins.items():
        if is_sequential(netlist.master[inst]):
            level = constant(netlist.master[inst])
            for pin, net in pins.items():
                if driver.get(net) == (inst, pin):
                    value[net] = {"one": one, "zero": zero}[level] if level else source(("cell", inst, pin))

    order = []
    pending = {}
    waiting = {}
    for inst, pins in netlist.pins.items():
        master = netlist.master[inst]
        if is_sequential(master) or not functions.get(master):
            continue
        needed = [net for pin, net in pins.items() if pin in lib_inputs[master] and net not in value]
        pending[inst] = len(set(needed))
        for net in set(needed):
            waiting.setdefault(net, []).append(inst)
        if pending[inst] == 0:
            order.append(inst)

    position = 0
    while position < len(order):
        inst = order[position]
        position += 1
        master = netlist.master[inst]
        pins = netlist.pins[inst]
        inputs = {}
        for pin in lib_inputs[master]:
            net = pins.get(pin)
            inputs[pin] = value[net] if net in value else zero
        for pin, text in functions[master].items():
            net = pins.get(pin)
            if net is None:
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(text, lib_inputs[master])
            value[net] = compiled[key](inputs, zero, one)
            for waiter in waiting.get(net, []):
                pending[waiter] -= 1
                if pending[waiter] == 0:
                    order.append(waiter)

    for net in list(loads):
        if net not in value and net not in driver:
            value[net] = zero
    unresolved = [inst for inst, count in pending.items() if count > 0]
    if unresolved:
        fail(f"{len(unresolved)} cells in a combinational loop or fed by an undriven net, first {unresolved[0]}")
    return value, driver, loads


old_value, old_driver, old_loads = simulate(old, args.seed)
new_value, new_driver, new_loads = simulate(new, args.seed)


def signature(array):
    return array.tobytes()


# ============================================================================
# Changed registers and outputs
# ============================================================================
# A register keeps its instance name in both netlists. Its D pin's net is
# compared; the scan pins of the database are not in the new netlist.

def register_inputs(netlist):
    result = {}
    for inst, pins in netlist.pins.items():
        master = netlist.master[inst]
        if not is_sequential(master) or constant(master):
            continue
        for pin in pins:
            if pin in netlist.outputs[inst] or pin in ("SI", "SE") or pin.upper() == "CLK":
                continue
            result[(inst, pin)] = pins[pin]
    return result


old_inputs = register_inputs(old)
new_inputs = register_inputs(new)
changed = []
added = []
for key, net in sorted(new_inputs.items()):
    if key not in old_inputs:
        if key[0] in old.master:
            fail(f"{key[0]} pin {key[1]} exists only in the new netlist")
        added.append(key)
    elif signature(new_value[net]) != signature(old_value[old_inputs[key]]):
        changed.append(key)
removed_registers = sorted({inst for inst, _ in old_inputs if inst not in new.master})
if removed_registers:
    fail(f"{len(removed_registers)} registers only in the database, first {removed_registers[0]}")

changed_ports = []
for port, (direction, net) in sorted(new.ports.items()):
    if direction != "OUTPUT":
        continue
    if port not in old.ports:
        fail(f"port {port} only in the new netlist")
    if port.startswith("scan_out"):
        continue
    if signature(new_value[net]) != signature(old_value[old.ports[port][1]]):
        changed_ports.append(port)
if changed_ports:
    fail(f"outputs change: {' '.join(changed_ports[:5])}")
if not changed and not added:
    fail("no register changes")

# ============================================================================
# Cut nets
# ============================================================================
# A net of the new cone is cut at an old net with the same signature, taking
# the one with the fewest loads. Constant-looking signatures are never cut,
# since a rare decode would match any other.

zero_signature = signature(np.zeros(WORDS, dtype=np.uint64))
one_signature = signature(~np.zeros(WORDS, dtype=np.uint64))
old_by_signature = {}
for net, array in old_value.items():
    if net not in old_driver:
        continue
    key = signature(array)
    if key in (zero_signature, one_signature):
        continue
    old_by_signature.setdefault(key, []).append(net)


def distance(net, point):
    source = old_driver[net]
    if source[0] == "port" or point is None:
        return 0
    x, y = old.location[source[0]]
    return abs(x - point[0]) + abs(y - point[1])


# Nets that the old cones of the changed registers read come first, so that
# a copied gate takes the connection that the gate it replaces had, and
# adds no load to a net that the old cone did not load.
old_cone = set()
stack = [old_inputs[key] for key in changed]
while stack:
    net = stack.pop()
    if net in old_cone:
        continue
    old_cone.add(net)
    source = old_driver.get(net)
    if source is None or source[0] == "port" or is_sequential(old.master[source[0]]):
        continue
    for pin in lib_inputs[old.master[source[0]]]:
        if pin in old.pins[source[0]]:
            stack.append(old.pins[source[0]][pin])


def best_old_net(nets, point):
    return min(nets, key=lambda net: (net not in old_cone, distance(net, point), len(old_loads.get(net, [])), net))


def unit_centre(inst):
    unit = inst.split("/")[0] + "/"
    points = [point for name, point in old.location.items() if name.startswith(unit)]
    if not points:
        return None
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


new_flops = {inst for inst, _ in added}
copied = {}
net_map = {}
cuts = {}


def map_net(net, point):
    if net in net_map:
        return net_map[net]
    source = new_driver.get(net)
    if source is None:
        fail(f"new net {net} has no driver")
    if source[0] == "port":
        net_map[net] = ("old", old.ports[source[1]][1])
        return net_map[net]
    inst, pin = source
    if inst in new_flops:
        net_map[net] = ("new", net)
        return net_map[net]
    if is_sequential(new.master[inst]):
        if inst not in old.pins or pin not in old.pins[inst]:
            fail(f"source {inst}/{pin} not in the database")
        net_map[net] = ("old", old.pins[inst][pin])
        return net_map[net]
    candidates = old_by_signature.get(signature(new_value[net]))
    if candidates:
        target = best_old_net(candidates, point)
        cuts[net] = target
        net_map[net] = ("old", target)
        return net_map[net]
    copied[inst] = new.master[inst]
    net_map[net] = ("new", net)
    for input_pin in lib_inputs[new.master[inst]]:
        if input_pin in new.pins[inst]:
            map_net(new.pins[inst][input_pin], point)
    return net_map[net]


# Among equal old nets, the one driven nearest the register is taken: the
# changed register itself, or the middle of a new register's unit.
for key in changed:
    map_net(new_inputs[key], old.location[key[0]])
for key in added:
    map_net(new_inputs[key], unit_centre(key[0]))
for inst in new_flops:
    for pin in lib_inputs[new.master[inst]]:
        if pin in new.pins[inst] and pin != "CLK":
            map_net(new.pins[inst][pin], unit_centre(inst))

# ============================================================================
# Dead gates
# ============================================================================
# After the changed registers take their new inputs, old gates whose outputs
# then drive nothing are removed, back to registers and shared nets.

load_count = {net: len(items) for net, items in old_loads.items()}
dead = []
stack = [old_inputs[key] for key in changed]
for net in stack:
    load_count[net] = load_count.get(net, 0)
for key in changed:
    load_count[old_inputs[key]] -= 1
while stack:
    net = stack.pop()
    if load_count.get(net, 0) > 0 or net in [n for n in cuts.values()]:
        continue
    source = old_driver.get(net)
    if source is None or source[0] == "port":
        continue
    inst, _ = source
    master = old.master[inst]
    if is_sequential(master) or inst in dead:
        continue
    if any(load_count.get(other, 0) > 0 for pin, other in old.pins[inst].items()
           if pin in functions.get(master, {}) and other != net):
        continue
    dead.append(inst)
    for pin in lib_inputs[master]:
        other = old.pins[inst].get(pin)
        if other is None:
            continue
        load_count[other] -= 1
        if load_count[other] == 0:
            stack.append(other)

# ============================================================================
# Check by a second simulation
# ============================================================================
# The patched old netlist is rebuilt in memory and simulated from another
# seed; every register input and output must equal the new netlist's.


def patched_netlist():
    patched = Netlist.__new__(Netlist)
    patched.master = dict(old.master)
    patched.pins = {inst: dict(pins) for inst, pins in old.pins.items()}
    patched.outputs = {inst: set(pins) for inst, pins in old.outputs.items()}
    patched.ports = dict(old.ports)
    for inst in dead:
        del patched.master[inst]
        del patched.pins[inst]

    def target(net):
        kind, name = net_map[net]
        return name if kind == "old" else f"{args.prefix}_net:{name}"

    for inst, master in copied.items():
        patched.master[f"{args.prefix}:{inst}"] = master
        patched.outputs[f"{args.prefix}:{inst}"] = new.outputs[inst]
        patched.pins[f"{args.prefix}:{inst}"] = {pin: target(net) for pin, net in new.pins[inst].items()
                                                 if net in net_map}
    for inst in new_flops:
        patched.master[inst] = new.master[inst]
        patched.outputs[inst] = new.outputs[inst]
        patched.pins[inst] = {pin: (target(net) if pin in lib_inputs[new.master[inst]] and pin != "CLK"
                                    else f"{args.prefix}_net:{net}") for pin, net in new.pins[inst].items()}
    for inst, pin in changed:
        patched.pins[inst][pin] = target(new_inputs[(inst, pin)])
    return patched


patched = patched_netlist()
check_value, _, _ = simulate(patched, args.check_seed)
check_new, _, _ = simulate(new, args.check_seed)
patched_inputs = register_inputs(patched)
mismatches = [key for key, net in new_inputs.items()
              if signature(check_new[net]) != signature(check_value[patched_inputs[key]])]
if mismatches:
    fail(f"patched database differs from the new netlist at {len(mismatches)} register inputs, first {mismatches[0]}")

# ============================================================================
# Patch and report
# ============================================================================


def tcl_name(name):
    return "{" + name + "}"


with open(args.tcl, "w") as out:
    out.write("# Generated by scripts/eco_cones.py; read by flow/eco_functional.tcl\n")
    nets = sorted({name for kind, name in net_map.values() if kind == "new"}
                  | {net for inst in new_flops for pin, net in new.pins[inst].items()
                     if pin not in lib_inputs[new.master[inst]] or pin == "CLK"})
    index = {}
    for count, net in enumerate(nets):
        index[net] = f"{args.prefix}_net_{count}"
        out.write(f"eco_net {index[net]}\n")

    def target(net):
        kind, name = net_map[net]
        return tcl_name(name) if kind == "old" else index[name]

    for count, (inst, master) in enumerate(sorted(copied.items())):
        unit = inst.rsplit("/", 1)[0] + "/" if "/" in inst else ""
        out.write(f"eco_cell {tcl_name(unit + args.prefix + '_' + str(count))} {master}")
        for pin, net in sorted(new.pins[inst].items()):
            if pin in lib_inputs[master]:
                out.write(f" {pin} {target(net)}")
            elif net in index:
                out.write(f" {pin} {index[net]}")
        out.write("\n")
    for inst in sorted(new_flops):
        master = new.master[inst]
        out.write(f"eco_flop {tcl_name(inst)} {master}")
        for pin, net in sorted(new.pins[inst].items()):
            if pin == "CLK":
                out.write(f" CLK {tcl_name(inst)}")
            elif pin in lib_inputs[master]:
                out.write(f" {pin} {target(net)}")
            else:
                out.write(f" {pin} {index[net]}")
        out.write("\n")
    for inst, pin in changed:
        out.write(f"eco_connect {tcl_name(inst)} {pin} {target(new_inputs[(inst, pin)])}\n")

    # dead cells go once the changed registers have left them, outputs first
    for inst in dead:
        out.write(f"eco_remove {tcl_name(inst)}\n")

summary = {
    "registers_added": [inst for inst, _ in added],
    "registers_changed": [f"{inst}/{pin}" for inst, pin in changed],
    "cells_copied": len(copied),
    "cells_removed": sorted(dead),
    "cuts": {net: old_net for net, old_net in sorted(cuts.items())},
    "copied": {inst: master for inst, master in sorted(copied.items())},
    "vectors": WORDS * 64,
}
with open(args.report, "w") as out:
    json.dump(summary, out, indent=1)
print(f"eco_cones: {len(added)} registers added, {len(changed)} changed, {len(copied)} cells copied, "
      f"{len(cuts)} cut nets, {len(dead)} cells removed; second simulation equal at {len(new_inputs)} register inputs")
