#!/usr/bin/env python3
# ============================================================================
# mutate.py : mutated copies of the ingress dispatcher for the proof
# ============================================================================

import argparse
import pathlib
import sys

TERM = "taken = taken | request[i];"

# In the sign-off's netlist the term of the second pass (i = 1) reads
# unowned[0] as taken, and the mutant holds that read at 0. The broken
# variant drops unowned[0] from the first pass instead, which makes the
# victim two engines wide at the first swap after reset, so the self-test
# must fail on it.
VARIANTS = {
    "ingress_dispatch_mutant.v": "taken = ((i == 1) ? 1'b0 : taken) | request[i];",
    "ingress_dispatch_broken.v": "taken = taken | ((i == 0) ? 1'b0 : request[i]);",
}


def main():
    parser = argparse.ArgumentParser(description="mutated copies of the patched ingress_dispatch.v")
    parser.add_argument("source")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    if text.count(TERM) != 1 or text.count("module ingress_dispatch #(") != 1 or \
       text.count("function [NE-1:0] first_engine;") != 1:
        print(f"mutate: {args.source} no longer holds the first-engine term exactly once", file=sys.stderr)
        return 1

    for name, line in VARIANTS.items():
        mutated = text.replace(TERM, line).replace("module ingress_dispatch #(", "module ingress_dispatch_mutant #(")
        (pathlib.Path(args.out_dir) / name).write_text(mutated)
    return 0


if __name__ == "__main__":
    sys.exit(main())
