#!/usr/bin/env python3
# three inverters whose inputs carry the same long Metal2 wire, for the strict antenna check:
# one left floating, one whose driver is joined only through Metal3, and one with a diode on the wire.
# The first two must be flagged and the third must pass.
import sys

import klayout.db as db

WIRE_LENGTH = 200.0
WIRE_WIDTH = 0.5
ROW_PITCH = 20.0
VIA = 0.19

# pin positions in the cells' abstracts
INVERTER_INPUT = (0.4675, 1.685)
INVERTER_OUTPUT = (0.97, 1.0)
DIODE_INPUT_LEFT = 0.38

if len(sys.argv) != 3:
    sys.exit("usage: antenna_probes.py STDCELL_GDS OUTPUT_GDS")
stdcell_gds, output_gds = sys.argv[1:]

layout = db.Layout()
layout.read(stdcell_gds)
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
if inverter is None or diode is None:
    sys.exit("antenna_probes: sg13g2_inv_1 or sg13g2_antennanp missing from %s" % stdcell_gds)
top = layout.create_cell("antenna_probes")
um = lambda value: int(round(value / layout.dbu))

metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)


def box(layer, left, bottom, right, top_edge):
    top.shapes(layer).insert(db.Box(um(left), um(bottom), um(right), um(top_edge)))


def via(layer, x, y):
    box(layer, x - VIA / 2, y - VIA / 2, x + VIA / 2, y + VIA / 2)


def place(cell, x, y):
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(um(x), um(y))))


def wired_inverter(y):
    place(inverter, 0.0, y)
    pin_x, pin_y = INVERTER_INPUT[0], y + INVERTER_INPUT[1]
    via(via1, pin_x, pin_y)
    box(metal2, pin_x - WIRE_WIDTH / 2, pin_y - WIRE_WIDTH / 2, WIRE_LENGTH, pin_y + WIRE_WIDTH / 2)
    return pin_y


# floating input
wired_inverter(0.0)

# driver joined through Metal3 only: its output pin gets a short Metal2 stub of its own
wire_y = wired_inverter(ROW_PITCH)
driver_x = WIRE_LENGTH + 20.0
place(inverter, driver_x, ROW_PITCH)
output_x, output_y = driver_x + INVERTER_OUTPUT[0], ROW_PITCH + INVERTER_OUTPUT[1]
via(via1, output_x, output_y)
box(metal2, output_x - 0.25, output_y - 0.25, output_x + 0.25, output_y + 0.25)
via(via2, output_x, output_y)
via(via2, WIRE_LENGTH - 0.5, wire_y)
box(metal3, WIRE_LENGTH - 0.75, output_y - 0.25, output_x + 0.25, wire_y + 0.25)

# diode on the wire
wire_y = wired_inverter(2 * ROW_PITCH)
diode_x = 10.0
place(diode, diode_x, 2 * ROW_PITCH)
via(via1, diode_x + DIODE_INPUT_LEFT + 0.3, wire_y)
box(metal1, diode_x + DIODE_INPUT_LEFT, wire_y - 0.15, diode_x + DIODE_INPUT_LEFT + 0.6, wire_y + 0.15)

options = db.SaveLayoutOptions()
options.add_cell(top.cell_index())
layout.write(output_gds, options)
print("antenna_probes: %s with three wired inverters" % output_gds)
