#!/usr/bin/env python3
# Cell mix, hold buffers, utilisation and channels of a level

import argparse
import fnmatch
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit import PLATFORM, MACROS, MetricError, Verdict  # noqa: E402

try:
    import odb
except ImportError:
    if os.environ.get("METRICS_CELLS_REEXEC"):
        print("cells: FAIL, the odb module can't be loaded even under openroad")
        sys.exit(1)
    os.environ["METRICS_CELLS_REEXEC"] = "1"
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        sys.exit(subprocess.run(command, timeout=1800).returncode)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"cells: FAIL, openroad can't run the script: {error}")
        sys.exit(1)

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_NAME = re.compile(r"^hold\d+$")
KEEP = []


def load(odb_path, def_path, lefs):
    if odb_path:
        if not os.path.isfile(odb_path):
            raise MetricError(f"database {odb_path} not found")
        db = odb.dbDatabase.create()
        db = odb.read_db(db, odb_path)
        if db is None or db.getChip() is None or db.getChip().getBlock() is None:
            raise MetricError(f"{odb_path} holds no block")
        return db.getChip().getBlock()
    from openroad import Design, Tech
    if not def_path or not os.path.isfile(def_path):
        raise MetricError(f"DEF {def_path} not found")
    paths = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    paths += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("R", "L", "SL")]
    paths += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]
    tech = Tech()
    for path in paths + lefs:
        if not os.path.isfile(path):
            raise MetricError(f"LEF {path} not found")
        tech.readLef(path)
    design = Design(tech)
    design.readDef(def_path)
    # Keep the session alive, or the block goes with it.
    KEEP.extend([tech, design])
    if design.getBlock() is None:
        raise MetricError(f"{def_path} holds no block")
    return design.getBlock()


def area_um2(block, master):
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / (dbu * dbu)


def standard_cells(block):
    """Logic cells by flavour, skipping taps, fillers and decaps; a master of no known flavour stops the count"""
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock() or not kind.startswith("CORE") or kind in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        if PHYSICAL.match(master.getName()):
            continue
        flavour = FLAVOUR.search(master.getName())
        if not flavour:
            raise MetricError(f"cell {inst.getName()} has master {master.getName()} of no known flavour")
        cells.append((inst, master, flavour.group(1), area_um2(block, master)))
    if not cells:
        raise MetricError("the level holds no standard cell")
    return cells


def utilisation(block):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    core_um2 = core.dx() * core.dy() / (dbu * dbu)
    if core_um2 <= 0:
        raise MetricError("the level has no core area (no rows)")
    cells = sum(area for _, _, _, area in standard_cells(block))
    macros = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isBlock())
    return 100.0 * (cells + macros) / core_um2, cells, macros, core_um2


def check_mix(verdict, key, block, slvt_max, hold_max):
    cells = standard_cells(block)
    total_area = sum(area for _, _, _, area in cells)
    slvt = [cell for cell in cells if cell[2] == "SL"]
    slvt_pct = 100.0 * len(slvt) / len(cells)
    slvt_area_pct = 100.0 * sum(cell[3] for cell in slvt) / total_area
    verdict.figure(f"{key}_slvt_pct", f"{slvt_pct:.2f}")
    verdict.item("SLVT share", slvt_pct <= slvt_max,
                 f"{len(slvt)} of {len(cells)} standard cells ({slvt_pct:.2f}%, {slvt_area_pct:.2f}% of their area), "
                 f"limit {slvt_max}%")

    # Count hold repair's buffers and delay cells by the names that repair gives them
    hold = [cell for cell in cells if HOLD_NAME.match(cell[0].getName().split("/")[-1])]
    hold_area = sum(cell[3] for cell in hold)
    hold_pct = 100.0 * hold_area / total_area
    masters = {}
    for _, master, _, _ in hold:
        masters[master.getName()] = masters.get(master.getName(), 0) + 1
    verdict.figure(f"{key}_hold_buffer_pct", f"{hold_pct:.2f}")
    verdict.item("hold buffers", hold_pct <= hold_max,
                 f"{len(hold)} cells of {hold_area:.1f} um2 in {total_area:.1f} um2 of standard cells "
                 f"({hold_pct:.2f}%), limit {hold_max}%")
    if masters:
        verdict.note("hold cells by master: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))


def check_channels(verdict, key, block, pattern, channel_max):
    dbu = block.getDbUnitsPerMicron()
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and fnmatch.fnmatch(inst.getName(), pattern)]
    if len(blocks) < 2:
        raise MetricError(f"{len(blocks)} block instances match {pattern}, so there is no channel to measure")

    # Group the instances into rows by overlapping height, then measure each gap from west to east
    rows = []
    for inst in sorted(blocks, key=lambda inst: inst.getBBox().yMin()):
        box = inst.getBBox()
        for row in rows:
            if box.yMin() < row[0].getBBox().yMax() and row[0].getBBox().yMin() < box.yMax():
                row.append(inst)
                break
        else:
            rows.append([inst])
    widths = []
    for row in rows:
        ordered = sorted(row, key=lambda inst: inst.getBBox().xMin())
        for left, right in zip(ordered, ordered[1:]):
            gap = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
            widths.append(gap)
            verdict.item(f"channel {left.getName()} to {right.getName()}", 0 < gap <= channel_max,
                         f"{gap:.3f} um, limit {channel_max} um")
    if not widths:
        raise MetricError(f"no two instances of {pattern} share a row")
    verdict.figure(f"{key}_channel_max_um", f"{max(widths):.3f}")
    verdict.note(f"{len(rows)} rows of {', '.join(str(len(row)) for row in rows)} instances, "
                 f"channels {min(widths):.3f} to {max(widths):.3f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True, help="figure prefix, such as slice or top")
    parser.add_argument("--odb")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--slvt-max", type=float, default=28.0)
    parser.add_argument("--hold-max", type=float, default=10.0)
    parser.add_argument("--start-odb", help="the floorplan database whose utilisation is the starting figure")
    parser.add_argument("--utilisation-target", type=float)
    parser.add_argument("--utilisation-tolerance", type=float, default=2.0)
    parser.add_argument("--blocks", help="instance names of the hardened blocks whose channels are measured")
    parser.add_argument("--channel-max", type=float, default=12.0)
    args = parser.parse_args()

    verdict = Verdict(f"cells {args.key}")
    try:
        source = args.odb or args.def_file
        print(f"cells {args.key}: reading {source}", flush=True)
        block = load(args.odb, args.def_file, args.lef)
        check_mix(verdict, args.key, block, args.slvt_max, args.hold_max)

        share, cells, macros, core = utilisation(block)
        verdict.figure(f"{args.key}_utilisation_pct", f"{share:.2f}")
        verdict.note(f"utilisation {share:.2f}%: {cells:.1f} um2 of standard cells and {macros:.1f} um2 of macros "
                     f"in {core:.1f} um2 of core")

        if args.utilisation_target is not None:
            start = block if not args.start_odb else load(args.start_odb, None, [])
            start_share, start_cells, start_macros, start_core = utilisation(start)
            low = args.utilisation_target - args.utilisation_tolerance
            high = args.utilisation_target + args.utilisation_tolerance
            verdict.figure(f"{args.key}_start_utilisation_pct", f"{start_share:.2f}")
            verdict.item("starting utilisation", low <= start_share <= high,
                         f"{start_share:.2f}% ({start_cells:.1f} um2 of cells, {start_macros:.1f} um2 of macros, "
                         f"{start_core:.1f} um2 of core) in {args.start_odb or source}, target {args.utilisation_target}% "
                         f"within {args.utilisation_tolerance} points")

        if args.blocks:
            check_channels(verdict, args.key, block, args.blocks, args.channel_max)
    except MetricError as error:
        verdict.abort(error)
    verdict.finish()


if __name__ == "__main__":
    main()
