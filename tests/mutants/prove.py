#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove.py
# Equivalence proof of a mutated unit against the RTL
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


def header_fields(patch):
    fields = {}
    for line in patch.read_text().splitlines():
        if line.startswith('--- '):
            break
        match = re.match(r'(\w+):\s*(.*)', line)
        if match:
            fields[match.group(1).lower()] = match.group(2).strip()
    return fields


def flatten_commands(top, files, macro_libs, models, constants, cuts, target):
    lines = [f'read_liberty -lib {lib}' for lib in macro_libs]
    lines += [
        f'read_slang --top {top} --ignore-assertions ' + ' '.join(models + files),
        f'hierarchy -top {top}',
        'proc',
    ]
    lines += [f'setattr -mod -set keep_hierarchy 1 {cut}*' for cut in cuts]
    lines += [
        'flatten',
        'memory -nomap',
        'memory_map',
        'opt_clean',
    ]

    # Held inputs become constants inside each copy
    for port, value in constants.items():
        lines += [
            f'delete -port {top}/{port}',
            f'cd {top}',
            f"connect -set {port} 1'b{value}",
            'cd ..',
        ]

    lines += [
        'setundef -zero -undriven',
        'opt_clean',
        f'write_json {target}',
    ]
    return lines


def run_yosys(work, name, lines):
    (work / f'{name}.ys').write_text('\n'.join(lines) + '\n')
    result = subprocess.run(['yosys', '-q', '-l', str(work / f'{name}.log'), '-s', str(work / f'{name}.ys')],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patch', type=Path)
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    fields = header_fields(args.patch)
    top = fields['scope']
    cuts = fields.get('cut', '').split()
    constants = {}
    for item in fields.get('constants', '').split():
        port, value = item.split('=')
        constants[port] = value

    # Original and mutated copies of the RTL
    design = json.loads((ROOT / 'design.json').read_text())
    work = args.out.resolve()
    shutil.rmtree(work, ignore_errors=True)
    mutated = work / 'mutated'
    mutated.mkdir(parents=True)
    shutil.copytree(ROOT / 'rtl', mutated / 'rtl')
    subprocess.run(['patch', '-p1', '--no-backup-if-mismatch', '-d', str(mutated), '-i', str(args.patch.resolve())],
                   check=True)

    original_files = [str(ROOT / name) for name in design['files']]
    mutated_files = [str(mutated / name) for name in design['files']]
    kit = Path(os.environ['PDK_ROOT'])
    models = [str(HERE / 'cells.sv')]
    macro_libs = [kit / 'ihp-sg13g2/libs.ref/sg13g2_sram/lib' / f'{macro}_slow_1p08V_125C.lib'
                  for macro in design['macros']]

    # A model file replaces the kit's black box of each macro that it defines
    for model in fields.get('models', '').split():
        models.append(str(HERE / model))
        text = (HERE / model).read_text()
        macro_libs = [lib for lib in macro_libs if f'module {lib.name.split("_slow")[0]} ' not in text]

    # Each copy flattened, with its gated clocks turned into enables
    for name, files in (('gold', original_files), ('gate', mutated_files)):
        flat = work / f'{name}_flat.json'
        if not run_yosys(work, f'{name}_flat', flatten_commands(top, files, macro_libs, models, constants, cuts, flat)):
            print(f'PROOF FAIL {args.patch.name}: {name} was not read')
            return 1
        result = subprocess.run([sys.executable, str(HERE / 'gate_enables.py'), str(flat),
                                 str(work / f'{name}.json'), top] + cuts, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print(f'PROOF FAIL {args.patch.name}: the clock gates of {name} were not resolved')
            return 1

    # Every SRAM instance, and each unit that the patch cuts, is taken out:
    # its input pins become outputs that the miter compares, and its outputs
    # inputs shared by both designs. A cut unit holds no mutant, so equal
    # inputs give it equal outputs.
    cut_cells = ' '.join(f't:{cut}*' for cut in cuts)
    script = []
    for name in ('gold', 'gate'):
        script += [
            f'read_json {work / (name + ".json")}',
            f'expose -evert t:RM_* t:txe_proof_array* {cut_cells}'.strip(),
            f'rename {top} {name}',
            f'design -stash {name}',
        ]

    # Miter from a start of zeros
    script += [
        'design -copy-from gold -as gold gold',
        'design -copy-from gate -as gate gate',
        'miter -equiv -flatten -make_assert gold gate miter',
        'hierarchy -top miter',
        'select -module miter',
        'techmap',
        'opt -fast',
        'setundef -zero',
        'setundef -init -zero',
        'opt_clean',
        'select -clear',
        f'write_rtlil {work / "miter.il"}',
    ]
    if not run_yosys(work, 'miter', script):
        print(f'PROOF FAIL {args.patch.name}: the miter was not built')
        return 1

    (work / 'proof.sby').write_text('\n'.join([
        '[options]',
        'mode prove',
        '',
        '[engines]',
        'abc pdr',
        '',
        '[script]',
        'read_rtlil miter.il',
        'hierarchy -top miter',
        '',
        '[files]',
        str(work / 'miter.il'),
        '',
    ]))
    # The solver runs in its own process group, so a time-out stops it too
    solver = subprocess.Popen(['sby', '-f', '-d', str(work / 'proof'), str(work / 'proof.sby')],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              start_new_session=True)
    try:
        output, _ = solver.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(solver.pid, signal.SIGTERM)
        output, _ = solver.communicate()
        output += f'\ntime-out after {args.timeout} s\n'
    (work / 'proof.log').write_text(output)

    summary = [line for line in output.splitlines() if 'summary' in line or 'DONE' in line]
    print('\n'.join(summary[-4:]))
    if re.search(r'DONE \(PASS, rc=0\)', output):
        print(f'PROOF PASS {args.patch.name}')
        return 0
    if re.search(r'DONE \(FAIL, rc=2\)', output) and 'counterexample trace' in output:
        print(f'PROOF DIFFERENT {args.patch.name}')
        return 1
    print(f'PROOF FAIL {args.patch.name}: no answer')
    return 1


if __name__ == '__main__':
    sys.exit(main())
