# =============================================================================
# net_layers.py : routed length by layer of the named nets
# =============================================================================
#
# A probe of the run records, not part of the flow. Run as
# 'openroad -python -no_splash -exit runs/probes/net_layers.py DB.odb NET...'
# (run r33, section 4).

import odb, sys
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); block = db.getChip().getBlock()
for name in sys.argv[2:]:
    net = block.findNet(name); w = net.getWire()
    dec = odb.dbWireDecoder(); dec.begin(w)
    lens = {}; layer=None; px=py=None
    op = dec.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = dec.getLayer().getName(); px=py=None
        elif op == odb.dbWireDecoder.POINT or op == odb.dbWireDecoder.POINT_EXT:
            p = dec.getPoint()
            x,y = p[0],p[1]
            if px is not None: lens[layer] = lens.get(layer,0)+abs(x-px)+abs(y-py)
            px,py=x,y
        elif op == odb.dbWireDecoder.VIA or op == odb.dbWireDecoder.TECH_VIA:
            pass
        op = dec.next()
    print(name, {k: round(v/1000) for k,v in lens.items()})
