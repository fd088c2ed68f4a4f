#!/usr/bin/env python3
"""Make the run-time copy of the kit's SRAM views, without the withdrawn shape."""

import argparse
import hashlib
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_512x64"
VIEWS = ("lef", "lib", "verilog", "gds", "cdl")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.kit) / "libs.ref" / "sg13g2_sram"
    if not source.is_dir():
        sys.exit(f"kit_views: no SRAM views in {source}")
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)

    copied, dropped = [], []
    for view in VIEWS:
        (out / view).mkdir(parents=True)
        for path in sorted((source / view).iterdir()):
            if WITHDRAWN in path.name:
                dropped.append(path.name)
                continue
            shutil.copyfile(path, out / view / path.name)
            copied.append(out / view / path.name)

    # a common file that still describes the withdrawn shape would let it back in
    leaks = [str(path) for path in copied if path.suffix in (".v", ".lef", ".lib") and WITHDRAWN in path.read_text(errors="replace")]
    if leaks:
        sys.exit("kit_views: the withdrawn shape is still described in " + ", ".join(leaks))
    if not dropped:
        sys.exit(f"kit_views: {WITHDRAWN} not found in the kit, so the release is not the expected one")

    with open(out / "manifest.txt", "w") as manifest:
        for path in copied:
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            manifest.write(f"{digest}  {path.relative_to(out)}\n")
    print(f"kit_views: {len(copied)} files copied to {out}, {len(dropped)} of the withdrawn shape left out")


if __name__ == "__main__":
    main()
