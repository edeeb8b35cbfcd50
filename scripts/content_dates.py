#!/usr/bin/env python3
# =============================================================================
# content_dates.py : source dates kept by content across checkouts
# =============================================================================
"""Give every tracked file whose content the build folder has seen before
the date it had then, so that make redoes a stage only when the content of
one of its inputs has changed. A fresh checkout dates every file anew, which
would otherwise rebuild the whole flow."""

import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: content_dates.py STATE.json")
    state_path = sys.argv[1]

    try:
        listing = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"content_dates: no git checkout here ({error})")
    paths = [name for name in listing.decode().split("\0") if name and os.path.isfile(name)]

    state = {}
    if os.path.exists(state_path):
        with open(state_path) as file:
            state = json.load(file)

    restored = 0
    recorded = 0
    for path in paths:
        sha = digest(path)
        mtime = os.stat(path).st_mtime_ns
        known = state.get(path)
        if known and known[0] == sha:
            if known[1] != mtime:
                os.utime(path, ns=(known[1], known[1]))
                restored += 1
        else:
            state[path] = [sha, mtime]
            recorded += 1

    # Entries of files that left the checkout stay, so that content which
    # comes back later gets its old date back as well.
    os.makedirs(os.path.dirname(os.path.abspath(state_path)), exist_ok=True)
    temporary = f"{state_path}.{os.getpid()}.tmp"
    with open(temporary, "w") as file:
        json.dump(state, file, indent=0, sort_keys=True)
    os.replace(temporary, state_path)
    print(f"{restored} restored, {recorded} recorded")


if __name__ == "__main__":
    main()
