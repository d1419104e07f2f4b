#!/usr/bin/env python3
"""Merges a level's functional and shift timing models of one corner into its Liberty view.

Usage: merge_views.py FUNC_LIB FUNC_CHECKS SHIFT_LIB SHIFT_CHECKS OUT_LIB

Each model comes from write_timing_model in a session of its own mode (flow/scripts/views.tcl), with its check
offsets beside it (*.checks). The view keeps the functional model and:
- gives every setup and hold check a table over the input pin's slew: the model's margin plus the offset that
  views.tcl measured for the internal on-chip variation and that slew;
- adds the shift model's arcs, which the functional one lacks (scan_clk is no clock there, and the scan inputs
  are held), each under the condition test_mode, and puts the functional arcs under !test_mode, so that each
  mode of the level above times the arcs of its own mode only;
- takes the shift model's scan_clk pin, a clock with its tree's insertion.
A check without an offset, an unused offset of an input that has checks, or a shift pin that the functional
model lacks stops it.
"""
import re
import sys

CHECK_TYPES = ('setup_rising', 'setup_falling', 'hold_rising', 'hold_falling')
TEMPLATE = 'check_slew'
# Inputs whose checks keep the model's scalar margins
KEPT = set()


def fail(message):
    print(f'FAIL merge_views: {message}', file=sys.stderr)
    sys.exit(1)


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is the first at or after start."""
    depth = 0
    index = text.index('{', start)
    while index < len(text):
        char = text[index]
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail('unbalanced braces')


def pin_groups(text):
    """{name: (start, end)} of every pin group, start at the line's indentation."""
    found = {}
    for match in re.finditer(r'^[ \t]*pin\("([^"]+)"\)\s*\{', text, re.M):
        found[match.group(1)] = (match.start(), group_end(text, match.start()))
    return found


def timing_groups(body):
    """[(start, end)] of the timing groups in a pin group's text."""
    return [(match.start(), group_end(body, match.start()))
            for match in re.finditer(r'^[ \t]*timing\(\)\s*\{', body, re.M)]


def read_checks(path):
    """({(port, check, edge): [offset at each slew]}, slews) from a views.tcl offsets file."""
    offsets = {}
    with open(path) as handle:
        header = handle.readline()
        match = re.search(r'input slews ([0-9. ]+), from', header)
        if not match:
            fail(f'{path}: no slews in the header')
        slews = match.group(1).split()
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3 + len(slews) or fields[1] not in ('setup', 'hold') or fields[2] not in ('rise', 'fall'):
                fail(f'{path}:{number}: unparsed line')
            offsets[(fields[0], fields[1], fields[2])] = [float(value) for value in fields[3:]]
    if not offsets:
        fail(f'{path}: no offsets')
    return offsets, slews


def tabled(timing, pin, offsets, used):
    """The timing group with its setup or hold margins as tables over the pin's slew. An input without offsets
    (one with no input delay in the SDC, such as a reset bounded by set_max_delay) keeps its scalar margins."""
    kind = re.search(r'timing_type : (\w+);', timing)
    if not kind or kind.group(1) not in CHECK_TYPES:
        return timing
    if pin not in {key[0] for key in offsets}:
        KEPT.add(pin)
        return timing
    check = kind.group(1).split('_')[0]

    def table(match):
        edge = match.group(2)
        key = (pin, check, edge)
        if key not in offsets:
            fail(f'{pin}: {check} check on the {edge} edge has no offset')
        used.add(key)
        margin = float(match.group(3))
        values = ', '.join(f'{margin + offset:.5f}' for offset in offsets[key])
        return f'{match.group(1)}{edge}_constraint({TEMPLATE}) {{\n{match.group(1)}  values("{values}");\n{match.group(1)}}}'

    result, count = re.subn(r'([ \t]*)(rise|fall)_constraint\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\);\s*\}', table, timing)
    if count == 0:
        fail(f'{pin}: {kind.group(1)} group without a scalar margin')
    return result


def conditioned(timing, condition):
    """The timing group under a when condition, clock tree paths aside."""
    if re.search(r'timing_type : (min|max)_clock_tree_path;', timing):
        return timing
    if 'when :' in timing:
        fail('a timing group already has a condition')
    first_line_end = timing.index('\n') + 1
    indent = re.match(r'[ \t]*', timing[first_line_end:]).group(0)
    return timing[:first_line_end] + f'{indent}when : "{condition}";\n' + timing[first_line_end:]


def rewrite_pin(body, pin, offsets, used, condition):
    """The pin group with each timing group tabled and conditioned."""
    pieces = []
    last = 0
    for start, end in timing_groups(body):
        pieces.append(body[last:start])
        pieces.append(conditioned(tabled(body[start:end], pin, offsets, used), condition))
        last = end
    pieces.append(body[last:])
    return ''.join(pieces)


def main():
    if len(sys.argv) != 6:
        fail('usage: merge_views.py FUNC_LIB FUNC_CHECKS SHIFT_LIB SHIFT_CHECKS OUT_LIB')
    func_path, func_checks_path, shift_path, shift_checks_path, out_path = sys.argv[1:]
    with open(func_path) as handle:
        func = handle.read()
    with open(shift_path) as handle:
        shift = handle.read()
    func_offsets, slews = read_checks(func_checks_path)
    shift_offsets, shift_slews = read_checks(shift_checks_path)
    if slews != shift_slews:
        fail('the two modes have different check slews')
    if 'time_unit                      : "1ps";' not in func or 'time_unit                      : "1ps";' not in shift:
        fail('a model\'s time unit is not 1 ps')

    func_pins = pin_groups(func)
    shift_pins = pin_groups(shift)
    missing = sorted(set(shift_pins) - set(func_pins))
    if missing:
        fail(f'{len(missing)} shift pins not in the functional model, first {missing[0]}')
    if 'scan_clk' not in shift_pins or 'clock : true;' not in shift[slice(*shift_pins['scan_clk'])]:
        fail('scan_clk is no clock in the shift model')

    used_func, used_shift = set(), set()
    replaced = {}
    added_groups = 0
    for pin, (start, end) in func_pins.items():
        body = rewrite_pin(func[start:end], pin, func_offsets, used_func, '!test_mode')
        if pin == 'scan_clk':
            shift_start, shift_end = shift_pins[pin]
            body = shift[shift_start:shift_end]
        elif pin in shift_pins:
            shift_start, shift_end = shift_pins[pin]
            shift_body = rewrite_pin(shift[shift_start:shift_end], pin, shift_offsets, used_shift, 'test_mode')
            groups = [shift_body[group_start:group_end_] for group_start, group_end_ in timing_groups(shift_body)]
            if groups:
                close = body.rindex('\n', 0, body.rstrip().rindex('}')) + 1
                body = body[:close] + ''.join(group.lstrip('\n') + '\n' for group in groups) + body[close:]
                added_groups += len(groups)
        replaced[pin] = (start, end, body)
    # An input whose model has no setup or hold check (a reset, timed by recovery and removal, or an input that
    # reaches only outputs) keeps its offsets unused; one with some checks must use them all.
    set_aside = 0
    for name, offsets, used in (('functional', func_offsets, used_func), ('shift', shift_offsets, used_shift)):
        checked = {key[0] for key in used}
        unused = sorted(set(offsets) - used)
        wrong = [key for key in unused if key[0] in checked]
        if wrong:
            fail(f'{len(wrong)} {name} offsets without their check, first {wrong[0]}')
        set_aside += len(unused)

    pieces = []
    last = 0
    for start, end, body in sorted(replaced.values()):
        pieces.append(func[last:start])
        pieces.append(body)
        last = end
    pieces.append(func[last:])
    merged = ''.join(pieces)

    template = (f'  lu_table_template({TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n'
                f'    index_1("{", ".join(slews)}");\n  }}\n')
    anchor = merged.find('  lu_table_template(')
    if anchor < 0:
        anchor = merged.find('  type (')
    if anchor < 0:
        fail('no place for the table template in the functional model')
    merged = merged[:anchor] + template + merged[anchor:]
    with open(out_path, 'w') as handle:
        handle.write(merged)
    print(f'merge_views: {len(used_func)} functional and {len(used_shift)} shift check edges tabled over '
          f'{len(slews)} slews, {added_groups} shift arcs added, {set_aside} offsets of inputs without setup or '
          f'hold checks set aside, {len(KEPT)} inputs without offsets kept scalar ({", ".join(sorted(KEPT)[:4])}), '
          f'into {out_path}')


if __name__ == '__main__':
    main()
