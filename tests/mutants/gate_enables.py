#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_enables.py
# Turns gated clocks into flip-flop enables
# ----------------------------------------------------------------------------

import json
import sys

GATE_CELL = 'sg13g2_slgcp_1'
ENABLED = {'$dff': '$dffe', '$adff': '$adffe', '$aldff': '$aldffe', '$sdff': '$sdffe',
           '$dffsr': '$dffsre', '$dffe': '$dffe', '$adffe': '$adffe', '$aldffe': '$aldffe',
           '$sdffe': '$sdffe', '$sdffce': '$sdffce', '$dffsre': '$dffsre'}


def param_true(value):
    return int(str(value), 2) != 0


def main():
    source, target, top = sys.argv[1:4]
    boxes = ('RM_', 'txe_proof_array') + tuple(sys.argv[4:])
    design = json.load(open(source))
    module = design['modules'][top]
    cells = module['cells']
    next_bit = 1 + max(bit for net in module['netnames'].values() for bit in net['bits']
                       if isinstance(bit, int))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def add_cell(kind, inputs, name):
        output = new_bit()
        connections = dict(inputs, Y=[output])
        directions = {port: 'input' for port in inputs}
        directions['Y'] = 'output'
        parameters = {'Y_WIDTH': '1'}
        for port in inputs:
            parameters[f'{port}_WIDTH'] = '1'
            parameters[f'{port}_SIGNED'] = '0'
        cells[name] = {'hide_name': 1, 'type': kind, 'parameters': parameters, 'attributes': {},
                       'port_directions': directions, 'connections': connections}
        return output

    # Each gated clock maps to its root clock and the product of its enables
    gates = {name: cell for name, cell in cells.items() if cell['type'] == GATE_CELL}
    own_enable = {}
    source_clock = {}
    for name, cell in gates.items():
        pins = cell['connections']
        output = pins['GCLK'][0]
        own_enable[output] = add_cell('$or', {'A': pins['GATE'], 'B': pins['SCE']}, f'{name}$enable')
        source_clock[output] = pins['CLK'][0]

    resolved = {}

    def resolve(bit):
        if bit not in source_clock:
            return bit, None
        if bit not in resolved:
            root, upper = resolve(source_clock[bit])
            enable = own_enable[bit]
            if upper is not None:
                enable = add_cell('$and', {'A': [upper], 'B': [enable]}, f'$gate_enable${bit}')
            resolved[bit] = (root, enable)
        return resolved[bit]

    for bit in list(source_clock):
        resolve(bit)

    # Flip-flops on a gated clock move to the root clock with an enable
    for name in list(cells):
        cell = cells[name]
        pins = cell['connections']
        if cell['type'] == GATE_CELL:
            continue
        if cell['type'] in ENABLED and pins['CLK'][0] in resolved:
            if not param_true(cell['parameters']['CLK_POLARITY']):
                sys.exit(f'{name}: a falling edge on a gated clock is not handled')
            root, enable = resolved[pins['CLK'][0]]
            if 'EN' in pins:
                current = pins['EN']
                if not param_true(cell['parameters']['EN_POLARITY']):
                    current = [add_cell('$not', {'A': current}, f'{name}$enable_low')]
                enable = add_cell('$and', {'A': current, 'B': [enable]}, f'{name}$enable')
            cell['type'] = ENABLED[cell['type']]
            cell['parameters']['EN_POLARITY'] = '1'
            cell['port_directions']['EN'] = 'input'
            pins['CLK'] = [root]
            pins['EN'] = [enable]
            continue

        # The clock pin of a macro or cut unit is compared as its enable
        for port, bits in pins.items():
            if any(bit in resolved for bit in bits):
                if cell['type'] in ENABLED or cell['port_directions'].get(port) != 'input':
                    sys.exit(f'{name}: gated clock reaches pin {port}')
                if not cell['type'].startswith(boxes):
                    sys.exit(f'{name} ({cell["type"]}): gated clock read as data on {port}')
                pins[port] = [resolved[bit][1] if bit in resolved else bit for bit in bits]

    for name in gates:
        del cells[name]

    json.dump(design, open(target, 'w'))


if __name__ == '__main__':
    main()
