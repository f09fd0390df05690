# Readers of the hand-off views and of the floorplan's pin plan, shared by the view checks
import ast
import gzip
import re


class ViewError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")


# Liberty
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:-1] if token.startswith('"') else token


def read_liberty(path, header_only=False):
    """The library group; with header_only, only its simple attributes before the first cell."""
    with open_text(path) as handle:
        text = handle.read() if not header_only else header_text(handle)
    tokens = list(liberty_tokens(text))
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if position >= len(tokens):
                break
            mark = tokens[position]
            if mark == ":":
                value = []
                position += 1
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = " ".join(value)
            elif mark == "(":
                position += 1
                values = []
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position])
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, values)
            else:
                raise ViewError(f"{path}: unexpected '{mark}' after '{name}'")
        if header_only:
            return group
        raise ViewError(f"{path}: group {kind} {args} is not closed")

    if tokens[:1] != ["library"] or tokens[1] != "(":
        raise ViewError(f"{path}: no library group")
    closing = tokens.index(")")
    position = closing + 2
    library = parse_group("library", tokens[2:closing])
    if not header_only and position != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    return library


def header_text(handle):
    lines = []
    for line in handle:
        if re.match(r"\s*(cell|lu_table_template|power_lut_template|type)\s*\(", line):
            break
        lines.append(line)
    return "".join(lines)


def pin_name(group):
    return group.args[0].strip('"') if group.args else ""


def liberty_pins(cell):
    """Each bit's pin group by name, with bus members named NAME[i]."""
    pins = {}
    for pin in cell.find("pin"):
        pins[pin_name(pin)] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin_name(pin)] = pin
    return pins


# Netlist
def netlist_ports(path):
    """Bit-level ports of the netlist's module in their declared direction."""
    ports = {}
    module = None
    with open_text(path) as handle:
        for line in handle:
            if module is None:
                found = re.match(r"\s*module\s+(\S+)\s*\(", line)
                if found:
                    module = found.group(1)
                continue
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{index}]"] = direction
            elif re.match(r"\s*(wire|endmodule|[A-Za-z_]\w*\s+\S+\s*\()", line) and ports:
                break
    if module is None or not ports:
        raise ViewError(f"{path}: no module ports found")
    return module, ports


# SDC as written by write_sdc
def sdc_commands(path):
    with open_text(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def sdc_objects(line, kind):
    found = re.search(r"\[get_%s \{([^}]*)\}\]" % kind, line)
    if found:
        return found.group(1).split()
    found = re.search(r"\[get_%s (\S+)\]" % kind, line)
    return [found.group(1)] if found else []


def sdc_budgets(path):
    """Clocks and each port's delays from a written SDC: {clocks, inputs, outputs, loads, drivers, uncertainty}."""
    found = {"clocks": {}, "inputs": {}, "outputs": {}, "loads": {}, "drivers": {}, "uncertainty": {}, "constants": {}}
    for line in sdc_commands(path):
        words = line.split()
        command = words[0]
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            period = float(re.search(r"-period (\S+)", line).group(1))
            found["clocks"][name] = {"period": period, "ports": sdc_objects(line, "ports")}
        elif command == "set_clock_uncertainty":
            side = "setup" if "-setup" in words else "hold"
            value = float(words[2] if words[1].startswith("-") else words[1])
            found["uncertainty"][(words[-1], side)] = value
        elif command in ("set_input_delay", "set_output_delay"):
            value = float(words[1])
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            reference = sdc_objects(line, "pins")
            side = "max" if "-max" in words else "min" if "-min" in words else "both"
            table = found["inputs" if command == "set_input_delay" else "outputs"]
            for port in sdc_objects(line, "ports"):
                entry = table.setdefault(port, {"clock": clock, "reference": reference[0] if reference else None})
                if entry["clock"] != clock:
                    raise ViewError(f"{path}: {port} has delays against {entry['clock']} and {clock}")
                for key in (("max", "min") if side == "both" else (side,)):
                    entry[key] = value
        elif command == "set_load":
            value = float(re.search(r"set_load (?:-pin_load )?(\S+)", line).group(1))
            for port in sdc_objects(line, "ports"):
                found["loads"][port] = value
        elif command == "set_case_analysis":
            for port in sdc_objects(line, "ports"):
                found["constants"][port] = words[1]
        elif command == "set_driving_cell":
            cell = re.search(r"-lib_cell (\S+)", line).group(1)
            for port in sdc_objects(line, "ports"):
                found["drivers"][port] = cell
    if not found["clocks"]:
        raise ViewError(f"{path}: no clocks")
    return found


# Pin plan of the floorplan
def pin_plan(path="flow/floorplan.py"):
    """The floorplan's edge table and pin layers: ([(pattern, edge, column)], horizontal layers, vertical layers)."""
    try:
        source = open(path).read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")
    sides = None
    for node in ast.walk(ast.parse(source)):
        if isinstance(node, ast.Assign) and any(getattr(target, "id", None) == "sides" for target in node.targets):
            sides = ast.literal_eval(node.value)
    if not sides:
        raise ViewError(f"{path}: no pin table 'sides'")
    found = re.search(r"place_pins -hor_layers (\S+) -ver_layers (\S+)", source)
    if not found:
        raise ViewError(f"{path}: no place_pins layers")
    return sides, found.group(1).split(), found.group(2).split()


EDGE_NAMES = {"top": "north", "bottom": "south", "right": "east", "left": "west"}
