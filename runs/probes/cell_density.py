# =============================================================================
# cell_density.py : standard-cell utilization by window, the densest first
# =============================================================================
#
# A probe of the run records, not part of the flow. Run as
# 'openroad -python -no_splash -exit runs/probes/cell_density.py DB.odb [W_UM]'
# (run r33, section 5). Counts every placed standard cell but fill, taps
# and diodes, against the row area of each W x W window outside macros.
import sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
win = float(sys.argv[2]) if len(sys.argv) > 2 else 50.0
step = int(win * dbu)
core = block.getCoreArea()
nx = (core.xMax() - core.xMin()) // step + 1
ny = (core.yMax() - core.yMin()) // step + 1
cells = [[0.0] * ny for _ in range(nx)]
rows = [[0.0] * ny for _ in range(nx)]


def spread(grid, x0, y0, x1, y1):
    for i in range((x0 - core.xMin()) // step, (x1 - 1 - core.xMin()) // step + 1):
        for j in range((y0 - core.yMin()) // step, (y1 - 1 - core.yMin()) // step + 1):
            wx0 = core.xMin() + i * step
            wy0 = core.yMin() + j * step
            ox = min(x1, wx0 + step) - max(x0, wx0)
            oy = min(y1, wy0 + step) - max(y0, wy0)
            if ox > 0 and oy > 0 and 0 <= i < nx and 0 <= j < ny:
                grid[i][j] += ox * oy


for row in block.getRows():
    b = row.getBBox()
    spread(rows, b.xMin(), b.yMin(), b.xMax(), b.yMax())
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    b = inst.getBBox()
    if master.isBlock():
        macros.append(b)
        continue
    name = master.getName()
    if any(k in name for k in ("fill", "tapvpwr", "decap", "diode")):
        continue
    spread(cells, b.xMin(), b.yMin(), b.xMax(), b.yMax())
found = []
for i in range(nx):
    for j in range(ny):
        if rows[i][j] > 0.5 * step * step:
            found.append((cells[i][j] / rows[i][j], i, j))
found.sort(reverse=True)
print(f"windows of {win:.0f} um with rows over half their area: {len(found)}")
for util, i, j in found[:15]:
    x = (core.xMin() + i * step) / dbu
    y = (core.yMin() + j * step) / dbu
    print(f"  x {x:7.1f} to {x + win:7.1f}  y {y:7.1f} to {y + win:7.1f}  utilization {100 * util:5.1f}%")
