#!/usr/bin/env python3
"""Spare cells and metal revision tie pairs, from the final netlist and DEF."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_reader import InputError, read_def, read_lef, read_verilog

# Cluster contents, from "Floorplan and placement", section Spare cells
CLUSTER = {
    "tielo": "TIELOx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "inv0": "INVx2_ASAP7_75t_R",
    "inv1": "INVx2_ASAP7_75t_R",
    "nand2_0": "NAND2x1_ASAP7_75t_R",
    "nand2_1": "NAND2x1_ASAP7_75t_R",
    "nor2_0": "NOR2x1_ASAP7_75t_R",
    "nor2_1": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "sdff": "SDFHx1_ASAP7_75t_R",
    "dffr": "DFFASRHQNx1_ASAP7_75t_R",
}
TIED_HIGH = {"SETN", "RESETN"}
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
REVISION = re.compile(r"^u_axi_regs\.u_metal_revision\.g_bit\[(\d+)\]\.u_(low|high)$")
REVISION_BITS = 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final flat netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--csv", help="table to write, one row per spare cell and tie cell")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        netlist = read_verilog(args.netlist, masters)
        placed = read_def(args.def_file)
    except (OSError, UnicodeDecodeError, InputError) as error:
        print(f"spare_map: {error}")
        print("SPARE MAP FAIL: the inputs could not be read")
        return 2

    faults = []
    clusters = defaultdict(dict)
    for name, (master, pins) in netlist.instances.items():
        match = SPARE.match(name)
        if match:
            clusters[match[1]][match[2]] = (name, master, pins)
    if not clusters:
        faults.append("no spare cells in the netlist")

    rows = []
    in_use = 0
    for cluster in sorted(clusters):
        cells = clusters[cluster]
        missing = sorted(set(CLUSTER) - set(cells))
        extra = sorted(set(cells) - set(CLUSTER))
        if missing or extra:
            faults.append(f"cluster {cluster}: missing {missing}, unknown {extra}")
        tie_net = {}
        for kind, pin in (("tielo", "L"), ("tiehi", "H")):
            if kind in cells:
                tie_net[kind] = cells[kind][2].get(pin)
        for kind, (name, master, pins) in sorted(cells.items()):
            if kind in CLUSTER and master != CLUSTER[kind]:
                faults.append(f"{name} is a {master}, not a {CLUSTER[kind]}")
            where = placed.get(name)
            if where is None or where[1] is None:
                faults.append(f"{name} is not placed in the DEF")
                where = (master, None, None, None)
            elif where[0] != master:
                faults.append(f"{name} is a {where[0]} in the DEF and a {master} in the netlist")
            cell = masters[master]
            inputs = {pin: net for pin, net in pins.items() if pin in cell.inputs or pin in cell.clocks}
            outputs = {pin: net for pin, net in pins.items() if pin in cell.outputs}
            loaded = [net for net in outputs.values() if netlist.loads.get(net)]
            if kind in ("tielo", "tiehi"):
                state = "tie"
            elif loaded:
                state = "in use"
                in_use += 1
            else:
                state = "spare"
                for pin in sorted((cell.inputs | cell.clocks) - set(pins)):
                    faults.append(f"{name}/{pin} is not connected")
                for pin, net in sorted(inputs.items()):
                    wanted = tie_net.get("tiehi" if pin in TIED_HIGH else "tielo")
                    if net != wanted:
                        faults.append(f"{name}/{pin} is on {net}, not on its cluster's tie net {wanted}")
            rows.append({
                "name": name,
                "cluster": cluster,
                "kind": kind,
                "master": master,
                "x_um": "" if where[1] is None else f"{where[1]:.3f}",
                "y_um": "" if where[2] is None else f"{where[2]:.3f}",
                "orientation": where[3] or "",
                "state": state,
                "inputs": " ".join(f"{pin}={net}" for pin, net in sorted(inputs.items())),
                "outputs": " ".join(f"{pin}={net}" for pin, net in sorted(outputs.items())),
            })

    # Metal revision: which cell of each pair drives the bit
    pairs = defaultdict(dict)
    for name, (master, pins) in netlist.instances.items():
        match = REVISION.match(name)
        if match:
            pairs[int(match[1])][match[2]] = (name, master, pins)
    revision = 0
    for bit in range(REVISION_BITS):
        pair = pairs.get(bit, {})
        if set(pair) != {"low", "high"}:
            faults.append(f"metal revision bit {bit}: tie cells {sorted(pair)}, not low and high")
            continue
        driving = []
        for side, pin in (("low", "L"), ("high", "H")):
            name, master, pins = pair[side]
            net = pins.get(pin)
            used = bool(net and netlist.loads.get(net))
            if used:
                driving.append(side)
            where = placed.get(name) or (master, None, None, None)
            rows.append({
                "name": name, "cluster": f"revision bit {bit}", "kind": side, "master": master,
                "x_um": "" if where[1] is None else f"{where[1]:.3f}",
                "y_um": "" if where[2] is None else f"{where[2]:.3f}",
                "orientation": where[3] or "", "state": "drives the bit" if used else "open",
                "inputs": "", "outputs": f"{pin}={net}" if net else "",
            })
        if driving not in (["low"], ["high"]):
            faults.append(f"metal revision bit {bit}: driven by {driving or 'neither tie cell'}")
        elif driving == ["high"]:
            revision |= 1 << bit
        low, high = placed.get(pair["low"][0]), placed.get(pair["high"][0])
        if low and high and low[1] is not None and high[1] is not None and (low[2] != high[2] or abs(low[1] - high[1]) > 1.0):
            faults.append(f"metal revision bit {bit}: its tie cells do not stand side by side")

    spares = sum(1 for row in rows if row["state"] in ("spare", "in use"))
    print(f"{len(clusters)} clusters, {spares} spare cells, {in_use} in use; metal revision {revision}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            handle.write(f"# generated by scripts/spare_map.py from {Path(args.def_file).name} and "
                         f"{Path(args.netlist).name}\n")
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["name"])
            writer.writeheader()
            writer.writerows(rows)
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"SPARE MAP FAIL: {len(faults)} faults")
        return 1
    print("SPARE MAP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
