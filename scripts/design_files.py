# ------------------------------------------------------------------
# design_files.py    Readers for LEF, DEF and netlists
# ------------------------------------------------------------------

import gzip
import re

# Threshold voltage flavours by the suffix of the cell name
VT_SUFFIX = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT", "_SRAM": "SRAM"}

DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_filler(self):
        return self.kind == "CORE SPACER"

    @property
    def is_tap(self):
        return self.kind in ("CORE WELLTAP", "ENDCAP", "ENDCAP PRE", "ENDCAP POST")

    @property
    def is_logic(self):
        """A standard cell that the netlist's function needs."""
        return self.kind.startswith("CORE") and not self.is_filler and not self.is_tap


class Component:
    def __init__(self, name, master, x=None, y=None, orient=None):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def vt_of(master_name):
    for suffix, vt in VT_SUFFIX.items():
        if master_name.endswith(suffix):
            return vt
    return "other"


# ==================================================================
# LEF
# ==================================================================

def read_lef(paths):
    """Class and size of every macro in the LEF files."""
    masters = {}
    for path in paths:
        current = None
        in_pin = False
        with open_text(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = Master(words[1])
                    masters[current.name] = current
                    in_pin = False
                elif current is None:
                    continue
                elif words[0] in ("PIN", "OBS"):
                    in_pin = True
                elif words[0] == "CLASS" and not in_pin:
                    current.kind = " ".join(words[1:]).rstrip(";").strip()
                elif words[0] == "SIZE" and not in_pin:
                    current.width = float(words[1])
                    current.height = float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == current.name:
                    current = None
    return masters


# ==================================================================
# DEF
# ==================================================================

def _statements(file, end_marker):
    """Statements of a DEF section, each joined up to its semicolon."""
    parts = []
    for line in file:
        stripped = line.strip()
        if stripped.startswith(end_marker):
            return
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path):
    """Units, die and core boxes, and components of a DEF file."""
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}}
    place = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open_text(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                design["units"] = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / design["units"] for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                design["rows"].append(line)
            elif words[0] == "COMPONENTS":
                for statement in _statements(file, "END COMPONENTS"):
                    fields = statement.split()
                    if len(fields) < 3 or fields[0] != "-":
                        continue
                    name = fields[1].replace("\\", "")
                    match = place.search(statement)
                    if match:
                        x, y, orient = match.groups()
                        component = Component(name, fields[2], float(x) / design["units"],
                                              float(y) / design["units"], DEF_ORIENT.get(orient, orient))
                    else:
                        component = Component(name, fields[2])
                    design["components"][name] = component
    if design["die"] is None:
        raise ValueError(f"{path}: no DIEAREA")
    return design


# ==================================================================
# Netlist
# ==================================================================

def read_netlist_cells(path, masters):
    """Instances of known masters in a flat structural Verilog netlist."""
    text = open_text(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    components = {}
    instance = re.compile(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
    for match in instance.finditer(text):
        master, name = match.groups()
        if master in masters:
            components[name.lstrip("\\")] = Component(name.lstrip("\\"), master)
    return components
