#!/usr/bin/env python3
"""Clip status taps"""

import argparse
import random
import re
import sys

width = 4096
mask = (1 << width) - 1

# A tap adds one load, and the kit's Liberty limits every net to 8
fanout_limit = 8


class TapError(Exception):
    pass


# Netlist and cell functions

def read_functions(liberty):
    functions = {}
    sequential = set()
    cell = None
    pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*(ff|latch)\s*\(", line) and cell:
                sequential.add(cell)
            match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = text
    return functions, sequential


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|ssp_channel)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


class Design:

    def __init__(self, netlist, liberty):
        self.instances = read_netlist(netlist)
        self.functions, self.sequential = read_functions(liberty)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            outputs = self.functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs or (cell in self.sequential and pin in ("Q", "Q_N")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def combinational(self, name):
        cell = self.instances[name][0]
        return cell in self.functions and cell not in self.sequential

    def register(self, pattern):
        """Q net of the one register whose name matches"""
        names = [name for name, (cell, _) in self.instances.items()
                 if cell in self.sequential and re.fullmatch(pattern, name)]
        if len(names) != 1:
            raise TapError(f"{len(names)} registers match {pattern}")
        return self.instances[names[0]][1]["Q"], names[0]

    def register_tap(self, pattern):
        """Q net of a register, and whether it holds the register's value

        The kit's flops reset to 0 only, so synthesis builds a register that
        resets to 1 ($_DFF_PN1_, $_DFFE_PN1P_) from one that holds the
        complement."""
        net, name = self.register(pattern)
        inverted = re.search(r"\$_DFFE?_[PN][PN]1[PN]?_$", name) is not None
        return net, 0 if inverted else 1

    def closure(self, sources):
        """Every net that is a function of the source nets alone, in order"""
        known = set(sources)
        order = []
        frontier = list(sources)
        while frontier:
            net = frontier.pop()
            for name, _ in self.loads.get(net, []):
                if not self.combinational(name):
                    continue
                cell, pins = self.instances[name]
                outputs = self.functions[cell]
                inputs = [pins[pin] for pin in pins if pin not in outputs]
                if not all(net in known for net in inputs):
                    continue
                for pin in outputs:
                    if pin in pins and pins[pin] not in known:
                        known.add(pins[pin])
                        order.append(name)
                        frontier.append(pins[pin])
        return order

    def evaluate(self, order, values):
        values = dict(values)
        for name in order:
            cell, pins = self.instances[name]
            for pin, text in self.functions[cell].items():
                if pin not in pins:
                    continue
                scope = {input_pin: values[pins[input_pin]] for input_pin in pins if input_pin in text}
                values[pins[pin]] = eval(text, {}, scope) & mask
        return values

    def cone_order(self, net, stop):
        """Gates behind a net back to the stop nets, in evaluation order"""
        order = []
        seen = set()

        def visit(net):
            if net in stop or net in seen or net not in self.driver:
                return
            seen.add(net)
            name, _ = self.driver[net]
            if not self.combinational(name):
                return
            cell, pins = self.instances[name]
            for pin, input_net in pins.items():
                if pin not in self.functions[cell]:
                    visit(input_net)
            order.append(name)

        visit(net)
        return order


def word(values, bits):
    return [sum(((value >> bit) & 1) << index for index, value in enumerate(values)) for bit in range(bits)]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


# Search

def find_net(design, order, values, target, label):
    """Net with the target's function or its complement, with the driver of the fewest loads"""
    matches = []
    for net, value in values.items():
        if net in design.driver and design.driver[net][0] in order and len(design.loads.get(net, [])) < fanout_limit:
            if value == target:
                matches.append((len(design.loads.get(net, [])), net, 1))
            elif value == target ^ mask:
                matches.append((len(design.loads.get(net, [])), net, 0))
    if not matches:
        raise TapError(f"no net computes {label}")
    matches.sort()
    print(f"{label}: {len(matches)} nets, taking {matches[0][1]} ({'true' if matches[0][2] else 'inverted'})")
    return matches[0][1], matches[0][2]


def address_taps(design):
    nets = [design.register(rf"u_axil_regs\.address\[{bit}\]\$\w+")[0] for bit in range(2, 12)]
    patterns = [slot % 1024 for slot in range(width)]
    values = {net: sum(((pattern >> index) & 1) << slot for slot, pattern in enumerate(patterns))
              for index, net in enumerate(nets)}
    order = design.closure(nets)
    values = design.evaluate(order, values)
    upper_zero = sum(1 << slot for slot, pattern in enumerate(patterns) if pattern >> 2 == 0)
    all_zero = sum(1 << slot for slot, pattern in enumerate(patterns) if pattern == 0)
    taps = {"address2": design.register_tap(r"u_axil_regs\.address\[2\]\$\w+"),
            "address3": design.register_tap(r"u_axil_regs\.address\[3\]\$\w+")}
    taps["address_upper_zero"] = find_net(design, order, values, upper_zero, "address[11:4] == 0")
    taps["address_zero"] = find_net(design, order, values, all_zero, "address[11:2] == 0")
    return taps


def lane_taps(design, lane, generator):
    low = [design.register(rf"u_profile_sum\.g_lane\[{lane}\]\.pair_low\[{bit}\]\$\w+")[0] for bit in range(17)]
    high = [design.register(rf"u_profile_sum\.g_lane\[{lane}\]\.pair_high\[{bit}\]\$\w+")[0] for bit in range(17)]

    # Draw pair sums near and far from the limits
    lows = []
    highs = []
    for slot in range(width):
        kind = slot % 3
        if kind == 0:
            pair = (generator.randint(-65536, 65535), generator.randint(-65536, 65535))
        elif kind == 1:
            total = generator.choice([32767, 32768, -32768, -32769]) + generator.randint(-3, 3)
            first = generator.randint(max(-65536, total - 65535), min(65535, total + 65536))
            pair = (first, total - first)
        else:
            pair = (generator.randint(-16384, 16383), generator.randint(-16384, 16383))
        lows.append(pair[0] & 0x1FFFF)
        highs.append(pair[1] & 0x1FFFF)
    values = dict(zip(low, word(lows, 17)))
    values.update(zip(high, word(highs, 17)))
    clipped = 0
    for slot in range(width):
        total = signed(lows[slot], 17) + signed(highs[slot], 17)
        if total > 32767 or total < -32768:
            clipped |= 1 << slot
    order = design.closure(low + high)
    values = design.evaluate(order, values)
    label = f"lane {lane} clipped"
    try:
        net, polarity = find_net(design, order, values, clipped, label)
        return [(net, 1 - polarity)]
    except TapError:
        pass

    # Otherwise two selects whose AND is an unclipped lane, as the two
    # saturation selects of a sum bit are
    candidates = sorted((len(design.loads.get(net, [])), net) for net, value in values.items()
                        if net in design.driver and design.driver[net][0] in order
                        and len(design.loads.get(net, [])) < fanout_limit and value & clipped != clipped)
    unclipped = clipped ^ mask
    best = None
    for index, (_, first) in enumerate(candidates):
        for _, second in candidates[index + 1:]:
            if values[first] & values[second] == unclipped:
                loads = len(design.loads[first]) + len(design.loads[second])
                if best is None or loads < best[0]:
                    best = (loads, first, second)
    if best is None:
        raise TapError(f"no net or pair of nets computes {label}")
    print(f"{label}: the AND of {best[1]} and {best[2]} is its complement")
    return [(best[1], 1), (best[2], 1)]


def execute_tap(design):
    """The one-hot state register of the execute state, from the read data path"""
    profile, _ = design.register(r"u_profile_out\.profile_count\[18\]\$\w+")
    address = [design.register(rf"u_axil_regs\.address\[{bit}\]\$\w+")[0] for bit in range(2, 12)]
    states = sorted((name, pins["Q"]) for name, (cell, pins) in design.instances.items()
                    if re.fullmatch(r"u_axil_regs\.state\[\d\]\$\w+", name))
    data = design.instances[design.register(r"u_axil_regs\.s_axil_rdata\[18\]\$\w+")[1]][1]["D"]
    generator = random.Random(2)
    found = []
    order = design.cone_order(data, set())
    for state, _ in states:
        values = {}
        for name in order:
            cell, pins = design.instances[name]
            for pin, net in pins.items():
                driver = design.driver.get(net)
                if pin not in design.functions[cell] and (driver is None or not design.combinational(driver[0])):
                    values.setdefault(net, generator.getrandbits(width))
        for _, net in states:
            values[net] = 0
        values[dict(states)[state]] = mask
        for index, net in enumerate(address):
            values[net] = mask if index == 1 else 0
        values = design.evaluate(order, values)
        if values[data] == values[profile]:
            found.append((state, dict(states)[state]))
    if len(found) != 1:
        raise TapError(f"{len(found)} state registers select PROFILE_COUNT into the read data")
    print(f"execute state: {found[0][0]}")
    return design.register_tap(re.escape(found[0][0]))


def main():
    parser = argparse.ArgumentParser(description="Find the nets that the clip status ECO taps.")
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        print(f"read {arguments.netlist}", flush=True)
        design = Design(arguments.netlist, arguments.liberty)
        print(f"{len(design.instances)} instances")
        taps = address_taps(design)
        generator = random.Random(1)
        rows = [(role, net, polarity) for role, (net, polarity) in taps.items()]
        for lane in range(4):
            for index, (net, polarity) in enumerate(lane_taps(design, lane, generator)):
                rows.append((f"lane{lane}_unclipped{index}", net, polarity))
        rows.append(("execute", *execute_tap(design)))
        for role, pattern in [("sum_valid", r"u_profile_sum\.sum_valid\$\w+"),
                              ("sum_first", r"u_profile_sum\.first\$\w+"),
                              ("write", r"u_axil_regs\.weight_write\$\w+"),
                              ("write_strobe0", r"u_axil_regs\.write_strobe\[0\]\$\w+"),
                              ("write_data0", r"u_axil_regs\.write_data\[0\]\$\w+")]:
            rows.append((role, *design.register_tap(pattern)))
    except (TapError, OSError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    with open(arguments.out, "w") as handle:
        for role, net, polarity in rows:
            handle.write(f"{role}\t{net}\t{polarity}\n")
    print(f"{len(rows)} taps written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
