#!/usr/bin/env python3
# ============================================================================
# drop_register_reset.py : copy of the RTL with one reset line removed
# ============================================================================
import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL and drop the reset of one register.")
    parser.add_argument("source", help="RTL folder")
    parser.add_argument("out", help="folder of the copy")
    parser.add_argument("name", help="file inside the RTL folder")
    parser.add_argument("register", help="register whose line leaves the reset branch")
    arguments = parser.parse_args()
    try:
        return drop(arguments.source, arguments.out, arguments.name, arguments.register)
    except OSError as error:
        print(f"drop_register_reset: {error}")
        return 2


def drop(source, out, name, register):
    if os.path.exists(out):
        shutil.rmtree(out)
    shutil.copytree(source, out)

    path = os.path.join(out, name)
    with open(path) as handle:
        lines = handle.readlines()

    # A reset branch opens at "if (!rst_n) begin" and closes at the "end"
    # of the same indentation.
    pattern = re.compile(rf"^\s*{re.escape(register)}\s*<=\s*[^;]+;\s*$")
    found = []
    branch_indent = None
    for number, line in enumerate(lines):
        indent = len(line) - len(line.lstrip())
        if re.match(r"^\s*if \(!rst_n\) begin\s*$", line):
            branch_indent = indent
        elif branch_indent is not None and indent == branch_indent and line.strip().startswith("end"):
            branch_indent = None
        elif branch_indent is not None and pattern.match(line):
            found.append(number)
    if len(found) != 1:
        print(f"drop_register_reset: {len(found)} reset assignments of {register} in {name}, expected 1")
        return 2
    removed = lines.pop(found[0])
    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"drop_register_reset: removed line {found[0] + 1} of {name}: {removed.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
