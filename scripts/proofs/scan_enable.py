#!/usr/bin/env python3
"""Scan enables of a level's netlist: every scan flop's SE from the scan enable port through buffers only."""

import argparse
import collections
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x")
DEPTH_LIMIT = 64
SHOWN_FAILURES = 20


def attribute(item, name):
    value = item.get("attributes", {}).get(name, "0")
    return int(value, 2) if re.fullmatch(r"[01]+", value) else 0


def top_module(design):
    tops = [name for name, module in design["modules"].items() if attribute(module, "top")]
    if len(tops) != 1:
        raise SystemExit(f"expected one top module, found {len(tops)}: {' '.join(tops)}")
    return tops[0]


# A buffer is a model that Yosys read with its Liberty function: one input, one output, no cell
# between them, so that both ports hold the same signal.
def buffer_types(design):
    buffers = set()
    for name, module in design["modules"].items():
        ports = module.get("ports", {})
        if attribute(module, "blackbox") or module.get("cells") or len(ports) != 2:
            continue
        directions = sorted(port["direction"] for port in ports.values())
        bits = [port["bits"] for port in ports.values()]
        if directions == ["input", "output"] and len(bits[0]) == 1 and bits[0] == bits[1]:
            input_pin = next(pin for pin, port in ports.items() if port["direction"] == "input")
            buffers.add((name, input_pin))
    return dict(buffers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--proven", required=True, help="scan flop masters proven from their Liberty, one a line")
    parser.add_argument("--port", default="scan_en")
    arguments = parser.parse_args()

    with open(arguments.json) as stream:
        design = json.load(stream)
    with open(arguments.proven) as stream:
        proven = {line.strip() for line in stream if line.strip()}
    top = top_module(design)
    module = design["modules"][top]
    buffers = buffer_types(design)
    if not buffers:
        raise SystemExit("no buffer model was read")
    port = module["ports"].get(arguments.port)
    if port is None or port["direction"] != "input" or len(port["bits"]) != 1:
        raise SystemExit(f"{top}: no one-bit input port {arguments.port}")

    # drivers of each net
    drivers = collections.defaultdict(list)
    unmodelled = collections.defaultdict(list)
    for name, ports in module["ports"].items():
        if ports["direction"] in ("input", "inout"):
            for bit in ports["bits"]:
                drivers[bit].append(("port", name, None))
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if cell["type"] not in design["modules"] or not directions:
            for bits in cell["connections"].values():
                for bit in bits:
                    unmodelled[bit].append(name)
            continue
        for pin, bits in cell["connections"].items():
            if directions.get(pin) in ("output", "inout"):
                for bit in bits:
                    drivers[bit].append(("cell", name, pin))

    # Each net's verdict: the number of buffers back to the port, or the reason it fails.
    verdicts = {}
    notes = set()

    def trace(bit):
        if not isinstance(bit, str) and bit in verdicts:
            return verdicts[bit]
        path = []
        verdict = None
        while verdict is None:
            if isinstance(bit, str):
                verdict = f"tied to {bit}"
            elif bit in verdicts:
                verdict = verdicts[bit]
                if isinstance(verdict, int):
                    verdict += 1
            elif bit in path or len(path) > DEPTH_LIMIT:
                verdict = f"in a loop or more than {DEPTH_LIMIT} buffers deep"
            else:
                path.append(bit)
                found = drivers.get(bit, [])
                others = unmodelled.get(bit, [])
                if not found:
                    verdict = f"from a cell without a model ({others[0]})" if others else "undriven"
                elif len(found) > 1:
                    verdict = f"from {len(found)} drivers"
                else:
                    notes.update(others)
                    kind, name, pin = found[0]
                    if kind == "port":
                        verdict = 0 if name == arguments.port else f"from port {name}"
                    elif module["cells"][name]["type"] in buffers:
                        cell = module["cells"][name]
                        bit = cell["connections"][buffers[cell["type"]]][0]
                    else:
                        verdict = f"from {module['cells'][name]['type']} {name} ({pin})"
        if not path:
            return verdict
        for distance, net in enumerate(reversed(path)):
            verdicts[net] = verdict + distance if isinstance(verdict, int) else verdict
        return verdicts[path[0]]

    flops = collections.Counter()
    depths = collections.Counter()
    failures = []
    for name, cell in sorted(module["cells"].items()):
        connections = cell["connections"]
        if not (SCAN_FLOP.match(cell["type"]) or ("SE" in connections and "SI" in connections)):
            continue
        flops[cell["type"]] += 1
        bits = connections.get("SE", [])
        verdict = trace(bits[0]) if len(bits) == 1 else "open"
        if isinstance(verdict, int):
            depths[verdict] += 1
        else:
            failures.append(f"{name} ({cell['type']}): SE {verdict}")

    if not flops:
        print(f"{top}: no scan flop; the netlist is from before the scan swap or the swap did nothing")
        return 1
    masters = ", ".join(f"{count} {master}" for master, count in sorted(flops.items()))
    print(f"{top}: {sum(flops.values())} scan flops ({masters})")
    unproven = sorted(set(flops) - proven)
    for master in unproven:
        print(f"{top}: {master} is not among the proven cells")
    if notes:
        print(f"{top}: note: cells without a model on the enable nets ({len(notes)}, such as "
              f"{sorted(notes)[0]}) are taken as loads beside the one modelled driver")
    for line in failures[:SHOWN_FAILURES]:
        print(f"{top}: {line}")
    if len(failures) > SHOWN_FAILURES:
        print(f"{top}: and {len(failures) - SHOWN_FAILURES} more")
    if failures:
        print(f"{top}: {len(failures)} scan flops whose SE does not follow {arguments.port} through buffers")
    else:
        print(f"{top}: every SE from {arguments.port} through {min(depths)} to {max(depths)} buffers")
    return 1 if unproven or failures else 0


if __name__ == "__main__":
    sys.exit(main())
