#!/usr/bin/env python3
"""Writes the change list of eco-spare-reset-bad for a routed layout.

The case takes three spare flops into use and moves their resets: one to the reset net of a
clk_apb register (accepted), one to the reset net of a clk_core register (refused for a clk_apb
flop) and one to a spare group's tie (refused). The reset nets are buffered by the layout and get
made-up names, so they are looked up in the DEF by the registers that they reset, and each layout
gets its own list. Usage: spare_reset_case.py FINAL_DEF OUT_JSON
"""
import json
import re
import sys

APB_REGISTER = "u_regs.force_bypass$_DFFE_PP0P_"
CORE_REGISTER = "u_engine.commit_valid$_DFF_PP0_"
TIE_NET = "spare_registers_0_high_0"
DATA_NET = "u_regs.force_bypass"


def reset_nets(def_text, instances):
    start = def_text.find("\nNETS ")
    end = def_text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("error: the DEF has no NETS section")
    found = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", def_text[start:end], re.S):
        name, body = match.groups()
        for instance in instances:
            if f"( {instance} RESET_B )" in body:
                found[instance] = name.replace("\\", "")
    missing = [instance for instance in instances if instance not in found]
    if missing:
        sys.exit(f"error: no net on the RESET_B pin of {', '.join(missing)}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        def_text = handle.read()
    if f"- {TIE_NET} " not in def_text:
        sys.exit(f"error: the DEF has no net {TIE_NET}")
    nets = reset_nets(def_text, [APB_REGISTER, CORE_REGISTER])
    changes = [
        {"kind": "connect", "pin": "spare_registers_0_flop_0/RESET_B", "net": nets[APB_REGISTER],
         "reason": "the reset net of a clk_apb register, accepted"},
        {"kind": "connect", "pin": "spare_registers_0_flop_0/D", "net": DATA_NET},
        {"kind": "connect", "pin": "spare_registers_0_flop_1/RESET_B", "net": nets[CORE_REGISTER],
         "reason": "the reset net of a clk_core register, refused for a clk_apb flop"},
        {"kind": "connect", "pin": "spare_registers_0_flop_1/D", "net": DATA_NET},
        {"kind": "connect", "pin": "spare_input_0_flop_0/RESET_B", "net": TIE_NET,
         "reason": "a tie, refused"},
        {"kind": "connect", "pin": "spare_input_0_flop_0/D", "net": DATA_NET},
    ]
    with open(sys.argv[2], "w") as handle:
        json.dump({"metal_only": True, "changes": changes}, handle, indent=1)
        handle.write("\n")
    print(f"clk_apb reset {nets[APB_REGISTER]}, clk_core reset {nets[CORE_REGISTER]}, tie {TIE_NET}")


if __name__ == "__main__":
    main()
