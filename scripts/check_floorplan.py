#!/usr/bin/env python3
"""Floorplan and scan check of a placed level against the plan's targets"""

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    if os.environ.get("CHECK_FLOORPLAN_REEXEC"):
        sys.exit("check_floorplan: FAIL, the odb module can't be loaded even under openroad")
    os.environ["CHECK_FLOORPLAN_REEXEC"] = "1"
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        sys.exit(subprocess.run(command, timeout=1200).returncode)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"check_floorplan: FAIL, openroad can't run the check: {error}")

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACRO_PIN_GAP_UM = 4.0
KEEP = []

# Targets from the plan (Floorplan, Sizes and margins, Clocks and resets)
TARGETS = {
    "pde_slice": {
        "outline_um": (210.6, 194.4),
        "outline_tolerance": 0.02,
        "utilisation_pct": (50.0, 60.0),
        "routing_layers": ("M2", "M6"),
        "supply_pin_layer": "M6",
        "macros": {"fakeram7_128x64": 3, "fakeram_256x64": 12, "fakeram_256x128": 2},
        "macro_orients": ("R0", "MY"),
        "keepout_um": (2.0, 1.0),
        "pin_edges": [(".*", "north")],
        "scan_chains": 4,
        "scan_max_length": 2500,
    },
    "pde_top": {
        "outline_um": (890.0, 440.0),
        "outline_tolerance": 0.03,
        "utilisation_pct": (60.0, 95.0),
        "routing_layers": ("M2", "M7"),
        "supply_pin_layer": "M9",
        "macros": {"pde_slice": 8},
        "macro_orients": ("R0", "MX"),
        "keepout_um": (0.0, 0.0),
        "pin_edges": [(r"(core_clk|core_rst_n|pix_.*)", "west"), (r"det_.*", "east"),
                      (r"(ring_.*|scan_.*)", "north")],
        "scan_chains": 33,
        "scan_max_length": 2500,
        "channel_max_um": 12.0,
        "strip_um": (30.0, 50.0),
    },
}


class Check:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"check_floorplan: {'pass' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failures += 1


def read_settings(path):
    settings = {}
    assignment = re.compile(r"^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(\?=|:=|=|\+=)\s*(.*)$")
    with open(path) as config:
        joined = ""
        for number, line in enumerate(config, 1):
            text = (joined + " " + line.strip()).strip() if joined else line.strip()
            if text.endswith("\\"):
                joined = text[:-1].strip()
                continue
            joined = ""
            if not text or text.startswith("#"):
                continue
            match = assignment.match(text)
            if not match:
                raise ValueError(f"{path}:{number} can't be parsed: {text}")
            name, operator, value = match.groups()
            settings[name] = (settings.get(name, "") + " " + value).strip() if operator == "+=" else value
    return settings


def setting(settings, name):
    if name not in settings:
        raise ValueError(f"setting {name} is missing")
    return settings[name]


def numbers(text, count, name):
    try:
        values = [float(word) for word in text.split()]
    except ValueError:
        raise ValueError(f"setting {name} is not a list of numbers: {text}")
    if len(values) != count:
        raise ValueError(f"setting {name} needs {count} numbers: {text}")
    return values


def load(args):
    if args.odb:
        if not os.path.exists(args.odb):
            raise ValueError(f"database {args.odb} not found")
        db = odb.dbDatabase.create()
        db = odb.read_db(db, args.odb)
        if db is None or db.getChip() is None or db.getChip().getBlock() is None:
            raise ValueError(f"{args.odb} holds no block")
        return db.getChip().getBlock()
    from openroad import Design, Tech
    if not os.path.exists(args.def_file):
        raise ValueError(f"DEF {args.def_file} not found")
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    for flavour in ("R", "L", "SL"):
        lefs.append(os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    for macro in ("fakeram7_128x64", "fakeram_256x64", "fakeram_256x128"):
        lefs.append(os.path.join(PLATFORM, "lef", f"{macro}.lef"))
    lefs.extend(args.lef)
    tech = Tech()
    for lef in lefs:
        if not os.path.exists(lef):
            raise ValueError(f"LEF {lef} not found")
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(args.def_file)
    # Keep the session alive, or the block goes with it.
    KEEP.extend([tech, design])
    if design.getBlock() is None:
        raise ValueError(f"{args.def_file} holds no block")
    return design.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def check_settings(check, target, settings, design):
    low, high = target["routing_layers"]
    check.item("routing layers", setting(settings, "MIN_ROUTING_LAYER") == low
               and setting(settings, "MAX_ROUTING_LAYER") == high,
               f"{setting(settings, 'MIN_ROUTING_LAYER')} to {setting(settings, 'MAX_ROUTING_LAYER')}, "
               f"target {low} to {high}")
    die = numbers(setting(settings, "DIE_AREA"), 4, "DIE_AREA")
    width, height = die[2] - die[0], die[3] - die[1]
    tolerance = target["outline_tolerance"]
    want_width, want_height = target["outline_um"]
    check.item("outline setting", abs(width / want_width - 1) <= tolerance and abs(height / want_height - 1) <= tolerance,
               f"{width:.3f} x {height:.3f} um, target {want_width} x {want_height} um within {tolerance:.0%}")
    if design == "pde_slice":
        halo = (float(setting(settings, "MACRO_ROWS_HALO_X")), float(setting(settings, "MACRO_ROWS_HALO_Y")))
        want = target["keepout_um"]
        check.item("keep-out setting", halo[0] >= want[0] and halo[1] >= want[1],
                   f"rows cut {halo[0]} x {halo[1]} um around macros, target at least {want[0]} x {want[1]} um")
    chains = int(setting(settings, "SCAN_CHAINS"))
    check.item("scan chain count setting", chains == target["scan_chains"],
               f"{chains}, target {target['scan_chains']}")
    length = int(setting(settings, "SCAN_MAX_LENGTH"))
    check.item("scan chain length setting", length <= target["scan_max_length"],
               f"at most {length}, target at most {target['scan_max_length']}")
    return die


def box_of(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def check_outline(check, block, die):
    box = block.getDieArea()
    got = [um(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    check.item("outline", all(abs(a - b) < 0.01 for a, b in zip(got, die)),
               f"die {got[2] - got[0]:.3f} x {got[3] - got[1]:.3f} um, setting "
               f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")


def check_macros(check, block, target):
    # The top keeps rows only in its strip, so its slices must lie inside the die.
    core = block.getCoreArea() if target["macros"].get("pde_slice") is None else block.getDieArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    check.item("macro count", counts == target["macros"], f"{counts}, target {target['macros']}")
    boxes = []
    for inst in macros:
        name = inst.getName()
        placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        check.item(f"macro {name} fixed", placed, inst.getPlacementStatus())
        orient = inst.getOrient()
        check.item(f"macro {name} orientation", orient in target["macro_orients"],
                   f"{orient}, allowed {' '.join(target['macro_orients'])}")
        x0, y0, x1, y1 = box_of(inst)
        inside = x0 >= core.xMin() and y0 >= core.yMin() and x1 <= core.xMax() and y1 <= core.yMax()
        check.item(f"macro {name} inside", inside, f"at {um(block, x0):.3f} {um(block, y0):.3f} um")
        boxes.append((name, (x0, y0, x1, y1)))
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            overlap = box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]
            if overlap:
                check.item(f"macro {name} overlap", False, f"overlaps {other}")
    return macros


def check_sram_pins(check, block, macros):
    """The pin edge of each SRAM must face open core, not the core's edge or another macro"""
    core = block.getCoreArea()
    gap = int(MACRO_PIN_GAP_UM * block.getDbUnitsPerMicron())
    boxes = [(inst.getName(), box_of(inst)) for inst in macros]
    for inst in macros:
        if not inst.getMaster().getName().startswith("fakeram"):
            continue
        x0, y0, x1, y1 = box_of(inst)
        # The kit's SRAMs have every pin on the left edge; MY moves them to the right.
        if inst.getOrient() == "MY":
            front = (x1, y0, x1 + gap, y1)
        else:
            front = (x0 - gap, y0, x0, y1)
        blocked = [name for name, box in boxes
                   if box[0] < front[2] and front[0] < box[2] and box[1] < front[3] and front[1] < box[3]]
        open_core = front[0] >= core.xMin() and front[2] <= core.xMax()
        check.item(f"macro {inst.getName()} pins face the core", open_core and not blocked,
                   f"{MACRO_PIN_GAP_UM} um in front of its pin edge"
                   + (f" is blocked by {', '.join(blocked)}" if blocked else "" if open_core else " is outside the core"))


def check_keepouts(check, block, macros, target):
    dbu = block.getDbUnitsPerMicron()
    halo_x, halo_y = (int(value * dbu) for value in target["keepout_um"])
    zones = []
    for inst in macros:
        x0, y0, x1, y1 = box_of(inst)
        zones.append((inst.getName(), (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box_of(inst)
        for name, zone in zones:
            if x0 < zone[2] and zone[0] < x1 and y0 < zone[3] and zone[1] < y1:
                intruders.append(f"{inst.getName()} in {name}")
    check.item("macro keep-outs", not intruders,
               f"{len(intruders)} cells inside {target['keepout_um'][0]} x {target['keepout_um'][1]} um of a macro"
               + (f", first {intruders[0]}" if intruders else ""))


def check_utilisation(check, block, target):
    core = block.getCoreArea() if target["macros"].get("pde_slice") is None else block.getDieArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith("TAPCELL"):
            continue
        if master.getType().startswith("CORE") or master.isBlock():
            area += master.getWidth() * master.getHeight()
    share = 100.0 * area / (core.dx() * core.dy())
    low, high = target["utilisation_pct"]
    check.item("utilisation", low <= share <= high, f"{share:.1f}% of the placement area (cells and macros), target {low} to {high}%")


def edge_of(block, bterm):
    die = block.getDieArea()
    edges = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.yMax() >= die.yMax():
                edges.add("north")
            if box.yMin() <= die.yMin():
                edges.add("south")
            if box.xMin() <= die.xMin():
                edges.add("west")
            if box.xMax() >= die.xMax():
                edges.add("east")
    return edges


def check_pins(check, block, target, settings):
    low, high = target["routing_layers"]
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    allowed = layers[layers.index(low):layers.index(high) + 1]
    misplaced = []
    wrong_layer = []
    signals = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        signals += 1
        edges = edge_of(block, bterm)
        rule = next((edge for pattern, edge in target["pin_edges"] if re.fullmatch(pattern, bterm.getName())), None)
        if rule is None or edges != {rule}:
            misplaced.append(f"{bterm.getName()} on {'/'.join(sorted(edges)) or 'no edge'}")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is None or box.getTechLayer().getName() not in allowed:
                    wrong_layer.append(bterm.getName())
    check.item("pin sides", signals > 0 and not misplaced,
               f"{signals} signal pins, {len(misplaced)} on a wrong edge" + (f", first {misplaced[0]}" if misplaced else ""))
    check.item("pin layers", not wrong_layer,
               f"{len(wrong_layer)} pins outside {low} to {high}" + (f", first {wrong_layer[0]}" if wrong_layer else ""))
    supplies = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    layer = target["supply_pin_layer"]
    on_layer = [bterm.getName() for bterm in supplies
                if any(box.getTechLayer() is not None and box.getTechLayer().getName() == layer
                       for pin in bterm.getBPins() for box in pin.getBoxes())]
    check.item("supply pins", len(supplies) >= 2 and len(on_layer) == len(supplies),
               f"{len(supplies)} supply ports, {len(on_layer)} with pins on {layer}")


def check_top_rows(check, block, target, macros):
    """Slices in two rows around the strip, port edges facing it, narrow empty channels between them"""
    dbu = block.getDbUnitsPerMicron()
    slices = {inst.getName(): inst for inst in macros}
    rows = {"lower": [f"u_slice{k}" for k in range(4)], "upper": [f"u_slice{k}" for k in range(4, 8)]}
    wanted = {"lower": "R0", "upper": "MX"}
    edges = {}
    channels = []
    for row, names in rows.items():
        found = [slices.get(name) for name in names]
        if None in found:
            check.item(f"{row} row", False, f"slices {' '.join(names)} not all found")
            return
        orients = {inst.getOrient() for inst in found}
        heights = {inst.getBBox().yMin() for inst in found}
        check.item(f"{row} row", orients == {wanted[row]} and len(heights) == 1,
                   f"{' '.join(sorted(orients))} at {len(heights)} heights, target {wanted[row]} in one row")
        edges[row] = found[0].getBBox().yMax() if row == "lower" else found[0].getBBox().yMin()
        ordered = sorted(found, key=lambda inst: inst.getBBox().xMin())
        for left, right in zip(ordered, ordered[1:]):
            gap = right.getBBox().xMin() - left.getBBox().xMax()
            channels.append((left.getName(), right.getName(), left.getBBox().xMax(), right.getBBox().xMin(),
                             left.getBBox().yMin(), left.getBBox().yMax()))
            check.item(f"channel {left.getName()} to {right.getName()}", 0 < gap <= target["channel_max_um"] * dbu,
                       f"{um(block, gap):.3f} um, target at most {target['channel_max_um']} um")
    strip = um(block, edges["upper"] - edges["lower"])
    low, high = target["strip_um"]
    check.item("strip", low <= strip <= high, f"{strip:.3f} um between the rows' port edges, target {low} to {high} um")

    # Channels hold no logic: each is under a placement blockage and no cell other than a tap lies in it
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for left, right, x0, x1, y0, y1 in channels:
        covered = any(box.xMin() <= x0 and box.xMax() >= x1 and box.yMin() <= y0 and box.yMax() >= y1 for box in blockages)
        cells = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("TAPCELL")
                 and inst.isPlaced() and box_of(inst)[0] < x1 and box_of(inst)[2] > x0
                 and box_of(inst)[1] < y1 and box_of(inst)[3] > y0]
        check.item(f"channel {left} to {right} empty", covered and not cells,
                   ("under a placement blockage" if covered else "no placement blockage")
                   + f", {len(cells)} cells" + (f", first {cells[0]}" if cells else ""))
    return edges


def check_top_pins(check, block, edges, channels_x):
    """West and east pins reach the strip's ends; north pins reach it through the middle channel"""
    outside = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                side = edge_of(block, bterm)
                if side & {"west", "east"} and not (edges["lower"] <= box.yMin() and box.yMax() <= edges["upper"]):
                    outside.append(bterm.getName())
                if "north" in side and not (channels_x[0] <= box.xMin() and box.xMax() <= channels_x[1]):
                    outside.append(bterm.getName())
    check.item("pins at the strip", not outside,
               f"{len(outside)} pins off the strip's ends or the middle channel" + (f", first {outside[0]}" if outside else ""))


def clock_root(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def chain_loads(net, depth=16):
    """Chain inputs and output ports that a net reaches, through buffers and inverters that repair
    added: scan inputs of flip-flops, lockup latches and slice scan inputs"""
    inputs = [term for term in net.getITerms()
              if term.getMTerm().getName() == "SI"
              or (term.getMTerm().getName() == "D" and term.getInst().getMaster().getName().startswith("DLL"))
              or (term.getInst().getMaster().isBlock() and term.getMTerm().getName().startswith("scan_in["))]
    ports = [port.getName() for port in net.getBTerms() if port.getIoType() == "OUTPUT"]
    if depth == 0:
        return inputs, ports
    for term in net.getITerms():
        master = term.getInst().getMaster().getName()
        if term.isInputSignal() and re.match(r"(BUF|INV|HB)", master):
            output = next((out for out in term.getInst().getITerms() if out.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                more_inputs, more_ports = chain_loads(output.getNet(), depth - 1)
                inputs += more_inputs
                ports += more_ports
    return inputs, ports


def slice_chain_lengths(path):
    lengths = {}
    if not path:
        return lengths
    if not os.path.exists(path):
        raise ValueError(f"slice chain report {path} not found")
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if len(words) < 5 or words[0] != "chain":
                raise ValueError(f"{path}:{number} can't be parsed: {line.strip()}")
            lengths[words[1]] = int(words[4])
    return lengths


def check_chains(check, block, target, sync_path, need_chains, slice_lengths):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched and not need_chains:
        check.item("scan chains", True, f"{len(flops)} scan flip-flops, not stitched before placement")
        return
    firsts = set()
    if sync_path:
        if not os.path.exists(sync_path):
            raise ValueError(f"synchroniser list {sync_path} not found")
        with open(sync_path) as listing:
            for number, line in enumerate(listing, 1):
                words = line.split()
                if len(words) != 2:
                    raise ValueError(f"{sync_path}:{number} can't be parsed: {line.strip()}")
                firsts.add(words[0])
    chains = 0
    seen = set()
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        chains += 1
        index = match.group(1)
        net = bterm.getNet()
        members = []
        length = 0
        end = None
        while net is not None and end is None:
            following, ports = chain_loads(net)
            if f"scan_out[{index}]" in ports:
                end = f"scan_out[{index}]"
                break
            if len(following) != 1:
                break
            inst = following[0].getInst()
            pin = following[0].getMTerm().getName()
            key = f"{inst.getName()}/{pin}"
            if key in seen:
                break
            seen.add(key)
            if inst.getMaster().isBlock():
                chain = re.fullmatch(r"scan_in\[(\d+)\]", pin).group(1)
                if chain not in slice_lengths:
                    raise ValueError(f"no length for slice chain {chain}: give --slice-chains")
                length += slice_lengths[chain]
                members.append(inst)
                net = inst.findITerm(f"scan_out[{chain}]").getNet()
            elif pin == "D":
                net = inst.findITerm("Q").getNet()
            else:
                length += 1
                members.append(inst)
                net = inst.findITerm("QN").getNet()
        domains = {clock_root(inst.findITerm("core_clk" if inst.getMaster().isBlock() else "CLK")) for inst in members}
        check.item(f"scan chain {index} complete", end is not None and members,
                   f"{length} flip-flops from scan_in[{index}]" + (f" to {end}" if end else ", no scan_out reached"))
        check.item(f"scan chain {index} length", length <= target["scan_max_length"],
                   f"{length}, target at most {target['scan_max_length']}")
        check.item(f"scan chain {index} clock domains", len(domains) == 1 and None not in domains,
                   f"{' '.join(sorted(str(domain) for domain in domains))}")
        if members:
            check.item(f"scan chain {index} end", members[-1].getName() not in firsts,
                       f"ends on {members[-1].getName()}")
    check.item("scan chain count", chains == target["scan_chains"], f"{chains}, target {target['scan_chains']}")
    missing = [inst.getName() for inst in flops if f"{inst.getName()}/SI" not in seen]
    check.item("scan coverage", not missing,
               f"{len(flops) - len(missing)} of {len(flops)} scan flip-flops on a chain" + (f", first left out {missing[0]}" if missing else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, choices=sorted(TARGETS))
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--sync", help="synchroniser stages listed at synthesis")
    parser.add_argument("--slice-chains", help="the slice's chain report, for a top whose chains pass through slices")
    parser.add_argument("--floorplan", action="store_true", help="the layout is not placed yet")
    args = parser.parse_args()

    check = Check()
    target = TARGETS[args.design]
    try:
        print(f"check_floorplan: {args.design}, settings {args.config}, layout {args.odb or args.def_file}", flush=True)
        settings = read_settings(args.config)
        die = check_settings(check, target, settings, args.design)
        block = load(args)
        check_outline(check, block, die)
        macros = check_macros(check, block, target)
        if args.design == "pde_slice":
            check_sram_pins(check, block, macros)
        else:
            edges = check_top_rows(check, block, target, macros)
            if edges:
                middle = sorted(inst.getBBox().xMax() for inst in macros if inst.getName() in ("u_slice1", "u_slice5"))
                right = sorted(inst.getBBox().xMin() for inst in macros if inst.getName() in ("u_slice2", "u_slice6"))
                check_top_pins(check, block, edges, (middle[-1], right[0]))
        check_keepouts(check, block, macros, target)
        check_utilisation(check, block, target)
        check_pins(check, block, target, settings)
        check_chains(check, block, target, args.sync, not args.floorplan, slice_chain_lengths(args.slice_chains))
    except (OSError, ValueError, KeyError) as error:
        check.item("input", False, str(error))
    if check.failures:
        print(f"check_floorplan: FAIL, {check.failures} items missed")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
