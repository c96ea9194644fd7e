#!/usr/bin/env python3
"""Copy the RTL with a change's patch applied, and write the design description that names it."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    rtl = out / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree("rtl", rtl)
    with open(args.patch) as patch:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(out)], stdin=patch)
    if result.returncode:
        sys.exit(f"error: {args.patch} does not apply to rtl/")
    leftovers = sorted(str(path) for path in rtl.rglob("*") if path.suffix in (".orig", ".rej"))
    if leftovers:
        sys.exit(f"error: {args.patch} left {', '.join(leftovers)}")

    design = json.loads(Path("design.json").read_text())
    design["files"] = [str(out / name) if name.startswith("rtl/") else name for name in design["files"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"{out / 'design.json'}: {len(design['files'])} files, patched by {args.patch}")


if __name__ == "__main__":
    main()
