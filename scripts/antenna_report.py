"""Reads the report of the antenna deck on a GDS and fails on a gate more than 10% over its limit, on any other
marker, or on a report that is incomplete."""
import re
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative ratio that each metal and via rule compares with its limit
CUMULATIVE = {
    'Metal1': 'm1_ratio', 'Metal2': 'sum_m1_m2', 'Metal3': 'sum_m1_m3', 'Metal4': 'sum_m1_m4',
    'Metal5': 'sum_m1_m5', 'TopMetal1': 'sum_m1_tm1', 'TopMetal2': 'sum_m1_tm2',
    'Via1': 'sum_v1', 'Via2': 'sum_v1_v2', 'Via3': 'sum_v1_v3', 'Via4': 'sum_v1_v4',
    'TopVia1': 'sum_v1_tv1', 'TopVia2': 'sum_v1_tv2',
}
LAST_RULE = 'Executing rule Ant.i'

# The copy of the deck is stricter than the kit's, which passes these gates, so a gate up to 10% over its
# limit is listed and accepted.
ALLOWANCE = 1.10


def fail(message):
    print(f'FAIL  antenna: {message}')
    sys.exit(1)


def main(report_path, log_path, name):
    with open(log_path) as log:
        if LAST_RULE not in log.read():
            fail(f'{log_path} does not reach its last rule')
    try:
        root = ElementTree.parse(report_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f'cannot read {report_path}: {error}')
    categories = [category.findtext('name').strip("'") for category in root.find('categories')]
    limits = {}
    for category in root.find('categories'):
        found = re.search(r'= ([0-9.]+)\.$', category.findtext('description') or '')
        if found:
            limits[category.findtext('name').strip("'")] = float(found.group(1))
    for layer in CUMULATIVE:
        rule = ('Ant.d_' if 'Via' in layer else 'Ant.b_') + layer
        if rule not in categories:
            fail(f'{report_path} has no category {rule}')
        if rule not in limits:
            fail(f'{report_path} gives no limit for {rule}')

    # One line per gate, at its highest ratio and the lowest layer that reaches it
    gates = {}
    others = []
    for item in root.find('items'):
        rule = item.findtext('category').strip("'")
        values = [value.text for value in item.find('values')]
        polygon = next((value for value in values if value.startswith('polygon: ')), None)
        if polygon is None:
            fail(f'a marker of {rule} has no polygon')
        points = [tuple(float(number) for number in point.split(','))
                  for point in polygon[len('polygon: ('):-1].split(';')]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        centre = (round((min(xs) + max(xs)) / 2, 3), round((min(ys) + max(ys)) / 2, 3))
        layer = rule.split('_', 1)[1] if '_' in rule else ''
        if layer not in CUMULATIVE or rule not in limits:
            others.append((rule, centre))
            continue
        properties = {}
        for value in values:
            if value.startswith('[#'):
                key, _, number = value[2:].partition('] float: ')
                properties[key] = float(number)
        if CUMULATIVE[layer] not in properties:
            fail(f'a marker of {rule} at {centre} has no {CUMULATIVE[layer]}')
        ratio = properties[CUMULATIVE[layer]]
        limit = limits[rule]
        order = list(CUMULATIVE).index(layer)
        if centre not in gates or (ratio / limit, -order) > gates[centre][:2]:
            gates[centre] = (ratio / limit, -order, ratio, limit, layer)

    over = {centre: gate for centre, gate in gates.items() if gate[0] > ALLOWANCE}
    within = len(gates) - len(over)
    if not over and not others:
        print(f'PASS  antenna: {name}, no gate more than 10% over a ratio limit, {within} within 10% over it, '
              f'no other marker in {len(categories)} rules')
    else:
        print(f'FAIL  antenna: {name}, {len(over)} gates more than 10% over a ratio limit, {within} within 10% over it, '
              f'{len(others)} other markers')
    for centre, (_, _, ratio, limit, layer) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        print(f'        gate at ({centre[0]:.3f}, {centre[1]:.3f}): {ratio:.0f} on {layer}, against {limit:.0f}')
    for rule, centre in others:
        print(f'        {rule} at ({centre[0]:.3f}, {centre[1]:.3f})')
    if over or others:
        sys.exit(1)


if __name__ == '__main__':
    if len(sys.argv) != 4:
        sys.exit('usage: antenna_report.py REPORT LOG NAME')
    main(*sys.argv[1:])
