#!/usr/bin/env python3
# =============================================================================
# scan_views.py : scan chains traced in the final netlist
# =============================================================================

"""STIL and TSV views of the scan chains, traced in the final netlist"""

import argparse
import collections
import csv
import re
import sys

SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df\w*")
LOCKUP_LATCH = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)_\d+")
CLOCK_STAGES = {
    re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|inv|clkinv)_\d+"): "A",
    re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+"): "CLK",
}

SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

Load = collections.namedtuple("Load", "instance pin")


class NetlistError(Exception):
    pass


# =============================================================================
# Cell pins
# =============================================================================

def read_pin_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
                    pin = None
    return directions


# =============================================================================
# Netlist
# =============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    line = 1
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            result.append(("name", escaped, line))
        elif name is not None:
            result.append(("name", name, line))
        elif number is not None:
            result.append(("number", number, line))
        else:
            result.append(("symbol", symbol, line))
    return result


def strip_line_comments(text):
    return re.sub(r"(?<!\\)//[^\n]*", "", text)


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.aliases = {}
        with open(path) as handle:
            self.parse(tokens(strip_line_comments(handle.read())))
        self.connect()

    def parse(self, stream):
        statements = []
        current = []
        for token in stream:
            if token[:2] == ("name", "endmodule"):
                if current:
                    statements.append(current)
                statements.append([token])
                current = []
                continue
            current.append(token)
            if token == ("symbol", ";", token[2]):
                statements.append(current)
                current = []
        if current:
            raise NetlistError(f"line {current[0][2]}: statement without an end")
        modules = 0
        for statement in statements:
            keyword = statement[0][1]
            if keyword == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"line {statement[0][2]}: a second module, only a flat netlist is read")
            elif keyword in ("input", "output", "inout"):
                self.parse_ports(statement)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                self.parse_assign(statement)
            elif keyword == "endmodule":
                continue
            elif statement[0][0] == "name" and len(statement) > 2 and statement[2][1] == "(":
                self.parse_instance(statement)
            else:
                text = " ".join(token[1] for token in statement)[:80]
                raise NetlistError(f"line {statement[0][2]}: not understood: {text}")

    def parse_ports(self, statement):
        direction = statement[0][1]
        index = 1
        width = None
        if statement[index][1] == "[":
            msb, lsb = int(statement[index + 1][1]), int(statement[index + 3][1])
            width = (msb, lsb)
            index += 5
        for token in statement[index:]:
            if token[0] != "name":
                continue
            self.port_order.append(token[1])
            if width:
                step = -1 if width[0] >= width[1] else 1
                for bit in range(width[0], width[1] + step, step):
                    self.ports[f"{token[1]}[{bit}]"] = direction
            else:
                self.ports[token[1]] = direction

    def net_references(self, statement, index):
        """Bits of the expression at index, most significant first, and the index after it"""
        token = statement[index]
        if token[1] == "{":
            bits = []
            index += 1
            while statement[index][1] != "}":
                if statement[index][1] == ",":
                    index += 1
                    continue
                more, index = self.net_references(statement, index)
                bits += more
            return bits, index + 1
        if token[0] == "number":
            return [None], index + 1
        if token[0] != "name":
            raise NetlistError(f"line {token[2]}: net expected, found {token[1]}")
        if index + 1 < len(statement) and statement[index + 1][1] == "[":
            if statement[index + 3][1] == ":":
                msb, lsb = int(statement[index + 2][1]), int(statement[index + 4][1])
                step = -1 if msb >= lsb else 1
                return [f"{token[1]}[{bit}]" for bit in range(msb, lsb + step, step)], index + 6
            return [f"{token[1]}[{statement[index + 2][1]}]"], index + 4
        return [token[1]], index + 1

    def parse_assign(self, statement):
        left, index = self.net_references(statement, 1)
        if statement[index][1] != "=":
            raise NetlistError(f"line {statement[0][2]}: assignment not understood")
        right, index = self.net_references(statement, index + 1)
        if len(left) != len(right):
            raise NetlistError(f"line {statement[0][2]}: assignment of unequal widths")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def parse_instance(self, statement):
        master, name, line = statement[0][1], statement[1][1], statement[0][2]
        if master not in self.directions:
            raise NetlistError(f"line {line}: {name} is a {master}, which no LEF defines")
        pins = self.directions[master]
        connections = {}
        index = 3
        while statement[index][1] != ")":
            if statement[index][1] == ",":
                index += 1
                continue
            if statement[index][1] != "." or statement[index + 2][1] != "(":
                raise NetlistError(f"line {line}: connection of {name} not understood")
            pin = statement[index + 1][1]
            index += 3
            if statement[index][1] == ")":
                index += 1
                continue
            bits, index = self.net_references(statement, index)
            if statement[index][1] != ")":
                raise NetlistError(f"line {line}: connection {pin} of {name} not understood")
            index += 1
            if len(bits) == 1 and pin in pins:
                connections[pin] = bits[0]
                continue
            for offset, net in enumerate(bits):
                bit = f"{pin}[{len(bits) - 1 - offset}]"
                if bit not in pins:
                    raise NetlistError(f"line {line}: {master} has no pin {bit}")
                connections[bit] = net
        self.instances[name] = (master, connections)

    def root(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for port, direction in self.ports.items():
            net = self.root(port)
            if direction == "input":
                self.driver[net] = Load(None, port)
            else:
                self.loads[net].append(Load(None, port))
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if net is None:
                    continue
                net = self.root(net)
                connections[pin] = net
                if self.directions[master][pin] == "OUTPUT":
                    self.driver[net] = Load(name, pin)
                else:
                    self.loads[net].append(Load(name, pin))

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)


# =============================================================================
# Tracing
# =============================================================================

class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock_cache = {}
        self.enable_nets = self.data_nets(netlist.root(SCAN_ENABLE))

    # Nets behind a net through buffers and inverters, each with the count of
    # inverters passed modulo 2, since repair may put a pair of inverters on a
    # flip-flop's output that also feeds the next scan input
    def data_nets(self, net):
        nets = {net: 0}
        pending = [net]
        while pending:
            current = pending.pop()
            for load in self.netlist.loads[current]:
                if not load.instance or load.pin != "A":
                    continue
                master = self.netlist.master(load.instance)
                if BUFFER.fullmatch(master):
                    output, parity = self.netlist.net(load.instance, "X"), nets[current]
                elif INVERTER.fullmatch(master):
                    output, parity = self.netlist.net(load.instance, "Y"), 1 - nets[current]
                else:
                    continue
                if output and output not in nets:
                    nets[output] = parity
                    pending.append(output)
        return nets

    # Scan data inputs, lockup latch inputs and scan_out ports behind a net,
    # each with the parity of the inverters before it
    def scan_loads(self, net):
        found = []
        for buffered, parity in self.data_nets(net).items():
            for load in self.netlist.loads[buffered]:
                if load.instance is None:
                    if load.pin.startswith(SCAN_OUT + "["):
                        found.append((load, parity))
                    continue
                master = self.netlist.master(load.instance)
                if load.pin == "SCD" and SCAN_FLOP.fullmatch(master):
                    found.append((load, parity))
                elif load.pin == "D" and LOCKUP_LATCH.fullmatch(master):
                    found.append((load, parity))
        return found

    def clock(self, net, what):
        start = net
        path = []
        while net not in self.clock_cache:
            path.append(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                raise NetlistError(f"the clock of {what} has no driver")
            if driver.instance is None:
                self.clock_cache[net] = driver.pin
                break
            master = self.netlist.master(driver.instance)
            for pattern, pin in CLOCK_STAGES.items():
                if pattern.fullmatch(master):
                    net = self.netlist.net(driver.instance, pin)
                    break
            else:
                raise NetlistError(f"the clock of {what} passes {driver.instance}, a {master}")
            if len(path) > 64:
                raise NetlistError(f"the clock of {what} loops")
        for passed in path:
            self.clock_cache[passed] = self.clock_cache[net]
        return self.clock_cache[start]

    def chain(self, index, failures):
        rows = []
        visited = set()
        net = self.netlist.root(f"{SCAN_IN}[{index}]")
        flops = 0
        while True:
            loads = self.scan_loads(net)
            if not loads:
                failures.append(f"FAIL break: chain {index} stops after {flops} flip-flops, on net {net}")
                return rows
            if len(loads) > 1:
                names = ", ".join(f"{load.instance or 'port'}/{load.pin}" for load, _ in loads)
                failures.append(f"FAIL fork: chain {index} after {flops} flip-flops reaches {names}")
                return rows
            load, parity = loads[0]
            if parity:
                failures.append(f"FAIL inverted: chain {index} after {flops} flip-flops reaches "
                                f"{load.instance or 'port'}/{load.pin} through an odd number of inverters")
                return rows
            if load.instance is None:
                if load.pin != f"{SCAN_OUT}[{index}]":
                    failures.append(f"FAIL end: chain {index} ends on {load.pin}")
                return rows
            if load.instance in visited:
                failures.append(f"FAIL loop: chain {index} comes back to {load.instance}")
                return rows
            visited.add(load.instance)
            if load.pin == "SCD":
                clock = self.clock(self.netlist.net(load.instance, "CLK"), load.instance)
                rows.append({"position": flops, "instance": load.instance, "kind": "flop", "clock": clock})
                flops += 1
                net = self.netlist.net(load.instance, "Q")
            else:
                clock = self.clock(self.netlist.net(load.instance, "GATE_N"), load.instance)
                rows.append({"position": flops, "instance": load.instance, "kind": "lockup", "clock": clock})
                net = self.netlist.net(load.instance, "Q")
            if net is None:
                failures.append(f"FAIL break: chain {index} stops at {load.instance}, whose Q is open")
                return rows


def trace(netlist, chain_count):
    tracer = Tracer(netlist)
    failures = []
    chains = [tracer.chain(index, failures) for index in range(chain_count)]

    # scan_en on every scan flip-flop
    chained = {row["instance"] for rows in chains for row in rows}
    flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.fullmatch(master)]
    for name in flops:
        enable = netlist.net(name, "SCE")
        if enable not in tracer.enable_nets:
            failures.append(f"FAIL scan_en: {name} has SCE on {enable}, outside the {SCAN_ENABLE} tree")
        elif tracer.enable_nets[enable]:
            failures.append(f"FAIL scan_en: {name} has SCE on {enable}, behind an odd number of inverters")
    unchained = [name for name in flops if name not in chained]
    if unchained:
        failures.append(f"FAIL unchained: {len(unchained)} scan flip-flops on no chain, first {unchained[0]}")
    return chains, failures


# =============================================================================
# Stitch record
# =============================================================================

def compare(chains, path, failures):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    stitched = collections.defaultdict(list)
    for row in rows:
        stitched[int(row["chain"])].append(row)
    if sorted(stitched) != list(range(len(chains))):
        failures.append(f"FAIL chains: the stitch record has chains {sorted(stitched)}, the netlist {len(chains)}")
    for index, traced in enumerate(chains):
        expected = stitched.get(index, [])
        for traced_row, expected_row in zip(traced, expected):
            fields = ("position", "instance", "kind", "clock")
            if any(str(traced_row[field]) != expected_row[field] for field in fields):
                failures.append(f"FAIL order: chain {index} row {expected.index(expected_row)} holds "
                                f"{traced_row['kind']} {traced_row['instance']} ({traced_row['clock']}) at position "
                                f"{traced_row['position']}, the stitch record {expected_row['kind']} "
                                f"{expected_row['instance']} ({expected_row['clock']}) at {expected_row['position']}")
                break
        if len(traced) != len(expected):
            failures.append(f"FAIL length: chain {index} has {len(traced)} rows in the netlist, "
                            f"{len(expected)} in the stitch record")


# =============================================================================
# Views
# =============================================================================

def quoted(name):
    return '"' + name.replace('"', '\\"') + '"'


def group(name, ports, ending, width=6):
    rows = [" + ".join(quoted(port) for port in ports[start:start + width]) for start in range(0, len(ports), width)]
    lines = [f"    {quoted(name)} = '" + rows[0]]
    lines += ["        + " + row for row in rows[1:]]
    lines[-1] += "'" + ending
    return lines


def clocks_of(rows):
    return sorted({row["clock"] for row in rows if row["kind"] == "flop"}, key=lambda clock: clock != "pix_clk")


def write_stil(netlist, chains, path, top):
    signals = []
    for name in netlist.port_order:
        bits = [port for port in netlist.ports if port == name or port.startswith(name + "[")]
        signals += bits
    direction = {"input": "In", "output": "Out", "inout": "InOut"}
    scan_ins = [f"{SCAN_IN}[{index}]" for index in range(len(chains))]
    scan_outs = [f"{SCAN_OUT}[{index}]" for index in range(len(chains))]
    inputs = [port for port in signals if netlist.ports[port] == "input"]
    outputs = [port for port in signals if netlist.ports[port] == "output"]

    lines = [
        "STIL 1.0;",
        "",
        "Header {",
        f'    Title "{top} scan chains";',
        "    Ann {* Generated by flow/scan_views.py from the final netlist *}",
        f"    Ann {{* {TEST_MODE} is held at 1 and {SCAN_ENABLE} at 1 in shift *}}",
        "}",
        "",
        "Signals {",
    ]
    for port in signals:
        attribute = ""
        if port in scan_ins:
            attribute = " { ScanIn; }"
        elif port in scan_outs:
            attribute = " { ScanOut; }"
        lines.append(f"    {quoted(port)} {direction[netlist.ports[port]]};" if not attribute
                     else f"    {quoted(port)} {direction[netlist.ports[port]]}{attribute}")
    lines += [
        "}",
        "",
        "SignalGroups {",
        *group("_pi", inputs, ";"),
        *group("_po", outputs, ";"),
        *group("_si", scan_ins, " { ScanIn; }"),
        *group("_so", scan_outs, " { ScanOut; }"),
        "}",
        "",
        "ScanStructures {",
    ]
    for index, rows in enumerate(chains):
        flops = [row for row in rows if row["kind"] == "flop"]
        lines += [
            f"    ScanChain \"chain_{index}\" {{",
            f"        ScanLength {len(flops)};",
            f"        ScanIn {quoted(scan_ins[index])};",
            f"        ScanOut {quoted(scan_outs[index])};",
            f"        ScanEnable {quoted(SCAN_ENABLE)};",
            "        ScanMasterClock " + " ".join(quoted(clock) for clock in clocks_of(rows)) + ";",
        ]
        for row in rows:
            if row["kind"] == "lockup":
                lines.append(f"        Ann {{* lockup latch {row['instance']} on {row['clock']} ahead of "
                             f"cell {row['position']} *}}")
        lines.append("        ScanCells")
        lines += [f"            {quoted(row['instance'])}" for row in flops]
        lines[-1] += ";"
        lines.append("    }")
    lines += ["}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_tsv(chains, path):
    with open(path, "w") as handle:
        handle.write("# Generated by flow/scan_views.py from the final netlist\n")
        handle.write(f"# Shift holds {SCAN_ENABLE} and {TEST_MODE} at 1, and pulses both clocks in phase.\n")
        handle.write("# A lockup latch stands ahead of the flip-flop of its position.\n")
        handle.write("chain\tposition\tinstance\tkind\tclock\tscan_in\tscan_out\n")
        for index, rows in enumerate(chains):
            for row in rows:
                handle.write(f"{index}\t{row['position']}\t{row['instance']}\t{row['kind']}\t{row['clock']}\t"
                             f"{SCAN_IN}[{index}]\t{SCAN_OUT}[{index}]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist (Verilog)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--chains", required=True, help="chain record of the stitch stage (TSV)")
    parser.add_argument("--top", default="yucamane_irc")
    parser.add_argument("--stil", help="STIL file to write")
    parser.add_argument("--tsv", help="TSV file to write")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, read_pin_directions(arguments.lef))
        chain_count = sum(1 for port in netlist.ports if port.startswith(SCAN_IN + "["))
        if not chain_count:
            raise NetlistError(f"no {SCAN_IN} port")
        chains, failures = trace(netlist, chain_count)
    except NetlistError as error:
        sys.exit(f"FAIL netlist: {arguments.netlist}: {error}")
    compare(chains, arguments.chains, failures)

    if failures:
        print("\n".join(failures))
        sys.exit(f"scan_views: {len(failures)} failures")
    if arguments.stil:
        write_stil(netlist, chains, arguments.stil, arguments.top)
    if arguments.tsv:
        write_tsv(chains, arguments.tsv)
    lengths = [sum(row["kind"] == "flop" for row in rows) for rows in chains]
    lockups = sum(row["kind"] == "lockup" for rows in chains for row in rows)
    print(f"scan_views: {sum(lengths)} flip-flops and {lockups} lockup latches in {chain_count} chains "
          f"({' '.join(map(str, lengths))}), the same as the stitch record")


if __name__ == "__main__":
    main()
