#!/usr/bin/env python3
"""Check a change list for the ECO stage and write it as Tcl for flow/14_eco.tcl."""

import argparse
import json
import re
import sys

# kind: (required fields, optional fields, changes cells)
KINDS = {
    "resize": (("instance", "master"), (), True),
    "insert_buffer": (("net", "master"), ("loads", "name"), True),
    "add_net": (("net",), (), False),
    "connect": (("pin", "net"), (), False),
    "disconnect": (("pin",), (), False),
}
NAME = re.compile(r"^[^\s{}\"]+$")
SPARE_FLOP = re.compile(r"^spare_\w+_flop_\d+$")


def tcl_word(text):
    return "{" + text + "}"


def tcl_list(words):
    return " ".join(tcl_word(word) for word in words)


def check_name(errors, where, field, value):
    if not isinstance(value, str) or not NAME.match(value) or value.endswith("\\"):
        errors.append(f"{where}: {field} must be a name without spaces, braces or quotes")
        return False
    return True


def check_pin(errors, where, field, value):
    if check_name(errors, where, field, value) and (value.rfind("/") <= 0 or value.endswith("/")):
        errors.append(f"{where}: {field} {value} is not INSTANCE/PIN")


def read_changes(path):
    try:
        with open(path) as source:
            data = json.load(source)
    except (OSError, ValueError) as error:
        sys.exit(f"error: {path}: {error}")

    errors = []
    if not isinstance(data, dict) or set(data) - {"metal_only", "changes"} or "changes" not in data:
        sys.exit(f"error: {path}: expected an object with 'changes' and 'metal_only'")
    metal_only = data.get("metal_only", False)
    if not isinstance(metal_only, bool):
        errors.append("metal_only must be true or false")
    changes = data["changes"]
    if not isinstance(changes, list):
        sys.exit(f"error: {path}: 'changes' must be a list")

    added_nets = set()
    for number, change in enumerate(changes, 1):
        where = f"change {number}"
        if not isinstance(change, dict) or change.get("kind") not in KINDS:
            errors.append(f"{where}: kind must be one of {', '.join(KINDS)}")
            continue
        required, optional, changes_cells = KINDS[change["kind"]]
        fields = set(change) - {"kind", "reason"}
        for field in required:
            if field not in fields:
                errors.append(f"{where}: {change['kind']} needs {field}")
        for field in sorted(fields - set(required) - set(optional)):
            errors.append(f"{where}: {change['kind']} takes no {field}")
        if metal_only is True and changes_cells:
            errors.append(f"{where}: {change['kind']} changes cells, which a metal-only list refuses")
        if "reason" in change and not isinstance(change["reason"], str):
            errors.append(f"{where}: reason must be text")

        for field in ("instance", "master", "net", "name"):
            if field in change:
                check_name(errors, where, field, change[field])
        if "pin" in change:
            check_pin(errors, where, "pin", change["pin"])
        if "loads" in change:
            loads = change["loads"]
            if not isinstance(loads, list) or not loads:
                errors.append(f"{where}: loads must be a list of INSTANCE/PIN")
            else:
                for load in loads:
                    check_pin(errors, where, "load", load)
        if change["kind"] == "add_net" and isinstance(change.get("net"), str):
            if change["net"] in added_nets:
                errors.append(f"{where}: net {change['net']} is added twice")
            added_nets.add(change["net"])

    # A spare flop taken into use must leave its tie for a domain reset in the same list, so
    # that a domain reset still clears every register of the domain.
    used = {}
    resets = {}
    for number, change in enumerate(changes, 1):
        pin = change.get("pin") if isinstance(change, dict) else None
        if not isinstance(pin, str) or "/" not in pin:
            continue
        instance, pin_name = pin.rsplit("/", 1)
        if not SPARE_FLOP.match(instance):
            continue
        if pin_name == "RESET_B":
            if change["kind"] == "connect" and change.get("net") in added_nets:
                errors.append(f"change {number}: {pin} must move to an existing domain reset, not a new net")
            elif change["kind"] == "connect":
                resets[instance] = change["net"]
            else:
                errors.append(f"change {number}: {pin} may only move to a domain reset")
        else:
            used.setdefault(instance, number)
    for instance, number in sorted(used.items(), key=lambda item: item[1]):
        if instance not in resets:
            errors.append(f"change {number}: spare flop {instance} is taken into use, but its RESET_B "
                          "stays on its tie; connect it to the domain reset in the same list")

    if errors:
        sys.exit("\n".join(f"error: {path}: {error}" for error in errors))
    return metal_only, changes, resets


def tcl_text(path, metal_only, changes, resets):
    required = []
    unused = []
    edits = []
    added = set()

    def need(kind, name):
        if [kind, name] not in required:
            required.append([kind, name])

    for number, change in enumerate(changes, 1):
        kind = change["kind"]
        if kind == "resize":
            need("instance", change["instance"])
            need("master", change["master"])
            edits.append(["eco_resize", change["instance"], change["master"]])
        elif kind == "insert_buffer":
            need("master", change["master"])
            if change["net"] not in added:
                need("net", change["net"])
            loads = change.get("loads", [])
            for load in loads:
                need("pin", load)
            name = change.get("name", f"eco_{number}")
            unused.append(["instance", name])
            unused.append(["net", f"{name}_net"])
            edits.append(["eco_insert_buffer", change["net"], change["master"], name, " ".join(loads)])
        elif kind == "add_net":
            unused.append(["net", change["net"]])
            unused.append(["instance", change["net"]])
            added.add(change["net"])
            edits.append(["eco_add_net", change["net"]])
        elif kind == "connect":
            need("pin", change["pin"])
            if change["net"] not in added:
                need("net", change["net"])
            edits.append(["eco_connect", change["pin"], change["net"]])
        else:
            need("pin", change["pin"])
            edits.append(["eco_disconnect", change["pin"]])

    lines = [f"# generated by flow/eco_changes.py from {path}", f"set eco_metal_only {int(metal_only)}", ""]
    lines.append("set eco_required {")
    lines += [f"    {tcl_list(pair)}" for pair in required]
    lines += ["}", "", "set eco_unused {"]
    lines += [f"    {tcl_list(pair)}" for pair in unused]
    lines += ["}", "", "set eco_spare_resets {"]
    lines += [f"    {tcl_list(pair)}" for pair in sorted(resets.items())]
    lines += ["}", "", "set eco_edits {"]
    lines += [f"    {{{tcl_list(edit)}}}" for edit in edits]
    lines += ["}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    metal_only, changes, resets = read_changes(args.changes)
    text = tcl_text(args.changes, metal_only, changes, resets)
    with open(args.out, "w") as out:
        out.write(text)
    kinds = {}
    for change in changes:
        kinds[change["kind"]] = kinds.get(change["kind"], 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "no changes"
    print(f"{args.changes}: {summary}{', metal only' if metal_only else ''}")


if __name__ == "__main__":
    main()
