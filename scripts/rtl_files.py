#!/usr/bin/env python3
import json
import sys
from pathlib import Path

CLUSTER_ONLY = ["brezice_cluster.sv", "ahb_slave.sv", "reg_slice.sv",
                "timeout_prescaler.sv", "reset_sync.sv", "irq_combine.sv"]


def from_tree(top):
    rtl = Path("rtl")
    package = [rtl / "brezice_pkg.sv"]
    cells = sorted((rtl / "cells").glob("*.sv"))
    units = sorted(p for p in rtl.glob("*.sv") if p.name != "brezice_pkg.sv")
    tile_units = [p for p in units if p.name not in CLUSTER_ONLY]
    if top == "brezice_tile":
        return package + cells + tile_units
    cluster_units = [rtl / name for name in CLUSTER_ONLY if (rtl / name).exists()]
    return package + cells + tile_units + cluster_units


def main():
    top = sys.argv[1]
    design = Path("designs") / f"{top}.json"
    if design.exists():
        data = json.loads(design.read_text())
        files = [str(p) for pattern in data["files"] for p in sorted(Path().glob(pattern))]
        folders = data.get("inc") or []
    else:
        files, folders = [str(p) for p in from_tree(top)], []
    print(" ".join(folders if "--inc" in sys.argv else files))


if __name__ == "__main__":
    main()
