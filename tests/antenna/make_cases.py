# Run as: klayout -b -r make_cases.py -rd out=FOLDER
# Writes one layout per case, each a single transistor gate on a long Metal1 wire.
import os
import pya

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(pya.DBox(x1, y1, x2, y2))


def gate_on_wire(layout, cell):
    # gate of 0.5 um2 and 160 um2 of Metal1, a ratio of 320
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.75, -0.5, 1.25, 1.5)
    box(cell, layout, GATPOLY, 0.5, 1.5, 1.5, 3.0)
    box(cell, layout, CONT, 0.92, 2.32, 1.08, 2.48)
    box(cell, layout, METAL1, 0.0, 2.0, 200.0, 2.8)


def diffusion(layout, cell, x, y):
    box(cell, layout, ACTIV, x, y, x + 2.0, y + 2.0)
    box(cell, layout, CONT, x + 0.92, y + 0.92, x + 1.08, y + 1.08)


def unprotected(layout, cell):
    gate_on_wire(layout, cell)


def driver_on_metal1(layout, cell):
    gate_on_wire(layout, cell)
    diffusion(layout, cell, 189.0, -6.0)
    box(cell, layout, METAL1, 189.5, -5.5, 190.5, 2.8)


def driver_on_metal2(layout, cell):
    gate_on_wire(layout, cell)
    diffusion(layout, cell, 189.0, -6.0)
    box(cell, layout, METAL1, 189.5, -5.5, 190.5, -4.5)
    box(cell, layout, VIA1, 189.905, -5.095, 190.095, -4.905)
    box(cell, layout, VIA1, 189.905, 2.305, 190.095, 2.495)
    box(cell, layout, METAL2, 189.5, -5.5, 190.5, 2.8)


cases = {
    "unprotected": unprotected,
    "driver_on_metal1": driver_on_metal1,
    "driver_on_metal2": driver_on_metal2,
}
for name, build in cases.items():
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    build(layout, cell)
    layout.write(os.path.join(out, name + ".gds"))
