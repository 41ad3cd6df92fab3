# =============================================================================
# sram_clock_drivers.py : routed length and HPWL of each SRAM clock pin's drivers
# =============================================================================
#
# A probe of the run records, not part of the flow. Run as
# 'openroad -python -no_splash -exit runs/probes/sram_clock_drivers.py DB.odb'
# (run r33, section 4, on 5_3_routed.odb).

import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
def hp(net):
    xs, ys = [], []
    for t in net.getITerms():
        ok, x, y = t.getAvgXY()
        if ok: xs.append(x); ys.append(y)
    return (max(xs)-min(xs)+max(ys)-min(ys))/1000.0 if xs else 0
for inst in block.getInsts():
    if 'sram' not in inst.getMaster().getName(): continue
    for pn in ('clk0', 'clk1'):
        it = inst.findITerm(pn)
        if it is None or it.getNet() is None: continue
        net = it.getNet(); out = [f"{inst.getName()}/{pn}"]
        for d in range(8):
            drv = None
            for t in net.getITerms():
                if t.isOutputSignal(): drv = t.getInst()
            if drv is None: break
            w = net.getWire()
            ln = w.getLength()/1000.0 if w else -1
            b = drv.getBBox()
            out.append(f"   {net.getName():34s} {drv.getMaster().getName():28s} fo {len(net.getITerms())-1:3d} wire {ln:7.1f} hpwl {hp(net):7.1f} at ({b.xMin()/1000:.0f},{b.yMin()/1000:.0f})")
            nxt = None
            for t in drv.getITerms():
                if t.isInputSignal() and t.getNet() is not None: nxt = t.getNet()
            if nxt is None: break
            net = nxt
        print("\n".join(out))
