#!/usr/bin/env python3
# ============================================================================
# mutate.py : mutated copies of the copy engine for the proof
# ============================================================================

import argparse
import pathlib
import sys

TERM = "assign extend_take    = live & copy_active & extend_pending & head_valid & head_is_extend & remaining_room;"

# The mutant of the sign-off's draw, and a variant that does change the
# outputs, on which the proof's self-test must fail.
VARIANTS = {
    "copy_engine_mutant.v": "assign extend_take    = 1'b1 & extend_pending & head_valid & head_is_extend & remaining_room;",
    "copy_engine_broken.v": "assign extend_take    = live & copy_active & 1'b0 & head_valid & head_is_extend & remaining_room;",
}


def main():
    parser = argparse.ArgumentParser(description="mutated copies of rtl/copy_engine.v")
    parser.add_argument("source")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    if text.count(TERM) != 1 or text.count("module copy_engine (") != 1:
        print(f"mutate: {args.source} no longer holds the extension-take term exactly once", file=sys.stderr)
        return 1

    for name, line in VARIANTS.items():
        mutated = text.replace(TERM, line).replace("module copy_engine (", "module copy_engine_mutant (")
        (pathlib.Path(args.out_dir) / name).write_text(mutated)
    return 0


if __name__ == "__main__":
    sys.exit(main())
