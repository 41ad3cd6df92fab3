# =============================================================================
# drc_map.py : detailed-route violations by window, the most first
# =============================================================================
#
# A probe of the run records, not part of the flow. Run as
# 'python3 runs/probes/drc_map.py 5_route_drc.rpt-5.rpt [W_UM] [ROWS]'
# (run r38, section 2). Counts the router's violations in W x W windows
# by their lower left corner, with their types, layers and the names of
# the nets they list (digits folded to N). Stops when a violation of the
# report cannot be read.
import re, sys, collections

t = open(sys.argv[1]).read()
w = float(sys.argv[2]) if len(sys.argv) > 2 else 50.0
win = collections.Counter(); typ = collections.Counter(); lay = collections.Counter()
srcs = collections.defaultdict(collections.Counter)
n = 0
for m in re.finditer(r"violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n(?:\s*comment:[^\n]*\n)?\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", t):
    ty, s, x0, y0, x1, y1, l = m.groups()
    n += 1
    k = (int(float(x0) // w * w), int(float(y0) // w * w))
    win[k] += 1; typ[ty] += 1; lay[l] += 1
    for src in s.split():
        srcs[k][re.sub(r"\d+", "N", src.split(":")[-1]) if src.startswith("net:") else src] += 1
listed = t.count("violation type:")
if listed != n:
    sys.exit(f"drc_map: read {n} of {listed} violations in {sys.argv[1]}")
print("violations", n)
print("types", typ.most_common(8))
print("layers", lay.most_common(6))
for k, v in win.most_common(int(sys.argv[3]) if len(sys.argv) > 3 else 15):
    print(k, v, srcs[k].most_common(5))
