"""Shapes of an OpenDB database for the layout pictures, written as a scene that draw_scene.py renders."""
import hashlib
import json
import os
import re
import sys

import odb


def fail(tool, message):
    sys.exit(f"{tool} FAIL: {message}")


def open_block(path, tool):
    if not os.path.isfile(path):
        fail(tool, f"no database at {path}")
    # a file of another format aborts read_db with its own message
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(tool, f"{path} holds no block")
    if block.getDieArea().dx() <= 0:
        fail(tool, f"{path} has no die area")
    if not block.getInsts():
        fail(tool, f"{path} has no instances")
    return block


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return f"{path} (sha256 {digest.hexdigest()[:12]})"


def plain(name):
    return name.replace("\\", "")


def microns(block, box):
    scale = block.getDbUnitsPerMicron()
    return [box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale]


def die(block):
    return microns(block, block.getDieArea())


def cell_area(block, inst):
    master = inst.getMaster()
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / scale / scale


# strap shapes
def straps(block, layer_names):
    found = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() not in layer_names:
                    continue
                key = (net.getName(), shape.getTechLayer().getName())
                found.setdefault(key, []).append(microns(block, shape))
    return found


# pins by edge and family
def pin_family(name):
    stem = plain(name).split("[")[0]
    if "_" not in stem:
        return stem
    return stem.rsplit("_", 1)[0] + "_*"


def pin_groups(block):
    left, bottom, right, top = die(block)
    groups = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                x0, y0, x1, y1 = microns(block, shape)
                x, y = (x0 + x1) / 2, (y0 + y1) / 2
                edge = min((x - left, "west"), (right - x, "east"), (y - bottom, "south"), (top - y, "north"))[1]
                groups.setdefault((edge, pin_family(term.getName())), []).append((x, y))
    # a family that holds one port is named by that port
    names = {}
    for term in block.getBTerms():
        names.setdefault(pin_family(term.getName()), set()).add(plain(term.getName()).split("[")[0])
    result = []
    for (edge, family), points in sorted(groups.items()):
        label = next(iter(names[family])) if len(names[family]) == 1 else family
        result.append({"edge": edge, "name": label, "points": points})
    return result


def write_scene(path, scene):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".tmp", "w") as stream:
        json.dump(scene, stream)
    os.replace(path + ".tmp", path)


def ordered_rules(rules):
    return [(re.compile(pattern), group) for pattern, group in rules]
