# =============================================================================
# clock_cells_in_window.py : clock cells in a window, by name pattern and cell
# =============================================================================
#
# A probe of the run records, not part of the flow. Run as
# 'openroad -python -no_splash -exit runs/probes/clock_cells_in_window.py
# DB.odb X0 Y0 X1 Y1' with the window in um (run r33, section 5).
import collections
import re
import sys

import odb

db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); block = db.getChip().getBlock()
x0,y0,x1,y1 = [int(float(v)*1000) for v in sys.argv[2:6]]
pat = collections.Counter()
for inst in block.getInsts():
    b = inst.getBBox()
    if b.xMax() <= x0 or b.xMin() >= x1 or b.yMax() <= y0 or b.yMin() >= y1: continue
    n = inst.getName()
    if not n.startswith('clk'): continue
    pat[(re.sub(r'\d+', 'N', n), inst.getMaster().getName().replace('sky130_fd_sc_hd__',''))] += 1
for k,v in pat.most_common(): print(v, k)
