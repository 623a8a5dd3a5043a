import re
import sys

netlist_def, routes_def, touched_tsv, out_def, out_wires = sys.argv[1:6]


def net_entries(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    body = text[start:end]
    entries = {}
    for match in re.finditer(r'\n    - (\S+) (.*?;)', body, re.S):
        entries[match.group(1)] = (start + match.start(2), start + match.end(2), match.group(2))
    return entries


def routing_of(entry):
    match = re.search(r'\n\s*\+ ROUTED (.*?)\s*;\s*$', entry, re.S)
    return match.group(1) if match else None


SEGMENT = re.compile(r'^(\w+) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)$')


def old_wires(routing):
    wires = []
    for segment in re.split(r'\s+NEW\s+', routing):
        match = SEGMENT.match(segment.strip())
        if match:
            wires.append(parse(match))
    return wires


def parse(match):
    layer, x1, y1, x2, y2 = match.groups()
    x2 = x1 if x2 == '*' else x2
    y2 = y1 if y2 == '*' else y2
    x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
    if y1 == y2:
        return (layer, 'y', y1, min(x1, x2), max(x1, x2))
    return (layer, 'x', x1, min(y1, y2), max(y1, y2))


# A stub's wire that runs along an old wire of its net, on one layer, is
# cut back to the part that the old wire leaves, so that no two wires of the
# net overlap.
def trim(segment, wires):
    match = SEGMENT.match(segment.strip())
    if not match:
        return [segment]
    layer, axis, fixed, low, high = parse(match)
    pieces = [(low, high)]
    for old_layer, old_axis, old_fixed, old_low, old_high in wires:
        if (old_layer, old_axis, old_fixed) != (layer, axis, fixed):
            continue
        cut = []
        for a, b in pieces:
            if old_high <= a or old_low >= b:
                cut.append((a, b))
                continue
            if a < old_low:
                cut.append((a, old_low))
            if b > old_high:
                cut.append((old_high, b))
        pieces = cut
    result = []
    for a, b in pieces:
        if axis == 'y':
            result.append(f'{layer} ( {a} {fixed} ) ( {b} * )')
        else:
            result.append(f'{layer} ( {fixed} {a} ) ( * {b} )')
    return result


touched = {}
with open(touched_tsv) as file:
    header = file.readline().rstrip('\n').split('\t')
    for line in file:
        row = dict(zip(header, line.rstrip('\n').split('\t')))
        touched[row['net']] = row['kind']

text = open(netlist_def).read()
routes = net_entries(open(routes_def).read())
entries = net_entries(text)

edits = []
added = []
for name, kind in sorted(touched.items()):
    if name not in entries:
        sys.exit(f'splice: net {name} is not in the patched DEF')
    if name not in routes or routing_of(routes[name][2]) is None:
        sys.exit(f'splice: the router left net {name} without a route')
    new = routing_of(routes[name][2])
    begin, end, entry = entries[name]
    old = routing_of(entry)
    if kind == 'full':
        if old is not None:
            sys.exit(f'splice: net {name} is routed again in full but still has wires')
        body = entry.rstrip()[:-1].rstrip()
        replacement = f'{body}\n      + ROUTED {new} ;'
    elif kind == 'stub':
        if old is None:
            sys.exit(f'splice: net {name} keeps its wires but has none')
        # A via that the stub puts exactly where an old one stands is left
        # out: the old one connects already, and two cuts would overlap.
        old_vias = set(re.findall(r'(\w+ \( \d+ \d+ \) \w+)(?=\s|$)', old))
        segments = re.split(r'\s+NEW\s+', new)
        kept = []
        for segment in segments:
            if segment.strip() in old_vias:
                continue
            kept.extend(trim(segment, old_wires(old)))
        if not kept:
            sys.exit(f'splice: the stub of net {name} adds nothing')
        new = '\n      NEW '.join(kept)
        body = entry.rstrip()[:-1].rstrip()
        replacement = f'{body}\n      NEW {new} ;'
    else:
        sys.exit(f'splice: unknown kind {kind} for net {name}')
    edits.append((begin, end, replacement))
    added.append((name, kind, ' NEW '.join(re.split(r'\s+NEW\s+', new))))

for begin, end, replacement in sorted(edits, reverse=True):
    text = text[:begin] + replacement + text[end:]
with open(out_def, 'w') as file:
    file.write(text)
with open(out_wires, 'w') as file:
    file.write('net\tkind\trouting\n')
    for name, kind, routing in added:
        file.write(f'{name}\t{kind}\t{" ".join(routing.split())}\n')
print(f'splice: {len(edits)} nets routed into {out_def}')
