#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : functional patch between two synthesized netlists
# =============================================================================
"""Compares the synthesized netlist of the frozen RTL with that of the patched
RTL, end by end, and writes the cells that the routed database must take on
as a Tcl file of eco_* calls for the ECO stage.

Synthesis restructures logic far from the change, so ends are compared by
function and not by structure: both netlists are simulated with the same
random values on register outputs, macro outputs and ports, and an end whose
values differ has changed. The cone of every new or changed end is copied,
except where it meets a net whose values equal those of a net that the
routed database still holds. Equal values are not a proof; the equivalence
check of the finished layout against the patched RTL is.
"""

import argparse
import collections
import glob
import gzip
import hashlib
import re
import sys

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MACRO_OUTPUTS = {"rs_valid", "rs_data", "scan_out", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
STANDARD = re.compile(r"_ASAP7_75t_[A-Z]+$")


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------
def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_nets(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [strip_name(part) for part in inner.split(",")]
    return [strip_name(text)]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.aliases = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                continue
            port = re.match(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if port:
                kind, high, low, name = port.groups()
                names = [name] if high is None else \
                    [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(names)
                continue
            alias = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if alias:
                self.aliases[strip_name(alias.group(1))] = strip_name(alias.group(2))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise SystemExit(f"eco_patch: unread statement in {path}: {statement[:80]}")
            master, name, body = instance.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()])*)\)", body):
                nets = split_nets(pin.group(2))
                if len(nets) == 1:
                    pins[pin.group(1)] = nets[0]
                else:
                    width = len(nets)
                    for index, net in enumerate(nets):
                        pins[f"{pin.group(1)}[{width - 1 - index}]"] = net
            self.cells[strip_name(name)] = (master, pins)
        if self.aliases:
            raise SystemExit(f"eco_patch: {path} has assign statements, which this script does not follow")

        self.rename_clock_gates()

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net or net.startswith(("1'", "1'h")):
                    continue
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    # Synthesis numbers the clock gates that it infers in the order found, so
    # the numbers shift between the two netlists. Each gate is named here by
    # the first register that it clocks, and original_name gives it back.
    def rename_clock_gates(self):
        clocked = collections.defaultdict(list)
        gate_of_net = {}
        for name, (master, pins) in self.cells.items():
            if master.startswith("ICG") and name.startswith("clockgate$"):
                gate_of_net[pins["GCLK"]] = name
        for name, (master, pins) in self.cells.items():
            if pins.get("CLK") in gate_of_net:
                clocked[gate_of_net[pins["CLK"]]].append(name)
        self.original_name = {}
        for net, gate in gate_of_net.items():
            if not clocked[gate]:
                raise SystemExit(f"eco_patch: clock gate {gate} clocks nothing")
            canonical = "clockgate@" + min(clocked[gate])
            self.original_name[canonical] = gate
            self.cells[canonical] = self.cells.pop(gate)

    @staticmethod
    def is_output(master, pin):
        if STANDARD.search(master):
            return pin in CELL_OUTPUTS
        return pin.split("[")[0] in MACRO_OUTPUTS

    def is_boundary_cell(self, name):
        master = self.cells[name][0]
        return SEQUENTIAL.match(master) or not STANDARD.search(master)

    def ends(self):
        """Every register input, macro input and output port, by a stable key."""
        keys = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_boundary_cell(name):
                continue
            for pin, net in pins.items():
                if not self.is_output(master, pin):
                    keys[("pin", name, pin)] = net
        for port in self.outputs:
            keys[("port", port)] = port
        return keys


# -----------------------------------------------------------------------------
# Cell functions
# -----------------------------------------------------------------------------
def read_functions(paths):
    """Output pin functions of the kit's cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text):
            body_start = cell.end()
            next_cell = re.compile(r"\n\s*cell\s*\(").search(text, body_start)
            body = text[body_start:next_cell.start() if next_cell else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and "direction : output" in pin.group(2):
                    expression = function.group(1)
                    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = expression
    return functions


class Simulation:
    """Values of every net for a set of random boundary values."""

    def __init__(self, netlist, functions, boundary_value):
        self.netlist = netlist
        self.functions = functions
        self.boundary_value = boundary_value
        self.values = {}
        self.compiled = {}

    def boundary_key(self, net):
        netlist = self.netlist
        if net.startswith("1'"):
            return "const:" + net
        if net in netlist.inputs:
            return "port:" + net
        if net not in netlist.driver:
            return "open:" + net
        name, pin = netlist.driver[net]
        if netlist.is_boundary_cell(name):
            return f"reg:{name}:{pin}"
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.boundary_key(current)
            if key is not None:
                self.values[current] = self.boundary_value(key)
                stack.pop()
                continue
            name, out_pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = {pin: pin_net for pin, pin_net in pins.items()
                      if not Netlist.is_output(master, pin)}
            waiting = [pin_net for pin_net in inputs.values() if pin_net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            code = self.compiled.get((master, out_pin))
            if code is None:
                if master not in self.functions or out_pin not in self.functions[master]:
                    raise SystemExit(f"eco_patch: no function for {master}/{out_pin}")
                code = compile(self.functions[master][out_pin].strip(), master, "eval")
                self.compiled[(master, out_pin)] = code
            scope = {pin: self.values[pin_net] for pin, pin_net in inputs.items()}
            self.values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[net]


MASK = (1 << 64) - 1


def random_values(seed):
    cache = {}

    def value(key):
        if key.startswith("const:"):
            return MASK if key.endswith("1") else 0
        if key not in cache:
            digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
            cache[key] = int.from_bytes(digest[:8], "little")
        return cache[key]
    return value


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
def read_def_nets(path):
    nets = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if inside and line.startswith("- "):
                nets.add(strip_name(line.split()[1]).replace("\\", ""))
    return nets


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout-def", help="DEF of the routed database, whose nets may be reused")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--rounds", type=int, default=16, help="rounds of 64 random patterns")
    parser.add_argument("--tcl", required=True, help="patch for the ECO stage")
    parser.add_argument("--report", required=True, help="summary of the difference")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    args = parser.parse_args()

    frozen = Netlist(args.frozen)
    patched = Netlist(args.patched)
    if frozen.inputs != patched.inputs or frozen.outputs != patched.outputs:
        raise SystemExit("eco_patch: the patched netlist has other ports")

    functions = read_functions(args.lib)
    frozen_runs = [Simulation(frozen, functions, random_values(seed)) for seed in range(args.rounds)]
    patched_runs = [Simulation(patched, functions, random_values(seed)) for seed in range(args.rounds)]

    def values(runs, net):
        return tuple(run.value(net) for run in runs)

    # Ends that are new or whose function changed
    frozen_ends = frozen.ends()
    patched_ends = patched.ends()
    removed_ends = sorted(set(frozen_ends) - set(patched_ends))
    new_registers = sorted({key[1] for key in patched_ends
                            if key[0] == "pin" and key[1] not in frozen.cells})
    changed = []
    for key, net in sorted(patched_ends.items()):
        if key[0] == "pin" and key[1] in new_registers:
            changed.append(key)
            continue
        if key not in frozen_ends:
            changed.append(key)
            continue
        if key[0] == "pin" and key[2] == "CLK":
            continue
        if values(patched_runs, net) != values(frozen_runs, frozen_ends[key]):
            changed.append(key)
    for name in new_registers:
        master = patched.cells[name][0]
        if not master.startswith("DFFHQN"):
            raise SystemExit(f"eco_patch: new register {name} is a {master}, and only DFFHQN flops are taken")
    gone_registers = sorted({key[1] for key in removed_ends if key[0] == "pin"})
    if gone_registers:
        raise SystemExit(f"eco_patch: registers removed by the patch: {gone_registers[:5]}")

    # Nets of the routed database by their values, for reuse
    layout_nets = set()
    if args.layout_def:
        layout_nets = read_def_nets(args.layout_def)
    frozen_by_values = {}
    for net in frozen.driver:
        if net in layout_nets and patched_runs[0].boundary_key(net) is None:
            frozen_by_values.setdefault(values(frozen_runs, net), net)

    # Cones to copy
    copied = []
    copied_set = set()
    net_source = {}
    queue = []
    for key in changed:
        if key[0] == "pin" and key[1] in new_registers:
            continue
        queue.append(patched_ends[key])
    for name in new_registers:
        for pin, net in patched.cells[name][1].items():
            if pin != "CLK" and not Netlist.is_output(patched.cells[name][0], pin):
                queue.append(net)
    while queue:
        net = queue.pop()
        if net in net_source:
            continue
        boundary = patched_runs[0].boundary_key(net)
        if boundary is not None:
            kind, _, rest = boundary.partition(":")
            if kind == "reg":
                cell, pin = rest.rsplit(":", 1)
                if cell in new_registers:
                    net_source[net] = ("new", net)
                else:
                    net_source[net] = ("pin", cell, pin)
            elif kind == "port":
                net_source[net] = ("port", rest)
            elif kind == "const":
                raise SystemExit(f"eco_patch: constant {net} on a changed cone")
            else:
                raise SystemExit(f"eco_patch: undriven net {net} on a changed cone")
            continue
        net_values = values(patched_runs, net)
        if net_values in frozen_by_values:
            net_source[net] = ("net", frozen_by_values[net_values])
            continue
        net_source[net] = ("new", net)
        name, _ = patched.driver[net]
        if name not in copied_set:
            copied_set.add(name)
            copied.append(name)
            master, pins = patched.cells[name]
            for pin, pin_net in pins.items():
                if not Netlist.is_output(master, pin):
                    queue.append(pin_net)
    for name in new_registers:
        for pin, net in patched.cells[name][1].items():
            if Netlist.is_output(patched.cells[name][0], pin):
                net_source[net] = ("new", net)
    for name in copied:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if Netlist.is_output(master, pin):
                net_source.setdefault(net, ("new", net))

    def net_word(net):
        source = net_source[net]
        if source[0] == "new":
            return tcl_word(f"new {args.prefix}{net}")
        if source[0] == "pin":
            cell = frozen.original_name.get(source[1], source[1])
            return tcl_word(f"pin {{{cell}}} {source[2]}")
        if source[0] == "port":
            return tcl_word(f"port {{{source[1]}}}")
        return tcl_word(f"net {{{source[1]}}}")

    # A new register's clock is a clock port or the output of a clock gate,
    # which is named as the frozen netlist names it.
    def clock_word(net):
        if net in patched.inputs:
            return tcl_word(f"port {{{net}}}")
        name, pin = patched.driver[net]
        if not patched.cells[name][0].startswith("ICG") or name not in frozen.cells:
            raise SystemExit(f"eco_patch: clock {net} of a new register comes from no known clock gate")
        return tcl_word(f"pin {{{frozen.original_name.get(name, name)}}} {pin}")

    # Tcl patch
    with open(args.tcl, "w") as out:
        out.write(f"# Patch from {args.frozen} to {args.patched}, written by scripts/eco_patch.py\n")
        for name in new_registers:
            master, pins = patched.cells[name]
            out.write(f"eco_register {{{name}}} {master} {net_word(pins['D'])} "
                      f"{net_word(pins['QN'])} {clock_word(pins['CLK'])}\n")
        for name in copied:
            master, pins = patched.cells[name]
            connections = " ".join(f"{pin} {net_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"eco_cell {{{args.prefix}{name}}} {master} {{{connections}}}\n")
        for key in changed:
            if key[0] == "pin" and key[1] in new_registers:
                continue
            net = patched_ends[key]
            if key[0] == "pin":
                cell = frozen.original_name.get(key[1], key[1])
                out.write(f"eco_sink {{{cell}}} {key[2]} {net_word(net)}\n")
            else:
                out.write(f"eco_port {{{key[1]}}} {net_word(net)}\n")

    # Summary
    def counts(netlist):
        standard = [m for m, _ in netlist.cells.values() if STANDARD.search(m)]
        registers = [m for m in standard if SEQUENTIAL.match(m)]
        return len(standard), len(registers)

    frozen_cells, frozen_registers = counts(frozen)
    patched_cells, patched_registers = counts(patched)
    changed_ends = [key for key in changed if not (key[0] == "pin" and key[1] in new_registers)]
    reused = sum(1 for source in net_source.values() if source[0] == "net")
    with open(args.report, "w") as out:
        out.write(f"{'frozen_cells':<28}{frozen_cells:>10}\n")
        out.write(f"{'patched_cells':<28}{patched_cells:>10}\n")
        out.write(f"{'synthesized_difference':<28}{patched_cells - frozen_cells:>10}\n")
        out.write(f"{'frozen_registers':<28}{frozen_registers:>10}\n")
        out.write(f"{'patched_registers':<28}{patched_registers:>10}\n")
        out.write(f"{'new_registers':<28}{len(new_registers):>10}\n")
        out.write(f"{'changed_ends':<28}{len(changed_ends):>10}\n")
        out.write(f"{'cells_copied':<28}{len(copied):>10}\n")
        out.write(f"{'frozen_nets_reused':<28}{reused:>10}\n")
        for name in new_registers:
            out.write(f"new_register   {name}\n")
        for key in changed_ends:
            out.write(f"changed_end    {' '.join(key[1:])}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
