import re
import sys
from collections import defaultdict

# usage: view_checks.py MODEL FIGURES OUTPUT [early]

stock, margins_file, output = sys.argv[1:4]
early_outputs = len(sys.argv) > 4 and sys.argv[4] == 'early'

checks = defaultdict(dict)
arrivals = defaultdict(dict)
with open(margins_file) as lines:
    for line in lines:
        words = line.split()
        if words[0] == 'check':
            _, port, clock, edge, check, slew, margin = words
            checks[(port, clock, edge, check)][float(slew)] = float(margin)
        elif words[0] == 'output':
            _, port, clock, edge, check, arrival = words
            arrivals[(port, clock, edge)][check] = float(arrival)

with open(stock) as lines:
    text = lines.read()

slews = sorted({slew for values in checks.values() for slew in values})
index = ', '.join('%.5f' % slew for slew in slews)
template = ('  lu_table_template(input_slew_check) {\n'
            '    variable_1 : constrained_pin_transition;\n'
            '    index_1("%s");\n'
            '  }\n' % index)
text = text.replace('  lu_table_template(template_1) {', template + '  lu_table_template(template_1) {', 1)

pin_pattern = re.compile(r'(    pin\("([^"]+)"\) \{\n)(.*?)(\n    \}\n)', re.S)
timing_pattern = re.compile(r'timing\(\) \{(.*?)\n      \}', re.S)
check_table = re.compile(r'(rise|fall)_constraint\(scalar\) \{\s*values\("(-?[\d.]+)"\);\s*\}')
delay_table = re.compile(r'(cell_rise|cell_fall)\((template_\d+)\) \{(\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\);')
replaced = 0
shifted = 0
kept = []


def new_timing(port, block):
    global replaced, shifted
    kind = re.search(r'timing_type : (\w+);', block).group(1)
    related = re.search(r'related_pin : "([^"]+)";', block)
    clock = related.group(1) if related else None
    if kind in ('setup_rising', 'hold_rising'):
        check = 'max' if kind == 'setup_rising' else 'min'

        def table(match):
            global replaced
            key = (port, clock, match.group(1), check)
            if key not in checks:
                kept.append('%s %s %s %s' % key)
                return match.group(0)
            replaced += 1
            values = ', '.join('%.5f' % checks[key][slew] for slew in slews)
            return '%s_constraint(input_slew_check) {\n          index_1("%s");\n          values("%s");\n        }' % (
                match.group(1), index, values)
        return check_table.sub(table, block)
    if kind == 'rising_edge' and early_outputs:
        def shift(match):
            global shifted
            edge = 'rise' if match.group(1) == 'cell_rise' else 'fall'
            key = (port, clock, edge)
            if key not in arrivals or 'min' not in arrivals[key]:
                return match.group(0)
            offset = arrivals[key]['min'] - arrivals[key]['max']
            values = ','.join('%.5f' % (float(value) + offset) for value in match.group(4).split(','))
            shifted += 1
            return '%s(%s) {%svalues("%s");' % (match.group(1), match.group(2), match.group(3), values)
        return delay_table.sub(shift, block)
    return block


def new_pin(match):
    port = match.group(2)
    body = timing_pattern.sub(lambda timing: 'timing() {' + new_timing(port, timing.group(1)) + '\n      }',
                              match.group(3))
    return match.group(1) + body + match.group(4)


text = pin_pattern.sub(new_pin, text)
if not replaced or (early_outputs and not shifted):
    sys.exit('%s: %d check tables replaced, %d delay tables shifted; the model was not read as expected'
             % (stock, replaced, shifted))
with open(output, 'w') as lines:
    lines.write(text)
print('%s: %d check tables, %d delay tables shifted to the early arrival' % (output, replaced, shifted))
for key in kept:
    print('stock check kept: %s' % key)
