#!/usr/bin/env python3
"""Scan chains of a level's netlist and their shift simulation bench."""

import argparse
import glob
import gzip
import json
import os
import re
import sys

CHAIN_LIMIT = 1000
WARMUP_CYCLES = 4
COMPARED_CYCLES = 300
SYNCHRONIZER_FIRST_STAGE = re.compile(r"stage1_q")


class InputError(Exception):
    pass


# Liberty

def liberty_files(platform_dir):
    pattern = os.path.join(platform_dir, "lib", "NLDM", "asap7sc7p5t_*_*VT_TT_nldm_2[12]*.lib*")
    files = sorted(path for path in glob.glob(pattern) if "_SRAM_" not in path)
    if not files:
        raise InputError(f"no Liberty files match {pattern}")
    return files


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
CELL_ATTRIBUTES = {"clock_gating_integrated_cell"}
PIN_ATTRIBUTES = {"direction", "function", "clock", "clock_gate_clock_pin", "clock_gate_enable_pin",
                  "clock_gate_test_pin", "clock_gate_out_pin", "state_function"}
STORAGE_ATTRIBUTES = {"next_state", "clocked_on", "clear", "preset", "enable", "data_in"}


def read_liberty(paths):
    """Cells with their signal pins, functions and storage groups; timing tables are skipped."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        depth = 0
        cell = None
        cell_depth = None
        scope = None
        scope_depth = None
        for line in text.splitlines():
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                match = GROUP.match(line)
                if match:
                    kind, arguments = match.group(1), match.group(2).strip().strip('"')
                    if kind == "cell":
                        cell = {"pins": {}, "storage": None, "attributes": {}}
                        cells[arguments] = cell
                        cell_depth = depth + 1
                    elif cell is not None and depth == cell_depth:
                        if kind == "pin":
                            scope = cell["pins"].setdefault(arguments, {})
                            scope_depth = depth + 1
                        elif kind in ("ff", "latch", "statetable"):
                            scope = {"kind": kind, "variables": [name.strip() for name in arguments.split(",")]}
                            cell["storage"] = scope
                            scope_depth = depth + 1
            elif ":" in line and cell is not None:
                match = ATTRIBUTE.match(line)
                if match:
                    name, value = match.group(1), match.group(2).strip()
                    if depth == cell_depth and name in CELL_ATTRIBUTES:
                        cell["attributes"][name] = value
                    elif scope is not None and depth == scope_depth:
                        if name in PIN_ATTRIBUTES or name in STORAGE_ATTRIBUTES:
                            scope[name] = value
            depth += opens - closes
            if scope is not None and depth < scope_depth:
                scope = None
            if cell is not None and depth < cell_depth:
                cell = None
    return cells


class Expression:
    """Liberty Boolean function: ! and ' for not, * & or a space for and, + | for or, ^ for xor."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise InputError(f"cannot read the Liberty function '{self.text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1

    def variables(self):
        return {token for token in self.tokens if re.match(r"[A-Za-z_]", token)}

    def evaluate(self, values):
        self.values = values
        self.position = 0
        result = self._or()
        if self.position != len(self.tokens):
            raise InputError(f"cannot read the Liberty function '{self.text}'")
        return result

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _or(self):
        value = self._xor()
        while self._peek() in ("+", "|"):
            self.position += 1
            value = self._xor() | value
        return value

    def _xor(self):
        value = self._and()
        while self._peek() == "^":
            self.position += 1
            value ^= self._and()
        return value

    def _and(self):
        value = self._not()
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self.position += 1
            elif token is None or token in ("+", "|", "^", ")", "'"):
                break
            value = self._not() & value
        return value

    def _not(self):
        if self._peek() == "!":
            self.position += 1
            value = 1 - self._not()
        else:
            value = self._primary()
        while self._peek() == "'":
            self.position += 1
            value = 1 - value
        return value

    def _primary(self):
        token = self._peek()
        if token is None:
            raise InputError(f"cannot read the Liberty function '{self.text}'")
        self.position += 1
        if token == "(":
            value = self._or()
            if self._peek() != ")":
                raise InputError(f"cannot read the Liberty function '{self.text}'")
            self.position += 1
            return value
        if token in ("0", "1"):
            return int(token)
        if token not in self.values:
            raise InputError(f"no value for {token} in the Liberty function '{self.text}'")
        return self.values[token]


def classify(name, cell):
    """Role of a cell on a chain or a clock path, with the polarity of each path through it."""
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
    storage = cell["storage"]
    if "clock_gating_integrated_cell" in cell["attributes"]:
        style = cell["attributes"]["clock_gating_integrated_cell"]
        if style != "latch_posedge_precontrol":
            raise InputError(f"{name}: clock gate style {style} has no model")
        role = {"role": "clock_gate"}
        for attribute, key in (("clock_gate_clock_pin", "clock"), ("clock_gate_enable_pin", "enable"),
                               ("clock_gate_test_pin", "test"), ("clock_gate_out_pin", "output")):
            found = [pin for pin, data in pins.items() if data.get(attribute) == "true"]
            if len(found) != 1:
                raise InputError(f"{name}: no single {attribute}")
            role[key] = found[0]
        return role
    if storage is None:
        if len(inputs) == 1 and len(outputs) == 1 and "function" in pins[outputs[0]]:
            function = Expression(pins[outputs[0]]["function"])
            low = function.evaluate({inputs[0]: 0})
            high = function.evaluate({inputs[0]: 1})
            if (low, high) == (0, 1):
                return {"role": "buffer", "input": inputs[0], "output": outputs[0]}
            if (low, high) == (1, 0):
                return {"role": "inverter", "input": inputs[0], "output": outputs[0]}
        return {"role": "logic"}
    if storage["kind"] != "ff":
        return {"role": "latch" if storage["kind"] == "latch" else "storage"}
    variables = storage["variables"]
    clocked_on = Expression(storage["clocked_on"])
    clock_pins = clocked_on.variables()
    if len(clock_pins) != 1:
        raise InputError(f"{name}: clocked_on '{storage['clocked_on']}' is not a single pin")
    clock_pin = clock_pins.pop()
    falling = clocked_on.evaluate({clock_pin: 1}) == 0
    role = {"role": "flop", "clock": clock_pin, "falling": falling,
            "asynchronous": "clear" in storage or "preset" in storage}
    if "SI" in pins and "SE" in pins:
        # Polarity from SI to each output with SE held high, whatever D is
        next_state = Expression(storage["next_state"])
        polarity = {}
        for output in outputs:
            function = Expression(pins[output]["function"])
            seen = set()
            for scan_in in (0, 1):
                for data in (0, 1):
                    values = {pin: 0 for pin in inputs}
                    values.update({"SE": 1, "SI": scan_in, "D": data})
                    state = next_state.evaluate(values)
                    seen.add((scan_in, function.evaluate({variables[0]: state, variables[1]: 1 - state})))
            if seen == {(0, 0), (1, 1)}:
                polarity[output] = 0
            elif seen == {(0, 1), (1, 0)}:
                polarity[output] = 1
            else:
                raise InputError(f"{name}: {output} does not follow SI with SE high")
        role.update({"role": "scan_flop", "polarity": polarity})
    return role


# Netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")


def unreadable(token):
    return len(token) == 1 and token not in "()[]{}.,;:=" and not (token.isalnum() or token == "_")


def tokenize(text):
    tokens = NETLIST_TOKEN.findall(text)
    if any(unreadable(token) for token in tokens):
        for match in NETLIST_TOKEN.finditer(text):
            if unreadable(match.group(0)):
                start = text.rfind("\n", 0, match.start()) + 1
                end = text.find("\n", match.start())
                line = text.count("\n", 0, match.start()) + 1
                raise InputError(f"netlist line {line}: cannot read '{text[start:end].strip()}'")
    return tokens


class Netlist:
    def __init__(self, path, pin_directions):
        with open(path) as stream:
            text = stream.read()
        self.tokens = tokenize(text)
        self.position = 0
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.assigns = {}
        self.module = None
        self.pin_directions = pin_directions
        self._parse()

    def _next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _expect(self, expected):
        token = self._next()
        if token != expected:
            raise InputError(f"netlist: expected '{expected}' but read '{token}' (token {self.position})")

    def _name(self):
        token = self._next()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise InputError(f"netlist: expected a name but read '{token}'")
        return token

    def _range(self):
        self._expect("[")
        high = int(self._next())
        self._expect(":")
        low = int(self._next())
        self._expect("]")
        return high, low

    def _net(self):
        """One bit of a connection: a net name, a bus bit or a constant."""
        token = self.tokens[self.position]
        if re.match(r"\d+'", token):
            self.position += 1
            return ["constant " + token]
        if token == "{":
            self.position += 1
            bits = []
            while True:
                bits.extend(self._net())
                separator = self._next()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise InputError(f"netlist: unexpected '{separator}' in a concatenation")
        name = self._name()
        if self.tokens[self.position] == "[":
            self.position += 1
            index = int(self._next())
            self._expect("]")
            return [f"{name}[{index}]"]
        if name in self.ports and self.ports[name]["width"] > 1:
            high, low = self.ports[name]["range"]
            return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
        return [name]

    def _parse(self):
        self._expect("module")
        self.module = self._name()
        self._expect("(")
        while self._next() != ")":
            pass
        self._expect(";")
        while True:
            token = self._next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                bus = self._range() if self.tokens[self.position] == "[" else None
                name = self._name()
                self._expect(";")
                width = bus[0] - bus[1] + 1 if bus else 1
                self.ports[name] = {"direction": token, "range": bus, "width": width}
                self.port_order.append(name)
            elif token == "wire":
                if self.tokens[self.position] == "[":
                    self._range()
                self._name()
                self._expect(";")
            elif token == "assign":
                target = self._net()
                self._expect("=")
                source = self._net()
                self._expect(";")
                if len(target) != len(source):
                    raise InputError("netlist: assign of unequal widths")
                for left, right in zip(target, source):
                    self.assigns[left] = right
            else:
                self.position -= 1
                master = self._name()
                name = self._name()
                self._expect("(")
                connections = {}
                if self.tokens[self.position] != ")":
                    while True:
                        self._expect(".")
                        pin = self._name()
                        self._expect("(")
                        bits = [] if self.tokens[self.position] == ")" else self._net()
                        self._expect(")")
                        connections[pin] = bits
                        if self.tokens[self.position] == ",":
                            self.position += 1
                            continue
                        break
                self._expect(")")
                self._expect(";")
                self.instances[name] = {"master": master, "pins": self._pin_bits(master, name, connections)}
        if self.position != len(self.tokens):
            raise InputError("netlist: text after endmodule")

    def _pin_bits(self, master, name, connections):
        """Connections by pin bit, e.g. {'scan_in[3]': net}; a bus connection lists its bits MSB first."""
        if master not in self.pin_directions:
            raise InputError(f"netlist: master {master} of {name} is not in the pin list")
        directions = self.pin_directions[master]
        pins = {}
        for pin, bits in connections.items():
            if len(bits) == 1 and pin in directions:
                pins[pin] = bits[0]
                continue
            indices = sorted((int(bit_pin[len(pin) + 1:-1]) for bit_pin in directions
                              if bit_pin.startswith(pin + "[")), reverse=True)
            if not bits:
                continue
            if len(indices) != len(bits):
                raise InputError(f"netlist: {name}/{pin} has {len(bits)} bits connected, the master {len(indices)}")
            for index, bit in zip(indices, bits):
                pins[f"{pin}[{index}]"] = bit
        return pins


def read_pins(path):
    """Master types and pin directions from scripts/scan_netlist.tcl."""
    types = {}
    directions = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "master" and len(fields) == 3:
                types[fields[1]] = fields[2]
                directions[fields[1]] = {}
            elif fields[0] == "pin" and len(fields) == 4 and fields[1] in directions \
                    and fields[3].lower() in ("input", "output", "inout"):
                directions[fields[1]][fields[2]] = fields[3].lower()
            else:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    return types, directions


# Tracing

class Design:
    def __init__(self, netlist, types, directions, roles):
        self.netlist = netlist
        self.types = types
        self.directions = directions
        self.roles = roles
        self.driver = {}
        for name, port in netlist.ports.items():
            if port["direction"] == "input":
                for bit in self.port_bits(name):
                    self._drive(bit, ("port", bit))
        for name, instance in netlist.instances.items():
            pin_directions = directions[instance["master"]]
            for pin, net in instance["pins"].items():
                if pin_directions.get(pin) == "output" and not net.startswith("constant"):
                    self._drive(net, ("instance", name, pin))
        for target, source in netlist.assigns.items():
            self._drive(target, ("assign", source))

    def _drive(self, net, driver):
        if net in self.driver:
            raise InputError(f"net {net} has two drivers")
        self.driver[net] = driver

    def port_bits(self, name):
        port = self.netlist.ports[name]
        if port["range"] is None:
            return [name]
        high, low = port["range"]
        return [f"{name}[{index}]" for index in range(low, high + 1)]

    def role(self, instance):
        return self.roles.get(instance["master"], {"role": "block" if self.types.get(instance["master"]) == "BLOCK"
                                                   else "unknown"})

    def clock_root(self, instance_name, pin):
        """Port behind a clock pin, through buffers, inverters and clock gates."""
        net = self.netlist.instances[instance_name]["pins"].get(pin)
        inverted = 0
        for _ in range(256):
            if net is None:
                return None, f"{instance_name}/{pin} is unconnected"
            driver = self.driver.get(net)
            if driver is None:
                return None, f"net {net} has no driver"
            if driver[0] == "port":
                return (driver[1], inverted), None
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = self.netlist.instances[driver[1]]
            role = self.role(instance)
            if role["role"] == "buffer":
                net = instance["pins"].get(role["input"])
            elif role["role"] == "inverter":
                inverted ^= 1
                net = instance["pins"].get(role["input"])
            elif role["role"] == "clock_gate":
                net = instance["pins"].get(role["clock"])
            else:
                return None, f"clock of {instance_name} passes {instance['master']} {driver[1]}"
        return None, f"clock of {instance_name} is deeper than 256 cells"

    def source_flop(self, net):
        """Flop that drives a net through buffers and inverters only, if any."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return None
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = self.netlist.instances[driver[1]]
            role = self.role(instance)
            if role["role"] in ("flop", "scan_flop"):
                return driver[1]
            if role["role"] not in ("buffer", "inverter"):
                return None
            net = instance["pins"].get(role["input"])
        return None

    def trace_chain(self, index):
        """Walks back from scan_out[index] to a scan_in port."""
        net = f"scan_out[{index}]"
        flops = []
        stages = []
        inverted = 0
        for _ in range(100000):
            driver = self.driver.get(net)
            if driver is None:
                return {"error": f"net {net} has no driver"}
            if driver[0] == "port":
                match = re.fullmatch(r"scan_in\[(\d+)\]", driver[1])
                if not match:
                    return {"error": f"reaches input port {driver[1]}"}
                flops.reverse()
                stages.reverse()
                return {"start": int(match.group(1)), "flops": flops, "stages": stages, "inverted": inverted}
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin = driver[1], driver[2]
            instance = self.netlist.instances[name]
            role = self.role(instance)
            if role["role"] == "buffer":
                net = instance["pins"].get(role["input"])
            elif role["role"] == "inverter":
                inverted ^= 1
                net = instance["pins"].get(role["input"])
            elif role["role"] == "scan_flop" and pin in role["polarity"]:
                flops.append(name)
                inverted ^= role["polarity"][pin]
                net = instance["pins"].get("SI")
            elif role["role"] == "block" and re.fullmatch(r"scan_out\[\d+\]", pin):
                # a partition's own chain, checked at its own level; here one stage of the stub
                stages.append((name, pin))
                net = instance["pins"].get("scan_in" + pin[len("scan_out"):])
            else:
                return {"error": f"passes {instance['master']} {name}/{pin}"}
            if net is None or net.startswith("constant"):
                return {"error": f"{name} has no scan input connected"}
        return {"error": "does not end within 100000 cells"}


def prepare(arguments):
    types, directions = read_pins(arguments.pins)
    cells = read_liberty(liberty_files(arguments.platform))
    roles = {}
    for master in types:
        if master in cells:
            roles[master] = classify(master, cells[master])
    netlist = Netlist(arguments.netlist, directions)
    design = Design(netlist, types, directions, roles)
    failures = []

    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in netlist.ports:
            raise InputError(f"{netlist.module} has no port {port}")
    chain_count = netlist.ports["scan_out"]["width"]
    if netlist.ports["scan_in"]["width"] != chain_count:
        raise InputError("scan_in and scan_out differ in width")
    unknown = sorted({instance["master"] for instance in netlist.instances.values()
                      if design.role(instance)["role"] == "unknown" and directions[instance["master"]]})
    if unknown:
        raise InputError(f"masters with signal pins but no Liberty cell or view: {', '.join(unknown)}")

    # clock domain of every flop
    clocks = {}
    scan_flops = set()
    for name, instance in netlist.instances.items():
        role = design.role(instance)
        if role["role"] in ("flop", "scan_flop"):
            root, error = design.clock_root(name, role["clock"])
            if error:
                failures.append(f"clock not traced: {error}")
                continue
            clocks[name] = (root[0], root[1] ^ int(role["falling"]))
            if role["role"] == "scan_flop":
                scan_flops.add(name)
            elif not role["asynchronous"]:
                failures.append(f"flop without a scan twin: {name} ({instance['master']})")
        elif role["role"] in ("latch", "storage"):
            failures.append(f"storage cell off the chains: {name} ({instance['master']})")
    other_flops = sorted(name for name in clocks if name not in scan_flops)

    # A synchronizer's first stage is known by its name in the wrapper, or by a
    # D input that comes straight from a flop of another clock.
    first_stages = set()
    for name in scan_flops:
        source = design.source_flop(netlist.instances[name]["pins"].get("D"))
        if SYNCHRONIZER_FIRST_STAGE.search(name) or (source in clocks and clocks[source][0] != clocks[name][0]):
            first_stages.add(name)

    # chains
    chains = []
    stage_clocks = set()
    owner = {}
    starts = {}
    for index in range(chain_count):
        chain = design.trace_chain(index)
        chain["index"] = index
        problems = []
        if "error" in chain:
            problems.append(f"trace: {chain['error']}")
            chain.update({"flops": [], "stages": [], "inverted": 0, "start": None})
        else:
            starts.setdefault(chain["start"], []).append(index)
            if chain["start"] != index:
                problems.append(f"starts at scan_in[{chain['start']}]")
        shared = {}
        for flop in chain["flops"]:
            if flop in owner:
                shared[owner[flop]] = shared.get(owner[flop], 0) + 1
            owner.setdefault(flop, index)
        for other, count in sorted(shared.items()):
            problems.append(f"shares {count} flops with chain {other}")
        if len(chain["flops"]) > CHAIN_LIMIT:
            problems.append(f"{len(chain['flops'])} flops, over {CHAIN_LIMIT}")
        domains = {clocks[flop] for flop in chain["flops"] if flop in clocks}
        for name, _ in chain["stages"]:
            if "clk" in netlist.instances[name]["pins"]:
                root, error = design.clock_root(name, "clk")
                if error:
                    problems.append(f"clock not traced: {error}")
                else:
                    domains.add(root)
                    stage_clocks.add(root[0])
        domains = sorted(domains)
        chain["clock"] = ",".join(root + ("(falling)" if falling else "") for root, falling in domains)
        if len(domains) > 1:
            problems.append(f"mixes clocks {chain['clock']}")
        if chain["flops"] and chain["flops"][-1] in first_stages:
            problems.append(f"ends on synchronizer first stage {chain['flops'][-1]}")
        if not chain["flops"] and not chain["stages"] and "error" not in chain:
            problems.append("holds no flop")
        chain["length"] = len(chain["flops"]) + len(chain["stages"])
        chain["problems"] = problems
        chains.append(chain)
    off_chain = sorted(scan_flops - set(owner))
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, e.g. {', '.join(off_chain[:5])}")
    unused = sorted(set(range(chain_count)) - set(starts))
    if unused:
        failures.append(f"scan_in bits that start no chain: {', '.join(map(str, unused))}")

    # models and bench
    os.makedirs(arguments.work, exist_ok=True)
    write_models(os.path.join(arguments.work, "models.v"), netlist, types, directions, roles, cells)
    cycles = max([chain["length"] for chain in chains] + [1]) + WARMUP_CYCLES + COMPARED_CYCLES
    clock_ports = sorted({root for root, _ in clocks.values()} | stage_clocks)
    write_bench(os.path.join(arguments.work, "scan_shift_tb.sv"), netlist, clock_ports, cycles)

    summary = {"module": netlist.module, "cycles": cycles, "chains": chains, "failures": failures,
               "scan_flops": len(scan_flops), "chained_flops": len(owner), "other_flops": other_flops,
               "clock_ports": clock_ports}
    with open(os.path.join(arguments.work, "chains.json"), "w") as stream:
        json.dump(summary, stream, indent=1)
    print(f"{netlist.module}: {chain_count} chains, {len(scan_flops)} scan flops, "
          f"{len(other_flops)} flops with an asynchronous reset off the chains, clocks {', '.join(clock_ports)}")
    if first_stages:
        print(f"synchronizer first stages: {', '.join(sorted(first_stages))}")
    return 0


def write_models(path, netlist, types, directions, roles, cells):
    """Clock gates, which read_liberty leaves out, and stubs for macros and partitions."""
    used = sorted({instance["master"] for instance in netlist.instances.values()})
    lines = ["// Generated by scripts/scan_chains.py: clock gates and stubs for the scan shift simulation", ""]
    for master in used:
        role = roles.get(master)
        if role and role["role"] == "clock_gate":
            lines += [f"module {master} (input {role['clock']}, input {role['enable']}, input {role['test']}, "
                      f"output {role['output']});",
                      "  logic enable_latched;",
                      f"  always_latch if (!{role['clock']}) enable_latched = {role['enable']} | {role['test']};",
                      f"  assign {role['output']} = {role['clock']} & enable_latched;",
                      "endmodule", ""]
        elif master not in cells:
            lines += stub(master, types[master], directions[master])
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def stub(master, master_type, pins):
    buses = {}
    for pin, direction in pins.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = buses.setdefault(name, {"direction": direction, "indices": []})
        if index is not None:
            entry["indices"].append(index)
    ports = []
    body = []
    for name, entry in sorted(buses.items()):
        width = f"[{max(entry['indices'])}:{min(entry['indices'])}] " if entry["indices"] else ""
        direction = entry["direction"]
        ports.append(f"{direction} logic {width}{name}")
        if direction == "output" and name != "scan_out":
            body.append(f"  assign {name} = '0;")
    # A partition's chains are stood in for by one flop each, so the top's own
    # wiring of them is shifted through as well.
    if master_type == "BLOCK" and "scan_out" in buses and "scan_in" in buses and "clk" in buses:
        body.append("  always_ff @(posedge clk) scan_out <= scan_in;")
    elif "scan_out" in buses:
        body.append("  assign scan_out = '0;")
    if not ports:
        return [f"module {master};", "endmodule", ""]
    return [f"module {master} ("] + [f"  {port}," for port in ports[:-1]] + [f"  {ports[-1]}", ");"] + body + [
        "endmodule", ""]


def write_bench(path, netlist, clock_ports, cycles):
    ports = netlist.ports
    width = ports["scan_in"]["width"]
    lines = [f"// Generated by scripts/scan_chains.py: scan shift bench for {netlist.module}",
             "`timescale 1ns/1ps", "", "module scan_shift_tb;", "",
             f"  localparam int CYCLES = {cycles};", ""]
    for clock in clock_ports:
        lines.append(f"  logic {clock} = 1'b0;")
        lines.append(f"  always #5 {clock} = ~{clock};")
    lines += [f"  logic [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;", "",
              f"  {netlist.module} dut ("]
    connections = []
    for name in netlist.port_order:
        port = ports[name]
        if name in ("scan_in", "scan_out") or name in clock_ports:
            value = name
        elif port["direction"] != "input":
            value = ""
        elif name in ("scan_en", "test_mode") or name.startswith("rst"):
            value = f"{port['width']}'b1" if port["width"] == 1 else "'1"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")
    lines += [",\n".join(connections), "  );", "",
              "  // Each line holds the scan inputs applied since the last falling edge and the",
              "  // scan outputs after the rising edge between.",
              "  int trace;",
              "  string trace_file;",
              "  initial begin",
              "    if (!$value$plusargs(\"trace=%s\", trace_file)) $fatal(1, \"no +trace= file\");",
              "    trace = $fopen(trace_file, \"w\");",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              f"      @(negedge {clock_ports[0]});",
              "      $fwrite(trace, \"%0d %h %h\\n\", cycle, scan_in, scan_out);",
              f"      for (int bit_index = 0; bit_index < {width}; bit_index++) scan_in[bit_index] = 1'($urandom);",
              "    end",
              "    $fclose(trace);",
              "    $display(\"shifted %0d cycles\", CYCLES);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# Comparison

def check(arguments):
    with open(os.path.join(arguments.work, "chains.json")) as stream:
        summary = json.load(stream)
    chains = summary["chains"]
    width = len(chains)
    inputs = [0] * width
    outputs = [0] * width
    count = 0
    with open(arguments.trace) as stream:
        for number, line in enumerate(stream):
            fields = line.split()
            if len(fields) != 3 or int(fields[0]) != number or re.search(r"[^0-9a-fA-F]", fields[1] + fields[2]):
                raise InputError(f"{arguments.trace}:{number + 1}: cannot read '{line.strip()}'")
            scan_in, scan_out = int(fields[1], 16), int(fields[2], 16)
            for index in range(width):
                inputs[index] |= ((scan_in >> index) & 1) << number
                outputs[index] |= ((scan_out >> index) & 1) << number
            count += 1
    if count != summary["cycles"]:
        raise InputError(f"the bench traced {count} cycles of {summary['cycles']}")

    def mismatches(index, start, length, inverted):
        # out[n] must equal in[n - length + 1] for every n past the warm-up
        first = length - 1 + WARMUP_CYCLES
        if first >= count:
            return None
        mask = ((1 << count) - 1) >> first << first
        expected = inputs[start] << (length - 1)
        if inverted:
            expected = ~expected
        return bin((expected ^ outputs[index]) & mask).count("1"), count - first

    failed = False
    print(f"{'chain':<6} {'clock':<9} {'flops':>5}  {'inverted':<8} {'shift':<24} rules")
    for chain in chains:
        index = chain["index"]
        result = "not simulated"
        good = False
        if chain["length"] >= 1 and "error" not in chain:
            outcome = mismatches(index, chain["start"], chain["length"], chain["inverted"])
            if outcome is None:
                result = "too few cycles"
            elif outcome[0] == 0 and outcome[1] >= COMPARED_CYCLES:
                result = f"pass ({outcome[1]} bits)"
                good = True
            else:
                result = f"FAIL ({outcome[0]} of {outcome[1]} bits)"
                for length in range(1, count - WARMUP_CYCLES - 64):
                    for inverted in (0, 1):
                        found = mismatches(index, chain["start"], length, inverted)
                        if found and found[0] == 0:
                            result += f", shifts {length}{' inverted' if inverted else ''}"
                            break
                    else:
                        continue
                    break
        rules = "; ".join(chain["problems"]) or "pass"
        if chain["problems"]:
            good = False
        if chain["stages"]:
            rules += ", through " + ", ".join(f"{name}/{pin}" for name, pin in chain["stages"])
        flops = len(chain["flops"]) if chain["flops"] or not chain["stages"] else "-"
        print(f"{index:<6} {chain['clock'] or '-':<9} {flops:>5}  "
              f"{'yes' if chain['inverted'] else 'no':<8} {result:<24} {rules}")
        failed |= not good
    for failure in summary["failures"]:
        print(f"FAIL: {failure}")
    failed |= bool(summary["failures"])
    lengths = [len(chain["flops"]) for chain in chains if chain["flops"]]
    if lengths:
        off = summary["other_flops"]
        print(f"{summary['module']}: {len(lengths)} chains of its own, {summary['chained_flops']} flops, "
              f"{min(lengths)} to {max(lengths)} per chain; "
              + (f"{len(off)} flops off the chains ({', '.join(off[:6])})" if off else "no flops off the chains"))
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--netlist", required=True)
    command.add_argument("--pins", required=True)
    command.add_argument("--platform", required=True)
    command.add_argument("--work", required=True)
    command = commands.add_parser("check")
    command.add_argument("--work", required=True)
    command.add_argument("--trace", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else check(arguments)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"error: {error}")
        print("SCAN FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
