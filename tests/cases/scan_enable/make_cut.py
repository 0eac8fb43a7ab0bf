#!/usr/bin/env python3
"""Write the scan-enable check's failing case, a cut of a routed partition around one scan-enable driver."""

import argparse
import re
from pathlib import Path

CORNERS = ('slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C')
INSTANCE = re.compile(r'^ (\w+) (\\\S+ |\S+) +\((.*?)\);$', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\((\\\S+ |[^()\s]*)\s*\)')


def plain(name):
    """A Verilog or SPEF name without its escapes."""
    if name.startswith('\\'):
        return name[1:].rstrip()
    return name.replace('\\', '')


def read_spef(path):
    """Header lines, name map (index to name), and each net's lines keyed by its index."""
    header, names, nets = [], {}, {}
    section, current = 'header', None
    for line in path.read_text().splitlines():
        if line.startswith('*NAME_MAP'):
            section = 'map'
        elif line.startswith('*PORTS'):
            section = 'ports'
        elif line.startswith('*D_NET'):
            section = 'nets'
            current = line.split()[1]
            nets[current] = [line]
        elif section == 'header':
            header.append(line)
        elif section == 'map' and line.strip():
            index, name = line.split(maxsplit=1)
            names[index] = name
        elif section == 'nets' and current:
            nets[current].append(line)
            if line.startswith('*END'):
                current = None
    return header, names, nets


def conns(lines):
    """(node, kind, direction, rest) of each *CONN line of a net."""
    found, inside = [], False
    for line in lines:
        if line.startswith('*CONN'):
            inside = True
        elif line.startswith('*'):
            if inside and line.split()[0] in ('*I', '*P'):
                fields = line.split()
                found.append((fields[1], fields[0], fields[2], fields[3:]))
            elif inside:
                break
    return found


def owner(node):
    """Index of the instance or net that a node names, and the pin or point after the colon."""
    index, _, point = node.partition(':')
    return index, point


def cut_net(index, lines, kept, port, renamed_points):
    """A net's lines for the cut. port is the node that drives it from outside the cut, or None."""
    # Pins of cells left out become inner nodes, so the wire keeps all its resistance and capacitance. Coupling to
    # other nets goes to ground at the same node, which is how the timer counts it without crosstalk analysis.
    def node_name(node):
        owned, point = owner(node)
        if node == port:
            return index
        if point and owned != index and owned not in kept:
            renamed_points.setdefault(node, f'{index}:{90000 + len(renamed_points)}')
            return renamed_points[node]
        return node

    own = {node for node, *_ in conns(lines)}
    out, section = [], None
    for line in lines:
        fields = line.split()
        if line.startswith('*D_NET'):
            out.append(line)
        elif line.startswith('*CONN'):
            section = 'conn'
            out.append(line)
            for node, kind, direction, rest in conns(lines):
                if node == port:
                    out.append(f'*P {index} I')
                elif owner(node)[0] in kept or kind == '*P':
                    if kind == '*P':
                        raise SystemExit(f'cut: port {node} on net {index} stays in the cut')
                    out.append(' '.join([kind, node, direction, *rest]))
        elif line.startswith('*CAP'):
            section = 'cap'
            out.append(line)
        elif line.startswith('*RES'):
            section = 'res'
            out.append(line)
        elif line.startswith('*END'):
            out.append(line)
        elif section == 'cap' and len(fields) == 3:
            out.append(f'{fields[0]} {node_name(fields[1])} {fields[2]}')
        elif section == 'cap' and len(fields) == 4:
            first, second = fields[1], fields[2]
            mine = first if (first in own or owner(first)[0] == index) else second
            out.append(f'{fields[0]} {node_name(mine)} {fields[3]}')
        elif section == 'res' and len(fields) == 4:
            out.append(f'{fields[0]} {node_name(fields[1])} {node_name(fields[2])} {fields[3]}')
        elif section != 'conn' and line.strip():
            raise SystemExit(f'cut: unread SPEF line in net {index}: {line}')
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, type=Path, help='routed partition netlist')
    parser.add_argument('--spef', required=True, help='partition SPEF, %% for the corner\'s full name')
    parser.add_argument('--driver', default='rebuffer46005', help='instance whose output net is cut out')
    parser.add_argument('--design', default='clu_part_cut')
    parser.add_argument('--out', default=Path(__file__).resolve().parent, type=Path)
    args = parser.parse_args()

    # Instances of the netlist
    instances = {}
    for cell, name, body in INSTANCE.findall(args.netlist.read_text()):
        instances[plain(name)] = (cell, name, CONNECTION.findall(body))

    spefs = {corner: read_spef(Path(args.spef.replace('%', corner))) for corner in CORNERS}
    header, names, nets = spefs[CORNERS[0]]
    index_of = {plain(name): index for index, name in names.items()}
    if any(spefs[corner][1] != names for corner in CORNERS):
        raise SystemExit('cut: the corners\' SPEF files map names differently')

    # The driver, its output net and every load on it
    driver = index_of[args.driver]

    def drives(net):
        return any(node.startswith(driver + ':') and direction == 'O' for node, _, direction, _ in conns(nets[net]))

    connected = {index_of[plain(net)] for _, net in instances[args.driver][2] if net}
    center = [net for net in connected if drives(net)]
    if len(center) != 1:
        raise SystemExit(f'cut: {args.driver} drives {len(center)} nets')
    center = center[0]
    kept = {driver} | {owner(node)[0] for node, kind, _, _ in conns(nets[center]) if kind == '*I'}
    kept_names = {plain(names[index]) for index in kept}

    # Every net on a kept pin. One driven from outside becomes an input port, and the driver's own input becomes
    # scan_en, where the check's walk starts.
    cut = {}
    for name in sorted(kept_names):
        for _, net in instances[name][2]:
            if net:
                cut[index_of[plain(net)]] = plain(net)
    ports = {}
    for index in cut:
        drivers = [node for node, kind, direction, _ in conns(nets[index])
                   if (kind == '*I' and direction == 'O') or (kind == '*P' and direction == 'I')]
        if len(drivers) != 1:
            raise SystemExit(f'cut: net {cut[index]} has {len(drivers)} drivers')
        if owner(drivers[0])[0] not in kept:
            ports[index] = drivers[0]
    if len(connected) != 2:
        raise SystemExit(f'cut: {args.driver} is no buffer with one input')
    root = (connected - {center}).pop()
    if root not in ports:
        raise SystemExit(f'cut: the input of {args.driver} is driven inside the cut')
    for index, name in cut.items():
        if re.search(r'\[\d+\]$', names[index]):
            raise SystemExit(f'cut: {name} is a bit of a bus, which the cut does not declare')

    # Parasitics of each corner
    note = (f'// Generated by tests/cases/scan_enable/make_cut.py from {args.netlist.name} and the sign-off extraction '
            f'%s: the cut around {args.driver}')
    for corner in CORNERS:
        header, _, corner_nets = spefs[corner]
        lines = []
        for line in header:
            lines.append(f'*DESIGN "{args.design}"' if line.startswith('*DESIGN ') else line)
        lines.insert(1, note % f'{corner}.spef')
        lines.append('*NAME_MAP')
        for index in sorted(kept | set(cut), key=lambda text: int(text[1:])):
            lines.append(f'{index} {"scan_en" if index == root else names[index]}')
        lines += ['', '*PORTS']
        lines += [f'{index} I' for index in sorted(ports, key=lambda text: int(text[1:]))]
        lines.append('')
        renamed = {}
        for index in sorted(cut, key=lambda text: int(text[1:])):
            lines += cut_net(index, corner_nets[index], kept, ports.get(index), renamed)
            lines.append('')
        (args.out / f'{args.design}_{corner}.spef').write_text('\n'.join(lines) + '\n')

    # Netlist, with the driver's input renamed to scan_en
    def verilog(index):
        if index == root:
            return 'scan_en'
        name = cut[index]
        return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else f'\\{name} '

    port_names = sorted(verilog(index) for index in ports)
    text = [f'// Generated by tests/cases/scan_enable/make_cut.py from {args.netlist.name}: the cut around '
            f'{args.driver}', f'module {args.design} (' + ',\n    '.join(port_names) + ');']
    text += [f' input {name};' for name in port_names]
    text += [f' wire {verilog(index)};' for index in sorted(cut) if index not in ports]
    text.append('')
    for name in sorted(kept_names):
        cell, written, connections = instances[name]
        pins = ',\n    '.join(f'.{pin}({verilog(index_of[plain(net)]) if net else ""})' for pin, net in connections)
        text.append(f' {cell} {written} ({pins});')
    text.append('endmodule')
    (args.out / f'{args.design}.v').write_text('\n'.join(text) + '\n')

    print(f'cut: {len(kept)} cells, {len(cut)} nets, {len(ports)} ports around {args.driver}')


if __name__ == '__main__':
    main()
