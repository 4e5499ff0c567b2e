#!/usr/bin/env python3
"""Put the routes of the changed nets into the patched DEF."""
import argparse
import re
import sys

BRANCH = '__branch'


def net_statements(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    body_start = text.index(';', start) + 1
    statements = {}
    order = []
    for match in re.finditer(r'\n\s*- (\S+)(.*?);', text[body_start:end], re.S):
        statements[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return body_start, end, statements, order


def split_route(statement):
    body = statement.rstrip().rstrip(';').rstrip()
    at = body.find('+ ROUTED')
    if at < 0:
        return body, ''
    return body[:at].rstrip(), body[at + len('+ ROUTED'):].strip()


def route_length(route):
    total = 0
    for layer, x0, y0, x1, y1 in re.findall(r'(Metal\d)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\S+)\s+(\S+)[^)]*\)', route):
        x1 = x0 if x1 == '*' else x1
        y1 = y0 if y1 == '*' else y1
        total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    return total


def patches(path):
    text = open(path).read()
    _, _, statements, order = net_statements(text)
    lines = []
    for name in order:
        _, route = split_route(statements[name])
        for layer, x, y, dx0, dy0, dx1, dy1 in re.findall(
                r'(Metal\d|TopMetal\d)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', route):
            x, y = int(x), int(y)
            lines.append('\t'.join(str(item) for item in (name, layer, x + int(dx0), y + int(dy0), x + int(dx1), y + int(dy1))))
    return lines


def main():
    if len(sys.argv) == 3 and sys.argv[1] == '--patches':
        print('\n'.join(patches(sys.argv[2])))
        return
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--violations', required=True, help="the router's violation report")
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    # Only a branch touching its own net may remain: that net is held in the route session and
    # the two are one net once spliced.
    violations = open(args.violations).read()
    bad = []
    for sources in re.findall(r'srcs:(.*)', violations):
        nets = sorted(set(re.findall(r'net:(\S+)', sources)))
        if len(nets) != 2 or nets[1] != nets[0] + BRANCH:
            bad.append(sources.strip())
    if bad:
        sys.exit('metal splice: the route has violations between different nets:\n  ' + '\n  '.join(bad))

    kinds = {}
    for line in open(args.changed):
        fields = line.rstrip('\n').split('\t')
        kinds[fields[0]] = fields[1]

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    start, end, statements, order = net_statements(patched)
    _, _, routed_statements, _ = net_statements(routed)

    lines = [f'{"net":40} {"kind":9} {"wire added (um)":>16}']
    total = 0
    for name, kind in kinds.items():
        if kind == 'removed':
            if name in statements:
                sys.exit(f'metal splice: removed net {name} is still in the patched DEF')
            continue
        if name not in statements:
            sys.exit(f'metal splice: no net {name} in the patched DEF')
        header, route = split_route(statements[name])
        if kind == 'grown':
            branch = routed_statements.get(name + BRANCH)
            if branch is None:
                sys.exit(f'metal splice: no branch of {name} in the route')
            _, added = split_route(branch)
            if not added:
                sys.exit(f'metal splice: the branch of {name} has no route')
            route = f'{route}\n      NEW {added}'
        else:
            routed_statement = routed_statements.get(name)
            if routed_statement is None:
                sys.exit(f'metal splice: no net {name} in the route')
            _, added = split_route(routed_statement)
            route = added
        length = route_length(added) / 1000.0
        total += length
        lines.append(f'{name:40} {kind:9} {length:16.1f}')
        statements[name] = header + (f'\n      + ROUTED {route}' if route else '') + ' ;'
    lines.append(f'{"total":40} {"":9} {total:16.1f}')

    body = ''.join('\n    ' + statements[name].strip() for name in order)
    with open(args.out, 'w') as handle:
        handle.write(patched[:start] + body + patched[end:])
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
