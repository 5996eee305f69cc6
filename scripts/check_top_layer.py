"""Signal wiring above the top routing layer"""

import os
import sys

import odb

DATABASE = os.environ.get("CHECK_DB", os.path.join(os.environ.get("FLOW_DIR", "build/flow"), "final.odb"))
TOP_LAYER = os.environ.get("TOP_LAYER", "Metal5")
SUPPLY_TYPES = ("POWER", "GROUND")
SHOWN = 10


def say(text):
    print("check_top_layer: %s" % text, flush=True)


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def where(block, x, y):
    return "(%.3f, %.3f)" % (microns(x, block), microns(y, block))


def pad_pin_boxes(net, layer):
    """Pin shapes of the pads that the net reaches, on one layer, in chip coordinates."""
    boxes = []
    for iterm in net.getITerms():
        instance = iterm.getInst()
        if not instance.getMaster().getType().startswith("PAD"):
            continue
        for shape_layer, box in iterm.getGeometries():
            if shape_layer.getName() == layer.getName():
                boxes.append(box)
    return boxes


def inside(box, boxes):
    return any(outer.xMin() <= box.xMin() and outer.yMin() <= box.yMin()
               and outer.xMax() >= box.xMax() and outer.yMax() >= box.yMax() for outer in boxes)


# read the database
if not os.path.isfile(DATABASE):
    say("ERROR no database %s" % DATABASE)
    sys.exit(2)
database = odb.dbDatabase.create()
odb.read_db(database, DATABASE)
block = database.getChip().getBlock()
tech = database.getTech()
limit = tech.findLayer(TOP_LAYER)
if limit is None or limit.getRoutingLevel() == 0:
    say("ERROR %s is no routing layer" % TOP_LAYER)
    sys.exit(2)
top_level = limit.getRoutingLevel()
say("reading %s, no signal wire above %s" % (DATABASE, TOP_LAYER))


def above(layer):
    if layer is None:
        return False
    if layer.getRoutingLevel() > 0:
        return layer.getRoutingLevel() > top_level
    upper = layer.getUpperLayer()
    return upper is not None and upper.getRoutingLevel() > top_level


def via_above(via):
    return via is not None and (above(via.getTopLayer()) or above(via.getBottomLayer()))


findings = []
nets = 0
segments = 0
ports = 0
pad_pins = 0
for net in block.getNets():
    if net.getSigType() in SUPPLY_TYPES:
        continue
    nets += 1

    # decode the routed wire
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        opened = False
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                opened = above(layer)
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                segments += 1
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                if via_above(via):
                    findings.append("%s via %s" % (net.getName(), via.getName()))
                layer = decoder.getLayer()
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                segments += 1
                if opened:
                    x, y = decoder.getPoint()[:2]
                    findings.append("%s wire on %s at %s" % (net.getName(), layer.getName(), where(block, x, y)))
                    opened = False
            opcode = decoder.next()

    # check special wires of signal nets
    for special in net.getSWires():
        for box in special.getWires():
            segments += 1
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                if via_above(via):
                    findings.append("%s special via %s at %s" % (net.getName(), via.getName(),
                                                                where(block, box.xMin(), box.yMin())))
            elif above(box.getTechLayer()):
                findings.append("%s special wire on %s at %s" % (net.getName(), box.getTechLayer().getName(),
                                                                 where(block, box.xMin(), box.yMin())))

    # Accept a port above the limit only on a pin shape of the pad that it names.
    for terminal in net.getBTerms():
        for pin in terminal.getBPins():
            for box in pin.getBoxes():
                ports += 1
                layer = box.getTechLayer()
                if not above(layer):
                    continue
                if inside(box, pad_pin_boxes(net, layer)):
                    pad_pins += 1
                    continue
                findings.append("port %s on %s at %s, off its pad's pin" % (terminal.getName(), layer.getName(),
                                                                            where(block, box.xMin(), box.yMin())))

say("%d signal nets, %d wire points and vias, %d port shapes" % (nets, segments, ports))
say("%d port shapes above %s lie on their pads' own pins" % (pad_pins, TOP_LAYER))
for finding in findings[:SHOWN]:
    say("  %s" % finding)
if len(findings) > SHOWN:
    say("  and %d more" % (len(findings) - SHOWN))
if findings:
    say("FAIL: %d signal shapes above %s" % (len(findings), TOP_LAYER))
    sys.exit(1)
say("PASS: no signal wire, via or port above %s outside the pads' pins" % TOP_LAYER)
