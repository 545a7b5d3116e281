#!/usr/bin/env python3
"""Static IR drop of the bank and the top added per rail, against the specification's 3%."""
import argparse
import json
import math
import pathlib
import re
import sys

LIMIT_PERCENT = 3.0
LEVELS = ('bank', 'top')

# signoff gives only the worst rail as a figure (ir_drop_pct). Each rail's drop
# stands in the text of its item drop/NET, for example
# "0.52386 % (at most 1), 3.67 mV at hold4440 (125.037, 81.27)".
ITEM = re.compile(r'^drop/(\S+)$')
DROP = re.compile(r'^\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?) %\s*\(at most ([0-9.]+)\),'
                  r'\s*([0-9.]+) mV(?: at (.*))?$')
FIGURE_TOLERANCE = 1e-3


class Unreadable(Exception):
    pass


def read_level(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Unreadable('cannot read %s: %s' % (path, error.strerror))
    except (ValueError, UnicodeDecodeError) as error:
        raise Unreadable('%s is not JSON: %s' % (path, error))
    if not isinstance(report, dict):
        raise Unreadable('%s holds no report' % path)

    checks = report.get('checks')
    if not isinstance(checks, dict):
        raise Unreadable('%s has no checks section' % path)
    if 'ir' in (report.get('not_run') or []):
        raise Unreadable('%s: the ir check was not run' % path)
    check = checks.get('ir')
    if not isinstance(check, dict):
        raise Unreadable('%s has no ir check' % path)
    status = check.get('status')
    if status not in ('pass', 'fail', 'open'):
        raise Unreadable('%s: the ir check ended as %r' % (path, status))

    # Rails
    rails = {}
    items = check.get('items')
    if not isinstance(items, list):
        raise Unreadable('%s: the ir check has no items' % path)
    for item in items:
        name = item.get('name', '') if isinstance(item, dict) else ''
        match = ITEM.match(name)
        if not match:
            raise Unreadable('%s: unexpected ir item %r' % (path, name))
        if item.get('status') not in ('pass', 'fail'):
            raise Unreadable('%s: %s ended as %r' % (path, name, item.get('status')))
        found = DROP.match(item.get('text') or '')
        if not found:
            raise Unreadable('%s: cannot read %s: %r' % (path, name, item.get('text')))
        rail = match.group(1)
        if rail in rails:
            raise Unreadable('%s: %s given twice' % (path, name))
        rails[rail] = {'percent': float(found.group(1)), 'share': float(found.group(2)),
                       'mv': float(found.group(3)), 'where': (found.group(4) or '').strip()}
    if not rails:
        raise Unreadable('%s: the ir check gives no rail' % path)

    # The worst rail must agree with the level's figure.
    figure = (check.get('figures') or {}).get('ir_drop_pct')
    value = figure.get('value') if isinstance(figure, dict) else figure
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise Unreadable('%s: no ir_drop_pct figure' % path)
    worst = max(rail['percent'] for rail in rails.values())
    if abs(worst - value) > FIGURE_TOLERANCE:
        raise Unreadable('%s: worst rail %.4f %% differs from ir_drop_pct %.4f %%' % (path, worst, value))

    return {'name': report.get('name', '?'), 'verdict': report.get('verdict', '?'), 'status': status,
            'rails': rails}


def top_cell_drops(folder):
    """Worst drop per rail over the top's own cells, in percent of the supply."""
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    import ir_top_cells
    folder = pathlib.Path(folder)
    try:
        supply = ir_top_cells.supply_volts(folder / 'VDD.log')
        drops = {}
        for net in ir_top_cells.NETS:
            drop, instance, x, y = ir_top_cells.worst_drop(folder / ('%s.voltage.csv' % net), net, supply,
                                                           [r'u_bank\d'])
            drops[net] = {'percent': 100.0 * drop / supply, 'mv': 1000.0 * drop,
                          'where': '%s (%s, %s), own cells' % (instance, x, y)}
    except SystemExit:
        raise Unreadable('cannot read the top cells\' drop from %s' % folder)
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('bank', nargs='?', default='build/signoff/cre_bank/report.json')
    parser.add_argument('top', nargs='?', default='build/signoff/cre_top/report.json')
    parser.add_argument('--top-cells', metavar='IR_DIR',
                        help="take the top's drop over its own cells from sign-off's solution in IR_DIR, "
                             "since the solver takes each bank's whole current at one terminal")
    arguments = parser.parse_args()

    failures = []
    levels = {}
    for level, path in zip(LEVELS, (arguments.bank, arguments.top)):
        try:
            levels[level] = read_level(path)
            print('%-5s %-10s %s (ir %s)' % (level, levels[level]['name'], path, levels[level]['status']))
        except Unreadable as error:
            failures.append(str(error))

    if arguments.top_cells and 'top' in levels:
        try:
            for rail, drop in top_cell_drops(arguments.top_cells).items():
                if rail not in levels['top']['rails']:
                    failures.append('rail %s is in %s only' % (rail, arguments.top_cells))
                    continue
                levels['top']['rails'][rail].update(drop)
        except Unreadable as error:
            failures.append(str(error))

    if len(levels) == len(LEVELS) and levels['bank']['name'] == levels['top']['name']:
        failures.append('both reports are of %s' % levels['bank']['name'])
    elif len(levels) == len(LEVELS):
        bank_rails = set(levels['bank']['rails'])
        top_rails = set(levels['top']['rails'])
        for rail in sorted(bank_rails ^ top_rails):
            failures.append('rail %s is reported at one level only' % rail)

        print()
        print('%-6s %9s %9s %9s %9s  %s' % ('rail', 'bank %', 'top %', 'sum %', 'limit %', 'worst at top'))
        for rail in sorted(bank_rails & top_rails):
            bank = levels['bank']['rails'][rail]
            top = levels['top']['rails'][rail]
            total = bank['percent'] + top['percent']
            print('%-6s %9.4f %9.4f %9.4f %9.1f  %s' % (rail, bank['percent'], top['percent'], total,
                                                         LIMIT_PERCENT, top['where'] or '-'))
            if total > LIMIT_PERCENT:
                failures.append('%s: bank %.4f %% and top %.4f %% add to %.4f %%, over %.1f %%'
                                % (rail, bank['percent'], top['percent'], total, LIMIT_PERCENT))

    for failure in failures:
        print('ir_drop_sum: %s' % failure)
    print('ir_drop_sum: %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
