"""Scan chain tracer"""

import math
import os
import re


class TraceError(Exception):
    pass


# Liberty cells

def read_liberty(path):
    cells = {}
    cell = None
    stack = []
    with open(path) as handle:
        for line in handle:
            line = line.split("/*")[0].strip()
            if line.endswith("{"):
                group = re.match(r"(\w+)\s*\(\s*\"?([^\",)]*)", line)
                kind, name = group.groups() if group else ("", "")
                stack.append((kind, name))
                if kind == "cell":
                    cell = {"name": name, "pins": {}, "ff": None, "latch": None, "clock_gate": False}
                    cells[name] = cell
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    cell["pins"][name] = {"direction": None, "function": None, "clock": False}
                elif kind in ("ff", "latch") and cell is not None:
                    cell[kind] = {}
                continue
            if line.startswith("}"):
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
                continue
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if not attribute or cell is None or not stack:
                continue
            key, value = attribute.groups()
            kind, name = stack[-1]
            if kind == "cell" and key == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif kind == "pin" and len(stack) == 3 and name in cell["pins"]:
                if key in ("direction", "function"):
                    cell["pins"][name][key] = value.strip()
                elif key == "clock":
                    cell["pins"][name]["clock"] = value.strip() == "true"
            elif kind in ("ff", "latch"):
                cell[kind][key] = value.strip()
    return {name: classify(cell) for name, cell in cells.items()}


def classify(cell):
    pins = cell["pins"]
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    functions = {name: re.sub(r"[\s()]", "", pins[name]["function"] or "") for name in outputs}
    info = {"inputs": set(inputs), "outputs": set(outputs), "kind": "logic"}

    # Sort the cell into the kinds that a chain or a clock can pass
    if cell["ff"] is not None:
        clocked_on = re.sub(r"[\s()]", "", cell["ff"].get("clocked_on", ""))
        info["kind"] = "flop"
        info["clock_pin"] = clocked_on.lstrip("!")
        info["clock_inverted"] = clocked_on.startswith("!")
        info["scan"] = "SCD" in pins and "SCE" in pins
        info["data_outputs"] = data_outputs(functions)
    elif cell["latch"] is not None:
        enable = re.sub(r"[\s()]", "", cell["latch"].get("enable", ""))
        info["kind"] = "latch"
        info["clock_pin"] = enable.lstrip("!")
        info["clock_inverted"] = enable.startswith("!")
        info["data_pin"] = cell["latch"].get("data_in", "D")
        info["data_outputs"] = data_outputs(functions)
    elif cell["clock_gate"]:
        info["kind"] = "clock_gate"
        info["clock_pin"] = next(name for name in inputs if pins[name]["clock"])
    elif len(inputs) == 1 and len(outputs) == 1 and functions[outputs[0]] in (inputs[0], "!" + inputs[0]):
        info["kind"] = "inverter" if functions[outputs[0]].startswith("!") else "buffer"
        info["input"] = inputs[0]
        info["output"] = outputs[0]
    elif len(outputs) == 1 and functions[outputs[0]] in ("!S*A0+S*A1", "S*A1+!S*A0"):
        info["kind"] = "mux"
        info["output"] = outputs[0]
    elif len(outputs) == 1 and functions[outputs[0]] in ("0", "1"):
        info["kind"] = "tie"
    return info


def data_outputs(functions):
    outputs = {}
    for name, function in functions.items():
        if function == "IQ":
            outputs[name] = 0
        elif function == "IQN":
            outputs[name] = 1
    return outputs


def read_macro_ports(path):
    cells = {}
    module = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"\s*module\s+(\w+)", line)
            if header:
                module = header.group(1)
                cells[module] = {"inputs": set(), "outputs": set(), "kind": "macro"}
                continue
            declaration = re.match(r"\s*(input|output)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]+);", line)
            if module and declaration:
                direction, bus, first, last, names = declaration.groups()
                for name in re.findall(r"\w+", names):
                    bits = [name] if not bus else [f"{name}[{index}]" for index in bit_range(int(first), int(last))]
                    cells[module][direction + "s"].update(bits)
    return cells


def bit_range(first, last):
    step = -1 if first > last else 1
    return range(first, last + step, step)


# Structural netlist

TOKEN = re.compile(r"\\(\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    for escaped, constant, name, number, symbol in TOKEN.findall(text):
        if escaped:
            tokens.append(("name", escaped))
        elif constant:
            tokens.append(("constant", constant))
        elif name:
            tokens.append(("name", name))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    return tokens


def read_netlist(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise TraceError(f"netlist {path} does not exist")
        with open(path) as handle:
            tokens = tokenize(handle.read())
        position = 0
        while position < len(tokens):
            if tokens[position] == ("name", "module"):
                module, position = parse_module(tokens, position + 1)
                modules[module["name"]] = module
            else:
                position += 1
    return modules


def parse_module(tokens, position):
    module = {"name": tokens[position][1], "ports": {}, "widths": {}, "instances": [], "assigns": []}
    position = skip_to(tokens, position, ";") + 1
    while tokens[position] != ("name", "endmodule"):
        kind, word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            position = parse_declaration(module, tokens, position)
        elif word == "assign":
            end = skip_to(tokens, position, ";")
            equals = skip_to(tokens, position, "=")
            module["assigns"].append((tokens[position + 1:equals], tokens[equals + 1:end]))
            position = end + 1
        elif kind == "name":
            position = parse_instance(module, tokens, position)
        else:
            position += 1
    return module, position + 1


def skip_to(tokens, position, symbol):
    while tokens[position] != ("symbol", symbol):
        position += 1
    return position


def parse_declaration(module, tokens, position):
    direction = tokens[position][1]
    end = skip_to(tokens, position, ";")
    body = tokens[position + 1:end]
    width = None
    if body and body[0] == ("symbol", "["):
        width = (int(body[1][1]), int(body[3][1]))
        body = body[5:]
    for kind, name in body:
        if kind != "name":
            continue
        if width:
            module["widths"][name] = width
        if direction != "wire":
            module["ports"][name] = direction
    return end + 1


def parse_instance(module, tokens, position):
    cell = tokens[position][1]
    name = tokens[position + 1][1]
    position += 2
    if tokens[position] == ("symbol", "#"):
        raise TraceError(f"instance {name} of {cell} has parameters, which a gate netlist cannot have")
    position = skip_to(tokens, position, "(") + 1
    pins = {}
    while tokens[position] != ("symbol", ")"):
        if tokens[position] == ("symbol", "."):
            pin = tokens[position + 1][1]
            start = position + 3
            depth = 1
            position = start
            while depth:
                if tokens[position] == ("symbol", "("):
                    depth += 1
                elif tokens[position] == ("symbol", ")"):
                    depth -= 1
                position += 1
            pins[pin] = tokens[start:position - 1]
        else:
            position += 1
    module["instances"].append((cell, name, pins))
    return skip_to(tokens, position, ";") + 1


def expression_bits(module, tokens):
    """Bits of a connection, most significant first"""
    bits = []
    position = 0
    while position < len(tokens):
        kind, word = tokens[position]
        if kind == "constant":
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            bits += [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
            position += 1
        elif kind == "name" and position + 1 < len(tokens) and tokens[position + 1] == ("symbol", "["):
            bits.append(f"{word}[{tokens[position + 2][1]}]")
            position += 4
        elif kind == "name":
            if word in module["widths"]:
                first, last = module["widths"][word]
                bits += [f"{word}[{index}]" for index in bit_range(first, last)]
            else:
                bits.append(word)
            position += 1
        else:
            position += 1
    return bits


class Design:
    """A flat view of one level, with nets joined across the hierarchy"""

    def __init__(self, modules, cells, top):
        if top not in modules:
            raise TraceError(f"no module {top} in the netlist")
        self.cells = cells
        self.modules = modules
        self.parent = []
        self.net_index = {}
        self.instances = []
        self.top = modules[top]
        self.flatten(self.top, "", {})
        self.build_connectivity()

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.net_index[name]

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def flatten(self, module, prefix, port_nets):
        def local(bit):
            if bit.startswith("1'b"):
                return self.net(bit)
            if bit in port_nets:
                return port_nets[bit]
            return self.net(prefix + bit)

        for left, right in module["assigns"]:
            for target, source in zip(expression_bits(module, left), expression_bits(module, right)):
                self.join(local(target), local(source))
        for cell, name, pins in module["instances"]:
            if cell in self.modules:
                child = self.modules[cell]
                child_nets = {}
                for pin, tokens in pins.items():
                    bits = expression_bits(module, tokens)
                    if pin in child["widths"]:
                        first, last = child["widths"][pin]
                        names = [f"{pin}[{index}]" for index in bit_range(first, last)]
                    else:
                        names = [pin]
                    for child_bit, bit in zip(names, bits):
                        child_nets[child_bit] = local(bit)
                self.flatten(child, f"{prefix}{name}/", child_nets)
            elif cell in self.cells:
                connections = {}
                for pin, tokens in pins.items():
                    bits = expression_bits(module, tokens)
                    if bits:
                        connections[pin] = local(bits[0])
                self.instances.append((prefix + name, cell, connections))
            else:
                raise TraceError(f"instance {prefix}{name} is of {cell}, which has no model")

    def build_connectivity(self):
        self.sinks = {}
        self.drivers = {}
        for index, (_, cell, connections) in enumerate(self.instances):
            info = self.cells[cell]
            for pin, net in connections.items():
                net = self.find(net)
                if pin in info["outputs"]:
                    self.drivers.setdefault(net, []).append((index, pin))
                elif pin in info["inputs"]:
                    self.sinks.setdefault(net, []).append((index, pin))
        self.port_bits = {}
        for port, direction in self.top["ports"].items():
            if port in self.top["widths"]:
                first, last = self.top["widths"][port]
                bits = [f"{port}[{index}]" for index in bit_range(first, last)]
            else:
                bits = [port]
            for bit in bits:
                net = self.find(self.net(bit))
                self.port_bits[bit] = net
                if direction == "input":
                    self.drivers.setdefault(net, []).append((None, bit))
                else:
                    self.sinks.setdefault(net, []).append((None, bit))

    def pin_net(self, index, pin):
        net = self.instances[index][2].get(pin)
        return None if net is None else self.find(net)

    def describe(self, index):
        return self.instances[index][0]


# Chain tracing

def clock_source(design, net, cache):
    """The port that clocks a net in shift mode, and the inversions on the way"""
    start = net
    if net in cache:
        return cache[net]
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"clock net of {start} loops")
        seen.add(net)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            raise TraceError(f"a clock net has {len(drivers)} drivers")
        index, pin = drivers[0]
        if index is None:
            break
        info = design.cells[design.instances[index][1]]
        if info["kind"] == "buffer":
            net = design.pin_net(index, info["input"])
        elif info["kind"] == "inverter":
            net = design.pin_net(index, info["input"])
            inversions ^= 1
        elif info["kind"] == "clock_gate":
            enables = [design.pin_net(index, name) for name in info["inputs"] if name != info["clock_pin"]]
            if 1 not in [static_value(design, enable) for enable in enables]:
                raise TraceError(f"clock gate {design.describe(index)} is not held open in shift mode")
            net = design.pin_net(index, info["clock_pin"])
        elif info["kind"] == "mux" and static_value(design, design.pin_net(index, "S")) is not None:
            net = design.pin_net(index, "A1" if static_value(design, design.pin_net(index, "S")) else "A0")
        else:
            raise TraceError(f"a clock comes from {design.describe(index)}, which shift mode cannot pass")
    cache[start] = (pin, inversions)
    return cache[start]


SHIFT_MODE = {"test_mode": 1, "scan_en": 1, "core_rst_n": 1, "reg_rst_n": 1}


def static_value(design, net):
    """The shift-mode value of a net fed by a mode port or a tie cell, else None"""
    inversions = 0
    while True:
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        index, pin = drivers[0]
        if index is None:
            return None if pin not in SHIFT_MODE else SHIFT_MODE[pin] ^ inversions
        info = design.cells[design.instances[index][1]]
        if info["kind"] == "tie":
            return int(pin.endswith("HI")) ^ inversions
        if info["kind"] not in ("buffer", "inverter"):
            return None
        inversions ^= info["kind"] == "inverter"
        net = design.pin_net(index, info["input"])


def successors(design, net):
    """Chain elements and scan outputs that take a net's data, through buffers and inverters"""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in design.sinks.get(net, []):
            if index is None:
                if pin.startswith("scan_out["):
                    found.append((None, pin, inversions))
                continue
            info = design.cells[design.instances[index][1]]
            if info["kind"] in ("buffer", "inverter") and pin == info["input"]:
                pending.append((design.pin_net(index, info["output"]), inversions ^ (info["kind"] == "inverter")))
            elif info["kind"] == "flop" and info["scan"] and pin == "SCD":
                found.append((index, pin, inversions))
            elif info["kind"] == "latch" and pin == info["data_pin"]:
                found.append((index, pin, inversions))
    return found


def capture_time(time, kind, rising):
    """Half-cycle time at which an element takes a bit that arrived at its input at time"""
    if kind == "flop":
        return 2 * math.floor(time / 2) + 2 if rising else 2 * math.floor((time - 1) / 2) + 3
    open_phase = 0 if rising else 1
    if math.floor(time) % 2 == open_phase:
        return time
    return 2 * math.floor(time / 2) + 2 if rising else 2 * math.floor((time - 1) / 2) + 3


def trace_chain(design, chain, clock_port, clock_cache):
    """Follow one chain from its scan input, and stop at the first fault"""
    start = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    result = {"chain": chain, "elements": [], "shift_cycles": 0, "inverted": 0, "fault": None}
    if start not in design.port_bits or end not in design.port_bits:
        result["fault"] = f"chain {chain} has no {start} or {end} port"
        return result

    # Bits enter 10 ns after a rising edge (time 0.5), edges fall on odd times
    time = 0.5
    inversions = 0
    visited = set()
    last = start
    nets = [(design.port_bits[start], 0)]
    while True:
        found = []
        for net, output_inversion in nets:
            found += [(index, pin, inversion ^ output_inversion) for index, pin, inversion in successors(design, net)]
        if not found:
            result["fault"] = f"chain {chain} stops after {last}: no scan data input takes its output"
            break
        if len(found) > 1:
            names = ", ".join(pin if index is None else design.describe(index) for index, pin, _ in found[:4])
            result["fault"] = f"chain {chain} forks after {last} into {names}"
            break
        index, pin, inversion = found[0]
        if index is None:
            inversions ^= inversion
            if pin != end:
                result["fault"] = f"chain {chain} ends on {pin}, not {end}"
            break
        name, cell, _ = design.instances[index]
        if index in visited:
            result["fault"] = f"chain {chain} loops back to {name}"
            break
        visited.add(index)
        info = design.cells[cell]

        # Find the element's shift edge
        try:
            source, clock_inversions = clock_source(design, design.pin_net(index, info["clock_pin"]), clock_cache)
        except TraceError as error:
            result["fault"] = f"{name} on chain {chain}: {error}"
            break
        if source != clock_port:
            result["fault"] = f"{name} on chain {chain} is clocked from {source}, not {clock_port}"
            break
        if info["kind"] == "flop" and static_value(design, design.pin_net(index, "SCE")) != 1:
            result["fault"] = f"{name} on chain {chain} does not take its scan enable from scan_en"
            break
        inversions ^= inversion
        rising = not (info["clock_inverted"] ^ clock_inversions)
        time = capture_time(time, info["kind"], rising)
        result["elements"].append({"index": index, "name": name, "kind": info["kind"], "rising": rising})
        last = name
        nets = [(design.pin_net(index, output), inverted) for output, inverted in info["data_outputs"].items()
                if design.pin_net(index, output) is not None]

    # Strobe 10 ns before the next rising edge (time 2m + 1.5)
    # A broken chain keeps the shift cycles of its traced part, so that the
    # simulation shows what its scan output really does.
    result["shift_cycles"] = max(0, math.ceil((time - 1.5) / 2))
    result["inverted"] = inversions
    return result


def scan_flops(design):
    return {index for index, (_, cell, _) in enumerate(design.instances)
            if design.cells[cell]["kind"] == "flop" and design.cells[cell]["scan"]}


# Level check

def load(netlists, top, liberty, macro_models):
    cells = read_liberty(liberty)
    for path in macro_models:
        cells.update(read_macro_ports(path))
    return Design(read_netlist(netlists), cells, top)


def check(design, chain_count, clock_port, table):
    """Trace every chain, write the testbench's table, and return the faults"""
    chains = []
    clock_cache = {}
    faults = []
    for chain in range(chain_count):
        traced = trace_chain(design, chain, clock_port, clock_cache)
        chains.append(traced)
        elements = traced["elements"]
        flops = [element for element in elements if element["kind"] == "flop"]
        falling = sum(1 for element in flops if not element["rising"])
        latches = len(elements) - len(flops)
        print(f"chain {chain:2}: {len(flops):5} flops ({falling} falling-edge), {latches} lock-up latches, "
              f"{traced['shift_cycles']:5} shift cycles{', inverting' if traced['inverted'] else ''}")
        if traced["fault"]:
            print(f"fault: {traced['fault']}")
            faults.append(traced["fault"])

    # Write shift cycles times two plus inversion, one chain a line
    with open(table, "w") as handle:
        for traced in chains:
            handle.write(f"{traced['shift_cycles'] * 2 + traced['inverted']:x}\n")

    # Check that every scan flop is on exactly one chain
    placed = {}
    for traced in chains:
        for element in traced["elements"]:
            if element["index"] in placed:
                faults.append(f"{element['name']} is on chains {placed[element['index']]} and {traced['chain']}")
                print(f"fault: {faults[-1]}")
            placed[element["index"]] = traced["chain"]
    flops = scan_flops(design)
    missing = sorted(design.describe(index) for index in flops - set(placed))
    print(f"scan flops: {len(flops)}, on chains: {len(flops & set(placed))}")
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
        print(f"fault: {faults[-1]}")
    return faults
