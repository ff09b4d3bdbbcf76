#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : gate-level patch between two synthesized netlists
# =============================================================================

"""Cells and connections that turn the frozen netlist into the changed one"""

import argparse
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1

# Nets that are 1 in fewer patterns than this share, or 0 in fewer, are never
# matched by signature alone, because a rare function can look constant.
LEAST_SHARE = 0.02


def fail(message):
    sys.exit(f"eco_patch: {message}")


# =============================================================================
# Liberty functions
# =============================================================================

def read_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell:
                functions[cell][pin] = match.group(1)
    if not functions:
        fail(f"no cell in {path}")
    return functions


def compile_function(text):
    expression = text.replace("!", "~")
    expression = re.sub(r"(\w+)\s*'", r"(~\1)", expression)
    if re.search(r"[^\w\s~&|^()]", expression):
        fail(f"function '{text}' can't be read")
    return compile(expression, text, "eval")


# =============================================================================
# Netlists
# =============================================================================

class Netlist:
    def __init__(self, path, functions):
        self.path = path
        self.cells = {}
        self.driver = {}
        self.ports = set()
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M):
            direction, width, name = match.groups()
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(low, high + 1):
                    self.ports.add(f"{name}[{bit}]")
            else:
                self.ports.add(name)
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.S | re.M):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit.strip()
                else:
                    pins[pin] = net.strip()
            self.cells[name] = (master, pins)
            outputs = functions.get(master)
            for pin, net in pins.items():
                if outputs is None:
                    if pin.startswith("dout"):
                        self.driver[net] = (name, pin)
                elif pin in outputs:
                    self.driver[net] = (name, pin)
        if re.search(r"^\s*assign\b", body, re.M):
            fail(f"{path} has assign statements, which this script does not read")
        if not self.cells:
            fail(f"no cell in {path}")

    def sequential(self, master, functions):
        return any("IQ" in text for text in functions.get(master, {}).values())


class Simulation:
    def __init__(self, netlist, functions, sources):
        self.netlist = netlist
        self.functions = functions
        self.sources = sources
        self.values = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = random_word()
        return self.sources[key]

    def net(self, name):
        if name in self.values:
            return self.values[name]
        stack = [name]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value = self.evaluate(current, stack)
            if value is not None:
                self.values[current] = value
                stack.pop()
        return self.values[name]

    def evaluate(self, name, stack):
        if re.fullmatch(r"1'[bh]0", name):
            return 0
        if re.fullmatch(r"1'[bh]1", name):
            return MASK
        driver = self.netlist.driver.get(name)
        if driver is None:
            if name in self.netlist.ports:
                return self.source(f"port:{name}")
            fail(f"net {name} of {self.netlist.path} has no driver")
        instance, pin = driver
        master, pins = self.netlist.cells[instance]
        outputs = self.functions.get(master)
        if outputs is None or self.netlist.sequential(master, self.functions) or pin not in outputs:
            return self.source(f"cell:{instance}:{pin}")
        inputs = {}
        missing = False
        for other, net in pins.items():
            if other in outputs:
                continue
            if net in self.values:
                inputs[other] = self.values[net]
            else:
                stack.append(net)
                missing = True
        if missing:
            return None
        return eval(compiled(master, pin, self.functions), {}, inputs) & MASK

    def next_state(self, instance):
        master, pins = self.netlist.cells[instance]
        if "D" not in pins:
            fail(f"register {instance} has no D pin")
        value = self.net(pins["D"])
        if "DE" in pins:
            enable = self.net(pins["DE"])
            held = self.source(f"cell:{instance}:Q")
            value = (enable & value) | (~enable & held & MASK)
        return value


# Each source takes ones with a share that changes every 512 patterns, so
# that functions which differ only where many inputs agree are told apart.
SHARES = (0.5, 0.1, 0.9, 0.3, 0.7, 0.03, 0.97, 0.5)


def random_word():
    word = 0
    block = WIDTH // len(SHARES)
    for index, share in enumerate(SHARES):
        bits = 0
        for _ in range(block):
            bits = (bits << 1) | (random.random() < share)
        word |= bits << (index * block)
    return word


# Matches by signature are proved on every input pattern of the two cones,
# and cones with more inputs than this are copied instead.
MOST_INPUTS = 22


def support(netlist, functions, net, memo):
    if net in memo:
        return memo[net]
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in memo:
            found |= memo[current]
            continue
        if re.fullmatch(r"1'[bh][01]", current):
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            found.add(f"port:{current}")
            continue
        instance, pin = driver
        master, pins = netlist.cells[instance]
        outputs = functions.get(master)
        if outputs is None or netlist.sequential(master, functions) or pin not in outputs:
            found.add(f"cell:{instance}:{pin}")
            continue
        stack.extend(other for name, other in pins.items() if name not in outputs)
        if len(found) > MOST_INPUTS:
            break
    memo[net] = found
    return found


def same_function(first, first_net, second, second_net, functions, memos):
    inputs = support(first, functions, first_net, memos[0]) | support(second, functions, second_net, memos[1])
    if len(inputs) > MOST_INPUTS:
        return False
    count = len(inputs)
    size = 1 << count
    full = (1 << size) - 1
    patterns = {}
    for index, key in enumerate(sorted(inputs)):
        period = 1 << (index + 1)
        block = ((1 << (1 << index)) - 1) << (1 << index)
        patterns[key] = block * (full // ((1 << period) - 1))
    global MASK
    saved = MASK
    MASK = full
    try:
        left = Simulation(first, functions, dict(patterns)).net(first_net)
        right = Simulation(second, functions, dict(patterns)).net(second_net)
    finally:
        MASK = saved
    return left == right


COMPILED = {}


def compiled(master, pin, functions):
    key = (master, pin)
    if key not in COMPILED:
        COMPILED[key] = compile_function(functions[master][pin])
    return COMPILED[key]


# =============================================================================
# Patch
# =============================================================================

def informative(value):
    ones = bin(value).count("1")
    return LEAST_SHARE * WIDTH <= ones <= (1 - LEAST_SHARE) * WIDTH


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    functions = read_functions(arguments.liberty)
    frozen = Netlist(arguments.frozen, functions)
    changed = Netlist(arguments.changed, functions)
    sources = {}
    frozen_sim = Simulation(frozen, functions, sources)
    changed_sim = Simulation(changed, functions, sources)

    # Registers whose next state differs, and registers that are new
    registers = [name for name, (master, _) in changed.cells.items()
                 if frozen.sequential(master, functions)]
    added = [name for name in registers if name not in frozen.cells]
    differ = [name for name in registers if name in frozen.cells
              and changed_sim.next_state(name) != frozen_sim.next_state(name)]
    lost = [name for name, (master, _) in frozen.cells.items()
            if frozen.sequential(master, functions) and name not in changed.cells]
    if lost:
        fail(f"registers of the frozen netlist are gone: {' '.join(lost[:5])}")
    if not differ and not added:
        fail("the two netlists have the same registers and next states")

    # Signatures of every frozen net, by value
    by_value = {}
    for net in frozen.driver:
        value = frozen_sim.net(net)
        if informative(value):
            by_value.setdefault(value, net)

    # Each changed net is taken from a frozen net with the same value where
    # there is one, else from a copy of its driver, whose inputs are taken
    # the same way.
    cells = []
    taken = {}
    counter = 0
    memos = ({}, {})

    def take(net):
        nonlocal counter
        if net in taken:
            return taken[net]
        if re.fullmatch(r"1'[bh][01]", net):
            taken[net] = f"const {net[-1]}"
            return taken[net]
        if net in changed.ports and net not in changed.driver:
            taken[net] = f"port {net}"
            return taken[net]
        instance, pin = changed.driver[net]
        master, pins = changed.cells[instance]
        if instance in frozen.cells and (frozen.sequential(master, functions) or master not in functions):
            taken[net] = f"pin {instance} {pin}"
            return taken[net]
        value = changed_sim.net(net)
        if value in by_value and same_function(changed, net, frozen, by_value[value], functions, memos):
            frozen_net = by_value[value]
            frozen_instance, frozen_pin = frozen.driver[frozen_net]
            taken[net] = f"pin {frozen_instance} {frozen_pin}"
            return taken[net]
        counter += 1
        index = counter
        new_net = f"{arguments.prefix}_net_{index}"
        taken[net] = f"new {new_net}"
        connections = {}
        for other, source in pins.items():
            if other in functions[master]:
                connections[other] = f"new {new_net}"
            else:
                connections[other] = take(source)
        cells.append((f"{arguments.prefix}_cell_{index}", master, connections))
        return taken[net]

    # Outputs of the new registers are new nets of the patch
    for index, name in enumerate(sorted(added)):
        master, pins = changed.cells[name]
        for pin in functions[master]:
            if pin in pins:
                taken[pins[pin]] = f"new {arguments.prefix}_{pin.lower()}_{index}"

    reconnect = []
    for name in sorted(differ):
        master, pins = changed.cells[name]
        for pin in ("D", "DE"):
            if pin in pins:
                reconnect.append((name, pin, take(pins[pin])))

    new_registers = []
    for name in sorted(added):
        master, pins = changed.cells[name]
        connections = {}
        for pin, net in pins.items():
            if pin in ("CLK", "RESET_B", "SET_B"):
                continue
            connections[pin] = take(net)
        # Clock and reset follow a register of the same module, on the same
        # clock and reset nets in the changed netlist
        module = name.split(".")[0]
        like = None
        for other in registers:
            if other in frozen.cells and other.split(".")[0] == module and \
                    all(changed.cells[other][1].get(pin) == pins.get(pin) for pin in ("CLK", "RESET_B", "SET_B")):
                like = other
                break
        if like is None:
            fail(f"no register of {module} shares the clock and reset of {name}")
        new_registers.append((name, master, connections, like))

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by flow/eco_patch.py from\n")
        handle.write(f"#   {arguments.frozen}\n#   {arguments.changed}\n")
        handle.write(f"# registers changed {len(differ)}, added {len(added)}, cells added {len(cells)}\n")
        for name, master, connections, like in new_registers:
            pins = " ".join(f"{pin}={value.replace(' ', ':')}" for pin, value in sorted(connections.items()))
            handle.write(f"register\t{name}\t{master}\t{like}\t{pins}\n")
        for name, master, connections in cells:
            pins = " ".join(f"{pin}={value.replace(' ', ':')}" for pin, value in sorted(connections.items()))
            handle.write(f"cell\t{name}\t{master}\t-\t{pins}\n")
        for name, pin, value in reconnect:
            handle.write(f"connect\t{name}\t{pin}\t-\t{value.replace(' ', ':')}\n")
    print(f"eco_patch: {len(differ)} registers changed, {len(added)} added, {len(cells)} cells, "
          f"{len(reconnect)} pins reconnected")


if __name__ == "__main__":
    main()
