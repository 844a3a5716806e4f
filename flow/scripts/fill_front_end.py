# Activ and GatPoly fill of the streamed layout, written into its top cell where no cell lies.
# The technology LEF has neither layer, so this fill exists in the GDS alone, beside the metal
# fill that the database carries.
# klayout -zz -r fill_front_end.py -rd gds=IN.gds -rd out=OUT.gds
import pya

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)

# keep-out from every cell, over the largest front-end fill spacing (AFil.i 1.5 um to a PWell
# block edge), and from the outline
CELL_SPACE = 1.6
OUTLINE_SPACE = 0.5

# Activ and GatPoly fill in tiles of 5 um: a 3.4 um Activ square, as the kit's own Activ fill
# pattern draws it, and a 0.8 um GatPoly bar beside it. The kit's rules set no spacing between
# the two fill layers; 0.4 um keeps them apart, so that no GatPoly fill crosses Activ fill (GFil.j).
TILE = 5.0
ACTIV_SQUARE = 3.4
GATPOLY_BAR = 0.8
FILL_TO_FILL = 0.4

# the rest of the free area takes smaller Activ squares, each size with its spacing
ACTIV_SQUARES = [(2.0, 0.6), (1.0, 0.6)]

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


cells = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith("via"):
        continue
    cells.insert(instance.bbox())
cells.merge()

outline = pya.Region(top.bbox()).sized(-um(OUTLINE_SPACE))
free = outline - cells.sized(um(CELL_SPACE))


def boxes(area, width, height, pitch):
    box = area.bbox()
    grid = pya.Region()
    for x in range(box.left, box.right - width + 1, pitch):
        for y in range(box.bottom, box.top - height + 1, pitch):
            grid.insert(pya.Box(x, y, x + width, y + height))
    return grid.inside(area)


def squares(area, size, space):
    return boxes(area, um(size), um(size), um(size + space))


def tiles(area):
    height = um(ACTIV_SQUARE)
    spots = boxes(area, um(ACTIV_SQUARE + FILL_TO_FILL + GATPOLY_BAR), height, um(TILE))
    activ = pya.Region()
    gatpoly = pya.Region()
    for spot in spots.each():
        left = spot.bbox().left
        bottom = spot.bbox().bottom
        activ.insert(pya.Box(left, bottom, left + um(ACTIV_SQUARE), bottom + height))
        bar = left + um(ACTIV_SQUARE + FILL_TO_FILL)
        gatpoly.insert(pya.Box(bar, bottom, bar + um(GATPOLY_BAR), bottom + height))
    return activ, gatpoly


def fill(area, sizes):
    placed = pya.Region()
    left = area.dup()
    for size, space in sizes:
        new = squares(left, size, space)
        placed += new
        left = left - new.sized(um(space))
    return placed


activ, gatpoly = tiles(free)
activ += fill(free - (activ + gatpoly).sized(um(ACTIV_SQUARES[0][1])), ACTIV_SQUARES)

for (number, datatype), region in ((ACTIV_FILL, activ), (GATPOLY_FILL, gatpoly)):
    top.shapes(layout.layer(number, datatype)).insert(region)

layout.write(out)
area = lambda region: region.area() * dbu * dbu
print("fill: free %.0f um2, Activ fill %.0f um2 in %d squares, GatPoly fill %.0f um2 in %d squares"
      % (area(free), area(activ), activ.count(), area(gatpoly), gatpoly.count()))
