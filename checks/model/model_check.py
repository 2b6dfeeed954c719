#!/usr/bin/env python3
import argparse
import os
import re
import sys

import liberty

LIMIT_PS = 10.0
CLOCK_PIN = 'clk'

INTERFACES = [
    ('clock', lambda name: name == CLOCK_PIN),
    ('chain', lambda name: name.startswith('chain_')),
    ('gather', lambda name: name.startswith('gather_')),
    ('offset', lambda name: name.startswith('offset_')),
    ('weight', lambda name: name.startswith('weight_')),
    ('partial sum', lambda name: name.startswith('psum_')),
    ('control', lambda name: name == 'axi_clk_phase'),
    ('AXI4-Lite', lambda name: name.startswith(('axi_', 's_axi_'))),
    ('scan', lambda name: name.startswith('scan_') or name == 'test_mode'),
    ('operand', lambda name: name.startswith('op_')),
    ('weight write', lambda name: name.startswith('wr_')),
    ('result', lambda name: name.startswith('res_') or name == 'frame_error'),
    ('control', lambda name: True),
]

SLEW = 'constrained_pin_transition'
CLOCK_SLEWS = ('related_pin_transition', 'input_net_transition')
LOAD = 'total_output_net_capacitance'
CHECKS = {'setup_rising': 'setup', 'hold_rising': 'hold'}
CLOCK_TREE = {'min_clock_tree_path': 'early', 'max_clock_tree_path': 'late'}
CLOCK_CHECKS = {'min_pulse_width': 'pulse', 'minimum_period': 'period'}
CONSTRAINT = {'rise': 'rise_constraint', 'fall': 'fall_constraint'}
DELAY = {'rise': 'cell_rise', 'fall': 'cell_fall'}


NOTES = [
    "notes:",
    "  An arc on an input that the mode holds constant has no path in STA, so it is counted as held and",
    "  compared in the mode that leaves the input free.",
    "  Pulse width in STA is the widest pulse that any clock pin needs at the clock port: the pin's own",
    "  minimum pulse width, the worst of the cell's conditions at the slew of the closing edge, plus what",
    "  the clock tree takes off the pulse between the late opening edge and the early closing edge, with",
    "  the derates and without common path credit. STA's own pulse width check is not used, because it",
    "  reads one of a cell's conditional tables and checks no clock gate.",
    "  Minimum period in STA is report_clock_min_period of the clock on the clock port, register to",
    "  register paths with the derates and the setup uncertainty. The model's figure is a scalar.",
    f"  Every figure has the bar of {LIMIT_PS:g} ps that the views' port timing has.",
]


class CheckError(Exception):
    pass


def interface(name):
    return next(label for label, test in INTERFACES if test(name))


def show(value):
    return '-' if value is None else f"{value:.1f}"


def model_arcs(pins):
    """{pin: [(kind, arc)]}, with kind setup, hold, output, latency, pulse or period; any
    other arc fails."""
    arcs = {}
    for name, pin in pins.items():
        for arc in pin.arcs:
            if arc.kind in CLOCK_CHECKS and pin.is_clock:
                kind = CLOCK_CHECKS[arc.kind]
            elif arc.kind in CHECKS and pin.direction == 'input' and not pin.is_clock:
                kind = CHECKS[arc.kind]
            elif arc.kind == 'rising_edge' and pin.direction == 'output':
                kind = 'output'
            elif arc.kind in CLOCK_TREE and pin.is_clock:
                kind = 'latency'
            else:
                raise CheckError(f"line {arc.line}: the check reads no {arc.kind} arc "
                                 f"on {pin.direction} pin {name}")
            if kind != 'latency' and arc.related != CLOCK_PIN:
                raise CheckError(f"line {arc.line}: {arc.kind} arc of {name} is related to "
                                 f"{arc.related}, not to {CLOCK_PIN}")
            arcs.setdefault(name, []).append((kind, arc))
    return arcs


def pin_capacitance(pin):
    values = set(pin.capacitance.values())
    if not values:
        raise CheckError(f"line {pin.line}: pin {pin.name} has no capacitance")
    if max(values) - min(values) > 1e-3:
        raise CheckError(f"line {pin.line}: pin {pin.name} has rise and fall capacitances apart")
    return pin.capacitance.get('capacitance', min(values))


def shared(tables, variable):
    """Index points of the variable that every table with that axis has, or None."""
    common = None
    for table in tables:
        axis = table.axis(variable)
        if axis is not None:
            common = set(axis) if common is None else common & set(axis)
    return common


def nearest(points, wanted, what):
    if not points:
        raise CheckError(f"no index point common to every table of {what}")
    return min(sorted(points), key=lambda point: abs(point - wanted))


def write_points(arguments):
    """The characterization point of one STA session: one clock slew for the whole
    model, and a slew or an outside load for each port, each on the index points of
    every table that it goes into."""
    cell, pins = liberty.read(arguments.liberty)
    arcs = model_arcs(pins)
    tables = [table for entries in arcs.values() for kind, arc in entries for table in arc.tables.values()]
    common = None
    for variable in CLOCK_SLEWS:
        points = shared(tables, variable)
        if points is not None:
            common = points if common is None else common & points
    clock = nearest(common, arguments.clock_slew, 'the clock pin')
    lines = [f"set clock_slew {clock:g}", "set input_slews [dict create]", "set output_loads [dict create]"]
    for name, pin in pins.items():
        if pin.is_clock:
            continue
        mine = [table for kind, arc in arcs.get(name, []) for table in arc.tables.values()]
        if pin.direction == 'input':
            points = shared(mine, SLEW)
            slew = arguments.data_slew if points is None else nearest(points, arguments.data_slew, name)
            lines.append(f"dict set input_slews {{{name}}} {slew:g}")
        elif pin.direction == 'output':
            # The load axis counts the pin's own capacitance, which the timer of the top
            # adds to the load of the net, so STA gets the rest as the outside load.
            own = pin_capacitance(pin)
            points = shared([table for table in mine if len(table.axes) == 2], LOAD)
            total = own + arguments.load
            if points is not None:
                total = nearest({point for point in points if point >= own}, own + arguments.load, name)
            lines.append(f"dict set output_loads {{{name}}} {total - own:.6g}")
        else:
            raise CheckError(f"line {pin.line}: pin {name} has direction {pin.direction}")
    # the cells that have a minimum pulse width, for the session to find in the netlist
    lines.append("set pulse_pins [dict create]")
    found = {}
    for path in arguments.cells:
        for cell, pin in pulse_widths(path):
            found.setdefault(cell, set()).add(pin)
    if not found:
        raise CheckError("no cell of the session has a minimum pulse width")
    for cell in sorted(found):
        lines.append(f"dict set pulse_pins {cell} {{{' '.join(sorted(found[cell]))}}}")
    with open(arguments.out, 'w') as channel:
        channel.write('\n'.join(lines) + '\n')


PULSE_WIDTHS = {}


def pulse_widths(path):
    """{(cell, pin): [arc]} of one library, read once."""
    if path not in PULSE_WIDTHS:
        PULSE_WIDTHS[path] = liberty.pulse_widths(path)
    return PULSE_WIDTHS[path]


def at_slew(table, slew):
    if len(table.axes) > 1:
        raise CheckError(f"line {table.line}: a pulse width table with {len(table.axes)} axes")
    if not table.axes:
        return table.values[0][0]
    return interpolated(table, {table.axes[0][0]: slew})


def sta_pulses(report):
    """{'high': (width, pin), 'low': (width, pin)}: the widest pulse that a pin needs at the
    clock pin, as the pin's own minimum pulse width, the worst of its conditions at the
    slew of the closing edge, widened by what the clock tree takes off the pulse from
    the late opening edge to the early closing edge."""
    cells = {}
    for path in report['liberty']:
        cells.update(pulse_widths(path))
    worst = {}
    for pin, cell, lib_pin, clock, period, rise_time, fall_time, *values in report['pulses']:
        late_rise, early_rise, late_fall, early_fall, slew_rise, slew_fall = values
        arcs = cells.get((cell, lib_pin))
        if not arcs:
            raise CheckError(f"{pin}: no minimum pulse width for {cell} {lib_pin} in the session's libraries")
        latencies = {'late rise': late_rise - rise_time, 'early rise': early_rise - rise_time,
                     'late fall': late_fall - fall_time, 'early fall': early_fall - fall_time}
        shortest = min(fall_time - rise_time, period - fall_time + rise_time)
        if any(not 0 <= latency < shortest for latency in latencies.values()):
            raise CheckError(f"{pin}: clock {clock} arrives outside its own phase, such as through an inversion")
        for width, table_name, slew, opening, closing in (
                ('high', 'rise_constraint', slew_fall, 'late rise', 'early fall'),
                ('low', 'fall_constraint', slew_rise, 'late fall', 'early rise')):
            tables = [arc.tables[table_name] for arc in arcs if table_name in arc.tables]
            if not tables:
                continue
            needed = max(at_slew(table, slew) for table in tables) + latencies[opening] - latencies[closing]
            if width not in worst or needed > worst[width][0]:
                worst[width] = (needed, pin)
    return worst


NUMBER = r'(-?\d+\.\d+)'
TIMED = re.compile(rf'^\s*{NUMBER}\s+{NUMBER}\s+(.+)$')
TOTAL = re.compile(rf'^\s*{NUMBER}\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$')
TIMED_LINES = re.compile(r'clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)'
                         r'|clock source latency|clock uncertainty|clock reconvergence pessimism'
                         r'|library (setup|hold) time|output external delay|[v^] input external delay'
                         r'|[v^] \S+ \([^)]*\)')
OTHER_LINES = re.compile(r'(Startpoint|Endpoint): \S+( \(.*\))?|\s+\(.*\)|Path Group: \S+'
                         r'|Path Type: (max|min)|\s*Delay\s+Time\s+Description|-+|')


def path_figure(kind, lines, where):
    """The port figure of one reported path, in ps.

    setup: delay from the pin, less the capture clock latency, plus the setup time
    hold: capture clock latency plus the hold time, less the delay from the pin
    late, early: from the clock edge at the clock pin to the output pin
    The clock uncertainty belongs to the top, so it is taken out again."""
    found = {}
    for line in lines:
        timed = TIMED.match(line)
        total = TOTAL.match(line)
        if timed and TIMED_LINES.fullmatch(timed.group(3)):
            label = timed.group(3)
            if label.startswith('clock ') and label.endswith(' edge)'):
                label = 'clock edge'
            found.setdefault(label, []).append((float(timed.group(1)), float(timed.group(2))))
        elif total:
            found.setdefault(total.group(2).split(' (')[0], []).append(float(total.group(1)))
        elif not OTHER_LINES.fullmatch(line):
            raise CheckError(f"{where}: cannot read the line: {line.strip()}")
    library = [label for label in found if label.startswith('library ')]
    expected = {'setup': ['library setup time'], 'hold': ['library hold time'], 'late': [], 'early': []}[kind]
    # the closing lines repeat both times, the arrival with a minus sign
    arrivals = found.get('data arrival time', [])
    requireds = found.get('data required time', [])
    if len(found.get('clock edge', [])) != 2 or len(arrivals) != 2 or len({abs(value) for value in arrivals}) != 1 \
            or len(requireds) != 2 or len(set(requireds)) != 1 or len(found.get('slack', [])) != 1 \
            or len(found.get('clock uncertainty', [])) > 1 or library != expected \
            or (kind in ('late', 'early')) != ('output external delay' in found):
        raise CheckError(f"{where}: the path of a {kind} query does not have the lines that it needs")
    launch, capture = (time for delay, time in found['clock edge'])
    delay = abs(arrivals[0]) - launch
    if kind in ('late', 'early'):
        return delay
    uncertainty = sum(increment for increment, time in found.get('clock uncertainty', []))
    clock_side = requireds[0] - capture - uncertainty
    return delay - clock_side if kind == 'setup' else clock_side - delay


def read_report(path):
    """Ports, points, figures and latencies of one STA session."""
    try:
        with open(path) as channel:
            lines = channel.read().split('\n')
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    report = {'ports': {}, 'slew': {}, 'load': {}, 'figures': {}, 'latency': {}, 'liberty': [], 'held': {},
              'left_out': [], 'period': {}, 'pulses': []}
    finished = False
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        where = f"{path} line {index + 1}"
        index += 1
        if not words:
            continue
        if finished:
            raise CheckError(f"{where}: text after the end")
        if words[0] == 'port' and len(words) == 3 and words[2] in ('input', 'output', 'clock'):
            report['ports'][words[1]] = words[2]
        elif words[0] in ('mode', 'clock') and len(words) == 2:
            report[words[0]] = words[1]
        elif words[0] == 'liberty' and len(words) == 2:
            report['liberty'].append(words[1])
        elif words[0] == 'held' and len(words) == 3 and words[2] in ('0', '1'):
            report['held'][words[1]] = words[2]
        elif words[0] == 'left_out' and len(words) == 2:
            report['left_out'].append(words[1])
        elif words[0] == 'period' and len(words) == 3:
            report['period'][words[1]] = float(words[2])
        elif words[0] == 'pulse' and len(words) == 14:
            try:
                report['pulses'].append(words[1:5] + [float(word) for word in words[5:]])
            except ValueError:
                raise CheckError(f"{where}: cannot read the line: {line}")
        elif words[:2] == ['point', 'clock_slew'] and len(words) == 3:
            report['clock_slew'] = float(words[2])
        elif words[0] == 'point' and len(words) == 4 and words[1] in ('slew', 'load'):
            report[words[1]][words[2]] = float(words[3])
        elif words[0] == 'query' and len(words) == 4 and words[1] in ('setup', 'hold', 'late', 'early'):
            kind, name, edge = words[1:]
            body = []
            while index < len(lines) and lines[index] != 'end query':
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise CheckError(f"{where}: the query does not end")
            index += 1
            text = '\n'.join(body).strip()
            if text == 'No paths found.':
                value = None
            elif text.startswith('Startpoint: '):
                values = [path_figure(kind, path.split('\n'), where)
                          for path in re.split(r'\n(?=Startpoint: )', text)]
                value = min(values) if kind == 'early' else max(values)
            else:
                raise CheckError(f"{where}: cannot read the report of {kind} {name} {edge}")
            report['figures'][(kind, name, edge)] = value
        elif words[:2] == ['latency', 'registers'] and len(words) == 3:
            report['registers'] = int(words[2])
        elif words[0] == 'latency' and len(words) == 4 and words[1] in ('early', 'late', 'mean') \
                and words[2] in ('rise', 'fall'):
            report['latency'][(words[1], words[2])] = float(words[3])
        elif words == ['done']:
            finished = True
        else:
            raise CheckError(f"{where}: cannot read the line: {line}")
    if not finished:
        raise CheckError(f"{path}: the report has no end, so the session stopped early")
    if 'clock_slew' not in report or 'registers' not in report or len(report['latency']) != 6:
        raise CheckError(f"{path}: no clock slew or no clock latency at the port registers")
    if 'mode' not in report or 'clock' not in report or report['clock'] not in report['period'] \
            or not report['pulses'] or not report['liberty']:
        raise CheckError(f"{path}: no mode, clock, minimum period, pulse widths or libraries")
    return report


def compare_session(pins, arcs, report):
    """[(interface, figure, model, STA, difference or None, fault or None, note or None)] of
    one session. An arc of an input that the mode holds constant has no path in STA, and
    is noted, not compared."""
    rows = []
    clock = report['clock_slew']

    def add(name, figure, model, sta, fault=None):
        difference = note = None
        if fault is None and model is not None and sta is not None:
            difference = model - sta
            if abs(difference) > LIMIT_PS:
                fault = f"differs by {difference:+.1f} ps"
        elif fault is None and model is not None and sta is None and name in report['held']:
            note = f"held at {report['held'][name]} in this mode"
        elif fault is None and (model is None) != (sta is None):
            fault = 'no arc in the model' if model is None else 'no path in STA'
        rows.append((interface(name), f"{figure} {name}", model, sta, difference, fault, note))

    def lookup(name, figure, tables, point, pick):
        try:
            values = [table.at(point) for table in tables]
        except liberty.LibertyError as error:
            add(name, figure, None, None, f"STA did not time a table point: {error}")
            return False, None
        return True, (pick(values) if values else None)

    # every port on both sides
    for name in sorted(set(pins) | set(report['ports'])):
        if name not in pins:
            add(name, 'port', None, None, 'port missing in the model')
        elif name not in report['ports']:
            add(name, 'port', None, None, 'port missing in the netlist')
        elif report['ports'][name] != ('clock' if pins[name].is_clock else pins[name].direction):
            add(name, 'port', None, None, f"{pins[name].direction} in the model, "
                                          f"{report['ports'][name]} in the netlist")

    # Latency: the model's clock tree paths, which are nominal, against the mean nominal
    # arrival at the port registers, and their midpoint against the mean as sign-off
    # takes it, midway between early and late with the derates.
    clock_arcs = arcs.get(CLOCK_PIN, [])
    for edge in ('rise', 'fall'):
        sides = {}
        for side in ('early', 'late'):
            tables = [arc.tables[DELAY[edge]] for kind, arc in clock_arcs
                      if kind == 'latency' and CLOCK_TREE[arc.kind] == side and DELAY[edge] in arc.tables]
            read, value = lookup(CLOCK_PIN, f"latency {side} {edge}", tables, {'input_net_transition': clock},
                                 min if side == 'early' else max)
            if read:
                sides[side] = value
                add(CLOCK_PIN, f"latency {side} {edge}", value, report['latency'][(side, edge)])
        middle = None
        if sides.get('early') is not None and sides.get('late') is not None:
            middle = (sides['early'] + sides['late']) / 2
        add(CLOCK_PIN, f"latency mean {edge}", middle, report['latency'][('mean', edge)])

    # minimum pulse width at the clock slew, and the minimum period, a scalar
    pulses = sta_pulses(report)
    for edge, width in (('rise', 'high'), ('fall', 'low')):
        tables = [arc.tables[CONSTRAINT[edge]] for kind, arc in clock_arcs
                  if kind == 'pulse' and CONSTRAINT[edge] in arc.tables]
        read, value = lookup(CLOCK_PIN, f"pulse {width}", tables, {'related_pin_transition': clock}, max)
        if read:
            add(CLOCK_PIN, f"pulse {width}", value, pulses[width][0] if width in pulses else None)
    tables = [table for kind, arc in clock_arcs if kind == 'period' for table in arc.tables.values()]
    read, value = lookup(CLOCK_PIN, 'period', tables, {}, max)
    if read:
        add(CLOCK_PIN, 'period', value, report['period'][report['clock']])

    # setup and hold of each input, clock to output of each output
    for name, pin in sorted(pins.items()):
        if pin.is_clock or name not in report['ports']:
            continue
        entries = arcs.get(name, [])
        if pin.direction == 'input':
            if name not in report['slew']:
                add(name, 'slew point', None, None, 'no slew point in the STA report')
                continue
            point = {'related_pin_transition': clock, SLEW: report['slew'][name]}
            figures = [(kind, CONSTRAINT, kind) for kind in ('setup', 'hold')]
        else:
            if name not in report['load']:
                add(name, 'load point', None, None, 'no load point in the STA report')
                continue
            point = {'input_net_transition': clock, LOAD: report['load'][name] + pin_capacitance(pin)}
            figures = [('late', DELAY, 'output'), ('early', DELAY, 'output')]
        for figure, table_names, kind in figures:
            for edge in ('rise', 'fall'):
                tables = [arc.tables[table_names[edge]] for arc_kind, arc in entries
                          if arc_kind == kind and table_names[edge] in arc.tables]
                read, model = lookup(name, f"{figure} {edge}", tables, point, min if figure == 'early' else max)
                if not read:
                    continue
                if (figure, name, edge) not in report['figures']:
                    add(name, f"{figure} {edge}", model, None, 'no STA query')
                else:
                    add(name, f"{figure} {edge}", model, report['figures'][(figure, name, edge)])
    return rows


def compare(arguments):
    sessions = {}
    for entry in arguments.sessions:
        parts = entry.split(':')
        if len(parts) != 4:
            raise CheckError(f"session {entry!r} is not MODE:CORNER:LIBERTY:REPORT")
        sessions.setdefault(f"{parts[0]} {parts[1]}", []).append(parts[2:])
    order = []
    for label, test in INTERFACES:
        if label not in order:
            order.append(label)

    summary = []
    faults = []
    for label, entries in sessions.items():
        rows = []
        for liberty_path, report_path in entries:
            try:
                cell, pins = liberty.read(liberty_path)
                arcs = model_arcs(pins)
                report = read_report(report_path)
                if report['mode'] != label.split()[0]:
                    raise CheckError(f"{report_path} was timed in mode {report['mode']}")
                mine = compare_session(pins, arcs, report)
                pulses = sta_pulses(report)
            except (CheckError, liberty.LibertyError, OSError) as error:
                faults.append(f"{label}: {error}")
                summary.append(f"{label}: cannot compare {liberty_path} with {report_path}: {error}")
                continue
            rows.extend(mine)
            left_out = f" ({' and '.join(report['left_out'])} left out)" if report['left_out'] else ''
            summary.append(f"{label}: {liberty_path} against {report_path}, clock slew "
                           f"{report['clock_slew']:g} ps, {report['registers']} port registers{left_out}")
            if report['held']:
                summary.append("  held by the mode: " + ', '.join(f"{name} at {value}"
                                                                   for name, value in sorted(report['held'].items())))
            name = f"{label.split()[0]}_{os.path.basename(report_path)}.figures"
            with open(os.path.join(arguments.figures, name), 'w') as channel:
                channel.write(f"{'interface':12} {'figure':42} {'model':>9} {'STA':>9} {'diff':>7}\n")
                for group, figure, model, sta, difference, fault, note in mine:
                    remark = fault or note
                    channel.write(f"{group:12} {figure:42} {show(model):>9} {show(sta):>9} {show(difference):>7}"
                                  f"{'  ' + remark if remark else ''}\n")
            summary.append("  clock latency at the port registers (ps):")
            for row in mine:
                if row[1].startswith('latency '):
                    summary.append(f"    {row[1][8:-len(CLOCK_PIN) - 1]:10} model {show(row[2]):>7}  "
                                   f"STA {show(row[3]):>7}")
            summary.append(f"  minimum pulse width and period at {CLOCK_PIN} (ps), STA over "
                           f"{len(report['pulses'])} clock pins:")
            for row in mine:
                if row[1] in (f"pulse high {CLOCK_PIN}", f"pulse low {CLOCK_PIN}", f"period {CLOCK_PIN}"):
                    figure = row[1][:-len(CLOCK_PIN) - 1]
                    if figure == 'period':
                        where = f"{report['clock']}, register to register"
                    else:
                        where = pulses[figure.split()[1]][1] if figure.split()[1] in pulses else '-'
                    summary.append(f"    {figure:10} model {show(row[2]):>7}  STA {show(row[3]):>7}  {where}")
            others = {name: period for name, period in report['period'].items() if name != report['clock']}
            if others:
                summary.append("    minimum period of the other clocks, not in the model: " +
                               ', '.join(f"{name} {period:.1f}" for name, period in sorted(others.items())))
            faults.extend(f"{label} {row[1]}: {row[5]}" for row in mine if row[5])
        if not rows:
            continue
        summary.append(f"{label}, worst difference by interface over {len(entries)} sessions (ps):")
        summary.append(f"  {'interface':12} {'figures':>7} {'untimed':>7} {'held':>7} {'worst':>7}  figure")
        for group in order:
            mine = [row for row in rows if row[0] == group]
            if not mine:
                continue
            measured = [row for row in mine if row[4] is not None]
            untimed = [row for row in mine if row[2] is None and row[3] is None and row[5] is None]
            held = [row for row in mine if row[6]]
            worst = max(measured, key=lambda row: abs(row[4]), default=None)
            summary.append(f"  {group:12} {len(measured):7d} {len(untimed):7d} {len(held):7d} "
                           f"{show(worst[4]) if worst else '-':>7}  {worst[1] if worst else ''}")
    summary.extend(NOTES)
    if faults:
        summary.append(f"FAIL model check: {len(faults)} faults (more than {LIMIT_PS:g} ps apart, missing or unreadable)")
        summary.extend(f"  {fault}" for fault in faults[:arguments.show])
    else:
        summary.append(f"PASS model check: every figure within {LIMIT_PS:g} ps")
    with open(arguments.summary, 'w') as channel:
        channel.write('\n'.join(summary) + '\n')
    print('\n'.join(summary))
    return 1 if faults else 0


def shift_arc(arguments):
    """A copy of a Liberty view with every value of one pin's arcs of one type moved."""
    with open(arguments.liberty) as channel:
        lines = channel.read().split('\n')
    pin = kind = None
    inside = False
    moved = 0
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\s*\("?([^")]+)"?\)', line)
        if match:
            pin, kind = match.group(1), None
        match = re.match(r'\s*timing_type\s*:\s*(\S+?)\s*;', line)
        if match:
            kind = match.group(1)
        if pin == arguments.pin and kind == arguments.arc and re.match(r'\s*values\s*\(', line):
            inside = True
            moved += 1
        if inside:
            lines[number] = re.sub(r'"([^"]*)"', lambda quoted: '"' + ','.join(
                f"{float(value) + arguments.by:g}" for value in quoted.group(1).split(',')) + '"', line)
            inside = not line.rstrip().endswith(';')
    if not moved:
        raise CheckError(f"{arguments.liberty}: no {arguments.arc} arc on pin {arguments.pin}")
    with open(arguments.out, 'w') as channel:
        channel.write('\n'.join(lines))
    print(f"moved {moved} tables of the {arguments.arc} arc of {arguments.pin} by {arguments.by:g} ps")


def interpolated(table, point):
    """The value at any point, linear between index values and beyond the last ones."""
    def along(axes, values, index):
        if index == len(axes):
            return values
        name, points = axes[index]
        if name not in point:
            raise CheckError(f"line {table.line}: no point given for {name}")
        wanted = point[name]
        if len(points) == 1:
            return along(axes, values[0], index + 1) if index == 0 and len(axes) > 1 else values[0]
        upper = next((number for number, value in enumerate(points) if value >= wanted), len(points) - 1)
        upper = min(max(upper, 1), len(points) - 1)
        share = (wanted - points[upper - 1]) / (points[upper] - points[upper - 1])
        low, high = values[upper - 1], values[upper]
        if index + 1 < len(axes):
            low, high = along(axes, low, index + 1), along(axes, high, index + 1)
        return low + share * (high - low)
    rows = table.values if len(table.axes) > 1 else table.values[0]
    if not table.axes:
        return table.values[0][0]
    return along(table.axes, rows, 0)


def view_figures(path, clock, data, load):
    """{(class, figure, pin): value} of a view at one point, with the outside load on outputs."""
    cell, pins = liberty.read(path)
    arcs = model_arcs(pins)
    figures = {}
    for name, pin in pins.items():
        entries = arcs.get(name, [])
        if pin.is_clock:
            for edge in ('rise', 'fall'):
                for side in ('early', 'late'):
                    tables = [arc.tables[DELAY[edge]] for kind, arc in entries
                              if kind == 'latency' and CLOCK_TREE[arc.kind] == side and DELAY[edge] in arc.tables]
                    if tables:
                        figures[('latency', f"{side} {edge}", name)] = interpolated(tables[0], {'input_net_transition': clock})
            continue
        if pin.direction == 'input':
            point = {'related_pin_transition': clock, SLEW: data}
            for kind in ('setup', 'hold'):
                for edge in ('rise', 'fall'):
                    tables = [arc.tables[CONSTRAINT[edge]] for arc_kind, arc in entries
                              if arc_kind == kind and CONSTRAINT[edge] in arc.tables]
                    if tables:
                        figures[(kind, edge, name)] = max(interpolated(table, point) for table in tables)
        elif pin.direction == 'output':
            point = {'input_net_transition': clock, LOAD: pin_capacitance(pin) + load}
            for edge in ('rise', 'fall'):
                tables = [arc.tables[DELAY[edge]] for arc_kind, arc in entries
                          if arc_kind == 'output' and DELAY[edge] in arc.tables]
                if tables:
                    figures[('clock to output', edge, name)] = max(interpolated(table, point) for table in tables)
    return figures


def view_difference(arguments):
    """The arcs that moved most from one view of a level to another, by class."""
    rows = []
    for entry in arguments.views:
        parts = entry.split(':')
        if len(parts) != 3:
            raise CheckError(f"views {entry!r} are not CORNER:OLD:NEW")
        corner, old_path, new_path = parts
        old = view_figures(old_path, arguments.clock_slew, arguments.data_slew, arguments.load)
        new = view_figures(new_path, arguments.clock_slew, arguments.data_slew, arguments.load)
        if set(old) != set(new):
            missing = sorted(set(old) ^ set(new))[:3]
            raise CheckError(f"{corner}: the views have other arcs, such as {missing}")
        for key in old:
            rows.append((corner, key[0], f"{key[1]} {key[2]}", interface(key[2]), old[key], new[key]))
    lines = [f"arcs at clock slew {arguments.clock_slew:g} ps, data slew {arguments.data_slew:g} ps, "
             f"outside load {arguments.load:g} fF (ps)",
             f"{'corner':6} {'class':16} {'arcs':>5} {'mean':>7} {'largest':>8}  {'old':>7} {'new':>7}  figure"]
    for corner in dict.fromkeys(row[0] for row in rows):
        for kind in ('setup', 'hold', 'clock to output', 'latency'):
            mine = [row for row in rows if row[0] == corner and row[1] == kind]
            if not mine:
                continue
            mean = sum(row[5] - row[4] for row in mine) / len(mine)
            worst = max(mine, key=lambda row: abs(row[5] - row[4]))
            lines.append(f"{corner:6} {kind:16} {len(mine):5d} {mean:+7.1f} {worst[5] - worst[4]:+8.1f}  "
                         f"{worst[4]:7.1f} {worst[5]:7.1f}  {worst[2]}")
    lines.append(f"the {arguments.show} largest moves")
    for row in sorted(rows, key=lambda row: -abs(row[5] - row[4]))[:arguments.show]:
        lines.append(f"  {row[0]:6} {row[1]:16} {row[3]:12} {row[2]:32} {row[4]:7.1f} -> {row[5]:7.1f} "
                     f"({row[5] - row[4]:+.1f})")
    print('\n'.join(lines))
    if arguments.out:
        with open(arguments.out, 'w') as channel:
            channel.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    points = commands.add_parser('points')
    points.add_argument('--clock-slew', type=float, required=True)
    points.add_argument('--data-slew', type=float, required=True)
    points.add_argument('--load', type=float, required=True)
    points.add_argument('--cells', nargs='+', required=True)
    points.add_argument('liberty')
    points.add_argument('out')
    sessions = commands.add_parser('compare')
    sessions.add_argument('--summary', required=True)
    sessions.add_argument('--figures', required=True)
    sessions.add_argument('--show', type=int, default=40)
    sessions.add_argument('sessions', nargs='+')
    shift = commands.add_parser('shift')
    shift.add_argument('--pin', required=True)
    shift.add_argument('--arc', required=True)
    shift.add_argument('--by', type=float, required=True)
    shift.add_argument('liberty')
    shift.add_argument('out')
    difference = commands.add_parser('difference')
    difference.add_argument('--clock-slew', type=float, required=True)
    difference.add_argument('--data-slew', type=float, required=True)
    difference.add_argument('--load', type=float, required=True)
    difference.add_argument('--show', type=int, default=20)
    difference.add_argument('--out')
    difference.add_argument('views', nargs='+')
    arguments = parser.parse_args()
    try:
        if arguments.command == 'points':
            write_points(arguments)
        elif arguments.command == 'shift':
            shift_arc(arguments)
        elif arguments.command == 'difference':
            view_difference(arguments)
        else:
            return compare(arguments)
    except (CheckError, liberty.LibertyError, OSError) as error:
        print(f"FAIL model check: {error}")
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
