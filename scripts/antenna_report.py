"""Reads the report of the antenna deck on a GDS and fails on any marker, or on a report that is incomplete."""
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
    for layer in CUMULATIVE:
        rule = ('Ant.d_' if 'Via' in layer else 'Ant.b_') + layer
        if rule not in categories:
            fail(f'{report_path} has no category {rule}')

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
        if layer not in CUMULATIVE:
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
        order = list(CUMULATIVE).index(layer)
        if centre not in gates or (ratio, -order) > gates[centre][:2]:
            gates[centre] = (ratio, -order, layer)

    if not gates and not others:
        print(f'PASS  antenna: {name}, no marker in {len(categories)} rules')
        return
    print(f'FAIL  antenna: {name}, {len(gates)} gates over a ratio limit, {len(others)} other markers')
    for centre, (ratio, _, layer) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        print(f'        gate at ({centre[0]:.3f}, {centre[1]:.3f}): {ratio:.0f} on {layer}')
    for rule, centre in others:
        print(f'        {rule} at ({centre[0]:.3f}, {centre[1]:.3f})')
    sys.exit(1)


if __name__ == '__main__':
    if len(sys.argv) != 4:
        sys.exit('usage: antenna_report.py REPORT LOG NAME')
    main(*sys.argv[1:])
