#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove_lockstep.py
# Lockstep equivalence proof under proven invariants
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

from prove import run_yosys

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


# The frontend cannot read the RTL's concurrent assertions, and the property
# files must be read with assertions on, so those lines are dropped from both
# copies. They are checks only and drive no logic.
def copy_rtl(target, patch=None):
    shutil.copytree(ROOT / 'rtl', target / 'rtl')
    if patch is not None:
        subprocess.run(['patch', '-s', '-p1', '--no-backup-if-mismatch', '-d', str(target), '-i', str(patch)],
                       check=True)
    for source in (target / 'rtl').glob('*.sv'):
        lines = source.read_text().splitlines(keepends=True)
        source.write_text(''.join(line for line in lines if not re.match(r'\s*assert property', line)))


def header_fields(patch):
    fields = {}
    for line in patch.read_text().splitlines():
        if line.startswith('--- '):
            break
        match = re.match(r'([\w-]+):\s*(.*)', line)
        if match:
            fields[match.group(1).lower()] = match.group(2).strip()
    return fields


def flatten_commands(top, files, macro_libs, constants, cuts, target, lower):
    lines = [f'read_liberty -lib {lib}' for lib in macro_libs]
    lines += [
        f'read_slang --top {top} ' + ' '.join(files),
        f'hierarchy -top {top}',
        'proc',
        'chformal -lower',
    ]
    if lower == 'assume':
        lines.append('chformal -assert2assume')
    lines += [f'setattr -mod -set keep_hierarchy 1 {cut}*' for cut in cuts]
    lines += [
        'flatten',
        'rename -hide w:u_proof_* w:*.u_proof_* %u w:*observed_* %d',
        'memory -nomap',
        'memory_map',
        'opt_clean',
    ]

    # Held inputs become constants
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


REGISTERS = ('$dff', '$dffe', '$adff', '$adffe', '$aldff', '$aldffe', '$sdff', '$sdffe', '$sdffce',
             '$dffsr', '$dffsre')


def register_names(module, unchecked):
    outputs = set()
    for cell in module['cells'].values():
        if cell['type'] in REGISTERS:
            outputs.update(bit for bit in cell['connections']['Q'] if isinstance(bit, int))
    names = set()
    for name, net in module['netnames'].items():
        if net.get('hide_name') or 'u_proof_' in name:
            continue
        if any(name == skip or name.endswith('.' + skip) for skip in unchecked):
            continue
        if net['bits'] and all(bit in outputs for bit in net['bits']):
            names.add(name)
    return names


# Every public wire that a register drives in either copy becomes an output
# of both, where both have it. The mutant can merge a register with a wire
# that is logic in the original, so the two copies may name it differently.
def expose_registers(gold, gate, unchecked):
    wanted = register_names(gold, unchecked) | register_names(gate, unchecked)
    wanted |= {name for name in gold['netnames'] if 'u_proof_' in name and '.observed_' in name}
    compared = []
    for name in sorted(wanted):
        if name in gold['netnames'] and name in gate['netnames'] and name not in gold['ports'] and name not in gate['ports']:
            for module in (gold, gate):
                module['ports'][name] = {'direction': 'output', 'bits': module['netnames'][name]['bits']}
            compared.append(name)
    return compared


def run_engine(work, name, model, engine, depth, timeout):
    (work / f'{name}.sby').write_text('\n'.join([
        '[options]',
        'mode prove',
        f'depth {depth}',
        '',
        '[engines]',
        engine,
        '',
        '[script]',
        f'read_rtlil {model.name}',
        f'hierarchy -top {name}',
        '',
        '[files]',
        str(model),
        '',
    ]))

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
    (work / f'{name}_{engine.split()[-1]}.log').write_text(output)
    elapsed = re.findall(r'summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)', output)
    seconds = elapsed[-1] if elapsed else str(timeout)
    if re.search(r'DONE \(PASS, rc=0\)', output):
        return 'pass', seconds
    if re.search(r'DONE \(FAIL, rc=2\)', output):
        return 'fail', seconds
    return 'none', seconds


# Engines are tried in turn. k-induction proves a lockstep miter in about a
# minute, but it gives no answer on a real difference beyond its depth,
# which the next engine (abc pdr) then finds.
def run_sby(work, name, model, engines, depth, timeout):
    total = 0
    for engine in [text.strip() for text in engines.split(',')]:
        verdict, seconds = run_engine(work, name, model, engine, depth, timeout)
        total += int(seconds) if seconds.isdigit() else 0
        print(f'{name}: {verdict} after {seconds} s ({engine})')
        if verdict != 'none':
            return verdict, total
    return 'none', total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patch', type=Path)
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    fields = header_fields(args.patch)
    top = fields['scope']
    cuts = fields.get('cut', '').split()
    invariants = [str(HERE / name) for name in fields.get('invariants', '').split()]
    assumptions = [str(HERE / name) for name in fields.get('assumptions', '').split()]
    invariant_top = fields.get('invariant-scope', top)
    invariant_cuts = fields.get('invariant-cut', fields.get('cut', '')).split()
    observed = [str(HERE / name) for name in fields.get('observe', '').split()]
    unchecked = fields.get('except', '').split()
    engine = fields.get('engine', 'abc pdr')
    invariant_engine = fields.get('invariant-engine', engine)
    depth = fields.get('depth', '4')
    constants = dict(item.split('=') for item in fields.get('constants', '').split())

    design = json.loads((ROOT / 'design.json').read_text())
    work = args.out.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    copy_rtl(work / 'original')
    copy_rtl(work / 'mutated', args.patch.resolve())

    kit = Path(os.environ['PDK_ROOT'])
    macro_libs = [kit / 'ihp-sg13g2/libs.ref/sg13g2_sram/lib' / f'{macro}_slow_1p08V_125C.lib'
                  for macro in design['macros']]
    models = [str(HERE / 'cells.sv')]
    for model in fields.get('models', '').split():
        models.append(str(HERE / model))
        text = (HERE / model).read_text()
        macro_libs = [lib for lib in macro_libs if f'module {lib.name.split("_slow")[0]} ' not in text]

    def sources(copy):
        return models + [str(work / copy / name) for name in design['files']]

    def build(name, files, lower, scope=top, scope_cuts=cuts):
        flat = work / f'{name}_flat.json'
        commands = flatten_commands(scope, files, macro_libs, constants, scope_cuts, flat, lower)
        if not run_yosys(work, f'{name}_flat', commands):
            return False
        result = subprocess.run([sys.executable, str(HERE / 'gate_enables.py'), str(flat),
                                 str(work / f'{name}.json'), scope] + scope_cuts, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            return False
        return True

    def box_command(scope_cuts):
        cut_cells = ' '.join(f't:{cut}*' for cut in scope_cuts)
        return f'expose -evert t:RM_* t:txe_proof_array* {cut_cells}'.strip()

    boxes = box_command(cuts)

    # Step 1: the invariants hold on the original. Assumptions of the miter
    # are bound into the module that the miter scopes, so at a wider
    # invariant scope they are proven for every instance of it.
    if invariants or assumptions:
        if not build('invariants', sources('original') + invariants + assumptions, 'assert',
                     invariant_top, invariant_cuts):
            print(f'PROOF FAIL {args.patch.name}: the invariants were not read')
            return 1
        script = [
            f'read_json {work / "invariants.json"}',
            box_command(invariant_cuts),
            f'rename {invariant_top} invariants',
            'hierarchy -top invariants',
            'setundef -zero',
            'setundef -init -zero',
            'opt_clean',
            f'write_rtlil {work / "invariants.il"}',
        ]
        if not run_yosys(work, 'invariants_model', script):
            print(f'PROOF FAIL {args.patch.name}: the invariant model was not built')
            return 1
        verdict, seconds = run_sby(work, 'invariants', work / 'invariants.il', invariant_engine, depth,
                                   args.timeout)
        if verdict != 'pass':
            print(f'PROOF FAIL {args.patch.name}: invariants ' + ('violated' if verdict == 'fail' else 'not proven'))
            return 1

    # Step 2: both copies step alike under the invariants. Every register
    # and each observed wire is compared, so the miter's property is
    # inductive and needs no search for a pairing.
    # Invariants bound into a wider scope cannot be read at the miter's own
    # scope. Their part at this scope is carried by the assumptions.
    assumed = assumptions + (invariants if invariant_top == top else [])
    if not build('gold', sources('original') + assumed + observed, 'assume'):
        print(f'PROOF FAIL {args.patch.name}: gold was not read')
        return 1
    if not build('gate', sources('mutated') + observed, 'assert'):
        print(f'PROOF FAIL {args.patch.name}: gate was not read')
        return 1

    script = []
    for name in ('gold', 'gate'):
        script += [
            f'read_json {work / (name + ".json")}',
            boxes,
            f'write_json {work / (name + "_boxed.json")}',
            'design -reset',
        ]
    if not run_yosys(work, 'boxes', script):
        print(f'PROOF FAIL {args.patch.name}: the units were not cut out')
        return 1
    gold = json.loads((work / 'gold_boxed.json').read_text())
    gate = json.loads((work / 'gate_boxed.json').read_text())
    compared = expose_registers(gold['modules'][top], gate['modules'][top], unchecked)
    (work / 'compared.txt').write_text('\n'.join(compared) + '\n')
    (work / 'gold_exposed.json').write_text(json.dumps(gold))
    (work / 'gate_exposed.json').write_text(json.dumps(gate))

    script = []
    for name in ('gold', 'gate'):
        script += [
            f'read_json {work / (name + "_exposed.json")}',
            f'rename {top} {name}',
            f'design -stash {name}',
        ]
    script += [
        'design -copy-from gold -as gold gold',
        'design -copy-from gate -as gate gate',
        'miter -equiv -flatten -make_assert gold gate lockstep',
        'hierarchy -top lockstep',
        'select -module lockstep',
        'techmap',
        'opt -fast',
        'setundef -zero',
        'setundef -init -zero',
        'opt_clean',
        'select -clear',
        f'write_rtlil {work / "lockstep.il"}',
    ]
    if not run_yosys(work, 'lockstep_model', script):
        print(f'PROOF FAIL {args.patch.name}: the miter was not built')
        return 1

    verdict, seconds = run_sby(work, 'lockstep', work / 'lockstep.il', engine, depth, args.timeout)
    if verdict == 'pass':
        print(f'PROOF PASS {args.patch.name}')
        return 0
    if verdict == 'fail':
        print(f'PROOF DIFFERENT {args.patch.name}: a register or port differs')
        return 1
    print(f'PROOF FAIL {args.patch.name}: no answer')
    return 1


if __name__ == '__main__':
    sys.exit(main())
