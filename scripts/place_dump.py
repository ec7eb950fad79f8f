# nextpnr pre-route script: every net's driver, user count and bounding box,
# and every placed cell, for scripts/wire_by_unit.py and scripts/placement_png.py
#
#   L1TT_PLACE_DUMP=build/flow/place_3 nextpnr-ecp5 ... --pre-route scripts/place_dump.py
#
# writes place_3.nets.tsv and place_3.cells.tsv.
import os
import sys

prefix = os.environ.get("L1TT_PLACE_DUMP")
if not prefix:
    print("place_dump: L1TT_PLACE_DUMP is not set")
    sys.exit(1)

with open(prefix + ".nets.tsv", "w") as nets:
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None or driver.bel is None:
            continue
        origin = ctx.getBelLocation(driver.bel)
        xs, ys, users = [origin.x], [origin.y], 0
        for user in net.users:
            if user.cell is None or user.cell.bel is None:
                continue
            place = ctx.getBelLocation(user.cell.bel)
            xs.append(place.x)
            ys.append(place.y)
            users += 1
        nets.write("%s\t%s\t%d\t%d\t%d\t%d\t%d\n" % (name, driver.type, users, min(xs), max(xs), min(ys), max(ys)))

with open(prefix + ".cells.tsv", "w") as cells:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        place = ctx.getBelLocation(cell.bel)
        cells.write("%s\t%s\t%d\t%d\t%d\n" % (name, cell.type, place.x, place.y, place.z))
