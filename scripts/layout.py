"""Placed-layout reader for the project's checks"""

import re

# site of the asap7sc7p5t rows, um
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054


class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(paths):
    """Return the macros of LEF files by name, with size, class and pin directions."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros.setdefault(words[1], Macro(words[1]))
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.cls = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    macro = None
    return macros


class Design:
    def __init__(self):
        self.dbu = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    """Yield the words of each statement of a DEF section that names an object."""
    body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S).group(1)
    for statement in body.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            yield words


def read_def(path):
    """Return die, rows, components, pins and net connections of a DEF file, in microns."""
    design = Design()
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design.dbu = int(units.group(1))
    scale = 1.0 / design.dbu
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design.die = tuple(int(value) * scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design.rows.append((x * scale, y * scale, (x + count_x * step_x) * scale, y * scale))
    for words in statements(text, "COMPONENTS"):
        component = {"master": words[2], "status": None, "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["x"] = int(words[index + 2]) * scale
                component["y"] = int(words[index + 3]) * scale
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = tuple(int(value) * scale for value in words[index + 1:index + 5])
        design.components[unescape(words[1])] = component
    for words in statements(text, "PINS"):
        pin = {"layer": None, "x": None, "y": None, "net": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["x"] = int(words[index + 2]) * scale
                pin["y"] = int(words[index + 3]) * scale
            elif word == "NET":
                pin["net"] = unescape(words[index + 1])
        design.pins[unescape(words[1])] = pin
    # Connections come before the first option, and a routed net's points after it.
    for words in statements(text, "NETS"):
        end = words.index("+") if "+" in words else len(words)
        design.nets[unescape(words[1])] = [(unescape(words[index + 1]), words[index + 2])
                                           for index in range(2, end - 3)
                                           if words[index] == "(" and words[index + 3] == ")"]
    return design


def is_standard_cell(macro):
    return macro.cls.startswith("CORE") and not is_physical_only(macro)


def is_physical_only(macro):
    """Fill and decap cells carry no logic."""
    return macro.cls == "CORE SPACER"


def is_spare(name):
    """Spare cells for metal-only changes are named with this prefix and carry none of the netlist's logic."""
    return name.startswith("spare_")


def standard_cell_area(design, macros):
    """Return the area of standard cells, taps included and spare cells left out, and of macros, in um2."""
    cells = 0.0
    blocks = 0.0
    for name, component in design.components.items():
        macro = macros[component["master"]]
        if is_standard_cell(macro) and not is_spare(name):
            cells += macro.width * macro.height
        elif macro.cls.startswith("BLOCK"):
            blocks += macro.width * macro.height
    return cells, blocks


def spare_cells(design, macros):
    """Return the count and area of the spare cells, in um2."""
    areas = [macros[component["master"]].width * macros[component["master"]].height
             for name, component in design.components.items() if is_spare(name)]
    return len(areas), sum(areas)


def core_box(design):
    """Return the core as the box around every row."""
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + ROW_HEIGHT)


def read_netlist_cells(path):
    """Return the cell name of every instance in a flat gate netlist, spare cells left out."""
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    cells = []
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match and match.group(1) not in keywords and not is_spare(unescape(match.group(2))):
                cells.append(match.group(1))
    return cells


def scan_twin(cell):
    """Return the scan flop that replaces a plain flop cell, or the cell itself."""
    match = re.match(r"DFF([HL])QNx([123])_ASAP7_75t_(\w+)$", cell)
    if match:
        return f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"
    return cell
