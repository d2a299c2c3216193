#!/usr/bin/env python3
"""Writes the metal fill self-test's layout: a 60 x 40 um die with a macro
cell, Metal2 to Metal4 wires at several pitches and an empty corner."""

import sys

import klayout.db as db

gds, def_file = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fill_case")
macro = layout.create_cell("RM_IHPSG13_case")
macro.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 8000, 6000))
top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(40000, 25000))))
metal2, metal3, metal4 = layout.layer(10, 0), layout.layer(30, 0), layout.layer(50, 0)
# Upright Metal2 wires, 0.2 um wide, close together on the left and apart on the right
for index in range(12):
    x = 2000 + index * 1200
    top.shapes(metal2).insert(db.Box(x, 1000, x + 200, 39000))
for index in range(4):
    x = 20000 + index * 4700
    top.shapes(metal2).insert(db.Box(x, 1000, x + 200, 39000))
# Flat Metal3 wires and a Metal4 plate
for index in range(6):
    y = 3000 + index * 5300
    top.shapes(metal3).insert(db.Box(1000, y, 59000, y + 200))
top.shapes(metal4).insert(db.Box(10000, 10000, 30000, 20000))
layout.write(gds)
with open(def_file, "w") as file:
    file.write("VERSION 5.8 ;\nDESIGN fill_case ;\nUNITS DISTANCE MICRONS 1000 ;\n"
               "DIEAREA ( 0 0 ) ( 60000 40000 ) ;\nEND DESIGN\n")
