#!/usr/bin/env python3
"""Floor for the top's clock arrivals, from the flow's own flat timing.

The flat check (scripts/clock_tree.tcl, as check-clock-tree runs it on
sign-off's files) measures skew over every register and macro clock pin of
infl with the lanes linked as modules. The lanes' latest sink sets the top
of that spread, so no top sink may arrive more than the skew limit before
it. This runs the same script on the flow's netlists and SPEF (one file for
every corner, as the flow writes it), at SS, TT and FF side by side, and
writes for each corner a floor, the lanes' latest sink less the limit plus a
margin, and a ceiling, that latest sink less the margin, in ps:

    slow 502.00 598.00
    typical 373.80 469.80
    fast 303.00 399.00

Any session that ends without a figure for each lane stops the script.
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
LANES = 4

parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
parser.add_argument("top_netlist")
parser.add_argument("top_spef")
parser.add_argument("lane_netlist")
parser.add_argument("lane_spef")
parser.add_argument("work", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--limit", type=float, default=100.0, help="skew limit, ps")
parser.add_argument("--margin", type=float, default=2.0, help="ps kept inside the limit")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

# sign-off's folder layout, with the flow's files linked in
layout = args.work / "files"
for level, netlist, spef in (("infl", args.top_netlist, args.top_spef), ("infl_lane", args.lane_netlist, args.lane_spef)):
    for path in (netlist, spef):
        if not Path(path).is_file():
            sys.exit(f"clock_floor: missing {path}")
    for sub in ("layout", "parasitics"):
        (layout / level / sub).mkdir(parents=True, exist_ok=True)
    links = {layout / level / "layout" / "final.v": netlist}
    links.update({layout / level / "parasitics" / f"{corner}.spef": spef for corner in CORNERS})
    for link, target in links.items():
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(Path(target).resolve())

runs = {}
for corner in CORNERS:
    log = args.work / f"clock_tree_{corner}.log"
    environment = dict(os.environ, LEVEL="infl", MODE="func", CORNER=corner,
                       SIGNOFF_DIR=str(layout), WORK=str(args.work))
    handle = open(log, "w")
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/clock_tree.tcl"]
    runs[corner] = (subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment), handle, log)

floors = {}
failed = []
for corner, (process, handle, log) in runs.items():
    try:
        code = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        failed.append(f"{corner}: timed out after {args.timeout} s; see {log}")
        continue
    finally:
        handle.close()
    text = log.read_text(errors="replace")
    latest = {}
    for match in re.finditer(r"^(u_lane\d+)\s+(\d+) sinks, ([-0-9.]+) to ([-0-9.]+) ps$", text, re.M):
        latest[match.group(1)] = float(match.group(4))
    if code or len(latest) != LANES or not re.search(r"^CLOCK_TREE ", text, re.M):
        failed.append(f"{corner}: exit {code}, lanes with a figure {sorted(latest)}; see {log}")
        continue
    top = max(latest.values())
    floors[CORNERS[corner]] = (top - args.limit + args.margin, top - args.margin)
    print(f"clock_floor: {corner} lanes' latest sink {top:.2f} ps, top sinks from {top - args.limit + args.margin:.2f}"
          f" to {top - args.margin:.2f} ps")

if failed:
    sys.exit("clock_floor: " + "; ".join(failed))
args.output.write_text("".join(f"{role} {floors[role][0]:.2f} {floors[role][1]:.2f}\n" for role in CORNERS.values()))
