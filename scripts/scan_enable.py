#!/usr/bin/env python3
"""Judge the scan-enable tree of each level and corner against the Liberty limits."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_limits(path):
    """Library defaults and pin limits of one Liberty file: (defaults, {(cell, pin): {attribute: value}})."""
    wanted = {'max_transition', 'max_capacitance', 'default_max_transition', 'default_max_capacitance'}
    defaults, pins = {}, {}
    stack, words = [], []
    for token in TOKEN.findall(Path(path).read_text()):
        if token.startswith('/*') or token == '\\\n':
            continue
        if token == '{':
            kind = words[0] if words else ''
            names = [word.strip('"') for word in words[1:] if word not in ('(', ')', ',')]
            stack.append((kind, names))
            words = []
        elif token == '}':
            stack.pop()
            words = []
        elif token == ';':
            if len(words) >= 3 and words[1] == ':' and words[0] in wanted:
                value = float(words[2].strip('"'))
                kinds = [kind for kind, _ in stack]
                if kinds == ['library']:
                    defaults[words[0]] = value
                elif kinds == ['library', 'cell', 'pin'] or kinds == ['library', 'cell', 'bus', 'pin']:
                    cell = stack[1][1][0]
                    for name in stack[-1][1]:
                        pins.setdefault((cell, name), {})[words[0]] = value
            words = []
        else:
            words.append(token)
    return defaults, pins


def limit(libraries, library, cell, pin, attribute):
    if library not in libraries:
        return None
    defaults, pins = libraries[library]
    value = pins.get((cell, pin), {}).get(attribute)
    return value if value is not None else defaults.get('default_' + attribute)


def read_result(path, failures):
    """Rows of one session's table, or None when it is missing or incomplete."""
    if not path.is_file():
        failures.append(f'no result {path}')
        return None
    files, drivers, loads, end = {}, [], [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split('\t')
        try:
            if fields[0] == 'liberty' and len(fields) == 3:
                files[fields[1]] = fields[2]
            elif fields[0] == 'driver' and len(fields) == 9:
                drivers.append((*fields[1:6], float(fields[6]), float(fields[7]), fields[8] == '1'))
            elif fields[0] == 'load' and len(fields) == 7:
                loads.append((*fields[1:6], float(fields[6])))
            elif fields[0] == 'end' and len(fields) == 5 and end is None:
                end = (int(fields[3]), int(fields[4]))
            else:
                raise ValueError
        except ValueError:
            failures.append(f'unparsed line {path}:{number}: {line}')
            return None
    if end is None:
        failures.append(f'no end line in {path}')
        return None
    if end != (len(drivers), len(loads)):
        failures.append(f'{path} counts {end[0]} nets and {end[1]} loads but holds {len(drivers)} and {len(loads)}')
        return None
    return files, drivers, loads


def judge(scene, result, failures, violations):
    files, drivers, loads = result
    libraries = {}
    for library, path in files.items():
        libraries[library] = read_limits(path)

    if not drivers:
        failures.append(f'{scene}, no scan-enable nets')
        return
    worst_slew = worst_load = None
    for net, driver, library, cell, pin, load_ff, wire_ff, annotated in drivers:
        if not annotated or wire_ff <= 0:
            failures.append(f'{scene}, no parasitics on {net} (driver {driver})')
        cap_limit = limit(libraries, library, cell, pin, 'max_capacitance')
        if cap_limit is None:
            failures.append(f'{scene}, no capacitance limit for {cell}/{pin} driving {net}')
            continue
        limit_ff = cap_limit * 1e3
        row = (load_ff / limit_ff, load_ff, limit_ff, driver, net)
        worst_load = max(worst_load or row, row)
        if load_ff > limit_ff:
            violations.append(f'{scene}, load of {driver} on {net} is {load_ff:.1f} fF, limit {limit_ff:.1f} fF')
    for net, pin_name, library, cell, pin, slew in loads:
        slew_limit = limit(libraries, library, cell, pin, 'max_transition')
        if slew_limit is None:
            failures.append(f'{scene}, no slew limit for {pin_name} on {net}')
            continue
        row = (slew / slew_limit, slew, slew_limit, pin_name, net)
        worst_slew = max(worst_slew or row, row)
        if slew > slew_limit:
            violations.append(f'{scene}, slew at {pin_name} on {net} is {slew:.3f} ns, limit {slew_limit:.3f} ns')

    line = f'scan_en: {scene}, {len(drivers)} nets, {len(loads)} loads'
    if worst_slew:
        line += ', worst slew {1:.3f} ns of {2:.3f} at {3} ({4})'.format(*worst_slew)
    if worst_load:
        line += ', worst load {1:.1f} fF of {2:.1f} ({0:.3f}) at {3} ({4})'.format(*worst_load)
    print(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True, type=Path, help='folder of the sessions\' LEVEL_CORNER.tsv')
    parser.add_argument('--scenes', required=True, nargs='+', help='LEVEL:CORNER for each session')
    args = parser.parse_args()

    failures, violations = [], []
    for scene in args.scenes:
        level, corner = scene.split(':')
        result = read_result(args.out / f'{level}_{corner}.tsv', failures)
        if result:
            judge(f'{level} {corner}', result, failures, violations)

    for violation in violations:
        print(f'scan_en: {violation}')
    for failure in failures:
        print(f'scan_en: cannot judge, {failure}')
    if violations or failures:
        print(f'scan_en: FAIL, {len(violations)} violations, {len(failures)} checks that could not run')
        return 1
    print('scan_en: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
