#!/usr/bin/env python3
"""Writes a netlist with the D pin of one named register tied to 0, a change of function that an
equivalence check of the netlist must find. Usage: tie_register_input.py INSTANCE < IN > OUT"""
import re
import sys

if len(sys.argv) != 2:
    sys.exit(__doc__)
name = re.escape("\\" + sys.argv[1]) if not sys.argv[1].startswith("\\") else re.escape(sys.argv[1])
text = sys.stdin.read()
pattern = re.compile(r"(\s" + name + r"\s+\((?:[^;]*?))\.D\([^)]*\)", re.S)
changed, count = pattern.subn(r"\1.D(1'b0)", text, count=1)
if count != 1:
    sys.exit(f"error: no register {sys.argv[1]} with a D pin in the netlist")
sys.stdout.write(changed)
