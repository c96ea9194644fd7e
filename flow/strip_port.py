#!/usr/bin/env python3
"""Copy a netlist with one output port turned into an inner wire, for the equivalence check."""

import re
import sys


def main():
    port = sys.argv[1]
    text = sys.stdin.read()
    header_end = text.index(");")
    header = re.sub(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*$)" % (port, port), "", text[:header_end])
    body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", text[header_end:],
                  count=1, flags=re.M)
    if body == text[header_end:]:
        sys.exit("error: no output %s" % port)
    sys.stdout.write(header + body)


if __name__ == "__main__":
    main()
