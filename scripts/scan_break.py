#!/usr/bin/env python3
# =============================================================================
# scan_break.py : broken netlist copies for the scan shift self-test
# =============================================================================

import argparse
import re
import sys

import scan_chains


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def instance_span(text, name, master):
    match = re.search(re.escape(master) + r"\s+" + re.escape(written(name)) + r"\s*\(", text)
    if not match:
        sys.exit(f"scan break: {name} not found")
    return match.start(), text.index(");", match.end()) + 2


def set_pin(text, name, master, pin, value):
    start, end = instance_span(text, name, master)
    body, count = re.subn(r"\." + pin + r"\((?:[^()]|\\\S+ )*\)", lambda _: f".{pin}({value})",
                          text[start:end])
    if count != 1:
        sys.exit(f"scan break: {name} has {count} {pin} connections")
    return text[:start] + body + text[end:]


def pin_text(text, name, master, pin):
    start, end = instance_span(text, name, master)
    match = re.search(r"\." + pin + r"\(((?:[^()]|\\\S+ )*)\)", text[start:end])
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--fault", choices=["open-si", "swap-links", "tie-se", "spare-chain", "spare-se"],
                        required=True)
    args = parser.parse_args()

    models = scan_chains.read_models(args.models)
    netlist = scan_chains.read_netlist(args.netlist)
    for master in {m for m, _ in netlist.instances.values() if m not in models}:
        models[master] = {}
    graph = scan_chains.Graph(netlist, models)

    # chain members in order, from scan_in through the SI links
    def members(index):
        order = []
        net = graph.find(f"scan_in[{index}]")
        while True:
            links = [r for r in graph.forward(net) if r[0] != "port"]
            if len(links) != 1 or links[0][0] in order:
                return order
            order.append(links[0][0])
            net = graph.pin_net[(links[0][0], "QN")]

    with open(args.netlist) as handle:
        text = handle.read()
    master = lambda name: netlist.instances[name][0]

    if args.fault == "open-si":
        chain = members(3)
        victim = chain[len(chain) // 2]
        text = set_pin(text, victim, master(victim), "SI", "")
        note = f"SI of {victim} (chain 3, flop {len(chain) // 2 + 1}) left open"

    elif args.fault == "swap-links":
        core, apb = members(0), members(7)
        first, second = core[len(core) // 2], apb[len(apb) // 2]
        first_si = pin_text(text, first, master(first), "SI")
        second_si = pin_text(text, second, master(second), "SI")
        text = set_pin(text, first, master(first), "SI", second_si)
        text = set_pin(text, second, master(second), "SI", first_si)
        note = f"SI links of {first} (chain 0) and {second} (chain 7) swapped"

    elif args.fault in ("spare-chain", "spare-se"):
        spares = sorted((n for n, (m, _) in netlist.instances.items()
                         if scan_chains.SPARE.match(n) and scan_chains.SCAN_FLOP.match(m)),
                        key=lambda n: [int(p) if p.isdigit() else p for p in re.split(r"(\d+)", n)])
        if not spares:
            sys.exit("scan break: no spare flop in the netlist")
        spare = spares[0]
        if args.fault == "spare-se":
            text = set_pin(text, spare, master(spare), "SE", "scan_en")
            note = f"SE of {spare} moved to scan_en"
        else:
            # in front of the middle flop of chain 2, its QN on a new net
            chain = members(2)
            victim = chain[len(chain) // 2]
            victim_si = pin_text(text, victim, master(victim), "SI")
            link = "selftest_spare_link"
            text = set_pin(text, victim, master(victim), "SI", link)
            text = set_pin(text, spare, master(spare), "SI", victim_si)
            start, end = instance_span(text, spare, master(spare))
            if re.search(r"\.QN\(", text[start:end]):
                text = set_pin(text, spare, master(spare), "QN", link)
            else:
                text = text[:end - 2] + f",\n    .QN({link}));" + text[end:]
            declarations = re.search(r"^\s*wire\b", text, re.M)
            text = text[:declarations.start()] + f"\n wire {link};" + text[declarations.start():]
            note = f"{spare} put on chain 2 in front of {victim} (flop {len(chain) // 2 + 1})"

    else:
        # a flop whose D differs from its SI, so that capture differs from shift
        chain = members(5)
        for victim in chain[len(chain) // 2:]:
            data = pin_text(text, victim, master(victim), "D").strip()
            if data != pin_text(text, victim, master(victim), "SI").strip():
                break
        text = set_pin(text, victim, master(victim), "SE", "1'b0")
        note = f"SE of {victim} (chain 5, flop {chain.index(victim) + 1}) tied low"

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan break: {note}")


if __name__ == "__main__":
    main()
