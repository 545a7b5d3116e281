#!/usr/bin/env python3
"""The SKEW bench (tests/skew_tb.sv) on cre_top's RTL in Icarus, outside sign-off.

Sign-off runs the same bench in Verilator as an extra bench of the top's
coverage and mutants. This runner lets a planted fault of the top's
configuration (skew_low_half) show that the bench fails on it.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODEL = 'platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v'
TOP = 'cre_skew_tb'

# Icarus limitations that do not change what the bench sees: an over-wide
# sensitivity list, and timing paths of the cell model's specify block.
KNOWN_SORRY = (
    re.compile(r'sorry: constant selects in always_\* processes are not (fully|currently) supported'),
    re.compile(r'sorry: ifnone with an edge-sensitive path is not supported'),
)


def stop(message):
    print('skew_bench: %s' % message)
    print('skew_bench: FAIL')
    sys.exit(1)


def run(command, cwd, timeout):
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        stop('%s timed out after %g s' % (command[0], timeout))
    except OSError as error:
        stop('%s cannot run: %s' % (command[0], error))
    return result.returncode, result.stdout + result.stderr


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'checks', 'skew_bench'))
parser.add_argument('--timeout', type=float, default=300, help='seconds for each of compile and run')
arguments = parser.parse_args()

for tool in ('iverilog', 'vvp'):
    if shutil.which(tool) is None:
        stop('%s not found on PATH' % tool)
if 'FLOW_HOME' not in os.environ:
    stop('FLOW_HOME is not set')

with open(os.path.join(ROOT, 'designs', 'cre_top.json')) as handle:
    design_files = [os.path.join(ROOT, name) for name in json.load(handle)['files']]
bench = os.path.join(ROOT, 'tests', 'skew_tb.sv')
macro_model = os.path.join(ROOT, 'tb', 'fakeregfile_128x64.sv')
cell_model = os.path.join(os.environ['FLOW_HOME'], CELL_MODEL)
files = [bench] + design_files + [macro_model, cell_model]
for name in files:
    if not os.path.isfile(name):
        stop('missing file %s' % name)

os.makedirs(arguments.out, exist_ok=True)
print('skew_bench: RTL from %s' % os.path.join(ROOT, 'rtl'))

# Compile
code, output = run(['iverilog', '-g2012', '-o', 'skew.vvp', '-s', TOP] + files, arguments.out, arguments.timeout)
with open(os.path.join(arguments.out, 'compile.log'), 'w') as handle:
    handle.write(output)
problems = []
for line in output.splitlines():
    if 'sorry:' in line.lower() and not any(pattern.search(line) for pattern in KNOWN_SORRY):
        problems.append(line)
    elif re.search(r'\berror\b', line, re.IGNORECASE) and 'warning:' not in line:
        problems.append(line)
if code != 0 or problems:
    for line in (problems or output.splitlines())[-20:]:
        print('  ' + line)
    stop('compile failed (exit %d)' % code)

# Simulate at the core clock's period of the design
code, output = run(['vvp', '-n', 'skew.vvp', '+period_ns=1'], arguments.out, arguments.timeout)
with open(os.path.join(arguments.out, 'simulation.log'), 'w') as handle:
    handle.write(output)
lines = [line for line in output.splitlines() if line.strip()]
failures = [line for line in lines if 'BENCH FAIL' in line or re.search(r'\berror\b', line, re.IGNORECASE)]
for line in failures[:20]:
    print('  ' + line)
passed = [line for line in lines if line.startswith('BENCH PASS')]
summary = [line for line in lines if line.startswith('SKEW checked')]
for line in summary:
    print('  ' + line)
if code != 0:
    stop('vvp exited with %d' % code)
if failures:
    stop('%d failure lines in the simulation log' % len(failures))
if len(passed) != 1:
    stop('no BENCH PASS line in the simulation log')
print('skew_bench: PASS')
