#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py    Floorplan, pin, scan and layer targets on a database
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_list

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
DIE = (0.0, 0.0, 2964.48, 1992.06)
CORE = (17.76, 18.90, 2946.72, 1973.16)
DIE_AREA_LIMIT = 5906000.0
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
HALO = 20.0
CHANNEL = 110.0
BANK_CHANNEL = 150.0
INSET = 30.0
GRID = 0.005

BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"
LIST = "RM_IHPSG13_1P_512x64_c2_bm_bist"
DEGREE = "RM_IHPSG13_2P_512x16_c2_bm_bist"
DENSE = "RM_IHPSG13_1P_64x64_c2_bm_bist"

SIGNAL_PIN_LAYERS = {"Metal2", "Metal3"}
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
ROUTING = {"MIN_ROUTING_LAYER": "Metal2", "MAX_ROUTING_LAYER": "Metal5"}

FIRST_STAGE = re.compile(r"\.stage1\$")
CORE_CHAINS = 8
FABRIC_CHAIN = 8

# Hold repair puts delay cells on scan paths of the routed database
BUFFER = re.compile(r"sg13g2_(buf_|dlygate)")


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<22} {detail}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

# The outline is the one fixed at RTL freeze, so any difference fails
def check_outline(report, block):
    for label, area in (("die", block.getDieArea()), ("core", block.getCoreArea())):
        x0, y0, x1, y1 = box_um(block, area)
        aspect = (x1 - x0) / (y1 - y0)
        report.check(f"outline {label}", abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                     f"{x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.4f} (3:2 within 1%)")

    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    area = (die[2] - die[0]) * (die[3] - die[1])
    fixed = all(abs(a - b) < GRID for a, b in zip(die + core, DIE + CORE))
    report.check("die area", area <= DIE_AREA_LIMIT and fixed,
                 f"{area:,.0f} um2 (at most {DIE_AREA_LIMIT:,.0f}), die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}, "
                 f"core at ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f})"
                 + ("" if fixed else f", fixed outline is die {DIE[2]:.2f} x {DIE[3]:.2f}, "
                    f"core ({CORE[0]:.2f}, {CORE[1]:.2f}) to ({CORE[2]:.2f}, {CORE[3]:.2f})"))


def check_utilization(report, block):
    x0, y0, x1, y1 = box_um(block, block.getCoreArea())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / ((x1 - x0) * (y1 - y0))
    report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% of the core at the floorplan (53% within a point)")


# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

def pin_side(orient):
    return {"R0": "south", "MX": "north"}.get(orient)


def facing_distance(block, macro, others, core):
    box = box_um(block, macro.getBBox())
    side = pin_side(macro.getOrient())
    nearest = (box[1] - core[1]) if side == "south" else (core[3] - box[3])
    for other in others:
        if other is macro:
            continue
        obox = box_um(block, other.getBBox())
        if obox[2] <= box[0] or obox[0] >= box[2]:
            continue
        if side == "south" and obox[3] <= box[1]:
            nearest = min(nearest, box[1] - obox[3])
        if side == "north" and obox[1] >= box[3]:
            nearest = min(nearest, obox[1] - box[3])
    return nearest


def check_macros(report, block):
    core = box_um(block, block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report.check("macro count", len(macros) == 14, f"{len(macros)} SRAMs")

    problems = []
    for macro in macros:
        box = box_um(block, macro.getBBox())
        name = macro.getName()
        if macro.getPlacementStatus() not in ("LOCKED", "FIRM"):
            problems.append(f"{name} is {macro.getPlacementStatus()}")
        if any(abs(v / GRID - round(v / GRID)) > 1e-6 for v in box):
            problems.append(f"{name} is off the manufacturing grid")
        for edge in (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3]):
            if edge < -1e-6 or (1.0 < edge < INSET - 1.0):
                problems.append(f"{name} is {edge:.2f} um from the core edge")
    report.check("macro legality", not problems,
                 "inside the core, 30 um in or flush, locked, on grid" if not problems else "; ".join(problems[:6]))

    tight = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            distance = gap(box_um(block, first.getBBox()), box_um(block, second.getBBox()))
            if distance < 2 * HALO:
                tight.append(f"{first.getName()} / {second.getName()} {distance:.1f} um")
    report.check("macro spacing", not tight,
                 "every pair at least two halos apart" if not tight else "; ".join(tight[:6]))

    # Global placement leaves tie cells at SRAM pins; the cut rows and the
    # blockages are what keep the halo free once cells are legalized.
    blockages = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages()]
    uncovered = []
    rows_inside = 0
    for macro in macros:
        box = box_um(block, macro.getBBox())
        keep_out = (max(box[0] - HALO, core[0]), max(box[1] - HALO, core[1]),
                    min(box[2] + HALO, core[2]), min(box[3] + HALO, core[3]))
        if not any(b[0] <= keep_out[0] + 1e-3 and b[1] <= keep_out[1] + 1e-3 and
                   b[2] >= keep_out[2] - 1e-3 and b[3] >= keep_out[3] - 1e-3 for b in blockages):
            uncovered.append(macro.getName())
    for row in block.getRows():
        rbox = box_um(block, row.getBBox())
        if any(gap(rbox, box_um(block, macro.getBBox())) < HALO - 0.5 for macro in macros):
            rows_inside += 1
    report.check("macro halos", not uncovered and rows_inside == 0,
                 f"{len(macros) - len(uncovered)} of {len(macros)} SRAMs in a {HALO:.0f} um blockage, "
                 f"{rows_inside} rows inside a halo")

    narrow = []
    for macro in macros:
        side = pin_side(macro.getOrient())
        if side is None:
            narrow.append(f"{macro.getName()} has orientation {macro.getOrient()}")
            continue
        distance = facing_distance(block, macro, macros, core)
        if distance < CHANNEL:
            narrow.append(f"{macro.getName()} pins face {distance:.1f} um")
    report.check("pin channels", not narrow,
                 f"every SRAM's pins face at least {CHANNEL:.0f} um" if not narrow else "; ".join(narrow[:6]))

    by_master = {}
    for macro in macros:
        by_master.setdefault(macro.getMaster().getName(), []).append(macro)
    wrong = []
    middle_x = (core[0] + core[2]) / 2
    middle_y = (core[1] + core[3]) / 2
    banks = by_master.get(BANK, [])
    for bank in banks:
        box = box_um(block, bank.getBBox())
        if (box[0] + box[2]) / 2 < middle_x or box[1] < core[1] + (core[3] - core[1]) / 4:
            wrong.append(f"{bank.getName()} outside the east half's upper part")
        if bank.getOrient() == "R0":
            partner = [other for other in banks if other.getOrient() == "MX"
                       and abs(box_um(block, other.getBBox())[0] - box[0]) < 1.0
                       and BANK_CHANNEL - 0.5 <= box[1] - box_um(block, other.getBBox())[3] <= BANK_CHANNEL + 10.0]
            if len(partner) != 1:
                wrong.append(f"{bank.getName()} has no MX bank facing it across the channel")
    if sum(1 for bank in banks if bank.getOrient() == "R0") * 2 != len(banks):
        wrong.append("banks are not in R0 and MX pairs")
    for store in by_master.get(LIST, []):
        box = box_um(block, store.getBBox())
        south = (box[1] + box[3]) / 2 < middle_y
        if south and (store.getOrient() != "MX" or box[1] - core[1] > INSET + 1.0 or box[2] < middle_x):
            wrong.append(f"{store.getName()} is not an MX schedule store on the south edge of the east half")
        if not south and box[2] > middle_x:
            wrong.append(f"{store.getName()} is not an adjacency list in the west half")
    north_lists = sorted((s for s in by_master.get(LIST, []) if box_um(block, s.getBBox())[1] > middle_y),
                         key=lambda s: -s.getBBox().yMin())
    if [s.getOrient() for s in north_lists] != ["R0", "MX"] or \
            core[3] - box_um(block, north_lists[0].getBBox())[3] > INSET + 1.0:
        wrong.append("adjacency lists are not an R0 over MX pair at the north edge")
    for store in by_master.get(DEGREE, []):
        if store.getOrient() != "MX":
            wrong.append(f"{store.getName()} is {store.getOrient()}, not MX")
    for store in by_master.get(DENSE, []):
        if store.getOrient() != "R0":
            wrong.append(f"{store.getName()} is {store.getOrient()}, not R0")
    report.check("macro orientation", not wrong,
                 "banks, lists and stores as planned" if not wrong else "; ".join(wrong[:6]))


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

def edge_of(block, box):
    x0, y0, x1, y1 = box_um(block, block.getDieArea())
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": cx - x0, "east": x1 - cx, "south": cy - y0, "north": y1 - cy}
    return min(distances, key=distances.get), cx, cy


def check_pins(report, block):
    x0, y0, x1, y1 = box_um(block, block.getDieArea())
    width, height = x1 - x0, y1 - y0
    schedule_left = min((box_um(block, inst.getBBox())[0] for inst in block.getInsts()
                         if inst.getMaster().getName() == LIST and inst.getOrient() == "MX"
                         and inst.getBBox().yMin() < block.getCoreArea().yMin() + 100 * block.getDbUnitsPerMicron()),
                        default=x1)
    rules = [
        (r"s_axis_", "west", lambda cx, cy: height / 3 <= cy <= 2 * height / 3, "west edge, middle third"),
        (r"m_axis_", "east", lambda cx, cy: cy <= height / 2, "east edge, lower half"),
        (r"(ahb_|irq$|rst_fab_n$|clk_fab$)", "north", lambda cx, cy: width / 4 <= cx <= 3 * width / 4, "north edge, centre"),
        (r"(clk_core|rst_core_n)$", "south", lambda cx, cy: cx <= 100.0, "southwest corner"),
        (r"scan_", "south", lambda cx, cy: cx <= min(width / 2, schedule_left), "south edge, west of the schedule stores"),
    ]
    misplaced = []
    unplaced = 0
    layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes() or pins[0].getPlacementStatus() == "NONE":
            unplaced += 1
            continue
        box = pins[0].getBoxes()[0]
        layers.add(box.getTechLayer().getName())
        side, cx, cy = edge_of(block, box_um(block, box))
        for pattern, edge, where, text in rules:
            if re.match(pattern, name):
                if side != edge or not where(cx, cy):
                    misplaced.append(f"{name} at ({cx:.0f}, {cy:.0f}) on the {side} edge, wants {text}")
                break
        else:
            misplaced.append(f"{name} has no interface rule")
    report.check("pin sides", unplaced == 0 and not misplaced,
                 f"{unplaced} unplaced" + (f"; {'; '.join(misplaced[:5])}" if misplaced else ", every interface on its edge"))
    report.check("pin layers", layers <= SIGNAL_PIN_LAYERS, f"signal pins on {', '.join(sorted(layers)) or 'nothing'}")


# -----------------------------------------------------------------------------
# Supplies and layers
# -----------------------------------------------------------------------------

def check_supplies(report, block):
    floating = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                floating.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.check("supply connections", not floating,
                 "every supply pin on a net" if not floating else f"{len(floating)} open, e.g. {floating[0]}")
    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    supply_layers.add(box.getTechLayer().getName())
    report.check("supply pins", supply_layers == {SUPPLY_PIN_LAYER},
                 f"block supply pins on {', '.join(sorted(supply_layers)) or 'nothing'}")

    straps = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        for swire in (net.getSWires() if net is not None else []):
            for box in swire.getWires():
                if not box.isVia():
                    straps.setdefault((name, box.getTechLayer().getName()), []).append(box_um(block, box))
    bare = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = box_um(block, inst.getBBox())
        for name in ("VDD", "VSS"):
            if not any(s[0] < box[2] and s[2] > box[0] and s[1] < box[3] and s[3] > box[1]
                       for s in straps.get((name, "Metal5"), [])):
                bare.append(f"{inst.getName()} has no {name} Metal5 stripe")
    layers = sorted({layer for (name, layer) in straps})
    report.check("power grid", not bare and {"Metal1", "Metal5", "TopMetal1"} <= set(layers),
                 f"supply shapes on {', '.join(layers)}" + (f"; {'; '.join(bare[:4])}" if bare else
                                                            ", Metal5 stripes across every SRAM"))


def box_layer(box):
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        return via.getTopLayer().getName()
    return box.getTechLayer().getName()


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = []
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.append(decoder.getLayer().getName())
        opcode = decoder.next()
    return layers


def check_layers(report, block, config):
    settings = {}
    for line in open(config):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    wrong = [f"{key} = {settings.get(key)}" for key, value in ROUTING.items() if settings.get(key) != value]
    report.check("routing layers", not wrong,
                 "signals on Metal2 to Metal5" if not wrong else "; ".join(wrong))

    used = 0
    for net in block.getNets():
        for swire in net.getSWires():
            used += sum(1 for box in swire.getWires() if box_layer(box) == CHIP_LAYER)
        wire = net.getWire()
        if wire is not None:
            used += sum(1 for layer in wire_layers(wire) if layer == CHIP_LAYER)
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            used += sum(1 for box in pin.getBoxes() if box.getTechLayer().getName() == CHIP_LAYER)
    for blockage in block.getObstructions():
        used += blockage.getBBox().getTechLayer().getName() == CHIP_LAYER
    report.check("TopMetal2 free", used == 0, f"{used} shapes on {CHIP_LAYER}")


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    net = iterm.getNet()
    inverted = False
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName(), inverted
        driver = driver_of(net)
        if driver is None:
            break
        cell = driver.getInst().getMaster().getName()
        if cell.startswith("sg13g2_inv_"):
            inverted = not inverted
            pin = "A"
        elif cell.startswith("sg13g2_buf_"):
            pin = "A"
        elif "gcp_" in cell:
            pin = "CLK"
        else:
            break
        net = driver.getInst().findITerm(pin).getNet()
    return None, inverted


def follow(net, scan_flops):
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SCD" and iterm.getInst().getName() in scan_flops:
            return iterm.getInst()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "A" and BUFFER.match(inst.getMaster().getName()):
            output = inst.findITerm("X").getNet()
            if output is not None:
                found = follow(output, scan_flops)
                if found is not None:
                    return found
    return None


def reaches_port(net, port, depth=0):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    if depth > 8:
        return False
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "A" and BUFFER.match(inst.getMaster().getName()):
            output = inst.findITerm("X").getNet()
            if output is not None and reaches_port(output, port, depth + 1):
                return True
    return False


def driven_from(net, port, depth=0):
    while net is not None and depth < 32:
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        driver = driver_of(net)
        if driver is None or not BUFFER.match(driver.getInst().getMaster().getName()):
            return False
        net = driver.getInst().findITerm("A").getNet()
        depth += 1
    return False


# Level of a net whose only driver is a tie cell, or None
def tie_level(net):
    if net is None or net.getBTerms():
        return None
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        return None
    tie = spare_list.TIE_CELLS.get(drivers[0].getInst().getMaster().getName())
    if tie is None or drivers[0].getMTerm().getName() != tie[0]:
        return None
    return tie[1]


# Listed spares are in the database as listed, and every listed flop sits on
# its tie nets with its output unread. Returns the listed flops.
def check_spares(report, block, path):
    try:
        spares = spare_list.load(path, (inst.getName() for inst in block.getInsts()))
    except (spare_list.SpareError, OSError) as error:
        report.check("spare list", False, str(error))
        return set()
    if not spares:
        report.check("spare list", True, f"no spare list and no cell named spare_* ({path} absent)")
        return set()

    missing = []
    wrong = []
    flops = set()
    off_tie = []
    for name, entry in sorted(spares.items()):
        inst = block.findInst(name)
        if inst is None:
            missing.append(name)
            continue
        master = inst.getMaster()
        if master.getName() != entry["master"]:
            wrong.append(f"{name} is a {master.getName()}, listed as {entry['master']}")
        if master.findMTerm("SCD") is None:
            continue
        flops.add(name)
        for pin, level in spare_list.FLOP_TIES.items():
            iterm = inst.findITerm(pin)
            net = iterm.getNet() if iterm is not None else None
            if tie_level(net) != level:
                off_tie.append(f"{name}/{pin} on {net.getName() if net is not None else 'no net'}, not tie-{level}")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None and (len(net.getITerms()) > 1 or net.getBTerms()):
                off_tie.append(f"{name}/{iterm.getMTerm().getName()} drives {net.getName()}")
    islands = len({entry["island"] for entry in spares.values()})
    report.check("spare list", not missing and not wrong,
                 f"{len(spares)} spares in {islands} islands, {len(missing)} missing from the database"
                 + (f"; {'; '.join((missing[:4] + wrong)[:6])}" if missing or wrong else ""))
    report.check("spare flops", not off_tie,
                 f"{len(flops)} listed flops, CLK, D, SCD and SCE on tie-low and RESET_B on tie-high nets"
                 + (f"; {len(off_tie)} pins wrong: {'; '.join(off_tie[:5])}" if off_tie else ""))
    return flops


def check_scan(report, block, spare_flops):
    scan_flops = {inst.getName(): inst for inst in block.getInsts()
                  if inst.getMaster().findMTerm("SCD") is not None and inst.getName() not in spare_flops}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sg13g2_(df|dl)", inst.getMaster().getName()) and not BUFFER.match(inst.getMaster().getName())]
    report.check("scan flops", not plain and len(scan_flops) > 0,
                 f"{len(scan_flops)} scan flops and {len(spare_flops)} spare flops, {len(plain)} plain flops or latches")

    enable = block.findBTerm("scan_en").getNet()
    stray = [name for name, inst in scan_flops.items()
             if not driven_from(inst.findITerm("SCE").getNet(), "scan_en")]
    report.check("scan enable", enable is not None and not stray,
                 "every scan flop's SCE from scan_en" if not stray else f"{len(stray)} flops off scan_en, e.g. {stray[0]}")

    covered = set()
    problems = []
    lengths = []
    for index in range(CORE_CHAINS + 1):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        net = scan_in.getNet() if scan_in is not None else None
        chain = []
        inst = follow(net, scan_flops) if net is not None else None
        while inst is not None and inst.getName() not in covered and len(chain) <= len(scan_flops):
            chain.append(inst)
            covered.add(inst.getName())
            output = inst.findITerm("Q").getNet()
            if output is None:
                break
            inst = follow(output, scan_flops)
        lengths.append(len(chain))
        if not chain:
            problems.append(f"chain {index} is empty")
            continue
        last_net = chain[-1].findITerm("Q").getNet()
        if last_net is None or not reaches_port(last_net, f"scan_out[{index}]"):
            problems.append(f"chain {index} does not end on scan_out[{index}]")
        clocks = {clock_root(inst.findITerm("CLK")) for inst in chain}
        wanted = ("clk_fab" if index == FABRIC_CHAIN else "clk_core", False)
        if clocks != {wanted}:
            problems.append(f"chain {index} mixes {sorted(str(c) for c in clocks)}")
        if FIRST_STAGE.search(chain[-1].getName()):
            problems.append(f"chain {index} ends on {chain[-1].getName()}")
        for first, second in zip(chain, chain[1:]):
            if FIRST_STAGE.search(first.getName()) and first.findITerm("Q").getNet().getName() != \
                    (second.findITerm("D").getNet().getName() if second.findITerm("D").getNet() else ""):
                problems.append(f"chain {index} runs {first.getName()} into {second.getName()}")
    missing = sorted(set(scan_flops) - covered)
    report.check("scan chains", not problems and not missing,
                 f"9 chains of {', '.join(str(n) for n in lengths)} flops, {len(missing)} flops off every chain"
                 + (f", e.g. {missing[0]}" if missing else "")
                 + (f"; {'; '.join(problems[:5])}" if problems else ""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--floorplan", help="floorplan database for the starting utilization (default: beside --odb)")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--spares", help="spare list (default: spares.txt beside --odb)")
    args = parser.parse_args()

    if odb is None:
        command = ["openroad", "-no_init", "-no_splash", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        sys.exit(subprocess.run(command).returncode)

    floorplan = args.floorplan or os.path.join(os.path.dirname(args.odb), "2_floorplan.odb")
    spares = args.spares or os.path.join(os.path.dirname(args.odb), "spares.txt")
    report = Report()

    database = odb.dbDatabase.create()
    odb.read_db(database, floorplan)
    check_utilization(report, database.getChip().getBlock())

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    check_outline(report, block)
    check_macros(report, block)
    check_pins(report, block)
    check_supplies(report, block)
    check_layers(report, block, args.config)
    check_scan(report, block, check_spares(report, block, spares))

    print(f"{report.passes} passed, {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
