#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of the stateless revision
# ============================================================================

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# A design description holds at most twelve runs. The stateless revision's
# own runs are kept here, because only these count at a release, and
# signoff/lzs_decomp_eco.toml runs the rest as an extra bench.
RUNS = [
    "+test=workload",
    "+test=workload +stateless",
    "+test=latency",
    "+test=hazards",
    "+test=framing",
    "+test=apb",
    "+test=reset_core",
    "+test=protocol",
    "+test=stateless_offsets",
    "+test=stateless_history",
    "+test=stateless_commands",
    "+test=stateless_random +seed=1",
]


def moved(path, old, new):
    if path == old or path.startswith(old + "/"):
        return new + path[len(old):]
    return path


def main():
    parser = argparse.ArgumentParser(description="design description of the patched RTL and bench")
    parser.add_argument("--build", default="build/eco", help="folder of the patched rtl/ and tb/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    rtl = f"{args.build}/rtl"
    tb = f"{args.build}/tb"

    design["files"] = [moved(name, "rtl", rtl) for name in design["files"]]
    design["inc"] = [moved(name, "rtl", rtl) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name, "tb", tb) for name in bench["files"]]
    bench["inc"] = [moved(name, "tb", tb) for name in bench["inc"]]
    bench["plusargs"] = RUNS

    # every source must come from the patched copies
    missing = []
    for name in design["files"] + bench["files"]:
        if not name.startswith(args.build + "/"):
            missing.append(f"{name} is not in {args.build}")
        elif not (ROOT / name).is_file():
            missing.append(f"{name} does not exist")
    if missing:
        for line in missing:
            print(f"design_json: {line}", file=sys.stderr)
        return 1

    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
