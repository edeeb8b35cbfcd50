#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chains traced from a flat netlist
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Cells that pass a chain or clock bit through unchanged or inverted
BUFFER     = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER   = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP  = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
TIE_CELL   = re.compile(r"^TIE")

# Spare cells are named spare_g<NN>_<kind><i>, and every input of a group sits
# on its tie-low net spare_g<NN>_lo.
SPARE      = re.compile(r"^spare_(g\d+)_")
SPARE_TIED = ("D", "SI", "SE", "CLK")

KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "module", "endmodule", "assign"}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def fail(message):
    print(f"scan chains: FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Cell models: port directions
# -----------------------------------------------------------------------------

PORT_DECL = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*"
                       r"([^;()]*?)(?=\b(?:input|output|inout)\b|[;()])")


def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            pins = {}
            for decl in PORT_DECL.finditer(body):
                direction = decl.group(1)
                for word in re.split(r"\s*,\s*", decl.group(3).strip()):
                    word = word.strip()
                    if not re.fullmatch(r"[A-Za-z_]\w*", word) or word in KEYWORDS:
                        break
                    pins[word] = direction
            models[name] = pins
    return models


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.ports = {}                     # bit name -> direction
        self.widths = {}                    # vector name -> (msb, lsb)
        self.instances = {}                 # name -> (master, {pin: [bits]})
        self.aliases = []                   # (left bit, right bit) from assign


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", other)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("punct", ";"):
            yield statement
            statement = []
        else:
            statement.append(token)


def bits_of(netlist, items):
    """Bit names of a connection expression, most significant first."""
    bits = []
    index = 0
    while index < len(items):
        kind, value = items[index]
        if kind == "name":
            if index + 1 < len(items) and items[index + 1] == ("punct", "["):
                close = items.index(("punct", "]"), index)
                select = "".join(v for _, v in items[index + 2:close])
                if ":" in select:
                    msb, lsb = (int(x) for x in select.split(":"))
                    step = -1 if msb >= lsb else 1
                    bits += [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
                else:
                    bits.append(f"{value}[{select}]")
                index = close + 1
                continue
            if value in netlist.widths:
                msb, lsb = netlist.widths[value]
                step = -1 if msb >= lsb else 1
                bits += [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
            else:
                bits.append(value)
        elif kind == "number":
            match = re.fullmatch(r"(\d+)'[sS]?([bBhHdDoO])(.*)", value)
            width = int(match.group(1)) if match else 32
            bits += [f"constant:{value}"] * width
        index += 1
    return bits


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    netlist = Netlist()
    modules = 0
    for statement in statements(text):
        if not statement:
            continue
        if statement[0] == ("name", "endmodule"):
            statement = statement[1:]
            if not statement:
                continue
        head = statement[0][1]
        if head == "module":
            modules += 1
            if modules > 1:
                fail(f"{path} holds more than one module, and a flat netlist is expected")
            continue
        if head in ("input", "output", "inout", "wire"):
            words = statement[1:]
            width = None
            if words and words[0] == ("punct", "["):
                close = words.index(("punct", "]"))
                msb, lsb = (int(v) for k, v in words[1:close] if k == "number")
                width = (msb, lsb)
                words = words[close + 1:]
            for kind, value in words:
                if kind != "name":
                    continue
                if width:
                    netlist.widths[value] = width
                if head != "wire":
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        for i in range(width[0], width[1] + step, step):
                            netlist.ports[f"{value}[{i}]"] = head
                    else:
                        netlist.ports[value] = head
            continue
        if head == "assign":
            equal = statement.index(("punct", "="))
            left = bits_of(netlist, statement[1:equal])
            right = bits_of(netlist, statement[equal + 1:])
            netlist.aliases += list(zip(left, right))
            continue
        master = head
        name = statement[1][1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ("punct", "."):
                pin = statement[index + 1][1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    token = statement[end]
                    if token == ("punct", "("):
                        depth += 1
                    elif token == ("punct", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = bits_of(netlist, statement[start:end])
                index = end + 1
            else:
                index += 1
        netlist.instances[name] = (master, pins)
    return netlist


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.drivers = defaultdict(list)    # net -> [(instance, pin)]
        self.loads = defaultdict(list)
        self.pin_net = {}                   # (instance, pin) -> net
        missing = defaultdict(int)
        for name, (master, pins) in netlist.instances.items():
            model = models.get(master)
            if model is None:
                missing[master] += 1
                continue
            for pin, bits in pins.items():
                direction = model.get(pin)
                if direction is None:
                    fail(f"{name} ({master}) has pin {pin}, which its model lacks")
                for bit in bits:
                    net = self.find(bit)
                    if len(bits) == 1:
                        self.pin_net[(name, pin)] = net
                    if direction == "output":
                        self.drivers[net].append((name, pin))
                    else:
                        self.loads[net].append((name, pin))
        self.missing = missing
        for port, direction in netlist.ports.items():
            net = self.find(port)
            if direction == "input":
                self.drivers[net].append(("port", port))
            else:
                self.loads[net].append(("port", port))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            # a port name stays the representative
            if a in self.netlist.ports:
                self.parent[b] = a
            else:
                self.parent[a] = b

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def forward(self, net):
        """SI pins and output ports reached from a net through buffers and
        inverters, each with the number of inverters passed."""
        reached = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, inversions, depth = stack.pop()
            if net in seen or depth > 64:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "port":
                    reached.append(("port", pin, inversions))
                    continue
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SI":
                    reached.append((instance, pin, inversions))
                elif BUFFER.match(master) or INVERTER.match(master):
                    output = self.pin_net.get((instance, "Y"))
                    if output is not None:
                        step = 1 if INVERTER.match(master) else 0
                        stack.append((output, inversions + step, depth + 1))
        return reached

    def clock_source(self, instance):
        """Clock port of a flop, through buffers, inverters and clock gates."""
        net = self.pin_net.get((instance, "CLK"))
        inversions = 0
        for _ in range(128):
            if net is None:
                return None, f"{instance} has no clock net"
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, f"clock net {net} of {instance} has {len(drivers)} drivers"
            driver, pin = drivers[0]
            if driver == "port":
                return (pin, inversions), None
            master = self.master(driver)
            if BUFFER.match(master):
                net = self.pin_net.get((driver, "A"))
            elif INVERTER.match(master):
                net = self.pin_net.get((driver, "A"))
                inversions += 1
            elif CLOCK_GATE.match(master):
                net = self.pin_net.get((driver, "CLK"))
            else:
                return None, f"clock of {instance} comes from {driver} ({master})"
        return None, f"clock of {instance} passes more than 128 cells"


# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

def spares(graph):
    """Tied spare scan flops, which stay off the chains, and the faults of
    every spare: an input off its group's tie net, a load on an output, or a
    tie net with a driver or load from outside the group."""
    netlist = graph.netlist
    faults = []
    tied = set()
    groups = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            faults.append(f"spares: {name} has no group in its name")
            continue
        group = match.group(1)
        groups[group].append(name)
        tie_name = f"spare_{group}_lo"
        tie = graph.find(tie_name)
        for pin, direction in graph.models.get(master, {}).items():
            net = graph.pin_net.get((name, pin))
            if direction != "output":
                if net is None:
                    faults.append(f"spares: {name}/{pin} is not connected")
                elif net != tie:
                    faults.append(f"spares: {name}/{pin} is on {net}, not on {tie_name}")
            elif net is not None and TIE_CELL.match(master):
                if net != tie:
                    faults.append(f"spares: {name}/{pin} drives {net}, not {tie_name}")
            elif net is not None:
                loads = graph.loads.get(net, [])
                if net == tie or loads:
                    faults.append(f"spares: {name}/{pin} drives {net} ({len(loads)} loads)")
        if SCAN_FLOP.match(master) and all(graph.pin_net.get((name, pin)) == tie for pin in SPARE_TIED):
            tied.add(name)

    for group, members in sorted(groups.items()):
        tie_name = f"spare_{group}_lo"
        tie = graph.find(tie_name)
        drivers = graph.drivers.get(tie, [])
        if [d for d, _ in drivers] != [f"spare_{group}_tielo"]:
            names = ", ".join(d if d != "port" else p for d, p in drivers) or "nothing"
            faults.append(f"spares: {tie_name} is driven by {names}, not by spare_{group}_tielo alone")
        foreign = [i if i != "port" else p for i, p in graph.loads.get(tie, []) if i not in members]
        if foreign:
            faults.append(f"spares: {tie_name} has {len(foreign)} loads outside the group, first {foreign[0]}")
    return tied, faults, sum(len(members) for members in groups.values()), len(groups)


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def trace(graph, chain_clocks, unscanned, tied_spares):
    netlist = graph.netlist
    faults = []
    scan_flops = {n for n, (m, _) in netlist.instances.items() if SCAN_FLOP.match(m)} - tied_spares
    plain_flops = [n for n, (m, _) in netlist.instances.items() if PLAIN_FLOP.match(m)]
    on_chain = {}
    chains = []

    for index, wanted_clock in enumerate(chain_clocks):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if scan_in not in netlist.ports or scan_out not in netlist.ports:
            faults.append(f"chain {index}: port {scan_in} or {scan_out} is missing")
            chains.append(None)
            continue
        members = []
        inversions = 0
        net = graph.find(scan_in)
        where = scan_in
        while True:
            reached = graph.forward(net)
            links = [r for r in reached if r[0] != "port" or r[1].startswith("scan_out")]
            if len(links) == 0:
                faults.append(f"chain {index}: {where} reaches neither a scan flop's SI nor {scan_out}"
                              f" (after {len(members)} flops)")
                break
            if len(links) > 1:
                names = ", ".join(f"{i}/{p}" if i != "port" else p for i, p, _ in links[:4])
                faults.append(f"chain {index}: {where} feeds {len(links)} chain links ({names})")
                break
            instance, pin, passed = links[0]
            inversions += passed
            if instance == "port":
                if pin != scan_out:
                    faults.append(f"chain {index}: ends at {pin}, not at {scan_out}")
                break
            if instance in on_chain:
                faults.append(f"chain {index}: {instance} is already on chain {on_chain[instance]}")
                break
            on_chain[instance] = index
            inversions += 1
            # A spare is followed through, so that the rest of the chain is
            # still traced, but it is not a member.
            if SPARE.match(instance):
                faults.append(f"chain {index}: spare {instance} is on the chain")
            else:
                members.append(instance)
            net = graph.pin_net.get((instance, "QN"))
            where = f"{instance}/QN"
            if net is None:
                faults.append(f"chain {index}: {instance} has no QN net")
                break
        if not members:
            chains.append(None)
            continue

        clocks = defaultdict(int)
        for instance in members:
            source, problem = graph.clock_source(instance)
            if problem:
                faults.append(f"chain {index}: {problem}")
                continue
            port, clock_inversions = source
            clocks[port + (" inverted" if clock_inversions % 2 else "")] += 1
        if len(clocks) > 1:
            mix = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items()))
            faults.append(f"chain {index}: mixes clocks ({mix})")
        elif clocks and wanted_clock not in clocks:
            faults.append(f"chain {index}: clocked by {next(iter(clocks))}, not by {wanted_clock}")
        clock = "/".join(sorted(clocks)) or "none"
        chains.append({"index": index, "length": len(members), "inversions": inversions,
                       "clock": clock, "first": members[0], "last": members[-1]})

    left_out = sorted(scan_flops - set(on_chain))
    if left_out:
        faults.append(f"{len(left_out)} scan flops are on no chain, first {', '.join(left_out[:3])}")
    foreign = [n for n in plain_flops if not n.startswith(tuple(unscanned))]
    if foreign:
        faults.append(f"{len(foreign)} flops outside the reset synchronizers have no scan twin,"
                      f" first {', '.join(foreign[:3])}")
    return chains, faults, len(scan_flops), len(plain_flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain-clocks", required=True, help="clock port of each chain, comma separated")
    parser.add_argument("--unscanned", default="", help="instance prefixes allowed plain flops")
    parser.add_argument("--include", required=True, help="chain table for the testbench")
    parser.add_argument("--stubs", required=True, help="empty modules of physical-only cells")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    models = read_models(args.models)
    try:
        netlist = read_netlist(args.netlist)
    except (ValueError, IndexError) as error:
        fail(f"cannot parse {args.netlist} ({type(error).__name__}: {error})")
    if not netlist.instances:
        fail(f"{args.netlist} holds no instances")

    # Physical-only cells (taps, fill, decap) have no Liberty model and no pins.
    stubs = []
    for master in sorted({m for m, _ in netlist.instances.values() if m not in models}):
        if any(pins for m, pins in netlist.instances.values() if m == master):
            fail(f"no simulation model for {master}")
        stubs.append(master)
        models[master] = {}
    with open(args.stubs, "w") as handle:
        for master in stubs:
            handle.write(f"module {master};\nendmodule\n")

    graph = Graph(netlist, models)
    chain_clocks = args.chain_clocks.split(",")
    unscanned = [p for p in args.unscanned.split(",") if p]
    tied, spare_faults, spare_count, group_count = spares(graph)
    chains, faults, scan_count, plain_count = trace(graph, chain_clocks, unscanned, tied)
    if len(spare_faults) > 20:
        spare_faults = spare_faults[:20] + [f"spares: {len(spare_faults) - 20} more faults"]
    faults = spare_faults + faults

    lines = [f"netlist      {args.netlist}",
             f"instances    {len(netlist.instances)}",
             f"scan flops   {scan_count}",
             f"plain flops  {plain_count} (reset synchronizers)",
             f"spare cells  {spare_count} in {group_count} groups, {len(tied)} tied scan flops left out",
             "",
             f"{'chain':<6} {'clock':<6} {'length':>7} {'inverts':>8}  {'first flop':<52} last flop"]
    for chain in chains:
        if chain:
            lines.append(f"{chain['index']:<6} {chain['clock']:<6} {chain['length']:>7} "
                         f"{'yes' if chain['inversions'] % 2 else 'no':>8}  "
                         f"{chain['first']:<52} {chain['last']}")
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("scan chains: " + ("FAIL" if faults else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)

    with open(args.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                     + ", ".join(str(c["length"]) for c in chains) + "};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{"
                     + ", ".join(str(c["inversions"] % 2) for c in chains) + "};\n")
        handle.write("localparam bit CHAIN_ON_PCLK [CHAINS] = '{"
                     + ", ".join("1" if c["clock"] == "pclk" else "0" for c in chains) + "};\n")


if __name__ == "__main__":
    main()
