import sys

import odb

# u_stage0 turned to R0, which puts its match edge on the spine


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    tile = block.findInst("u_stage0")
    location = tile.getLocation()
    tile.setPlacementStatus("PLACED")
    tile.setOrient("R0")
    tile.setLocation(*location)
    tile.setPlacementStatus("FIRM")
    odb.write_db(db, sys.argv[2])


if __name__ == "__main__":
    main()
