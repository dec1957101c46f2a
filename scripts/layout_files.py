"""Readers for the routed layout's netlist, DEF, LEF and sign-off tables."""

import gzip
import os
import re
import sys


class InputError(Exception):
    pass


def require(path):
    if not path or not os.path.isfile(path):
        raise InputError(f"no file at {path}")
    return path


def open_text(path):
    require(path)
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    if name.startswith("\\"):
        return name[1:].strip()
    return name.replace("\\", "")


# NETLIST
class Netlist:
    def __init__(self):
        self.masters = {}   # instance: master
        self.pins = {}      # instance: {pin: net}
        self.inputs = set()
        self.outputs = set()
        self.loads = {}     # net: [(instance, pin)]
        self.drivers = {}   # net: (instance, pin)

    def connect(self, output_pins):
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in output_pins.get(self.masters[instance], ()):
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))


NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(" + NAME + r"|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")
KEYWORDS = {"module", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path):
    netlist = Netlist()
    text = open_text(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text.split(");", 1)
    if len(body) != 2:
        raise InputError(f"{path}: no module header")
    for statement in body[1].split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        word = statement.split(None, 1)[0]
        if word in KEYWORDS:
            continue
        declared = DECLARATION.match(statement)
        if declared:
            direction, high, low, name = declared.groups()
            names = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (netlist.inputs if direction == "input" else netlist.outputs).update(names)
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}: cannot parse statement: {statement[:120]}")
        master, name, connections = match.groups()
        name = unescape(name)
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net:
                pins[pin] = unescape(net)
        netlist.masters[name] = master
        netlist.pins[name] = pins
    if not netlist.masters:
        raise InputError(f"{path}: no instances")
    return netlist


# LEF
def read_lef(paths):
    """Size and output pins of every macro in the given LEF files."""
    sizes = {}
    outputs = {}
    for path in paths:
        text = open_text(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise InputError(f"{path}: macro {name} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            outputs[name] = set(re.findall(r"PIN (\S+)\s*\n\s*DIRECTION OUTPUT", body))
    if not sizes:
        raise InputError(f"no macro in {paths}")
    return sizes, outputs


# DEF
def read_def_components(path):
    """Die outline in um and every component's master and lower-left corner."""
    components = {}
    outline = None
    units = None
    in_components = False
    with open_text(path) as lines:
        for line in lines:
            line = line.strip()
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                outline = [(int(x) / units, int(y) / units) for x, y in points]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.startswith("-"):
                match = re.match(r"- (\S+) (\S+)(?: .*)?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    if re.match(r"- \S+ \S+ ;", line):
                        continue
                    raise InputError(f"{path}: cannot parse component: {line[:120]}")
                name, master, x, y, orient = match.groups()
                components[unescape(name)] = (master, int(x) / units, int(y) / units, orient)
    if units is None or outline is None or not components:
        raise InputError(f"{path}: no units, outline or components")
    return outline, components


# SIGN-OFF TABLES
def read_power_table(path):
    power = {}
    with open_text(path) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage = (float(value) for value in fields[2:5])
            except (ValueError, IndexError):
                raise InputError(f"{path} line {number}: cannot parse {line.strip()[:120]}")
            if len(fields) != 6:
                raise InputError(f"{path} line {number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], internal, switching, leakage)
    if not power:
        raise InputError(f"{path}: no rows")
    return power


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggle rate per second and duty of every pin, keyed by instance.pin."""
    activity = {}
    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise InputError(f"{path} line {number}: cannot parse {line[:120]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def fail(script, error):
    print(f"{script}: {error}", file=sys.stderr)
    sys.exit(1)
