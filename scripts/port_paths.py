# =============================================================================
# port_paths.py : buffer cells between input ports and their loads
# =============================================================================
"""Counts the buffer and hold cells that stand between each input port of a
netlist and the first cell that is not a buffer, by port bus."""

import argparse
import collections
import re
import sys

BUFFER_PREFIXES = ("BUF", "HB")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def read_netlist(path, module):
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise ValueError("module %s not found in %s" % (module, path))
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    inputs = []
    for width, name in re.findall(r"^\s*input\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", body, re.M):
        if width:
            inputs += ["%s[%d]" % (name, bit) for bit in range(int(width) + 1)]
        else:
            inputs.append(name)

    cells = {}
    loads = collections.defaultdict(list)
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if net and pin not in OUTPUT_PINS:
                loads[net].append(name)
    return inputs, cells, loads


def chain(net, cells, loads, seen):
    """Returns the buffer cells on the longest buffer chain from net."""
    longest = []
    for name in loads.get(net, []):
        master, connections = cells[name]
        if not master.startswith(BUFFER_PREFIXES) or name in seen:
            continue
        seen.add(name)
        below = chain(connections.get("Y", ""), cells, loads, seen)
        if 1 + len(below) > len(longest):
            longest = [master] + below
    return longest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--ports", nargs="+", required=True, help="port bus names")
    args = parser.parse_args()

    inputs, cells, loads = read_netlist(args.netlist, args.module)
    if not cells:
        print("no cells read from %s" % args.netlist)
        print("FAIL")
        return 1

    missing = [bus for bus in args.ports if not any(re.match(r"%s(\[|$)" % bus, port) for port in inputs)]
    if missing:
        print("no input port named %s" % ", ".join(missing))
        print("FAIL")
        return 1

    print("%-14s %6s %8s %8s %10s %8s" % ("bus", "bits", "buffers", "hold", "unbuffered", "longest"))
    totals = collections.Counter()
    for bus in args.ports:
        bits = [port for port in inputs if re.match(r"%s(\[|$)" % bus, port)]
        counts = collections.Counter()
        for port in bits:
            cells_on_path = chain(port, cells, loads, set())
            counts["bits"] += 1
            counts["buffers"] += sum(1 for master in cells_on_path if master.startswith("BUF"))
            counts["hold"] += sum(1 for master in cells_on_path if master.startswith("HB"))
            counts["unbuffered"] += int(not cells_on_path)
            counts["longest"] = max(counts["longest"], len(cells_on_path))
        print("%-14s %6d %8d %8d %10d %8d" % (bus, counts["bits"], counts["buffers"], counts["hold"],
                                              counts["unbuffered"], counts["longest"]))
        totals.update(counts)
    print("%-14s %6d %8d %8d %10d" % ("all", totals["bits"], totals["buffers"], totals["hold"],
                                      totals["unbuffered"]))
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
