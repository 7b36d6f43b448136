import re

import odb

PIN_DEPTH_UM = 0.144


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def bus(block, name):
    """The bits of a port bus (or the scalar port), in bit order."""
    bits = []
    for bterm in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", bterm.getName())
        if match:
            bits.append((int(match.group(1) or 0), bterm))
    return [bterm for _, bterm in sorted(bits, key=lambda item: item[0])]


def vertical(layer):
    return layer.getDirection() == "VERTICAL"


def free_tracks(block, layer):
    """Track coordinates of a layer across the die edge, without those under a supply strap."""
    grid = block.findTrackGrid(layer)
    tracks = grid.getGridX() if vertical(layer) else grid.getGridY()
    half = layer.getWidth() // 2 + layer.getSpacing()
    blocked = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() != layer:
                    continue
                if vertical(layer):
                    blocked.append((box.xMin() - half, box.xMax() + half))
                else:
                    blocked.append((box.yMin() - half, box.yMax() + half))
    return [t for t in sorted(tracks) if not any(low < t < high for low, high in blocked)]


def assign(tracks, wanted, min_gap, limit):
    """Give each wanted coordinate, in order, the nearest track at least min_gap past the last one."""
    chosen = []
    index = 0
    for target in wanted:
        floor = chosen[-1] + min_gap if chosen else tracks[0]
        while index < len(tracks) and tracks[index] < floor:
            index += 1
        while index + 1 < len(tracks) and abs(tracks[index + 1] - target) < abs(tracks[index] - target):
            index += 1
        if index >= len(tracks) or tracks[index] > limit:
            raise RuntimeError(f"no room past {len(chosen)} of {len(wanted)} pins")
        chosen.append(tracks[index])
    return chosen


def spread(low, high, count):
    """Coordinates of count pins spread evenly over [low, high]."""
    step = (high - low) / count
    return [int(low + (i + 0.5) * step) for i in range(count)]


def place(block, bterms, side, layer, coordinates):
    """Pins on the die edge: N and S on a vertical layer, W and E on a horizontal one."""
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    depth = int(PIN_DEPTH_UM * dbu)
    half = layer.getWidth() // 2
    for bterm, center in zip(bterms, coordinates):
        for bpin in list(bterm.getBPins()):
            odb.dbBPin.destroy(bpin)
        bpin = odb.dbBPin.create(bterm)
        if side == "N":
            odb.dbBox.create(bpin, layer, center - half, die.yMax() - depth, center + half, die.yMax())
        elif side == "S":
            odb.dbBox.create(bpin, layer, center - half, die.yMin(), center + half, die.yMin() + depth)
        elif side == "W":
            odb.dbBox.create(bpin, layer, die.xMin(), center - half, die.xMin() + depth, center + half)
        else:
            odb.dbBox.create(bpin, layer, die.xMax() - depth, center - half, die.xMax(), center + half)
        bpin.setPlacementStatus("FIRM")
