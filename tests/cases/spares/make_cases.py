#!/usr/bin/env python3
"""Write small placed DEFs with spare groups for scripts/check_floorplan.py --only spares: one
that meets every spare rule, and one for each rule that breaks exactly that rule."""

import argparse
import json
import os

GROUP = [("inv", "sg13g2_inv_2", 2), ("nand", "sg13g2_nand2_2", 2), ("nor", "sg13g2_nor2_2", 2),
         ("mux", "sg13g2_mux2_2", 1), ("xor", "sg13g2_xor2_1", 1), ("flop", "sg13g2_dfrbp_1", 2),
         ("tielo", "sg13g2_tielo", 3), ("tiehi", "sg13g2_tiehi", 1), ("diode", "sg13g2_antennanp", 1)]

# region: groups, clock net, place of its flops in um, names of its flops
REGIONS = {
    "engine": (10, "gated_core", (1000, 700), ["u_engine.product_reg", "u_engine.issue_reg"]),
    "bank": (8, "gated_core", (1400, 900), ["u_bank0.capture_reg", "u_sequencer.slot_reg"]),
    "input": (4, "gated_fft", (200, 1100), ["u_input.word_reg", "u_fifo_in.write_reg"]),
    "fifo_in": (2, "gated_core", (400, 1000), ["u_fifo_in.head_reg"]),
    "output": (4, "gated_fft", (200, 400), ["u_output.word_reg", "u_fifo_out.read_reg"]),
    "fifo_out": (2, "gated_core", (250, 600), ["u_fifo_out.write_reg"]),
    "registers": (5, "clk_apb", (500, 1450), ["u_regs.control_reg", "u_regs.status_reg"]),
    "clkrst_core": (4, "clk_core", (300, 1400), ["u_clkrst.core_state_reg"]),
    "clkrst_fft": (5, "clk_fft", (280, 1350), ["u_clkrst.fft_state_reg"]),
    "clkrst_apb": (2, "clk_apb", (320, 1500), ["u_clkrst.apb_ack_reg"]),
}
GATES = {"gated_core": ("u_clkrst.u_core_gate.u_gate", "clk_core"),
         "gated_fft": ("u_clkrst.u_fft_gate.u_gate", "clk_fft")}


def layout(case):
    """Components as name: [master, x, y] in um, and nets as name: [(instance, pin)]."""
    components = {}
    nets = {name: [("PIN", name)] for name in ("clk_core", "clk_fft", "clk_apb")}
    for net, (gate, port) in GATES.items():
        components[gate] = ["sg13g2_slgcp_1", 25, 780 if port == "clk_core" else 790]
        nets[port].append((gate, "CLK"))
        nets[net] = [(gate, "GCLK")]
    for region, (groups, net, (x, y), flops) in REGIONS.items():
        for index, name in enumerate(flops):
            components[name] = ["sg13g2_sdfrbpq_1", x + 20 * index, y]
            nets[net].append((name, "CLK"))
        for group in range(groups):
            column = x + 30 * (group % 4)
            row = y + 10 + 8 * (group // 4)
            for kind, master, count in GROUP:
                for index in range(count):
                    name = "spare_%s_%d_%s_%d" % (region, group, kind, index)
                    components[name] = [master, column, row]
                    if kind == "flop":
                        nets[net].append((name, "CLK"))
    for bit in range(8):
        components["u_regs.u_revision.u_bit%d" % bit] = ["sg13g2_tielo" if bit else "sg13g2_tiehi", 500 + 5 * bit, 1400]

    if case == "incomplete":
        del components["spare_engine_0_diode_0"]
    elif case == "reach":
        components["u_engine.issue_reg"][1:] = [2200, 100]
    elif case == "clock":
        nets["gated_core"].remove(("spare_bank_3_flop_1", "CLK"))
        nets["clk_core"].append(("spare_bank_3_flop_1", "CLK"))
    return components, nets


def write_def(path, components, nets):
    lines = ["# written by tests/cases/spares/make_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;', "DESIGN gowanda_rfc ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 2318880 1546020 ) ;", "COMPONENTS %d ;" % len(components)]
    for name, (master, x, y) in components.items():
        lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (name, master, x * 1000, y * 1000))
    lines += ["END COMPONENTS", "PINS 3 ;"]
    for port in ("clk_apb", "clk_core", "clk_fft"):
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL ;" % (port, port))
    lines += ["END PINS", "NETS %d ;" % len(nets)]
    for name, pins in nets.items():
        lines.append("    - %s %s + USE CLOCK ;" % (name, " ".join("( %s %s )" % pin for pin in pins)))
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the cases")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for case in ("good", "incomplete", "reach", "clock"):
        write_def(os.path.join(args.out, case + ".def"), *layout(case))

    # a spare flop stitched into a chain
    chains = {"0": {"domain": "clk_core", "flops": ["u_engine.product_reg", "spare_engine_2_flop_0"]}}
    with open(os.path.join(args.out, "chains.json"), "w") as out:
        json.dump(chains, out, indent=1)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
