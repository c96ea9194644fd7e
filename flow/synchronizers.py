#!/usr/bin/env python3
"""List the instance paths of the synchronizer modules in a synthesized netlist, one a line."""

import re
import sys

SYNCHRONIZERS = ("rfc_sync", "rfc_reset_sync")
MODULE = re.compile(r"^\s*module\s+(\\?\S+?)\s*[(;]", re.M)
INSTANCE = re.compile(r"^\s*(\\?[^\s(]+)\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(", re.M)


def base_name(module):
    match = re.match(r"\\?([A-Za-z_]\w*?)(?:\$\w*|__\w+)?$", module)
    return match.group(1) if match else module


def main():
    text = open(sys.argv[1]).read()
    bodies = {}
    starts = [(m.start(), m.group(1)) for m in MODULE.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = text.find("endmodule", start)
        bodies[name] = text[start:end]
    tops = set(bodies)
    children = {}
    for name, body in bodies.items():
        found = []
        for match in INSTANCE.finditer(body):
            master, instance = match.group(1), match.group(2)
            if master in bodies and master != name:
                found.append((master, instance.lstrip("\\")))
                tops.discard(master)
        children[name] = found
    if len(tops) != 1:
        sys.exit("error: cannot tell the top module among %s" % sorted(tops))

    paths = []

    def walk(module, prefix):
        for master, instance in children[module]:
            path = prefix + instance
            if base_name(master) in SYNCHRONIZERS:
                paths.append(path)
            walk(master, path + "/")

    walk(tops.pop(), "")
    for path in sorted(paths):
        print(path)


if __name__ == "__main__":
    main()
