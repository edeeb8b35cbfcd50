# =============================================================================
# rectify.py : narrowest points where the patched netlist differs
# =============================================================================

import heapq
import os
import multiprocessing
import time
from collections import defaultdict

import cones
from cones import ALL, BUFFER, FLOP, GATE, MACRO, TIE

# Cells that a realization may add, as (master, output, inputs) with the
# function of their inputs
GATES = {
    "and":  ("AND2x2_ASAP7_75t_L", "Y", lambda a, b: a & b),
    "or":   ("OR2x2_ASAP7_75t_L", "Y", lambda a, b: a | b),
    "nor":  ("NOR2x1_ASAP7_75t_L", "Y", lambda a, b: ALL ^ (a | b)),
    "nand": ("NAND2x1_ASAP7_75t_L", "Y", lambda a, b: ALL ^ (a & b)),
}
INVERTER = "INVx1_ASAP7_75t_L"


def combinational(kind):
    return not (FLOP.match(kind) or GATE.match(kind) or MACRO.match(kind))


class Netlist:
    """The base netlist with its edits, simulated over the patterns of the
    compare. A value is one integer for each run of patterns and a support."""

    def __init__(self, patch):
        self.patch = patch
        self.base = patch.base
        self.cells = {name: cell for name, cell in self.base.cells.items() if combinational(cell[0])}
        self.pin_source = {}       # (cell, pin) -> net that the pin now reads
        self.redriven = {}         # net -> net that its loads now read
        self.added = {}            # added net -> (kind, [input nets])
        self.added_loads = defaultdict(list)
        self.values = {}
        for net in self.base.driver:
            self.values[net] = patch.value(net)
        self.leaf_values = {}
        self.endpoints = []        # (net, view, target, edit)
        self.endpoint_of_pin = defaultdict(list)
        self.endpoint_of_net = defaultdict(list)
        for net, points in patch.points.items():
            for view, target, edit in points:
                index = len(self.endpoints)
                self.endpoints.append((net, view, target, edit))
                if view == "load" and edit[0] == "pin":
                    self.endpoint_of_pin[(edit[1], edit[2])].append(index)
                else:
                    self.endpoint_of_net[net].append(index)

    # -------------------------------------------------------------------------
    # Reads
    # -------------------------------------------------------------------------

    def source(self, cell, pin, net):
        if (cell, pin) in self.pin_source:
            return self.pin_source[(cell, pin)]
        # A cell of another module reads a net of a lower port as a leaf,
        # which the compare of that net covers.
        if isinstance(net, int) and net > 0 and self.base.reads_leaf(cell, net):
            return net
        return self.redriven.get(net, net)

    def read(self, cell, pin, net, values=None):
        """Value that a pin reads; a net of a lower port is a leaf outside
        its driver's module"""
        source = self.source(cell, pin, net)
        if isinstance(source, str):
            return self.patch.value(source)
        if source > 0 and self.base.reads_leaf(cell, source):
            key = (source, "leaf")
            if key not in self.leaf_values:
                self.leaf_values[key] = self.patch.load(source, cell)
            return self.leaf_values[key]
        if values is not None and source in values:
            return values[source]
        return self.get(source)

    def get(self, net):
        if net not in self.values:
            self.values[net] = self.patch.value(net)
        return self.values[net]

    def endpoint_value(self, index, values=None):
        net, view, target, edit = self.endpoints[index]
        if view == "load" and edit[0] == "pin":
            return self.read(edit[1], edit[2], net, values)
        source = self.redriven.get(net, net)
        if isinstance(source, str):
            return self.patch.value(source)
        if values is not None and source in values:
            return values[source]
        return self.get(source)

    def is_right(self, index, values=None):
        return self.endpoint_value(index, values)[:-1] == self.endpoints[index][2][:-1]

    # -------------------------------------------------------------------------
    # Structure
    # -------------------------------------------------------------------------

    def readers(self, net):
        """Cells and endpoints that read a net as a signal of their module"""
        cells = []
        for cell, pin in self.base.loads.get(net, []) if isinstance(net, int) and net > 0 else []:
            if cell == "port" or (cell, pin) in self.pin_source:
                continue
            if self.base.reads_leaf(cell, net):
                continue
            cells.append((cell, pin))
        for original, source in self.redriven.items():
            if source == net:
                for cell, pin in self.base.loads.get(original, []):
                    if cell != "port" and (cell, pin) not in self.pin_source and \
                            not self.base.reads_leaf(cell, original):
                        cells.append((cell, pin))
        for (cell, pin), source in self.pin_source.items():
            if source == net:
                cells.append((cell, pin))
        cells.extend(self.added_loads.get(net, []))
        return cells

    def outputs(self, cell):
        if cell in self.added_cells:
            return [self.added_cells[cell][2]]
        kind, pins = self.cells[cell]
        return [net for pin, net in pins.items() if self.base.direction(kind, pin) == "output"]

    def order(self):
        """Topological position of every cell, added ones included"""
        self.added_cells = {}
        for net, (kind, inputs) in self.added.items():
            self.added_cells[f"added:{net}"] = (kind, inputs, net)
        indegree = {}
        for name in list(self.cells) + list(self.added_cells):
            indegree[name] = 0
        fanout = defaultdict(list)
        for name in self.cells:
            kind, pins = self.cells[name]
            for pin, net in self.base.inputs(name):
                source = self.source(name, pin, net)
                if isinstance(source, str) or (source > 0 and self.base.reads_leaf(name, source)):
                    continue
                driver = self.driver_cell(source)
                if driver:
                    fanout[driver].append(name)
                    indegree[name] += 1
        for name, (kind, inputs, net) in self.added_cells.items():
            for source in inputs:
                driver = self.driver_cell(source)
                if driver:
                    fanout[driver].append(name)
                    indegree[name] += 1
        ready = [name for name, count in indegree.items() if count == 0]
        self.position = {}
        while ready:
            name = ready.pop()
            self.position[name] = len(self.position)
            for other in fanout[name]:
                indegree[other] -= 1
                if indegree[other] == 0:
                    ready.append(other)
        if len(self.position) != len(indegree):
            cones.fail("the edited netlist has a combinational loop")

    def driver_cell(self, net):
        if isinstance(net, str):
            return None
        if net < 0:
            return f"added:{net}" if net in self.added else None
        driver = self.base.driver.get(net)
        if driver and driver[0] == "cell" and driver[1] in self.cells:
            return driver[1]
        return None

    # -------------------------------------------------------------------------
    # Simulation
    # -------------------------------------------------------------------------

    def evaluate(self, cell, values):
        """Output values of a cell, from the values given or the current ones"""
        if cell in self.added_cells:
            kind, inputs, net = self.added_cells[cell]
            ins = [self.net_value(source, values) for source in inputs]
            return {net: function_of(kind, ins)}
        kind, pins = self.cells[cell]
        ins = {pin: self.read(cell, pin, net, values) for pin, net in self.base.inputs(cell)}
        result = {}
        for pin, net in pins.items():
            if self.base.direction(kind, pin) != "output":
                continue
            runs = len(self.patch.base_sims)
            function = self.patch.base_sims[0].functions[(kind, pin)]
            out = tuple(function({p: v[r] for p, v in ins.items()}) for r in range(runs))
            support = 0
            if not TIE.match(kind):
                for v in ins.values():
                    support |= v[-1]
            result[net] = out + (support,)
        return result

    def net_value(self, net, values=None):
        if isinstance(net, str):
            return self.patch.value(net)
        if values is not None and net in values:
            return values[net]
        return self.get(net)

    def propagate(self, start_cells, values):
        """Values of the fanout of changed reads, as a delta over the
        current values. Returns the delta and the endpoints reached."""
        heap = [(self.position[cell], cell) for cell in set(start_cells)]
        heapq.heapify(heap)
        seen = set(start_cells)
        while heap:
            _, cell = heapq.heappop(heap)
            for net, value in self.evaluate(cell, values).items():
                if value == self.net_value(net, values):
                    continue
                values[net] = value
                for reader, pin in self.readers(net):
                    if reader not in seen and reader in self.position:
                        seen.add(reader)
                        heapq.heappush(heap, (self.position[reader], reader))
        return values

    def reached(self, values, pins=()):
        """Endpoints whose value may differ under a delta"""
        found = set()
        for net in values:
            found.update(self.endpoint_of_net.get(net, ()))
            for reader, pin in self.readers(net):
                found.update(self.endpoint_of_pin.get((reader, pin), ()))
        for key in pins:
            found.update(self.endpoint_of_pin.get(key, ()))
        return found


FLIP = -(10 ** 9)


def invert(value):
    return tuple(ALL ^ v for v in value[:-1]) + (value[-1],)


def function_of(kind, inputs):
    if kind == "inv":
        return tuple(ALL ^ v for v in inputs[0][:-1]) + (inputs[0][-1],)
    _, _, function = GATES[kind]
    a, b = inputs
    return tuple(function(x, y) for x, y in zip(a[:-1], b[:-1])) + (a[-1] | b[-1],)


# =============================================================================
# Search
# =============================================================================

class Rectifier:
    def __init__(self, patch, new_leaves, log):
        self.patch = patch
        self.netlist = Netlist(patch)
        self.new_leaves = list(new_leaves)
        self.narrowed = []
        self.log = log
        self.edits = []                   # (kind, target, realization, fixed)

    def wrong(self):
        return [i for i in range(len(self.netlist.endpoints)) if not self.netlist.is_right(i)]

    def fanin(self, wrong):
        """Nets and pins in the fanin of the wrong endpoints, within their
        module"""
        netlist = self.netlist
        nets, pins = set(), set()
        work = []
        for index in wrong:
            net, view, _, edit = netlist.endpoints[index]
            if view == "load" and edit[0] == "pin":
                pins.add((edit[1], edit[2]))
                source = netlist.source(edit[1], edit[2], net)
                if not isinstance(source, str) and not (source > 0 and netlist.base.reads_leaf(edit[1], source)):
                    work.append(source)
            else:
                work.append(netlist.redriven.get(net, net))
        while work:
            net = work.pop()
            if isinstance(net, str) or net in nets:
                continue
            nets.add(net)
            cell = netlist.driver_cell(net)
            if cell is None or cell.startswith("added:"):
                continue
            for pin, source in netlist.base.inputs(cell):
                pins.add((cell, pin))
                source = netlist.source(cell, pin, source)
                if isinstance(source, str) or (source > 0 and netlist.base.reads_leaf(cell, source)):
                    continue
                work.append(source)
        return nets, pins

    def flip(self, point):
        """Value of a point, and the endpoints that change with their values
        when the point reads the inverse of its value"""
        netlist = self.netlist
        kind, target = point
        if kind == "net":
            value = netlist.get(target)
            delta = {target: invert(value)}
            starts = [reader for reader, pin in netlist.readers(target) if reader in netlist.position]
            netlist.propagate(starts, delta)
            reached = netlist.reached(delta)
            return value, {index: netlist.endpoint_value(index, delta) for index in reached}
        cell, pin = target
        net = netlist.base.cells[cell][1][pin]
        value = netlist.read(cell, pin, net)
        saved = netlist.pin_source.get((cell, pin))
        netlist.pin_source[(cell, pin)] = FLIP
        try:
            delta = {FLIP: invert(value)}
            if cell in netlist.position:
                netlist.propagate([cell], delta)
            del delta[FLIP]
            reached = netlist.reached(delta, pins=[(cell, pin)])
            delta[FLIP] = invert(value)
            then = {index: netlist.endpoint_value(index, delta) for index in reached}
        finally:
            if saved is None:
                del netlist.pin_source[(cell, pin)]
            else:
                netlist.pin_source[(cell, pin)] = saved
        return value, then

    def points(self, wrong):
        netlist = self.netlist
        nets, pins = self.fanin(wrong)
        points = []
        for net in nets:
            if net < 0 or net in netlist.redriven:
                continue
            driver = netlist.base.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            if BUFFER.match(netlist.base.kind(driver[1])):
                continue
            points.append(("net", net))
        for cell, pin in pins:
            if (cell, pin) in netlist.pin_source:
                continue
            net = netlist.base.cells[cell][1][pin]
            if len(netlist.base.loads.get(net, [])) > 1 or cell not in netlist.cells:
                points.append(("pin", (cell, pin)))
        return sorted(points, key=str)

    def score(self, point, wrong_set, pool, floor=0):
        """Best realization at a point: (score, cost, realization, fixed),
        or None. The number of wrong endpoints reached comes first."""
        netlist = self.netlist
        runs = len(self.patch.base_sims)
        current, then = self.flip(point)
        hits = sum(1 for i in then if i in wrong_set)
        if not hits or hits < floor:
            return hits, None
        keep0 = keep1 = None
        kept = []
        fix = {}
        for index, later in then.items():
            now = netlist.endpoint_value(index)
            target = netlist.endpoints[index][2]
            ok_now = [ALL ^ (now[r] ^ target[r]) for r in range(runs)]
            ok_then = [ALL ^ (later[r] ^ target[r]) for r in range(runs)]
            ok0 = [(ok_now[r] & (ALL ^ current[r])) | (ok_then[r] & current[r]) for r in range(runs)]
            ok1 = [(ok_now[r] & current[r]) | (ok_then[r] & (ALL ^ current[r])) for r in range(runs)]
            if index in wrong_set:
                fix[index] = (ok0, ok1)
            else:
                kept.append((ok0, ok1))
        self.kept = kept
        if pool == "local":
            pool = self.local_pool(point)
        return hits, self.realize(point, current, fix, keep0, keep1, runs, pool)

    def better_constant(self, point):
        """The constant at a point that leaves fewer mismatches, or None
        when neither leaves fewer than now"""
        netlist = self.netlist
        runs = len(self.patch.base_sims)
        current, then = self.flip(point)
        totals = {"0": 0, "1": 0, "now": 0}
        for index, later in then.items():
            now = netlist.endpoint_value(index)
            target = netlist.endpoints[index][2]
            for r in range(runs):
                bad_now = now[r] ^ target[r]
                bad_then = later[r] ^ target[r]
                totals["now"] += bin(bad_now).count("1")
                # a constant equals the current value where it is that value
                totals["0"] += bin(bad_now & (ALL ^ current[r]) | bad_then & current[r]).count("1")
                totals["1"] += bin(bad_now & current[r] | bad_then & (ALL ^ current[r])).count("1")
        constant = min(("0", "1"), key=lambda c: totals[c])
        return constant if totals[constant] < totals["now"] else None

    def local_pool(self, point, limit=40):
        """Nets in the fanin of a point, nearest first, and the added
        registers"""
        netlist = self.netlist
        kind, target = point
        start = target if kind == "net" else netlist.source(target[0], target[1],
                                                            netlist.base.cells[target[0]][1][target[1]])
        found = []
        seen = set()
        work = [start]
        while work and len(found) < limit:
            following = []
            for net in work:
                if isinstance(net, str) or net in seen:
                    continue
                seen.add(net)
                if net != start and net not in netlist.redriven:
                    found.append(net)
                cell = netlist.driver_cell(net)
                if cell is None or cell.startswith("added:"):
                    continue
                for pin, source in netlist.base.inputs(cell):
                    source = netlist.source(cell, pin, source)
                    if isinstance(source, str) or (source > 0 and netlist.base.reads_leaf(cell, source)):
                        continue
                    following.append(source)
            work = following
        return [(net, netlist.get(net)) for net in found + self.new_leaves + self.narrowed]

    def score_all(self, points, wrong_set, pool):
        """Every point scored, in four processes that share the netlist"""
        global WORKER
        WORKER = (self, wrong_set, pool)
        with multiprocessing.get_context("fork").Pool(WORKERS) as workers:
            results = workers.map(score_worker, points, chunksize=64)
        WORKER = None
        return dict(zip(points, results))

    def realize(self, point, current, fix, keep0, keep1, runs, pool):
        """Cheapest realization that keeps every right endpoint right, adds
        no new mismatch to a wrong one and removes the most mismatches: a
        constant, an existing net, or the point's own value combined with
        one existing net. The score counts mismatching patterns."""
        # Values that would add a mismatch anywhere are forced
        cur = current[:-1]
        on = [0] * runs
        off = [0] * runs
        for ok0, ok1 in list(fix.values()) + self.kept:
            for r in range(runs):
                on[r] |= cur[r] & ok1[r] & (ALL ^ ok0[r])
                off[r] |= (ALL ^ cur[r]) & ok0[r] & (ALL ^ ok1[r])
        care = [on[r] | off[r] for r in range(runs)]
        before = sum(bin(ALL ^ (ok0[r] & (ALL ^ current[r]) | ok1[r] & current[r])).count("1")
                     for ok0, ok1 in fix.values() for r in range(runs))

        def gain(value):
            after = sum(bin(ALL ^ (ok0[r] & (ALL ^ value[r]) | ok1[r] & value[r])).count("1")
                        for ok0, ok1 in fix.values() for r in range(runs))
            return before - after

        def fits(value):
            return all(value[r] & care[r] == on[r] for r in range(runs))

        best = None
        for constant in ("0", "1"):
            value = self.patch.value(constant)[:-1]
            if fits(value):
                score = gain(value)
                if score > 0 and (best is None or score > best[0]):
                    best = (score, 1, ("const", constant), [])
        if not pool:
            return best
        forms = [
            ("net", 1, lambda x: x),
            ("inv", 2, lambda x: [ALL ^ v for v in x]),
            ("and", 2, lambda x: [cur[r] & x[r] for r in range(runs)]),
            ("or", 2, lambda x: [cur[r] | x[r] for r in range(runs)]),
            ("andn", 3, lambda x: [cur[r] & (ALL ^ x[r]) for r in range(runs)]),
            ("orn", 3, lambda x: [cur[r] | (ALL ^ x[r]) for r in range(runs)]),
        ]
        for net, value in pool:
            if point == ("net", net):
                continue
            for form, cost, function in forms:
                first = function([value[0]] + [0] * (runs - 1))[0] if runs > 1 else None
                if first is not None and first & care[0] != on[0]:
                    continue
                result = function(value[:-1])
                if not fits(result):
                    continue
                score = gain(result)
                if score > 0 and (best is None or (score, -cost) > (best[0], -best[1])):
                    best = (score, cost, (form, net), [])
        return best

    # -------------------------------------------------------------------------
    # Edits
    # -------------------------------------------------------------------------

    def apply(self, point, realization):
        netlist = self.netlist
        form, net = realization
        if form == "const":
            source = net
        elif form == "net":
            source = net
        else:
            own = self.point_net(point)
            if form == "inv":
                source = self.add("inv", [net])
            elif form in ("and", "or"):
                source = self.add(form, [own, net])
            elif form == "andn":
                source = self.add("and", [own, self.add("inv", [net])])
            else:
                source = self.add("or", [own, self.add("inv", [net])])
        kind, target = point
        if kind == "net":
            netlist.redriven[target] = source
        else:
            netlist.pin_source[target] = source
        self.edits.append((point, realization, source))

    def point_net(self, point):
        """The net that a point reads before its edit"""
        netlist = self.netlist
        kind, target = point
        if kind == "net":
            return netlist.redriven.get(target, target)
        cell, pin = target
        return netlist.source(cell, pin, netlist.base.cells[cell][1][pin])

    def add(self, kind, inputs):
        netlist = self.netlist
        self.patch.next_net -= 1
        net = self.patch.next_net
        netlist.added[net] = (kind, inputs)
        netlist.values[net] = function_of(kind, [netlist.net_value(source) for source in inputs])
        for source in inputs:
            netlist.added_loads[source].append((f"added:{net}", None))
        return net

    def settle(self):
        """Current values of every net after the edits"""
        netlist = self.netlist
        netlist.order()
        for cell in sorted(netlist.position, key=netlist.position.get):
            for net, value in netlist.evaluate(cell, None).items():
                netlist.values[net] = value

    def run(self, pool_nets, rounds=120):
        """Greedy: the point that removes most mismatches first. Scores of
        earlier rounds order the points, and only the leading ones are
        scored again, since a score seldom grows. Realizations from other
        nets are searched only where no constant serves."""
        self.settle()
        known = {}
        for round_number in range(rounds):
            wrong = self.wrong()
            self.log(f"round {round_number}: {len(wrong)} endpoints wrong")
            if not wrong:
                break
            wrong_set = set(wrong)
            points = self.points(wrong)
            fresh = [point for point in points if point not in known]
            if len(fresh) > 500:
                started = time.time()
                known.update(self.score_all(fresh, wrong_set, "local"))
                self.log(f"  {len(fresh)} points scored in {time.time() - started:.0f} s")
            else:
                for point in fresh:
                    known[point] = self.score(point, wrong_set, "local")

            def bound(point):
                return known[point][1][0] if known[point][1] else 0

            best = None
            order = sorted(points, key=lambda p: (-bound(p), str(p)))
            for position, point in enumerate(order):
                if bound(point) == 0 or (best and bound(point) <= best[0]):
                    break
                hits, choice = self.score(point, wrong_set, "local")
                known[point] = (hits, choice)
                if choice and (best is None or (choice[0], -choice[1]) > (best[0], -best[1])):
                    best = (choice[0], choice[1], point, choice[2])
            if best is None or best[0] < MIN_GAIN:
                pool = "local"
                leading = sorted(points, key=lambda p: (-known[p][0], str(p)))[:POOL_POINTS]
                started = time.time()
                scored = self.score_all(leading, wrong_set, pool)
                self.log(f"  {len(leading)} points scored with the nets before them in {time.time() - started:.0f} s")
                for point, (hits, choice) in scored.items():
                    if choice and (best is None or (choice[0], -choice[1]) > (best[0], -best[1])):
                        best = (choice[0], choice[1], point, choice[2])
            if best is None or best[0] < MIN_GAIN:
                break
            score, _, point, realization = best
            self.log(f"  {describe(self.patch.base, point)} <- {realization[0]} "
                     f"{describe_net(self.patch.base, realization[1])}, {score} mismatches removed")
            before = set(wrong)
            if DEBUG:
                _, predicted = self.flip(point)
            self.apply(point, realization)
            self.settle()
            if DEBUG:
                for index in sorted(set(self.wrong()) - before)[:10]:
                    entry = self.netlist.endpoints[index]
                    self.log(f"    newly wrong {entry[1]} {entry[3][:3]} reached {index in predicted}")
            for key in [key for key in known if key == point or
                        (key[0] == "net" and point[0] == "net" and key[1] == point[1])]:
                del known[key]
        return self.wrong()


def reach(flat, endpoint):
    """Endpoints that each net reaches through gates of its own module, as
    bit sets. endpoint(kind, name) numbers an endpoint."""
    memo = {}

    def of(net):
        if net in memo:
            return memo[net]
        memo[net] = 0
        bits = 0
        if net in flat.cut_name:
            bits |= endpoint("net", flat.cut_name[net])
        for cell, pin in flat.loads.get(net, []):
            if cell == "port":
                bits |= endpoint("port", pin)
                continue
            if flat.reads_leaf(cell, net) and flat.driver.get(net, ("cell",))[0] != "port":
                continue
            kind, pins = flat.cells[cell]
            if GATE.match(kind):
                # clock gates carry their synthesis names, so they are left
                # to the compare of their enables
                continue
            if not combinational(kind) or TIE.match(kind):
                bits |= endpoint("cell", cell)
                continue
            for out_pin, out in pins.items():
                if flat.direction(kind, out_pin) == "output" and not isinstance(out, str):
                    bits |= of(out)
        memo[net] = bits
        return bits
    return of


WORKERS = 4
# An edit must remove this many mismatching patterns of the 16,384, so that
# no gate is changed for a few patterns that happen to agree.
MIN_GAIN = 100
POOL_POINTS = int(os.environ.get("RECTIFY_POOL_POINTS", "40"))
DEBUG = bool(os.environ.get('RECTIFY_DEBUG'))
WORKER = None


def score_worker(point):
    rectifier, wrong_set, pool = WORKER
    try:
        return rectifier.score(point, wrong_set, pool)
    except KeyError:
        return 0, None


def describe(base, point):
    kind, target = point
    if kind == "net":
        return "net " + describe_net(base, target)
    return f"pin {target[0]}/{target[1]}"


def describe_net(base, net):
    if isinstance(net, str):
        return net
    if net < 0:
        return f"new{net}"
    driver = base.driver.get(net)
    name = base.names.get(net, str(net))
    if driver and driver[0] == "cell":
        return f"{name} ({driver[1]}/{driver[2]})"
    return name


# =============================================================================
# Edit of the base netlist
# =============================================================================

def cut(patch, added_flops, log):
    """Edits at the narrowest points, then copied cones for what is left.
    Returns the endpoints that were wrong and the points edited."""
    base, patched = patch.base, patch.patched

    # Added registers are leaves that the edits may read
    for name in added_flops:
        kind, pins = patched.cells[name]
        output = "QN" if "QN" in pins else "Q"
        net = pins[output]
        patch.resolved[net] = patch.add_net("flop", output, [], patch.new_name(name), patch.patched_value(net))
    leaves = [net for net, entry in patch.added.items() if entry[0] == "flop"]

    rectifier = Rectifier(patch, leaves, log)
    first_wrong = None

    def pool(rectifier):
        nonlocal first_wrong
        wrong = rectifier.wrong()
        nets, _ = rectifier.fanin(wrong)
        return sorted(net for net in nets if net > 0 and net not in rectifier.netlist.redriven) + leaves

    rectifier.settle()
    first_wrong = rectifier.wrong()
    changed = [rectifier.netlist.endpoints[i][3][:3] for i in first_wrong]
    narrow(rectifier, log)
    left = rectifier.run(pool) if os.environ.get("RECTIFY_GREEDY", "0") == "1" else rectifier.wrong()
    netlist = rectifier.netlist

    # Added gates
    serial = 0
    for net, (kind, inputs) in sorted(netlist.added.items(), reverse=True):
        home = ""
        for point, realization, source in rectifier.edits:
            if source == net or net in chain(netlist, source):
                target = point[1]
                cell = target[0] if point[0] == "pin" else base.driver[target][1]
                home = cell.rpartition("/")[0]
                break
        serial += 1
        name = f"{home}/eco_cut_{serial}" if home else f"eco_cut_{serial}"
        if kind == "inv":
            master, output = INVERTER, "Y"
            pins = [("A", inputs[0])]
        else:
            master, output, _ = GATES[kind]
            pins = [("A", inputs[0]), ("B", inputs[1])]
        patch.added[net] = (master, output, pins, name)
        patch.current[net] = netlist.values[net]

    # Points: every load of an edited net, or one pin
    for point, realization, source in rectifier.edits:
        kind, target = point
        if kind == "pin":
            patch.pins.append((target[0], target[1], source))
            continue
        for cell, pin in base.loads.get(target, []):
            if cell == "port":
                patch.redrives.append((("port", pin), source))
            elif (cell, pin) not in netlist.pin_source:
                patch.pins.append((cell, pin, source))

    # Copied cones for the endpoints still wrong, from nets of the edited
    # base. An edited net keeps its old function but loses its loads, so
    # nothing new may read it.
    for net, value in netlist.values.items():
        if isinstance(net, int) and net > 0 and net in base.driver and value != patch.value(net):
            patch.index[patch.value(net)].discard(net)
            patch.current[net] = value
            patch.index[value].add(net)
    for net in netlist.redriven:
        patch.index[patch.value(net)].discard(net)
    for index in left:
        net, view, target, edit = netlist.endpoints[index]
        if edit[0] == "pin":
            _, instance, pin, patched_net, reader = edit
            patch.pins.append((instance, pin, patch.resolve(patched_net, reader=reader)))
        elif edit[0] == "net":
            _, name, patched_net, _ = edit
            source = patch.resolve(patched_net)
            for reader, pin in base.loads[base.by_cut_name[name]]:
                if reader != "port" and base.reads_leaf(reader, base.by_cut_name[name]):
                    patch.pins.append((reader, pin, source))
        else:
            _, name, patched_net, _ = edit
            patch.redrives.append((("port", name), patch.resolve(patched_net)))
    log(f"{len(rectifier.edits)} points edited, {len(left)} endpoints copied")
    return changed, rectifier.edits, len(left)


def chain(netlist, net):
    """Added nets that an added net reads"""
    found = set()
    work = [net]
    while work:
        current = work.pop()
        if current in netlist.added:
            for source in netlist.added[current][1]:
                if source not in found:
                    found.add(source)
                    work.append(source)
    return found


def narrow(rectifier, log):
    """Reads that the patched netlist no longer has. A leaf (register or
    port) that reaches fewer endpoints in the patched netlist has lost some
    of its reads: every input pin of the base that leads only to lost
    endpoints is tied to the constant that leaves fewer mismatches."""
    patch = rectifier.patch
    netlist = rectifier.netlist
    base, patched = patch.base, patch.patched
    inverse = {patched_name: base_name for patched_name, base_name in patch.pairing.items()}
    numbers = {}

    def number(kind, name):
        return 1 << numbers.setdefault((kind, name), len(numbers))

    base_reach = reach(base, number)
    patched_reach = reach(patched, lambda kind, name: number(kind, patch.pairing.get(name, "new:" + name))
                          if kind == "cell" else number(kind, name))
    patched_leaf = {}
    for name, (kind, pins) in patched.cells.items():
        if FLOP.match(kind) and name in patch.pairing:
            for pin, net in pins.items():
                if patched.direction(kind, pin) == "output":
                    patched_leaf[(patch.pairing[name], pin)] = net
    leaves = []
    for name, (kind, pins) in base.cells.items():
        if FLOP.match(kind):
            for pin, net in pins.items():
                if base.direction(kind, pin) == "output" and not isinstance(net, str):
                    leaves.append((f"{name}/{pin}", net, patched_leaf.get((name, pin))))
    for name, (direction, net) in base.ports.items():
        if direction == "input" and name in patched.ports:
            leaves.append((name, net, patched.ports[name][1]))

    ties = 0
    narrowed = 0
    log(f"narrowing: {len(leaves)} leaves")
    for label, net, twin in sorted(leaves):
        if net in netlist.redriven:
            continue
        have = base_reach(net)
        keep = patched_reach(twin) if twin is not None else 0
        lost = have & ~keep
        if not lost:
            continue
        kept = have & keep
        narrowed += 1
        if bin(lost).count("1") * 2 > bin(have).count("1"):
            rectifier.narrowed.append(net)
        tied = False
        log(f"  {label} loses {bin(lost).count('1')} of {bin(have).count('1')} endpoints")
        for cell, pin in sorted(base.loads.get(net, [])):
            if cell == "port" or (cell, pin) in netlist.pin_source:
                continue
            if base.reads_leaf(cell, net) and base.driver.get(net, ("cell",))[0] != "port":
                continue
            kind, pins = base.cells[cell]
            if combinational(kind) and not TIE.match(kind):
                ahead = 0
                for out_pin, out in pins.items():
                    if base.direction(kind, out_pin) == "output" and not isinstance(out, str):
                        ahead |= base_reach(out)
            else:
                ahead = number("cell", cell)
            # A read that leads only to kept endpoints is storage and stays.
            # A leaf that lost most of its endpoints loses every other read.
            mostly = bin(lost).count("1") * 2 > bin(have).count("1")
            if not ahead & lost or (ahead & kept and not mostly):
                continue
            constant = rectifier.better_constant(("pin", (cell, pin)))
            if constant is None:
                log(f"  {label}: pin {cell}/{pin} kept, no constant leaves fewer mismatches")
                continue
            netlist.pin_source[(cell, pin)] = constant
            ties += 1
            log(f"  {label}: pin {cell}/{pin} <- const {constant}")
            rectifier.edits.append((("pin", (cell, pin)), ("const", constant), constant))
            tied = True
        if tied:
            rectifier.settle()
    log(f"narrowed reads: {narrowed} leaves, {ties} pins tied, {len(rectifier.wrong())} endpoints wrong")
