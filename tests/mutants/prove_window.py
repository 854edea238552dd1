#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove_window.py
# Two-clock proof of a mutant against the RTL
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

from prove_lockstep import copy_rtl, header_fields

HERE = Path(__file__).resolve().parent

# Modules that the harness needs besides the mutated one
SUPPORT = ('txe_sync.sv', 'txe_clock_gate.sv')


def run_sby(work, name, mode, engine, depth, script, files, timeout):
    options = ['[options]', f'mode {mode}', 'multiclock on']
    if depth is not None:
        options.append(f'depth {depth}')
    (work / f'{name}.sby').write_text('\n'.join(
        options + ['', '[engines]', engine, '', '[script]'] + script + ['', '[files]'] + files + ['']))

    # The solver runs in its own process group, so a time-out stops it too
    solver = subprocess.Popen(['sby', '-f', '-d', str(work / name), str(work / f'{name}.sby')],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              start_new_session=True)
    try:
        output, _ = solver.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(solver.pid, signal.SIGTERM)
        output, _ = solver.communicate()
        output += f'\ntime-out after {timeout} s\n'
    (work / f'{name}.log').write_text(output)

    elapsed = re.findall(r'Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)', output)
    seconds = elapsed[-1] if elapsed else str(timeout)
    if re.search(r'DONE \(PASS, rc=0\)', output):
        return 'pass', seconds
    if re.search(r'DONE \(FAIL, rc=2\)', output):
        return 'fail', seconds
    return 'none', seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patch', type=Path)
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    fields = header_fields(args.patch)
    module = fields['module']
    harness = HERE / fields['harness']
    top = fields['top']
    connections = dict(item.split('=') for item in fields.get('connect', '').split())
    engine = fields.get('engine', 'abc pdr')

    work = args.out.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    copy_rtl(work / 'original')
    copy_rtl(work / 'mutated', args.patch.resolve())

    # The mutated copy is renamed, so both designs can sit in one harness
    mutated = work / 'mutated' / 'rtl' / f'{module}.sv'
    text = mutated.read_text()
    mutated.write_text(re.sub(rf'\bmodule\s+{module}\b', f'module {module}_mutated', text))

    sources = [work / 'original' / 'rtl' / name for name in SUPPORT]
    sources += [work / 'original' / 'rtl' / f'{module}.sv', mutated, harness]
    names = [f'{index}_{source.name}' for index, source in enumerate(sources)]

    # Every clock and reset is an input that may change at any step of the
    # solver, so each flip-flop samples on the edges of its own clock. Wires
    # of the harness that observe the designs are connected after flattening.
    def script(defines):
        return [
            'read_verilog -sv -formal ' + ''.join(f'-D{name} ' for name in defines) + ' '.join(names),
            f'hierarchy -top {top}',
            'proc',
            'flatten',
            f'cd {top}',
            *[f'connect -set {wire} {source}' for wire, source in connections.items()],
            'cd ..',
            f'prep -top {top}',
        ]

    files = [f'{name} {source}' for name, source in zip(names, sources)]

    verdict, seconds = run_sby(work, 'window', 'prove', engine, None, script([]), files, args.timeout)
    print(f'window: {verdict} after {seconds} s ({engine})')
    if verdict == 'fail':
        print(f'PROOF DIFFERENT {args.patch.name}: the copies differ outside the allowed window')
        return 1
    if verdict != 'pass':
        print(f'PROOF FAIL {args.patch.name}: no answer')
        return 1

    # A trace in which the copies differ shows that the constraints leave the
    # allowed difference reachable, so the proof above is not vacuous. It is
    # kept in difference/engine_0/trace.vcd.
    verdict, seconds = run_sby(work, 'difference', 'prove', engine, None, script(['EQUAL_ALWAYS']), files,
                               args.timeout)
    print(f'difference: {"trace found" if verdict == "fail" else verdict} after {seconds} s ({engine})')
    if verdict != 'fail':
        print(f'PROOF FAIL {args.patch.name}: no trace shows the allowed difference')
        return 1
    print(f'PROOF PASS {args.patch.name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
