# nextpnr-ecp5 --run script: pack the design, apply flow/floorplan.py as
# make pnr does before placement, and check the result:
#   - every MULT18X18D and DP16KD of every seed engine is bound, and legal
#     where it is bound;
#   - the multipliers of each engine lie in one DSP row, within a span of
#     FLOORPLAN_SPAN columns;
#   - the block RAMs of every receive link, tagger and merger are bound.
# A failure stops nextpnr with an error that names what is wrong. The script
# runs from the repository root (make floorplan).

import collections
import os
import re

FLOORPLAN_SPAN = 40

ctx.pack()
floorplan = os.path.join(os.getcwd(), "flow", "floorplan.py")
exec(open(floorplan).read())

cells = []
for name, ci in ctx.cells:
    cells.append((name, ci))

problems = []
rows = collections.defaultdict(set)
columns = collections.defaultdict(list)
ebr_at = collections.defaultdict(list)
unbound = collections.Counter()
engines = set()
for name, ci in cells:
    if ci.type not in ("MULT18X18D", "DP16KD"):
        continue
    m = re.search(r"g_engine\[(\d+)\]", name)
    other = re.search(r"g_link\[\d+\]|g_tagger\[\d+\]|u_merger_\d", name)
    if not m and not other:
        continue
    if m:
        engines.add(int(m.group(1)))
    if ci.bel is None:
        unbound[("engine " if m else "link, tagger or merger ") + str(ci.type)] += 1
        continue
    if not ctx.isBelLocationValid(ci.bel, False):
        problems.append("%s is not legal at %s" % (name, ci.bel))
    if m and ci.type == "MULT18X18D":
        loc = ctx.getBelLocation(ci.bel)
        rows[int(m.group(1))].add(loc.y)
        columns[int(m.group(1))].append(loc.x)
    if m and ci.type == "DP16KD":
        loc = ctx.getBelLocation(ci.bel)
        ebr_at[int(m.group(1))].append((loc.y, loc.x))

for what, count in sorted(unbound.items()):
    problems.append("%d %s cells are not bound" % (count, what))
for e in sorted(engines):
    if len(rows[e]) > 1:
        problems.append("engine %d has multipliers in rows %s" % (e, sorted(rows[e])))
    if columns[e] and max(columns[e]) - min(columns[e]) > FLOORPLAN_SPAN:
        problems.append("engine %d has multipliers over columns %d to %d"
                        % (e, min(columns[e]), max(columns[e])))
if not engines:
    problems.append("no engine block found")

for e in sorted(engines):
    if columns[e] and ebr_at[e]:
        ebr_rows = sorted({y for y, _ in ebr_at[e]})
        print("floorplan engine %d: multipliers in row %s, columns %d to %d; block RAMs in rows %s, columns %d to %d"
              % (e, "/".join(str(y) for y in sorted(rows[e])), min(columns[e]), max(columns[e]),
                 "/".join(str(y) for y in ebr_rows), min(x for _, x in ebr_at[e]), max(x for _, x in ebr_at[e])))

if problems:
    raise RuntimeError("floorplan check failed: " + "; ".join(problems))
print("floorplan check: %d engines, each with its multipliers in one DSP row within %d columns, "
      "every engine, link, tagger and merger block RAM bound and legal" % (len(engines), FLOORPLAN_SPAN))
