#!/usr/bin/env python3
# ============================================================================
# restamp.py : give unchanged stage inputs back their recorded dates
# ============================================================================
"""Make reruns a flow stage when an input is newer than its result. A checkout
or an edit that is undone changes a file's date but not its content, so every
input whose content matches the record gets its recorded date back, and only
a file whose content changed keeps its new date and reruns its stages."""

import hashlib
import json
import os
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    if len(sys.argv) < 3:
        print("usage: restamp.py RECORD.json FILE...", file=sys.stderr)
        return 2
    record_path = sys.argv[1]
    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)

    changed = 0
    for path in sys.argv[2:]:
        if not os.path.isfile(path):
            print(f"restamp: {path} is missing", file=sys.stderr)
            return 2
        content = digest(path)
        seen = record.get(path)
        if seen and seen["sha256"] == content:
            os.utime(path, ns=(seen["mtime_ns"], seen["mtime_ns"]))
        else:
            record[path] = {"sha256": content, "mtime_ns": os.stat(path).st_mtime_ns}
            changed += 1

    os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
    with open(record_path, "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
    print(f"restamp: {len(sys.argv) - 2} inputs, {changed} new or changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
