#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import sys

# Slack agreement of the stand-alone constraints with the project's, in ps.
SDC_TOLERANCE_PS = 1.0

# Agreement of a view with the flat timing, in ps, where both time the same paths. The view is
# written by the router's timer and read from tables, while the flat figures come from OpenSTA,
# and the two differ by up to 1.9 ps on the 170 to 520 ps of clock tree to the forwarded pclk.
# The delay of the net at each port is added, since the view takes that net as a load at its pin.
TIMER_PS = 3.0


def read_table(path):
    if not os.path.exists(path):
        raise RuntimeError(f'{path} is missing')
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter='\t'))
    if not rows:
        raise RuntimeError(f'{path} holds no figures')
    return rows


def read_endpoints(path):
    with open(path) as stream:
        return dict(line.rstrip('\n').split('\t') for line in stream if line.strip())


def compare_constraints(check_dir, cases):
    failures = 0
    print('figures of the project\'s constraints / of the stand-alone file, and messages while reading the latter')
    print(f"{'case':24} {'endpoints setup':>17} {'endpoints hold':>16} {'worst setup ps':>22} {'worst hold ps':>22} {'messages':>8}  verdict")
    for case in cases:
        try:
            project = read_table(os.path.join(check_dir, f'project_{case}.tsv'))[0]
            handoff = read_table(os.path.join(check_dir, f'handoff_{case}.tsv'))[0]
        except (RuntimeError, KeyError) as error:
            print(f'{case:24} FAIL: {error}')
            failures += 1
            continue
        faults = []
        for key in ('setup_endpoints', 'hold_endpoints'):
            if project[key] != handoff[key]:
                faults.append(f'{key} {project[key]} against {handoff[key]}')
        for key in ('worst_setup_ps', 'worst_hold_ps'):
            if abs(float(project[key]) - float(handoff[key])) > SDC_TOLERANCE_PS:
                faults.append(f'{key} {project[key]} against {handoff[key]}')
        if int(handoff['sdc_messages']):
            faults.append(f"{handoff['sdc_messages']} messages while reading the hand-off file")
        print(f"{case:24} {project['setup_endpoints']:>8}/{handoff['setup_endpoints']:<8} {project['hold_endpoints']:>7}/{handoff['hold_endpoints']:<8}"
              f" {float(project['worst_setup_ps']):>10.3f}/{float(handoff['worst_setup_ps']):<10.3f} {float(project['worst_hold_ps']):>10.3f}/{float(handoff['worst_hold_ps']):<10.3f}"
              f" {handoff['sdc_messages']:>8}  {'FAIL' if faults else 'PASS'}")
        if faults:
            failures += 1
            for fault in faults:
                print(f'    {fault}')
            ours = read_endpoints(os.path.join(check_dir, f'project_{case}.endpoints'))
            theirs = read_endpoints(os.path.join(check_dir, f'handoff_{case}.endpoints'))
            differ = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
            for name in differ[:5]:
                print(f"    endpoint {name}: project {ours.get(name, 'untimed')}, hand-off {theirs.get(name, 'untimed')}")
    return failures


def port_class(port, direction):
    side = 'east' if port.startswith('sw') else 'west'
    return f'{side} {direction}s'


def excepted_ports(sdc_path):
    # outputs that an exception names with -to, which the view writer leaves out
    names = []
    with open(sdc_path) as stream:
        for line in stream:
            if line.startswith(('set_false_path', 'set_multicycle_path', 'set_max_delay', 'set_min_delay')):
                found = re.search(r'-to \[get_ports \{?([^}\]]*)\}?\]', line)
                if found:
                    names += found.group(1).split()
    return names


def clock_spread(arrivals_path):
    rows = read_table(arrivals_path)
    return max((float(row['late_ps']) - float(row['early_ps'])) / 2 for row in rows)


def compare_views(check_dir, handoff_dir, cases):
    failures = 0
    for case in cases:
        try:
            flat_rows = read_table(os.path.join(check_dir, f'handoff_{case}.ports'))
            net_delay = {row['port']: float(row['value_ps']) for row in flat_rows if row['figure'] == 'net_delay'}
            flat = {(row['port'], row['figure']): (row['direction'], float(row['value_ps']))
                    for row in flat_rows if row['figure'] != 'net_delay'}
            view = {(row['port'], row['figure']): float(row['value_ps'])
                    for row in read_table(os.path.join(check_dir, f'view_{case}.ports')) if row['figure'] != 'net_delay'}
            spread = clock_spread(os.path.join(handoff_dir, 'logs', f'arrivals_{case}.tsv'))
            excepted = excepted_ports(os.path.join(handoff_dir, f'u3a_{case}.sdc'))
        except (RuntimeError, KeyError, ValueError) as error:
            print(f'{case}: FAIL: {error}')
            failures += 1
            continue

        # Bounds on view minus flat, besides the timers and the port's net: the view may be
        # more optimistic by at most the first, and more pessimistic by at most the second. At
        # the west pins flat timing takes back the pessimism of the clock path that the forwarded
        # pclk shares with the block's registers, which the view cannot see, and that is at most
        # the early to late spread of the tree. The view keeps the paths to the outputs that an
        # exception names with -to, so it may be tighter there by any amount.
        bounds = {
            'east inputs': (0.0, 0.0),
            'east outputs': (0.0, 0.0),
            'west inputs': (0.0, 2 * spread),
            'west outputs': (0.0, 2 * spread),
            'forwarded pclk': (0.0, 0.0),
            'excepted outputs': (0.0, float('inf')),
        }
        results = {name: [] for name in bounds}
        faults = []
        for (port, figure), (direction, value) in sorted(flat.items()):
            if port.endswith('_rst_n'):
                continue
            if (port, figure) not in view:
                faults.append(f'{port} {figure}: not timed in the view')
                continue
            if figure.startswith('latency'):
                name = 'forwarded pclk'
            elif any(fnmatch.fnmatchcase(port, pattern) for pattern in excepted):
                name = 'excepted outputs'
            else:
                name = port_class(port, direction)
            difference = view[(port, figure)] - value
            results[name].append((difference, port, figure, value, view[(port, figure)]))
            optimistic, pessimistic = bounds[name]
            margin = TIMER_PS + net_delay.get(port, 0.0)
            if difference > optimistic + margin or difference < -(pessimistic + margin):
                faults.append(f'{port} {figure}: flat {value:.3f}, view {view[(port, figure)]:.3f}, difference {difference:+.3f} ps,'
                              f' {name} allow {-(pessimistic + margin):+.1f} to {optimistic + margin:+.1f}')
        for (port, figure) in sorted(set(view) - set(flat)):
            if not port.endswith('_rst_n'):
                faults.append(f'{port} {figure}: timed in the view only')

        print(f'{case}: half the early to late spread of the clock at the port registers {spread:.1f} ps,'
              f' {TIMER_PS:.1f} ps for the timers, and each port\'s net delay')
        print(f"  {'ports':18} {'figures':>7} {'view - flat ps':>22} {'allowed ps, net aside':>24} {'largest net ps':>15}")
        for name, entries in results.items():
            if not entries:
                continue
            low = min(entries)
            high = max(entries)
            optimistic, pessimistic = bounds[name]
            allowed = f'{-(pessimistic + TIMER_PS):+.1f} to {optimistic + TIMER_PS:+.1f}' if pessimistic != float('inf') else f'up to {optimistic + TIMER_PS:+.1f}'
            largest = max(net_delay.get(entry[1], 0.0) for entry in entries)
            print(f'  {name:18} {len(entries):>7} {low[0]:>+10.2f} to {high[0]:<+10.2f} {allowed:>24} {largest:>15.1f}')
        for fault in faults[:10]:
            print(f'  FAIL {fault}')
        if len(faults) > 10:
            print(f'  FAIL and {len(faults) - 10} more')
        print(f"{case}: {'FAIL' if faults else 'PASS'}")
        failures += 1 if faults else 0
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('kind', choices=['constraints', 'views'])
    parser.add_argument('check_dir')
    parser.add_argument('cases', nargs='+')
    parser.add_argument('--handoff', help='hand-off folder, for the views')
    arguments = parser.parse_args()
    if arguments.kind == 'constraints':
        failures = compare_constraints(arguments.check_dir, arguments.cases)
    else:
        failures = compare_views(arguments.check_dir, arguments.handoff, arguments.cases)
    print(f'{len(arguments.cases) - failures} passed, {failures} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
