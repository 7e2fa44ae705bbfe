# =============================================================================
# meco_splice.py    Wires of the changed nets into the patched database
# =============================================================================

# Run by openroad -python. Both databases are read from the same LEFs, so a
# wire appended from the scratch database keeps its layers and vias; every
# spliced wire is decoded again and compared with its source to prove it.

import os
import sys

import odb

results = os.environ["RESULTS_DIR"]
objects = os.environ["OBJECTS_DIR"]
reports = os.environ["REPORTS_DIR"]


def decoded(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return ops
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            ops.append(("path", decoder.getLayer().getName(), decoder.getWireType()))
        elif op == odb.dbWireDecoder.POINT:
            ops.append(("point", tuple(decoder.getPoint())))
        elif op == odb.dbWireDecoder.POINT_EXT:
            ops.append(("point", tuple(decoder.getPoint_ext())))
        elif op == odb.dbWireDecoder.TECH_VIA:
            ops.append(("via", decoder.getTechVia().getName()))
        elif op == odb.dbWireDecoder.VIA:
            ops.append(("via", decoder.getVia().getName()))
        else:
            ops.append(("op", op))


patched = odb.dbDatabase.create()
odb.read_db(patched, os.path.join(results, "5_meco_patched.odb"))
routed = odb.dbDatabase.create()
odb.read_db(routed, os.path.join(results, "5_meco_routed.odb"))
patched_block = patched.getChip().getBlock()
routed_block = routed.getChip().getBlock()

if [layer.getName() for layer in patched.getTech().getLayers()] != \
        [layer.getName() for layer in routed.getTech().getLayers()]:
    sys.exit("meco_splice: the two databases have different layer stacks")

modes = {}
for line in open(os.path.join(objects, "meco_route_modes.txt")):
    if line.strip():
        mode, name = line.split(None, 1)
        modes[name.strip()] = mode

# A whole net takes the new wire in place of its old one. A branch net keeps
# its wire, and the branch is appended to it.
layers = {}
spliced = 0
for name, mode in modes.items():
    if mode == "trim":
        continue
    target = patched_block.findNet(name)
    source = routed_block.findNet(name)
    if target is None or source is None:
        sys.exit(f"meco_splice: net {name} is missing in one of the databases")
    before = []
    if target.getWire() is not None:
        if mode == "whole":
            odb.dbWire.destroy(target.getWire())
        else:
            before = decoded(target.getWire())
    if source.getWire() is None:
        if mode == "branch":
            sys.exit(f"meco_splice: branch of {name} has no wire")
        continue
    added = decoded(source.getWire())
    if any(op[0] == "op" and op[1] in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM) for op in added):
        sys.exit(f"meco_splice: wire of {name} names pins of the scratch database")
    wire = target.getWire() if target.getWire() is not None else odb.dbWire.create(target)
    wire.append(source.getWire())
    if decoded(wire) != before + added:
        sys.exit(f"meco_splice: wire of {name} differs after the splice")
    layers[name] = (mode, sorted({op[1] for op in added if op[0] in ("path", "via")}))
    spliced += 1

odb.write_db(patched, os.path.join(results, "6_1_fill.odb"))
with open(os.path.join(reports, "meco_routed_layers.rpt"), "w") as handle:
    handle.write("# Layers of the new wires and branches in the metal-only database\n")
    handle.write(f"# all new wires: {' '.join(sorted({layer for _, names in layers.values() for layer in names}))}\n")
    for name, mode in modes.items():
        handle.write(f"{name:50s} {mode:6s} {' '.join(layers.get(name, (mode, ['(trimmed)' if mode == 'trim' else '(no wire)']))[1])}\n")
used_layers = sorted({layer for _, names in layers.values() for layer in names})
print(f"meco_splice: {spliced} wires spliced, {sum(1 for mode in modes.values() if mode != 'trim')} nets routed, "
      f"{len(modes)} touched; new wires on {' '.join(used_layers) if used_layers else 'no layer'}")
