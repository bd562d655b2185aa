# ---------------------------------------------------------------------------
# summarize.py  First-beat ranges of the run 041 sweep
# ---------------------------------------------------------------------------
# python3 runs/041/summarize.py RUNS_DIR
import collections, glob, re, sys
rows = collections.defaultdict(list)
fails = 0
for path in glob.glob(sys.argv[1] + '/*/latency.log'):
    m = re.search(r'p(\d)_([\d.]+)_l(\d)_o(\d+)_d(\d)', path)
    pos, per, lane = int(m.group(1)), m.group(2), int(m.group(3))
    text = open(path).read()
    if 'exit 0' not in text:
        fails += 1
    for line in text.splitlines():
        s = re.match(r'latency_sample: (\S+)\s+phase\s+\d+ offset\s+[\d.]+ ns first_beat\s+(\d+)\s+([\d.]+) ns', line)
        if s:
            rows[(s.group(1), pos, per)].append(float(s.group(3)))
            rows[(s.group(1), 'lane%d' % lane, pos, per)].append(float(s.group(3)))
print('runs without exit 0:', fails)
names = {0: 'random', 1: 'last 8 data bytes', 2: 'first 8 data bytes', 3: 'parity bytes 9-16'}
for per in ('9.99', '12.121'):
    for kind in ('FEC', 'plain'):
        v = [x for p in range(4) for x in rows[(kind, p, per)]]
        print(f'{per:7} {kind:10} {"any":20} {len(v):5} {min(v):9.2f} {max(v):9.2f}  transfer edge {min(v)+float(per):9.2f} {max(v)+float(per):9.2f}')
    for p in range(4):
        v = rows[('corrected', p, per)]
        print(f'{per:7} corrected  {names[p]:20} {len(v):5} {min(v):9.2f} {max(v):9.2f}  transfer edge {min(v)+float(per):9.2f} {max(v)+float(per):9.2f}')
    for lane in range(4):
        v = [x for p in range(4) for x in rows[('corrected', 'lane%d' % lane, p, per)]]
        print(f'{per:7} corrected  lane {lane:<15} {len(v):5} {min(v):9.2f} {max(v):9.2f}  transfer edge {min(v)+float(per):9.2f} {max(v)+float(per):9.2f}')
