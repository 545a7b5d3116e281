#!/usr/bin/env python3
"""Static drop of the top with one bank at its peak, at each of the eight placements."""
import argparse
import csv
import json
import math
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ir_drop_sum  # noqa: E402

NETS = ('VDD', 'VSS')
BANKS = 8
BANK_PATTERN = re.compile(r'u_bank\d$')
STAND_IN_PREFIX = 'ir_peak_tap_'
LIMIT_PERCENT = 3.0
INSTANCE_COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
# Each feed point is taken as a square of this size on M9, as wide as the pad's
# via array along the strap.
FEED_SIZE_UM = 1.6
SUM_TOLERANCE = 0.01
VIA_REACH_UM = 0.5


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Failure('%s: cannot read %r as a number' % (where, text))
    if not math.isfinite(value):
        raise Failure('%s: %r is not finite' % (where, text))
    return value


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise Failure('cannot read %s: %s' % (path, error.strerror))
    except ValueError as error:
        raise Failure('%s is not JSON: %s' % (path, error))


def bank_power_mw(report_path):
    report = read_json(report_path)
    check = (report.get('checks') or {}).get('power') if isinstance(report, dict) else None
    if not isinstance(check, dict) or check.get('status') != 'pass':
        raise Failure('%s has no passing power check' % report_path)
    figure = (check.get('figures') or {}).get('power_mw')
    value = figure.get('value') if isinstance(figure, dict) else figure
    if not isinstance(value, (int, float)) or isinstance(value, bool) or value <= 0:
        raise Failure('%s gives no power_mw' % report_path)
    return float(value)


def supply_volts(log_path):
    try:
        text = pathlib.Path(log_path).read_text()
    except OSError as error:
        raise Failure('cannot read %s: %s' % (log_path, error.strerror))
    match = re.search(r'Supply voltage\s*:\s*([0-9.eE+-]+)\s*V', text)
    if not match:
        raise Failure('%s gives no supply voltage' % log_path)
    return number(match.group(1), log_path)


# Feed points
# The top is fed where sign-off feeds it, at the M9 points of its [power] table.

def feed_points(toml_path):
    try:
        with open(toml_path, 'rb') as handle:
            config = tomllib.load(handle)
    except OSError as error:
        raise Failure('cannot read %s: %s' % (toml_path, error.strerror))
    except tomllib.TOMLDecodeError as error:
        raise Failure('%s: %s' % (toml_path, error))
    sources = (config.get('power') or {}).get('sources') or {}
    points = {}
    for net in NETS:
        entries = sources.get(net)
        if not isinstance(entries, list) or not entries:
            raise Failure('%s has no power.sources.%s' % (toml_path, net))
        points[net] = []
        for index, entry in enumerate(entries):
            where = '%s power.sources.%s[%d]' % (toml_path, net, index)
            if not (isinstance(entry, list) and len(entry) == 3 and entry[0] == 'M9'):
                raise Failure('%s: expected ["M9", x, y], got %r' % (where, entry))
            points[net].append((number(entry[1], where), number(entry[2], where)))
    text = pathlib.Path(toml_path).read_text()
    match = re.search(r'bump array at ([0-9.]+) um a rail, ([0-9.]+) um pads \((\d+) VDD and (\d+) VSS bumps\)',
                      text)
    if not match:
        raise Failure('%s does not state the bump pitch and pad of its [power] table' % toml_path)
    bumps = {'pitch_um': float(match.group(1)), 'pad_um': float(match.group(2)),
             'VDD': int(match.group(3)), 'VSS': int(match.group(4))}
    return points, bumps


# Bank taps
# The bank's own solution holds its M6 pins at the supply, so the current in
# each V5 via below them is what the bank draws from its pins at that point.

def bank_taps(current_path, total_amps):
    taps = {}
    rows = 0
    try:
        with open(current_path, newline='') as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or len(header) != 7 or header[0] != 'Node0 Layer' or header[6] != 'Current':
                raise Failure('%s is not a current file' % current_path)
            for row in reader:
                rows += 1
                if len(row) != 7:
                    raise Failure('%s line %d: %d fields' % (current_path, rows + 1, len(row)))
                if {row[0], row[3]} != {'M5', 'M6'}:
                    continue
                # The solver merges nearby nodes, so a via's two ends can lie
                # a little apart. The tap goes where it meets the M6 pin.
                where = '%s line %d' % (current_path, rows + 1)
                lower, upper = (row[1:3], row[4:6]) if row[0] == 'M5' else (row[4:6], row[1:3])
                x, y = number(upper[0], where), number(upper[1], where)
                if math.dist((x, y), (number(lower[0], where), number(lower[1], where))) > VIA_REACH_UM:
                    raise Failure('%s: an M5 to M6 segment that is not a via' % where)
                taps[(x, y)] = taps.get((x, y), 0.0) + abs(number(row[6], where))
    except OSError as error:
        raise Failure('cannot read %s: %s' % (current_path, error.strerror))
    total = sum(taps.values())
    if not taps or total <= 0:
        raise Failure('%s has no current from the M6 pins' % current_path)
    if abs(total - total_amps) > SUM_TOLERANCE * total_amps:
        raise Failure('%s: the pins give %.2f mA, the bank draws %.2f mA'
                      % (current_path, 1000 * total, 1000 * total_amps))
    return [(x, y, amps / total) for (x, y), amps in sorted(taps.items())]


# Instance power
# sign-off's instances.tsv gives the top's own cells. The banks stand in it
# at zero, since sign-off adds their own runs' power.

def instance_powers(tsv_path, out_path):
    count = 0
    banks = set()
    total = 0.0
    try:
        with open(tsv_path, newline='') as handle, open(out_path, 'w') as out:
            reader = csv.reader(handle, delimiter='\t')
            header = next(reader, None)
            if header != INSTANCE_COLUMNS:
                raise Failure('%s: unexpected header %r' % (tsv_path, header))
            for line, row in enumerate(reader, start=2):
                if len(row) != len(INSTANCE_COLUMNS):
                    raise Failure('%s line %d: %d fields, not %d' % (tsv_path, line, len(row), len(INSTANCE_COLUMNS)))
                watts = number(row[5], '%s line %d' % (tsv_path, line))
                if watts < 0:
                    raise Failure('%s line %d: negative power' % (tsv_path, line))
                if BANK_PATTERN.match(row[0]):
                    banks.add(row[0])
                    continue
                count += 1
                total += watts
                out.write('%s %.9g\n' % (row[0], watts))
    except OSError as error:
        raise Failure('cannot read %s: %s' % (tsv_path, error.strerror))
    missing = sorted({'u_bank%d' % bank for bank in range(BANKS)} - banks)
    if missing:
        raise Failure('%s lacks %s, so it is not the whole top' % (tsv_path, ', '.join(missing)))
    return count, total


def prepare(arguments):
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob('*.voltage.csv')) + [out / 'inputs.json']:
        stale.unlink(missing_ok=True)

    supply = supply_volts(pathlib.Path(arguments.top_ir) / 'VDD.log')
    points, bumps = feed_points(arguments.toml)
    powers = {'average': bank_power_mw(pathlib.Path(arguments.bank) / 'report.json'),
              'peak': bank_power_mw(pathlib.Path(arguments.bank_peak) / 'report.json')}
    if powers['peak'] <= powers['average']:
        raise Failure('the peak window (%.2f mW) draws no more than the average workload (%.2f mW)'
                      % (powers['peak'], powers['average']))

    taps = {}
    for net in NETS:
        for load, folder in (('average', arguments.bank), ('peak', arguments.bank_peak)):
            taps['%s %s' % (net, load)] = bank_taps(pathlib.Path(folder) / 'ir' / ('%s.current.csv' % net),
                                                    powers[load] / 1000 / supply)

    count, top_watts = instance_powers(arguments.instances, out / 'instances.txt')

    # Tcl inputs
    with open(out / 'inputs.tcl', 'w') as handle:
        handle.write('set supply %.6g\n' % supply)
        for load, milliwatts in powers.items():
            handle.write('set bank_power(%s) %.9g\n' % (load, milliwatts / 1000))
        for key, table in taps.items():
            net, load = key.split()
            handle.write('set taps(%s,%s) {\n' % (net, load))
            for x, y, share in table:
                handle.write('  {%.4f %.4f %.9g}\n' % (x, y, share))
            handle.write('}\n')
    for net in NETS:
        volts = supply if net == 'VDD' else 0.0
        with open(out / ('%s.vsrc' % net), 'w') as handle:
            for x, y in points[net]:
                handle.write('%.3f,%.3f,%g,%g\n' % (x, y, FEED_SIZE_UM, volts))

    summary = {'supply_v': supply, 'bank_power_mw': powers, 'bumps': bumps, 'feed_points':
               {net: len(points[net]) for net in NETS}, 'taps': {key: len(value) for key, value in taps.items()},
               'top_cells': count, 'top_cells_mw': 1000 * top_watts, 'bank_peak': str(arguments.bank_peak)}
    with open(out / 'inputs.json', 'w') as handle:
        json.dump(summary, handle, indent=1)
    print('ir_peak: supply %.3f V, banks %.2f mW average and %.2f mW at peak, %d top cells at %.1f mW'
          % (supply, powers['average'], powers['peak'], count, 1000 * top_watts))
    print('ir_peak: bumps at %g um a rail with %g um pads, %d VDD and %d VSS feed points'
          % (bumps['pitch_um'], bumps['pad_um'], len(points['VDD']), len(points['VSS'])))
    return 0


# Report

def worst_drops(csv_path, net, supply, bank):
    own = None
    pins = None
    stand_in = '%s%d_' % (STAND_IN_PREFIX, bank)
    try:
        with open(csv_path, newline='') as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']:
                raise Failure('%s: unexpected header %r' % (csv_path, header))
            for line, row in enumerate(reader, start=2):
                if len(row) != 6:
                    raise Failure('%s line %d: %d fields' % (csv_path, line, len(row)))
                volts = number(row[5], '%s line %d' % (csv_path, line))
                drop = supply - volts if net == 'VDD' else volts
                name = row[0]
                if name.startswith(STAND_IN_PREFIX):
                    if name.startswith(stand_in) and (pins is None or drop > pins[0]):
                        pins = (drop, row[3], row[4])
                elif BANK_PATTERN.match(name):
                    raise Failure('%s: %s still draws its current at its own terminal' % (csv_path, name))
                elif own is None or drop > own[0]:
                    own = (drop, name, row[3], row[4])
    except OSError as error:
        raise Failure('cannot read %s: %s' % (csv_path, error.strerror))
    if own is None or pins is None:
        raise Failure('%s lacks the top cells or the taps of u_bank%d' % (csv_path, bank))
    return pins, own


def report(arguments):
    out = pathlib.Path(arguments.out)
    inputs = read_json(out / 'inputs.json')
    supply = inputs['supply_v']
    try:
        bank = ir_drop_sum.read_level(pathlib.Path(inputs['bank_peak']) / 'report.json')
    except ir_drop_sum.Unreadable as error:
        raise Failure(str(error))

    failures = []
    rows = []
    for net in NETS:
        if net not in bank['rails']:
            raise Failure('the bank peak run gives no drop on %s' % net)
        bank_percent = bank['rails'][net]['percent']
        log = out / ('%s.log' % net)
        try:
            text = log.read_text()
        except OSError as error:
            raise Failure('cannot read %s: %s' % (log, error.strerror))
        for placement in range(BANKS):
            if 'ir_peak: solved %s with u_bank%d at peak' % (net, placement) not in text:
                raise Failure('%s: no solution with u_bank%d at peak' % (log, placement))
            pins, own = worst_drops(out / ('%s.b%d.voltage.csv' % (net, placement)), net, supply, placement)
            pins_percent = 100 * pins[0] / supply
            own_percent = 100 * own[0] / supply
            total = pins_percent + bank_percent
            verdict = 'ok' if total <= LIMIT_PERCENT else 'over'
            rows.append((placement, net, pins_percent, 1000 * pins[0], '(%s, %s)' % pins[1:], own_percent,
                         bank_percent, total, verdict))
            if total > LIMIT_PERCENT:
                failures.append('u_bank%d %s: top %.3f %% at its pins and bank %.3f %% add to %.3f %%, over %.1f %%'
                                % (placement, net, pins_percent, bank_percent, total, LIMIT_PERCENT))

    bumps = inputs['bumps']
    print('Bumps at %g um a rail, %g um pads (%d VDD, %d VSS), supply %.3f V' %
          (bumps['pitch_um'], bumps['pad_um'], bumps['VDD'], bumps['VSS'], supply))
    print('Banks at %.2f mW, the one at peak %.2f mW' %
          (inputs['bank_power_mw']['average'], inputs['bank_power_mw']['peak']))
    print()
    print('%-8s %-4s %9s %8s %-20s %9s %9s %9s %6s' % ('peak at', 'rail', 'pins %', 'mV', 'worst pin',
                                                      'cells %', 'bank %', 'sum %', ''))
    for placement, net, pins_percent, millivolts, where, own_percent, bank_percent, total, verdict in rows:
        print('u_bank%-2d %-4s %9.3f %8.2f %-20s %9.3f %9.3f %9.3f %6s' % (placement, net, pins_percent, millivolts,
                                                                           where, own_percent, bank_percent,
                                                                           total, verdict))
    with open(out / 'report.tsv', 'w') as handle:
        handle.write('bank\trail\tpins_pct\tpins_mv\tworst_pin\tcells_pct\tbank_pct\tsum_pct\tverdict\n')
        for row in rows:
            handle.write('u_bank%d\t%s\t%.4f\t%.3f\t%s\t%.4f\t%.4f\t%.4f\t%s\n' % row)
    for failure in failures:
        print('ir_peak: %s' % failure)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest='step', required=True)
    step = steps.add_parser('prepare', help='inputs of the OpenROAD sessions')
    step.add_argument('--out', required=True)
    step.add_argument('--toml', default='signoff/cre_top.toml')
    step.add_argument('--instances', default='build/signoff/cre_top/power/instances.tsv')
    step.add_argument('--top-ir', default='build/signoff/cre_top/ir')
    step.add_argument('--bank', default='build/signoff/cre_bank')
    step.add_argument('--bank-peak', default='build/signoff/cre_bank.peak')
    step = steps.add_parser('report', help='the drop table and its verdict')
    step.add_argument('--out', required=True)
    arguments = parser.parse_args()

    try:
        status = prepare(arguments) if arguments.step == 'prepare' else report(arguments)
    except Failure as error:
        print('ir_peak: %s' % error)
        status = 1
    print('ir_peak: %s' % ('PASS' if status == 0 else 'FAIL'))
    return status


if __name__ == '__main__':
    sys.exit(main())
