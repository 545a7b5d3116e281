#!/usr/bin/env python3
"""Four-state simulation of cre_top in Icarus: no control output unknown after reset."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODEL = 'platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v'

# Icarus limitations that do not change what the bench sees: an over-wide
# sensitivity list, and timing paths of the cell model's specify block.
KNOWN_SORRY = (
    re.compile(r'sorry: constant selects in always_\* processes are not (fully|currently) supported'),
    re.compile(r'sorry: ifnone with an edge-sensitive path is not supported'),
)
RESULT_LINE = re.compile(r'^RESULT (\S+)\s+samples\s+(\d+) unknown\s+(\d+)$')


def stop(message):
    print('four_state: %s' % message)
    print('four_state: FAIL')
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
parser.add_argument('--rtl', help='folder that replaces rtl/ for every design file')
parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'checks', 'four_state'))
parser.add_argument('--timeout', type=float, default=300, help='seconds for each of compile and run')
arguments = parser.parse_args()

# Tools and inputs
for tool in ('iverilog', 'vvp'):
    if shutil.which(tool) is None:
        stop('%s not found on PATH' % tool)
if 'FLOW_HOME' not in os.environ:
    stop('FLOW_HOME is not set')
cell_model = os.path.join(os.environ['FLOW_HOME'], CELL_MODEL)

with open(os.path.join(ROOT, 'designs', 'cre_top.json')) as handle:
    design_files = json.load(handle)['files']
if arguments.rtl:
    design_files = [os.path.join(os.path.abspath(arguments.rtl), os.path.basename(name)) for name in design_files]
else:
    design_files = [os.path.join(ROOT, name) for name in design_files]

bench = os.path.join(ROOT, 'tests', 'four_state_tb.sv')
macro_model = os.path.join(ROOT, 'tb', 'fakeregfile_128x64.sv')
files = [bench] + design_files + [macro_model, cell_model]
for name in files:
    if not os.path.isfile(name):
        stop('missing file %s' % name)

os.makedirs(arguments.out, exist_ok=True)
code, output = run(['iverilog', '-V'], arguments.out, 60)
print('four_state: %s' % output.splitlines()[0] if output else 'four_state: iverilog -V printed nothing')
print('four_state: RTL from %s' % (os.path.abspath(arguments.rtl) if arguments.rtl else os.path.join(ROOT, 'rtl')))

# Compile
code, output = run(['iverilog', '-g2012', '-o', 'four_state.vvp', '-s', 'four_state_tb'] + files,
                   arguments.out, arguments.timeout)
with open(os.path.join(arguments.out, 'compile.log'), 'w') as handle:
    handle.write(output)
problems = []
for line in output.splitlines():
    if 'sorry:' in line and not any(pattern.search(line) for pattern in KNOWN_SORRY):
        problems.append(line)
    elif re.search(r'\berror\b', line, re.IGNORECASE) and 'warning:' not in line:
        problems.append(line)
    elif 'will not be driven' in line:
        # Icarus before version 13 leaves the cell model's delayed nets of
        # $setuphold undriven, so every clock gate would pass X.
        problems.append(line)
if code != 0 or problems:
    for line in (problems or output.splitlines())[-20:]:
        print('  ' + line)
    stop('compile failed (exit %d)' % code)

# Simulate
code, output = run(['vvp', '-n', 'four_state.vvp'], arguments.out, arguments.timeout)
with open(os.path.join(arguments.out, 'simulation.log'), 'w') as handle:
    handle.write(output)

results = []
verdict = None
messages = []
for line in output.splitlines():
    match = RESULT_LINE.match(line)
    if match:
        results.append((match.group(1), int(match.group(2)), int(match.group(3))))
    elif line.startswith('four_state_tb: PASS'):
        verdict = 'PASS'
    elif line.startswith('four_state_tb: FAIL'):
        verdict = 'FAIL'
    elif line.startswith('X at ') or line.startswith('APB ') or 'time-out' in line:
        messages.append(line)

print('%-18s %8s %8s' % ('output', 'samples', 'unknown'))
for name, samples, unknown in results:
    print('%-18s %8d %8d' % (name, samples, unknown))
for line in messages:
    print('  ' + line)

failed = code != 0 or verdict != 'PASS' or len(results) != 8
failed = failed or any(unknown or not samples for _, samples, unknown in results)
if verdict is None:
    print('four_state: no verdict line in the simulation log (exit %d)' % code)
print('four_state: %s' % ('FAIL' if failed else 'PASS'))
sys.exit(1 if failed else 0)
