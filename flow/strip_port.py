#!/usr/bin/env python3
"""Copy a netlist with one output port turned into an inner wire, for the equivalence check."""

import re
import sys


def main():
    port = sys.argv[1]
    text = sys.stdin.read()

    # the module that has the output, which need not be the first of the file
    output = re.search(r"^\s*output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % port, text, flags=re.M)
    if not output:
        sys.exit("error: no output %s" % port)
    module_start = text.rfind("module ", 0, output.start())
    header_end = text.index(");", module_start)
    header = re.sub(r"\s*\b%s\b\s*,|,\s*\b%s\b(?=\s*$)" % (port, port), "", text[module_start:header_end])
    body = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", text[header_end:],
                  count=1, flags=re.M)
    sys.stdout.write(text[:module_start] + header + body)


if __name__ == "__main__":
    main()
