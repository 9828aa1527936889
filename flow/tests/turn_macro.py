"""Macro turned by 90 degrees"""
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
macro = next(i for i in block.getInsts() if i.getMaster().isBlock())
x, y = macro.getLocation()
macro.setPlacementStatus("PLACED")
macro.setOrient("R90")
macro.setLocation(x, y)
macro.setPlacementStatus("FIRM")
print(f"turn_macro: {macro.getName()} turned R90")
odb.write_db(db, sys.argv[2])
