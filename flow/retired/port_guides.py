"""Retired without a flow run with port_reroute.tcl (see there): rewrite the global-route guides of one edge's input port nets onto a band of one layer

Run by port_reroute.tcl with openroad -python, between the global and the detailed route:

    PORT_GUIDES_DB=... PORT_REROUTE_EDGE=north PORT_REROUTE_LAYER=M7 openroad -python -exit port_guides.py

Each net's guides over the macros beside the pins are replaced by a band of PORT_REROUTE_LAYER,
PORT_REROUTE_BAND um wide and centred on the channel, which all the nets share; the layer below
(PORT_REROUTE_JOG_LAYER) joins the band to the pin's guides in the margin above the macros and to
the load's guides in the strip below them. The band's box is written to PORT_GUIDES_BAND, where the
detailed route closes all but every PORT_REROUTE_PITCH-th track of the layer for the time it runs,
so that the nets lie apart.
"""

import math
import os
import sys

import odb


def fail(message):
    print(f"port_guides: {message}")
    sys.exit(1)


def main():
    path = os.environ["PORT_GUIDES_DB"]
    edge = os.environ["PORT_REROUTE_EDGE"]
    if edge != "north":
        fail("only the north edge is handled")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    column_layer = tech.findLayer(os.environ["PORT_REROUTE_LAYER"])
    jog_layer = tech.findLayer(os.environ["PORT_REROUTE_JOG_LAYER"])
    if column_layer is None or jog_layer is None:
        fail("unknown layer")
    die = block.getDieArea()

    # The input port nets on the edge, by pin x
    nets = []
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT":
            continue
        net = bterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        box = bterm.getBBox()
        if box.yMax() == die.yMax():
            nets.append(((box.xMin() + box.xMax()) // 2, net))
    if not nets:
        fail("no input port on the edge")
    nets.sort(key=lambda item: item[0])
    low_x = nets[0][0]
    high_x = nets[-1][0]

    # The macros on either side of the channel under the pins
    left = right = None
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        # of those that end nearest the channel, the one nearest the edge
        if box.xMax() <= low_x and (left is None or (box.xMax(), box.yMax()) > (left.xMax(), left.yMax())):
            left = box
        if box.xMin() >= high_x and (right is None or (-box.xMin(), box.yMax()) > (-right.xMin(), right.yMax())):
            right = box
    if left is None or right is None:
        fail("no macros beside the pins")
    span_low = max(left.yMin(), right.yMin())
    span_high = min(left.yMax(), right.yMax())
    centre = (left.xMax() + right.xMin()) // 2

    grid = block.getGCellGrid()
    x_origin, x_count, x_step = grid.getGridPatternX(0)
    y_origin, y_count, y_step = grid.getGridPatternY(0)

    def column_of(x):
        return (x - x_origin) // x_step

    def row_of(y):
        return (y - y_origin) // y_step

    # The band of gcell columns that the nets' columns share, centred on the channel
    half = int(float(os.environ["PORT_REROUTE_BAND"]) * block.getDbUnitsPerMicron() / 2)
    band_low = column_of(centre - half)
    band_high = column_of(centre + half)
    centre_column = column_of(centre)

    row_top = row_of(span_high) + 1          # the first gcell row above the macros
    row_pin = row_of(die.yMax() - 1)         # the row of the pins
    row_bottom = row_of(span_low) - 1        # the last gcell row below the macros

    def cell_box(column_low, row_low, column_high, row_high):
        return odb.Rect(x_origin + column_low * x_step, y_origin + row_low * y_step,
                        x_origin + (column_high + 1) * x_step, y_origin + (row_high + 1) * y_step)

    routing = {layer.getRoutingLevel(): layer for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    jog_level = jog_layer.getRoutingLevel()
    column_level = column_layer.getRoutingLevel()

    # Only the nets whose guides cross the macros' rows are moved
    def crosses(net):
        return any(row_of(guide.getBox().yMin()) <= row_bottom and row_of(guide.getBox().yMax() - 1) >= row_top
                   for guide in net.getGuides())

    kept_nets = [(x, net) for x, net in nets if crosses(net)]
    for x, net in nets:
        if not crosses(net):
            print(f"port_guides: {net.getName()} does not cross the macros' rows and keeps its guides")
    nets = kept_nets

    for pin_x, net in nets:
        column = min(max(column_of(pin_x), band_low), band_high)  # where the load's end is sought
        guides = list(net.getGuides())
        kept = []
        load_cells = set()
        for guide in guides:
            box = guide.getBox()
            layer = guide.getLayer()
            via = guide.getViaLayer()
            rows = (row_of(box.yMin()), row_of(box.yMax() - 1))
            if rows[0] >= row_top or rows[1] <= row_bottom:
                if rows[1] <= row_bottom:
                    load_cells.add((column_of(box.xMin()), rows[0], layer.getRoutingLevel()))
                kept.append((layer, via, guide.isConnectedToTerm(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                continue
            # A guide that crosses the macros keeps its parts above and below them
            if rows[1] >= row_top:
                kept.append((layer, via, guide.isConnectedToTerm(),
                             odb.Rect(box.xMin(), y_origin + row_top * y_step, box.xMax(), box.yMax())))
            if rows[0] <= row_bottom:
                kept.append((layer, via, guide.isConnectedToTerm(),
                             odb.Rect(box.xMin(), box.yMin(), box.xMax(), y_origin + (row_bottom + 1) * y_step)))
                load_cells.add((column_of(box.xMin()), row_bottom, layer.getRoutingLevel()))
        for guide in guides:
            odb.dbGuide.destroy(guide)

        # The pin's end: every layer from the pin's to the jog layer in the pin's column, down to the
        # first row above the macros, a jog to the column, and the column
        pin_column = column_of(pin_x)
        added = []
        pin_level = None
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    pin_level = box.getTechLayer().getRoutingLevel()
        if pin_level is None:
            fail(f"{net.getName()}: the port has no pin shape")
        for level in range(min(pin_level, jog_level), max(pin_level, jog_level) + 1):
            added.append((routing[level], True, cell_box(pin_column, row_top, pin_column, row_pin)))
        added.append((jog_layer, False, cell_box(min(pin_column, band_low), row_top, max(pin_column, band_high), row_pin)))
        added.append((column_layer, False, cell_box(band_low, row_bottom - 5, band_high, row_pin)))

        # The load's end: the jog layer from the column to the load's guides below the macros, and
        # every layer down to the lowest of those guides there
        if not load_cells:
            fail(f"{net.getName()}: no guide below the macros")
        load_column = min(load_cells, key=lambda cell: abs(cell[0] - column))[0]
        load_row = max(cell[1] for cell in load_cells if cell[0] == load_column)
        low_level = min(cell[2] for cell in load_cells if cell[0] == load_column)
        row_low = min(load_row, row_bottom - 5)
        added.append((jog_layer, False, cell_box(min(load_column, band_low), row_low, max(load_column, band_high), row_bottom)))
        for level in range(low_level, jog_level + 1):
            added.append((routing[level], True, cell_box(load_column, row_low, load_column, row_bottom)))

        for layer, via, to_term, box in kept:
            guide = odb.dbGuide.create(net, layer, via, box, False)
            guide.setIsConnectedToTerm(to_term)
        for layer, stack, box in added:
            via = routing[layer.getRoutingLevel() + 1] if stack and layer != column_layer else layer
            odb.dbGuide.create(net, layer, via, box, False)
        print(f"port_guides: {net.getName()} on the band, joined at column {column} and load column {load_column}")

    # The band over the macros, for the detailed route's track pattern
    band = cell_box(band_low, row_bottom + 1, band_high, row_top - 1)
    with open(os.environ["PORT_GUIDES_BAND"], "w") as handle:
        handle.write(f"{column_layer.getName()} {band.xMin()} {band.yMin()} {band.xMax()} {band.yMax()}\n")
    odb.write_db(db, path)
    print(f"port_guides: {len(nets)} nets on the {column_layer.getName()} band of columns {band_low} to {band_high}, wrote {path}")


if __name__ == "__main__":
    main()
