import re

TOKEN = re.compile(r'''
    (?P<space>[ \t\r\n]+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<word>[A-Za-z0-9_.+\-!'\[\]]+)
  | (?P<punct>[(){}:;,])
''', re.VERBOSE | re.DOTALL)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def complex_values(self, name):
        return [args for key, args in self.complex if key == name]


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ('space', 'comment'):
            if kind == 'string':
                value = value[1:-1]
            yield kind, value, line
        line += match.group().count('\n')
        position = match.end()


def parse(text):
    stream = list(tokens(text))
    index = 0

    def peek():
        return stream[index] if index < len(stream) else ('end', '', stream[-1][2] if stream else 0)

    def take(expected=None):
        nonlocal index
        kind, value, line = peek()
        if kind == 'end':
            raise LibertyError(f"line {line}: the file ends early")
        if expected is not None and value != expected:
            raise LibertyError(f"line {line}: expected {expected!r}, found {value!r}")
        index += 1
        return kind, value, line

    def arguments():
        values = []
        take('(')
        while peek()[1] != ')':
            kind, value, line = take()
            if kind == 'punct':
                raise LibertyError(f"line {line}: unexpected {value!r} in a list")
            values.append(value)
            if peek()[1] == ',':
                take(',')
        take(')')
        return values

    def body(group):
        while True:
            kind, name, line = peek()
            if kind == 'end':
                raise LibertyError(f"line {line}: the file ends inside the group {group.kind}")
            if name == '}':
                take('}')
                return
            if kind not in ('word', 'string'):
                raise LibertyError(f"line {line}: expected a name, found {name!r}")
            take()
            following = peek()[1]
            if following == ':':
                take(':')
                value_kind, value, value_line = take()
                if value_kind == 'punct':
                    raise LibertyError(f"line {value_line}: no value for {name}")
                group.attributes[name] = value
                if peek()[1] == ';':
                    take(';')
            elif following == '(':
                values = arguments()
                if peek()[1] == '{':
                    take('{')
                    inner = Group(name, values, line)
                    body(inner)
                    group.groups.append(inner)
                else:
                    group.complex.append((name, values))
                    if peek()[1] == ';':
                        take(';')
            else:
                raise LibertyError(f"line {line}: cannot read the statement {name!r}")

    kind, name, line = take()
    if name != 'library':
        raise LibertyError(f"line {line}: the file does not begin with a library group")
    library = Group(name, arguments(), line)
    take('{')
    body(library)
    if index != len(stream):
        raise LibertyError(f"line {peek()[2]}: text after the library group")
    return library


def numbers(text, line):
    try:
        return [float(item) for item in text.replace(' ', '').split(',') if item != '']
    except ValueError:
        raise LibertyError(f"line {line}: not a list of numbers: {text!r}")


class Table:
    """One lookup table, with its axes named by their Liberty variables."""

    def __init__(self, group, templates):
        self.line = group.line
        if not group.args:
            raise LibertyError(f"line {group.line}: {group.kind} has no template")
        template = group.args[0]
        if template == 'scalar':
            self.axes = []
        elif template in templates:
            self.axes = [list(axis) for axis in templates[template]]
        else:
            raise LibertyError(f"line {group.line}: unknown template {template}")
        for number in (1, 2, 3):
            own = group.complex_values(f'index_{number}')
            if own:
                if number > len(self.axes):
                    raise LibertyError(f"line {group.line}: index_{number} beyond the template")
                self.axes[number - 1][1] = numbers(own[0][0], group.line)
        rows = group.complex_values('values')
        if len(rows) != 1:
            raise LibertyError(f"line {group.line}: {group.kind} needs one values list")
        self.values = [numbers(row, group.line) for row in rows[0]]
        shape = [len(axis[1]) for axis in self.axes]
        if len(shape) == 0:
            good = len(self.values) == 1 and len(self.values[0]) == 1
        elif len(shape) == 1:
            good = len(self.values) == 1 and len(self.values[0]) == shape[0]
        elif len(shape) == 2:
            good = len(self.values) == shape[0] and all(len(row) == shape[1] for row in self.values)
        else:
            good = False
        if not good:
            raise LibertyError(f"line {group.line}: the values of {group.kind} do not fit its axes")

    def axis(self, variable):
        for name, points in self.axes:
            if name == variable:
                return points
        return None

    def at(self, point):
        """The value at a point that lies on the table's own index values."""
        position = []
        for name, points in self.axes:
            if name not in point:
                raise LibertyError(f"line {self.line}: no point given for {name}")
            wanted = point[name]
            found = [number for number, value in enumerate(points) if abs(value - wanted) < 1e-3]
            if not found:
                raise LibertyError(f"line {self.line}: {wanted} is not an index point of {name}")
            position.append(found[0])
        if not position:
            return self.values[0][0]
        if len(position) == 1:
            return self.values[0][position[0]]
        return self.values[position[0]][position[1]]


class Arc:
    def __init__(self, pin, group, templates):
        self.pin = pin
        self.related = group.attributes.get('related_pin')
        self.kind = group.attributes.get('timing_type', 'combinational')
        self.condition = group.attributes.get('sdf_cond') or group.attributes.get('when')
        self.line = group.line
        self.tables = {table.kind: Table(table, templates) for table in group.groups}


class Pin:
    def __init__(self, group, templates):
        self.name = group.args[0]
        self.direction = group.attributes.get('direction')
        self.is_clock = group.attributes.get('clock') == 'true'
        self.capacitance = {}
        for key in ('capacitance', 'rise_capacitance', 'fall_capacitance'):
            if key in group.attributes:
                self.capacitance[key] = numbers(group.attributes[key], group.line)[0]
        self.line = group.line
        self.arcs = [Arc(self, timing, templates) for timing in group.find('timing')]


def text_of(path):
    opener = open
    if path.endswith('.gz'):
        import gzip
        opener = gzip.open
    with opener(path, 'rt') as channel:
        return channel.read()


def read(path):
    """The name of the library's one cell, and its pins as {name: Pin} with buses opened."""
    text = text_of(path)
    try:
        return cell_pins(parse(text))
    except LibertyError as error:
        raise LibertyError(f"{path} {error}")


def pulse_widths(path):
    """{(cell, pin): [Arc]}, the min_pulse_width arcs of every cell of a library."""
    text = text_of(path)
    found = {}
    if 'min_pulse_width' not in text:
        return found
    try:
        library = parse(text)
        templates = library_templates(library)
        for cell in library.find('cell'):
            for group in pin_groups(cell):
                for timing in group.find('timing'):
                    if timing.attributes.get('timing_type') == 'min_pulse_width':
                        arc = Arc(None, timing, templates)
                        found.setdefault((cell.args[0], group.args[0]), []).append(arc)
    except LibertyError as error:
        raise LibertyError(f"{path} {error}")
    return found


def pin_groups(group):
    for inner in group.groups:
        if inner.kind == 'pin':
            yield inner
        elif inner.kind in ('bus', 'bundle'):
            yield from pin_groups(inner)


def library_templates(library):
    templates = {}
    for template in library.find('lu_table_template'):
        axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f'variable_{number}')
            index = template.complex_values(f'index_{number}')
            if variable is None:
                break
            if not index:
                raise LibertyError(f"line {template.line}: template without index_{number}")
            axes.append((variable, numbers(index[0][0], template.line)))
        templates[template.args[0]] = axes
    return templates


def cell_pins(library):
    templates = library_templates(library)
    cells = library.find('cell')
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, expected one")
    pins = {}
    for group in pin_groups(cells[0]):
        pin = Pin(group, templates)
        if pin.name in pins:
            raise LibertyError(f"line {group.line}: pin {pin.name} given twice")
        pins[pin.name] = pin
    return cells[0].args[0], pins
