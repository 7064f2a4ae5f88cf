#!/usr/bin/env python3
# ============================================================================
# placed_paths.py -- rough path delays of a placed netlist (diagnostic)
# ============================================================================
"""Estimate register-to-register path delays of a placed nextpnr-ecp5 JSON
netlist, per capturing clock, and list the worst paths with their longest
hops.

usage: placed_paths.py PLACED.json [PATHS_PER_CLOCK]

nextpnr reports only each clock's maximum frequency after placement. This
script walks the placed netlist itself to show which paths set that figure.
It is an estimate, not a timing analysis: every net takes the distance
formula that nextpnr's ECP5 placer uses (76 ps x (6 + max(dx - 5, 0) +
max(dy - 5, 0) + 2 (min(dx, 5) + min(dy, 5)))), every cell a round delay
(LUT 0.30 ns, carry 0.06 ns, flip-flop clock to output 0.45 ns, EBR output
4.3 ns), and only paths launched and captured by the same clock net are
followed. Routed delays come from nextpnr's own report.
"""

import json, re, sys, collections

if len(sys.argv) < 2:
    raise SystemExit(__doc__)
path = sys.argv[1]
topn = int(sys.argv[2]) if len(sys.argv) > 2 else 25
d = json.load(open(path))
if not d.get('modules'):
    raise SystemExit('placed_paths: no modules in ' + path)
m = max(d['modules'].values(), key=lambda m: len(m.get('cells', {})))
cells = m['cells']
names = {}
for nn, ni in m['netnames'].items():
    for b in ni['bits']:
        if not isinstance(b, str):
            if b not in names or len(nn) < len(names[b]):
                names[b] = nn

loc = {}
for n, c in cells.items():
    b = c.get('attributes', {}).get('NEXTPNR_BEL')
    if b:
        mm = re.match(r'X(\d+)/Y(\d+)/', b)
        if mm:
            loc[n] = (int(mm.group(1)), int(mm.group(2)))
if not loc:
    raise SystemExit('placed_paths: no placed cells in ' + path + ' (is it a placed netlist?)')

def net_delay(a, b):
    if a not in loc or b not in loc:
        return 0.5
    dx = abs(loc[a][0] - loc[b][0]); dy = abs(loc[a][1] - loc[b][1])
    return 0.076 * (6 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))

drv = {}
users = collections.defaultdict(list)
for n, c in cells.items():
    for p, bits in c['connections'].items():
        dirn = c['port_directions'].get(p, 'input')
        for b in bits:
            if isinstance(b, str):
                continue
            if dirn == 'output':
                drv[b] = (n, p)
            else:
                users[b].append((n, p))

def bitof(n, p):
    bits = cells[n]['connections'].get(p, [])
    return bits[0] if bits and not isinstance(bits[0], str) else None

def clk_of(n, port='CLK'):
    b = bitof(n, port)
    return names.get(b, '?') if b is not None else None

def param(n, k, default=''):
    return str(cells[n]['parameters'].get(k, default)).strip()

# source points: (cell, port) -> (clock, clk-to-out)
# endpoints: (cell, port) -> (clock, setup)
# comb arcs: (cell, inport) -> [(outport, delay)]
def classify(n):
    c = cells[n]; t = c['type']
    ins = [p for p in c['connections'] if c['port_directions'][p] == 'input']
    outs = [p for p in c['connections'] if c['port_directions'][p] == 'output']
    src, ends, arcs = {}, {}, {}
    if t == 'TRELLIS_FF':
        k = clk_of(n)
        src['Q'] = (k, 0.45)
        for p in ('DI', 'M', 'CE', 'LSR'):
            if p in c['connections']:
                ends[p] = (k, 0.15)
    elif t == 'TRELLIS_COMB':
        mode = param(n, 'MODE')
        for p in ins:
            if p in ('WCK',):
                continue
            if p in ('WAD0', 'WAD1', 'WAD2', 'WAD3', 'WD', 'WRE', 'DI0', 'DI1'):
                if mode == 'DPRAM':
                    ends[p] = (clk_of(n, 'WCK'), 0.3)
                continue
            a = []
            for o in outs:
                if o == 'F':
                    a.append((o, 0.06 if p == 'FCI' else 0.3))
                elif o == 'FCO':
                    a.append((o, 0.06 if p == 'FCI' else 0.35))
                elif o == 'OFX':
                    a.append((o, 0.4))
            arcs[p] = a
    elif t == 'TRELLIS_RAMW':
        for p in ins:
            arcs[p] = [(o, 0.1) for o in outs]
    elif t == 'DP16KD':
        for o in outs:
            side = o[2]
            reg = param(n, 'REGMODE_' + side, 'NOREG')
            src[o] = (clk_of(n, 'CLK' + side), 1.2 if 'OUTREG' in reg else 4.3)
        for p in ins:
            if p.startswith('CLK'):
                continue
            side = p[-1] if p[:2] in ('CE', 'WE', 'OC', 'RS') else p[2]
            if p.startswith('CS'):
                side = p[2]
            ends[p] = (clk_of(n, 'CLK' + side) if ('CLK' + side) in c['connections'] else None, 0.3)
    elif t == 'MULT18X18D':
        oreg = param(n, 'REG_OUTPUT_CLK', 'NONE')
        areg = param(n, 'REG_INPUTA_CLK', 'NONE')
        breg = param(n, 'REG_INPUTB_CLK', 'NONE')
        def kc(s):
            return clk_of(n, 'CLK' + s[-1]) if s.startswith('CLK') else None
        for p in ins:
            if p[0] in 'AB' and p[1:].isdigit():
                r = areg if p[0] == 'A' else breg
                if r != 'NONE':
                    ends[p] = (kc(r), 0.2)
                    continue
                if oreg != 'NONE':
                    ends[p] = (kc(oreg), 3.8)
                else:
                    arcs[p] = [(o, 4.2) for o in outs if o.startswith('P')]
        for o in outs:
            if oreg != 'NONE':
                src[o] = (kc(oreg), 0.9)
            elif areg != 'NONE' or breg != 'NONE':
                src[o] = (kc(areg if areg != 'NONE' else breg), 4.4)
    elif t in ('IOLOGIC', 'SIOLOGIC'):
        k = clk_of(n)
        for o in outs:
            if o.startswith('RXDATA') or o == 'INFF':
                src[o] = (k, 0.5)
        for p in ins:
            if p.startswith('TXDATA') or p.startswith('TSDATA'):
                ends[p] = (k, 0.3)
    return src, ends, arcs

info = {n: classify(n) for n in cells}

# arrival per (cell,port,clock)
arr = {}
pred = {}
indeg = collections.Counter()
# graph node = (cell, port) of outputs; propagate via nets to inputs then arcs
order = collections.deque()
for n, (src, ends, arcs) in info.items():
    for o, (k, t0) in src.items():
        if k is None:
            continue
        arr[(n, o)] = {k: t0}
        pred[(n, o, k)] = None
        order.append((n, o))

# count comb output dependencies
comb_in_count = collections.Counter()
for n, (src, ends, arcs) in info.items():
    for p, outs in arcs.items():
        b = bitof(n, p)
        if b is None or b not in drv:
            continue
        for o, _ in outs:
            comb_in_count[(n, o)] += 1
# outputs with zero driven inputs are constants; ignore

end_arr = []
visited_in = collections.Counter()
while order:
    n, o = order.popleft()
    b = bitof(n, o)
    if b is None:
        continue
    a = arr.get((n, o), {})
    gname = names.get(b, '')
    for (u, p) in users.get(b, []):
        nd = net_delay(n, u)
        src, ends, arcs = info[u]
        if p in ends:
            k, su = ends[p]
            for kk, t in a.items():
                if kk == k:
                    end_arr.append((t + nd + su, k, u, p, n, o))
        if p in arcs:
            for oo, dl in arcs[p]:
                key = (u, oo)
                cur = arr.setdefault(key, {})
                for kk, t in a.items():
                    v = t + nd + dl
                    if v > cur.get(kk, -1):
                        cur[kk] = v
                        pred[(u, oo, kk)] = (n, o, p)
                visited_in[key] += 1
                if visited_in[key] == comb_in_count[key]:
                    order.append(key)

def unit(n):
    for k in ['track[0].correlator', 'track[1].correlator', 'track[2].correlator', 'track[3].correlator',
              'track[0].dsp', 'track[1].dsp', 'track[2].dsp', 'track[3].dsp', 'align', 'delay_line',
              'steer', 'host', 'monitor']:
        if n.startswith(k):
            return k
    return 'other'

periods = {}
for e in end_arr:
    periods.setdefault(e[1], 0)
byclk = collections.defaultdict(list)
for e in end_arr:
    byclk[e[1]].append(e)
for k, lst in byclk.items():
    lst.sort(reverse=True)
    print(f'=== clock {k}: worst {lst[0][0]:.2f} ns, endpoints {len(lst)}')
    shown = 0
    seen_nets = set()
    for t, kk, u, p, n, o in lst:
        if shown >= topn:
            break
        # backtrack
        path = [(u, p)]
        cur = (n, o)
        while True:
            path.append(cur)
            pr = pred.get((cur[0], cur[1], kk))
            if pr is None:
                break
            cur = (pr[0], pr[1])
        start = path[-1][0]
        key = (unit(start), unit(u), names.get(bitof(n, o), '')[:50])
        if key in seen_nets:
            continue
        seen_nets.add(key)
        shown += 1
        print(f'{t:6.2f} {len(path)-1:3d} levels  {unit(start)} -> {unit(u)}')
        print(f'        from {start[:90]} {loc.get(start)}')
        print(f'        to   {u[:90]}.{p} {loc.get(u)}')
        # longest hop
        hops = []
        for i in range(len(path) - 1, 0, -1):
            a_ = path[i][0]; b_ = path[i - 1][0]
            hops.append((net_delay(a_, b_), a_, b_))
        hops.sort(reverse=True)
        for h in hops[:2]:
            print(f'        hop {h[0]:.2f} {h[1][:60]} {loc.get(h[1])} -> {h[2][:60]} {loc.get(h[2])}')
