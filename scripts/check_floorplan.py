#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets of gowanda_rfc."""

import argparse
import json
import math
import re
import sys

WEST_PORTS = ("clk_core", "clk_fft", "tone_in_", "tone_out_")
NORTH_PORTS = ("clk_apb", "apb_", "irq", "rst_", "core_stop_", "fft_stop_", "scan_")
SIGNAL_TOP = "Metal5"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UTILIZATION = (0.52, 0.54)
PLACED_UTILIZATION = 0.75
ASPECT = (1.48, 1.52)
KEEPOUT_GAP = (5.0, 20.0)
MIN_INPUT_CHANNEL = 150.0
EDGE = 1.0
FLUSH = 4.0
# region: groups, clock port, whether its flops run after the root gate, units
SPARE_REGIONS = {
    "engine": (10, "clk_core", True, ("u_engine.",)),
    "bank": (8, "clk_core", True, ("u_bank", "u_sequencer.")),
    "input": (4, "clk_fft", True, ("u_input.", "u_fifo_in.")),
    "fifo_in": (2, "clk_core", True, ("u_fifo_in.",)),
    "output": (4, "clk_fft", True, ("u_output.", "u_fifo_out.")),
    "fifo_out": (2, "clk_core", True, ("u_fifo_out.",)),
    "registers": (5, "clk_apb", False, ("u_regs.",)),
    "clkrst_core": (4, "clk_core", False, ("u_clkrst.",)),
    "clkrst_fft": (5, "clk_fft", False, ("u_clkrst.",)),
    "clkrst_apb": (2, "clk_apb", False, ("u_clkrst.",)),
}
SPARE_GROUP = {"sg13g2_inv_2": 2, "sg13g2_nand2_2": 2, "sg13g2_nor2_2": 2, "sg13g2_mux2_2": 1,
               "sg13g2_xor2_1": 1, "sg13g2_dfrbp_1": 2, "sg13g2_tielo": 3, "sg13g2_tiehi": 1,
               "sg13g2_antennanp": 1}
SPARE_FLOP = "sg13g2_dfrbp_1"
SPARE_REACH = 250.0
REVISION_TIES = ("u_regs.u_revision.", 8)


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            self.components[name.replace("\\", "")] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = []
        section = self.section(text, "PINS")
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section, re.S):
            name, net, rest = match.groups()
            use = re.search(r"\+\s+USE\s+(\w+)", rest)
            for port in re.finditer(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                    r".*?\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest, re.S):
                layer = port.group(1)
                x = int(port.group(6)) / self.units
                y = int(port.group(7)) / self.units
                self.pins.append({"name": name.replace("\\", ""), "use": use.group(1) if use else "SIGNAL",
                                  "layer": layer, "x": x, "y": y})
        self.special = []
        section = self.section(text, "SPECIALNETS")
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+"
                                 r"(?:\s+-?\d+)?\s*\)\s*)+)", section):
            layer, width, points = match.group(1), int(match.group(2)) / self.units, match.group(3)
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            previous = None
            for raw_x, raw_y in coordinates:
                x = previous[0] if raw_x == "*" else int(raw_x) / self.units
                y = previous[1] if raw_y == "*" else int(raw_y) / self.units
                if previous is not None:
                    across_x = width / 2 if previous[0] == x else 0.0
                    across_y = width / 2 if previous[1] == y else 0.0
                    self.special.append((layer, min(previous[0], x) - across_x, min(previous[1], y) - across_y,
                                         max(previous[0], x) + across_x, max(previous[1], y) + across_y))
                elif len(coordinates) == 1:
                    self.special.append((layer, x, y, x, y))
                previous = (x, y)
        self.nets = {}
        self.pin_nets = {}
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", self.section(text, "NETS"), re.M | re.S):
            name = match.group(1).replace("\\", "")
            head = re.split(r"\s\+\s", match.group(2))[0]
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets[name] = pins
            for pin in pins:
                self.pin_nets[pin] = name
        self.nets_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(Metal\d|TopMetal\d)\s",
                                          self.section(text, "NETS") if "\nNETS " in text else ""))

    @staticmethod
    def section(text, name):
        start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
        if not start:
            return ""
        end = text.index("END %s" % name, start.end())
        return text[start.end():end]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(orient):
    """Side of the placed macro that its R0 bottom-edge pins face."""
    return {"N": "south", "FN": "south", "S": "north", "FS": "north",
            "W": "east", "FW": "west", "E": "west", "FE": "east"}[orient]


def placed_box(component, size):
    width, height = size
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def cell_sizes(path):
    sizes = {}
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            sizes[master] = float(words[1]) * float(words[3])
    return sizes


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def root_nets(design):
    """Each clock port's net and the output net of the root gate that it drives."""
    roots = {}
    for port in {spec[1] for spec in SPARE_REGIONS.values()}:
        net = design.pin_nets.get(("PIN", port))
        roots[(port, False)] = net
        gates = [inst for inst, pin in design.nets.get(net, []) if pin == "CLK" and (inst, "GCLK") in design.pin_nets]
        roots[(port, True)] = design.pin_nets[(gates[0], "GCLK")] if len(gates) == 1 else None
    return roots


def check_spares(design):
    faults = []

    # groups by region, complete and placed
    groups = {}
    for name, component in design.components.items():
        match = re.match(r"spare_(.+)_(\d+)_[a-z]+_\d+$", name)
        if match:
            group = groups.setdefault(match.group(1), {}).setdefault(int(match.group(2)), {})
            group[name] = component
            if component["x"] is None:
                faults.append("spare cell %s is not placed" % name)
    for region in sorted(set(groups) - set(SPARE_REGIONS)):
        faults.append("spare cells of unknown region %s" % region)
    for region, (count, _, _, _) in SPARE_REGIONS.items():
        found = groups.get(region, {})
        if sorted(found) != list(range(count)):
            faults.append("spare groups %s in region %s, not 0 to %d" %
                          (",".join(str(index) for index in sorted(found)) or "none", region, count - 1))
        for index, cells in sorted(found.items()):
            masters = {}
            for component in cells.values():
                masters[component["master"]] = masters.get(component["master"], 0) + 1
            differences = ["%+d %s" % (masters.get(master, 0) - SPARE_GROUP.get(master, 0), master)
                           for master in sorted(set(masters) | set(SPARE_GROUP))
                           if masters.get(master, 0) != SPARE_GROUP.get(master, 0)]
            if differences:
                faults.append("spare group %s %d differs from a full group: %s" % (region, index, ", ".join(differences)))

    # Clocks and reach. The placed DEF has no clock tree yet, so the root nets reach the flops
    # directly. Distances are straight, from cell origins, a group at the mean of its cells'.
    roots = root_nets(design)
    places = {}
    for region, (_, port, gated, _) in SPARE_REGIONS.items():
        root = roots[(port, gated)]
        if root is None:
            faults.append("no %s clock net %s for region %s" % ("gated" if gated else "port", port, region))
            continue
        for index, cells in sorted(groups.get(region, {}).items()):
            for name, component in sorted(cells.items()):
                if component["master"] != SPARE_FLOP:
                    continue
                net = design.pin_nets.get((name, "CLK"))
                if net != root:
                    faults.append("spare flop %s is clocked by %s, not %s" % (name, net or "nothing", root))
            placed = [component for component in cells.values() if component["x"] is not None]
            if placed:
                places.setdefault(root, []).append((sum(c["x"] for c in placed) / len(placed),
                                                    sum(c["y"] for c in placed) / len(placed)))
    for region, (_, port, gated, units) in SPARE_REGIONS.items():
        root = roots[(port, gated)]
        if root is None:
            continue
        flops = [inst for inst, pin in design.nets.get(root, [])
                 if pin == "CLK" and inst.startswith(units) and (inst, "GCLK") not in design.pin_nets]
        if not flops or not places.get(root):
            faults.append("no reach for region %s: %d flops and %d groups on %s" %
                          (region, len(flops), len(places.get(root, [])), root))
            continue
        reach, worst = max((min(math.hypot(design.components[inst]["x"] - x, design.components[inst]["y"] - y)
                                for x, y in places[root]), inst) for inst in flops)
        print("spare reach of %s: %.1f um over %d flops on %s" % (region, reach, len(flops), root))
        if reach > SPARE_REACH:
            faults.append("region %s: %s is %.1f um from the nearest spare group on %s, over %.0f um" %
                          (region, worst, reach, root, SPARE_REACH))

    # revision ties
    prefix, bits = REVISION_TIES
    ties = [name for name, component in design.components.items()
            if name.startswith(prefix) and component["master"] in ("sg13g2_tiehi", "sg13g2_tielo")]
    if len(ties) != bits:
        faults.append("%d revision ties under %s, not %d" % (len(ties), prefix, bits))
    return faults


def check_chain_spares(chains):
    faults = []
    for index, chain in chains.items():
        spares = [name.replace("\\", "") for name in chain["flops"] if name.replace("\\", "").startswith("spare_")]
        if spares:
            faults.append("chain %s holds spare flops %s" % (index, ", ".join(spares[:3])))
    return faults


def check(args):
    design = Def(args.design)
    if args.only == "spares":
        faults = check_spares(design)
        if args.chains:
            faults.extend(check_chain_spares(json.load(open(args.chains))))
        return faults
    faults = []
    outline = json.load(open(args.outline))
    settings = read_settings(args.settings)
    close = lambda a, b: abs(a - b) < 0.01
    flush = lambda a, b: abs(a - b) < FLUSH

    # outline and utilization
    if not all(close(a, b) for a, b in zip(design.die, outline["die"])):
        faults.append("die %s differs from the outline %s" % (design.die, outline["die"]))
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    if not ASPECT[0] <= width / height <= ASPECT[1]:
        faults.append("die is %.1f x %.1f um, not 3:2" % (width, height))
    if not UTILIZATION[0] <= outline["utilization"] <= UTILIZATION[1]:
        faults.append("starting utilization %.3f is off 0.53" % outline["utilization"])
    if args.lef:
        sizes_by_master = cell_sizes(args.lef)
        macro_masters = {slot["master"] for slot in outline["macros"].values()}
        area = sum(sizes_by_master.get(component["master"], 0.0) for component in design.components.values()
                   if component["master"] not in macro_masters)
        placed = area / outline["free_area_um2"]
        print("placed cell area %.0f um2, %.3f of the free area" % (area, placed))
        if placed > PLACED_UTILIZATION:
            faults.append("placed cells fill %.3f of the free area, over %.2f" % (placed, PLACED_UTILIZATION))

    # macros: slots, orientation, pin edges
    sizes = {role: (slot["width"], slot["height"]) if slot["orient"] in ("R0", "MX") else
             (slot["height"], slot["width"]) for role, slot in outline["macros"].items()}
    boxes = {}
    for role, slot in outline["macros"].items():
        found = [name for name, component in design.components.items()
                 if component["master"] == slot["master"] and re.search(r"(^|[./])u_%s([./]|$)" % role, name)]
        if len(found) != 1:
            faults.append("%d instances of %s for %s" % (len(found), slot["master"], role))
            continue
        component = design.components[found[0]]
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append("macro %s is %s" % (found[0], component["status"]))
        boxes[role] = (placed_box(component, sizes[role]), pin_side(component["orient"]))
    core = outline["core"]
    keepout = outline["keepout"]
    for role, (box, _) in boxes.items():
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            faults.append("macro %s leaves the core" % role)
        if overlaps(box, keepout):
            faults.append("macro %s enters the keep-out" % role)
        for other, (other_box, _) in boxes.items():
            if other < role and overlaps(box, other_box):
                faults.append("macros %s and %s overlap" % (role, other))
    if len(boxes) == len(outline["macros"]):
        for role in ("bank0", "bank1"):
            box, side = boxes[role]
            if side != "south" or not flush(box[3], core[3]):
                faults.append("%s is not in the north row, flush north with pins south" % role)
        if not flush(boxes["bank1"][0][2], core[2]):
            faults.append("the north row is not flush east")
        for role in ("bank2", "bank3"):
            box, side = boxes[role]
            if side != "north" or not flush(box[1], core[1]):
                faults.append("%s is not in the south row, flush south with pins north" % role)
        south_end = max(boxes["bank2"][0][2], boxes["bank3"][0][2])
        gap = keepout[0] - south_end
        if not KEEPOUT_GAP[0] <= gap <= KEEPOUT_GAP[1]:
            faults.append("the south row ends %.1f um west of the keep-out" % gap)
        (west_box, west_side), (east_box, east_side) = sorted(
            (boxes["fifo_out_lo"], boxes["fifo_out_hi"]), key=lambda item: item[0][0])
        if (west_side, east_side) != ("east", "west"):
            faults.append("output FIFO pins face %s and %s, not each other" % (west_side, east_side))
        if east_box[2] > min(boxes["bank2"][0][0], boxes["bank3"][0][0]) + 0.01:
            faults.append("output FIFO pair is not west of the south row")
        (in_west_box, in_west_side), (in_east_box, in_east_side) = sorted(
            (boxes["fifo_in_lo"], boxes["fifo_in_hi"]), key=lambda item: item[0][0])
        if (in_west_side, in_east_side) != ("east", "west"):
            faults.append("input FIFOs are not upright with pins facing each other (%s, %s)" %
                          (in_west_side, in_east_side))
        if not (flush(in_west_box[0], core[0]) and flush(in_west_box[3], core[3]) and flush(in_east_box[3], core[3])):
            faults.append("input FIFO pair is not flush with the north-west core corner")
        if in_east_box[2] > boxes["bank0"][0][0] + 0.01:
            faults.append("input FIFO pair is not west of the north row")
        if in_east_box[0] - in_west_box[2] < MIN_INPUT_CHANNEL:
            faults.append("input channel is %.1f um wide" % (in_east_box[0] - in_west_box[2]))

        # the tone pins and clocks between the FIFO pairs, the north pins over the input channel
        mouth = (max(west_box[3], east_box[3]), min(in_west_box[1], in_east_box[1]))
        north_band = (in_west_box[2], in_east_box[0])

        # the column between the south row and the keep-out takes no cells
        column = [south_end, core[1], keepout[0], keepout[3]]
        macro_masters = [slot["master"] for slot in outline["macros"].values()]
        for name, component in design.components.items():
            if component["x"] is None or component["master"] in macro_masters:
                continue
            if column[0] <= component["x"] < column[2] and column[1] <= component["y"] < column[3]:
                faults.append("cell %s lies in the column beside the keep-out" % name)
                break

    # keep-out: no cell, pin or supply wire
    for name, component in design.components.items():
        if component["x"] is None or component["master"] in [s["master"] for s in outline["macros"].values()]:
            continue
        if keepout[0] < component["x"] < keepout[2] and keepout[1] <= component["y"] < keepout[3]:
            faults.append("cell %s lies in the keep-out" % name)
            break
    for pin in design.pins:
        if keepout[0] <= pin["x"] <= keepout[2] and keepout[1] <= pin["y"] <= keepout[3]:
            faults.append("pin %s lies on the keep-out" % pin["name"])
    for shape in design.special:
        if overlaps(shape[1:], keepout):
            faults.append("supply wire on %s crosses the keep-out" % shape[0])
            break

    # pin sides and layers
    if len(boxes) != len(outline["macros"]):
        mouth = (design.die[1], design.die[3])
        north_band = (design.die[0], design.die[2])
    for pin in design.pins:
        name, layer = pin["name"], pin["layer"]
        if pin["use"] in ("POWER", "GROUND"):
            if layer != "TopMetal1":
                faults.append("supply pin %s on %s, not TopMetal1" % (name, layer))
            continue
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(SIGNAL_TOP):
            faults.append("pin %s on %s, above %s" % (name, layer, SIGNAL_TOP))
        west = pin["x"] - design.die[0] < EDGE
        north = design.die[3] - pin["y"] < EDGE
        if name.startswith(WEST_PORTS) and not west:
            faults.append("pin %s is not on the west edge" % name)
        elif name.startswith(WEST_PORTS) and not mouth[0] < pin["y"] < mouth[1]:
            faults.append("pin %s is not between the FIFO pairs" % name)
        elif name.startswith(NORTH_PORTS) and not name.startswith(WEST_PORTS) and not north:
            faults.append("pin %s is not on the north edge" % name)
        elif name.startswith(NORTH_PORTS) and not name.startswith(WEST_PORTS) and \
                not north_band[0] < pin["x"] < north_band[1]:
            faults.append("pin %s is not over the input channel" % name)
        elif not name.startswith(WEST_PORTS + NORTH_PORTS):
            faults.append("pin %s belongs to no edge" % name)

    # routing layers
    signal = settings.get("signal_layers", "")
    if not signal.endswith(SIGNAL_TOP):
        faults.append("signal layers %s do not end at %s" % (signal, SIGNAL_TOP))
    used = {shape[0] for shape in design.special} | design.nets_layers | {pin["layer"] for pin in design.pins}
    if "TopMetal2" in used:
        faults.append("TopMetal2 is used")
    if not {"Metal5", "TopMetal1"} <= {shape[0] for shape in design.special}:
        faults.append("the grid lacks Metal5 or TopMetal1 straps")

    faults.extend(check_spares(design))

    # scan chains
    if args.chains:
        chains = json.load(open(args.chains))
        synchronizers = [line.strip() for line in open(args.synchronizers)] if args.synchronizers else []
        scan_flops = {name for name, component in design.components.items()
                      if re.match(r"sg13g2_sdfrbpq?_\d", component["master"])}
        seen = set()
        lengths = {}
        for index, chain in chains.items():
            flops = [name.replace("\\", "") for name in chain["flops"]]
            lengths.setdefault(chain["domain"], []).append(len(flops))
            seen.update(flops)
            if not flops:
                faults.append("chain %s is empty" % index)
                continue
            last = flops[-1]
            if any(last.startswith(path + "/") for path in synchronizers if path):
                faults.append("chain %s ends on synchronizer flop %s" % (index, last))
        faults.extend(check_chain_spares(chains))
        if len(chains) != 8:
            faults.append("%d scan chains, not 8" % len(chains))
        if seen != scan_flops:
            faults.append("%d scan flops outside the chains, %d chain entries that are no scan flop" %
                          (len(scan_flops - seen), len(seen - scan_flops)))
        for domain, counts in lengths.items():
            if max(counts) - min(counts) > 1:
                faults.append("chains of %s are not balanced: %s" % (domain, counts))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--synchronizers")
    parser.add_argument("--lef", help="standard-cell LEF, for the placed utilization")
    parser.add_argument("--only", choices=["spares"], help="only the spare cells, revision ties and spares in chains")
    args = parser.parse_args()
    try:
        faults = check(args)
    except (OSError, ValueError, KeyError, AttributeError, IndexError, TypeError) as error:
        print("error: the check could not run: %s" % error, file=sys.stderr)
        return 2
    for fault in faults:
        print("fault: " + fault)
    print("floorplan check: %s" % ("FAIL, %d faults" % len(faults) if faults else "pass"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
