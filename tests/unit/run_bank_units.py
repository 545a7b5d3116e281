#!/usr/bin/env python3
"""Builds and runs the unit tests of the reduction lane and the bank at four and two lanes.

Every run must print its PASS line, and the checks that must fail (a wrong
expected beat, a write into a slot that is being read) must fail, or the
script exits with an error. Output goes to build/unit_bank.
"""
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
WORK = os.path.join(ROOT, 'build', 'unit_bank')
THREADS = os.environ.get('UNIT_THREADS', '3')
LANE_FILES = ['cre_pkg.sv', 'cre_lane_prefix_add.sv', 'cre_lane_compare.sv', 'cre_lane_csa.sv',
              'cre_lane_max.sv', 'cre_lane_align.sv', 'cre_lane_lzc.sv', 'cre_lane_round.sv',
              'cre_reduce_lane.sv']
BANK_FILES = LANE_FILES + ['cre_clock_gate.sv', 'cre_sram_2p.sv', 'cre_bank_wr.sv', 'cre_bank_rd.sv', 'cre_bank.sv']
failures = []


def fail(message):
    print('FAIL', message)
    failures.append(message)


def run(command, cwd, timeout):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, 'timed out after %d s' % timeout
    return result.returncode, result.stdout + result.stderr


def sources(directory, package):
    files = [os.path.join(ROOT, 'rtl', name) for name in BANK_FILES]
    files[0] = package
    return files


def build(directory, files, top):
    command = ['verilator', '--binary', '--timing', '--assert', '-j', THREADS, '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-Wno-SPECIFYIGN', '--timescale', '1ns/1ps', '-Mdir', 'obj', '-o', 'sim',
               '--top-module', top] + files
    code, output = run(command, directory, 1800)
    if code != 0:
        fail('%s build in %s: %s' % (top, directory, output[-2000:]))
        return False
    return True


def simulate(directory, arguments, pattern):
    code, output = run(['./obj/sim'] + arguments, directory, 600)
    if code is None:
        return False, output
    return re.search(pattern, output, re.MULTILINE) is not None, output


def package_copy(directory, lanes):
    text = open(os.path.join(ROOT, 'rtl', 'cre_pkg.sv')).read()
    text, count = re.subn(r'localparam int LANES = \d+;', 'localparam int LANES = %d;' % lanes, text)
    if count != 1:
        fail('LANES not found exactly once in cre_pkg.sv')
    path = os.path.join(directory, 'cre_pkg.sv')
    with open(path, 'w') as out:
        out.write(text)
    return path


def generate(script, arguments, directory):
    code, output = run([sys.executable, os.path.join(HERE, script)] + arguments, directory, 600)
    if code != 0:
        fail('%s: %s' % (script, output[-2000:]))


def lane_test():
    directory = os.path.join(WORK, 'lane')
    os.makedirs(directory, exist_ok=True)
    files = [os.path.join(ROOT, 'rtl', name) for name in LANE_FILES] + [os.path.join(HERE, 'lane_tb.sv')]
    if not build(directory, files, 'lane_tb'):
        return
    for seed in (1, 2):
        generate('lane_vectors.py', ['vectors.hex', '100000', str(seed)], directory)
        passed, output = simulate(directory, ['+count=100000'], r'^PASS lane: 100000 vectors$')
        summary = [line for line in output.splitlines() if re.match(r'^(PASS|FAIL)', line)]
        print('lane seed %d: %s' % (seed, '; '.join(summary) or 'no result line'))
        if not passed:
            fail('lane seed %d' % seed)

    # the reduction vectors kept with the test cases
    with open(os.path.join(ROOT, 'tests', 'cases', 'reduce_vectors.hex')) as source, \
            open(os.path.join(directory, 'vectors.hex'), 'w') as out:
        count = 0
        for line in source:
            fields = line.split()
            if not fields or line.startswith('//'):
                continue
            if len(fields) != 10:
                fail('unparsed line in reduce_vectors.hex: %s' % line.strip())
                return
            out.write(fields[8] + ''.join(reversed(fields[:8])) + fields[9] + '\n')
            count += 1
    passed, output = simulate(directory, ['+count=%d' % count], r'^PASS lane: %d vectors$' % count)
    print('lane reduce_vectors.hex: %s' % '; '.join(l for l in output.splitlines() if re.match(r'^(PASS|FAIL)', l)))
    if not passed or count == 0:
        fail('lane on reduce_vectors.hex')

    # a wrong expected result must be reported
    lines = open(os.path.join(directory, 'vectors.hex')).read().splitlines()
    lines[3] = lines[3][:-4] + '%04x' % (int(lines[3][-4:], 16) ^ 0x0001)
    with open(os.path.join(directory, 'vectors.hex'), 'w') as out:
        out.write('\n'.join(lines) + '\n')
    caught, _ = simulate(directory, ['+count=100000'], r'^FAIL lane: 1 errors')
    if not caught:
        fail('lane bench missed a wrong expected result')


def bank_test(lanes):
    directory = os.path.join(WORK, 'bank%d' % lanes)
    os.makedirs(directory, exist_ok=True)
    files = sources(directory, package_copy(directory, lanes)) + [
        os.path.join(ROOT, 'tb', 'fakeregfile_128x64.sv'),
        os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'verilog', 'stdcell',
                     'asap7sc7p5t_SEQ_RVT_TT_220101.v'),
        os.path.join(HERE, 'bank_tb.sv')]
    if not build(directory, files, 'bank_tb'):
        return
    chunks = 12
    for seed, go in ((1, 100), (2, 70), (3, 40)):
        generate('bank_vectors.py', ['.', str(chunks), str(seed)], directory)
        passed, output = simulate(directory, ['+chunks=%d' % chunks, '+go=%d' % go, '+verilator+seed+%d' % seed],
                                  r'^PASS bank: LANES %d, %d beats' % (lanes, chunks * 32))
        summary = [line for line in output.splitlines() if re.match(r'^(PASS|FAIL|start)', line)]
        print('LANES %d go %d%%: %s' % (lanes, go, '; '.join(summary) or 'no result line'))
        if not passed or '%Error' in output:
            fail('bank LANES %d seed %d go %d' % (lanes, seed, go))

    # a write into the slot under read must trip the slot assertions
    for offset in (10, 11):
        _, output = simulate(directory, ['+chunks=%d' % chunks, '+go=100', '+hazard=%d' % offset], r'^$')
        if not re.search(r'Assertion failed.*writes slot 1', output):
            fail('bank LANES %d: slot assertion silent for a hazard at offset %d' % (lanes, offset))


def main():
    for tool in ('verilator',):
        if shutil.which(tool) is None:
            fail('%s not found' % tool)
    if 'FLOW_HOME' not in os.environ:
        fail('FLOW_HOME not set')
    if failures:
        return 1
    lane_test()
    bank_test(4)
    bank_test(2)
    if failures:
        print('FAILED: %d' % len(failures))
        return 1
    print('ALL PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
