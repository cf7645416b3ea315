import os
import re
import tkinter
from collections import defaultdict
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent

ORIENT_ALIASES = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                  "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}


def plain_name(name):
    """Instance and net names without DEF or Verilog escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# SETTINGS

class Plan:
    """The floorplan of one revision, as the flow's Tcl settings give it."""

    def __init__(self, revision, extra=(), flow_dir=FLOW_DIR):
        """revision names flow/<revision>.tcl or is the path of a revision file;
        extra files are read after the common settings."""
        tcl = tkinter.Tcl()
        self.tcl = tcl
        first = Path(revision) if revision.endswith(".tcl") else Path(flow_dir) / f"{revision}.tcl"
        for path in (first, Path(flow_dir) / "settings.tcl"):
            self.source(path)
        # a revision file can name settings of its own, read after the common ones
        after = tcl.splitlist(tcl.eval("expr {[info exists after_settings] ? $after_settings : {}}"))
        for path in [Path(flow_dir) / name for name in after] + list(map(Path, extra)):
            self.source(path)
        self.source(Path(flow_dir) / "geometry.tcl")
        self.revision = tcl.getvar("revision")

    def source(self, path):
        if not path.exists():
            raise FileNotFoundError(f"settings file {path} is missing")
        self.tcl.eval(f"source {{{path}}}")

    def text(self, name):
        return self.tcl.eval(f"set {{{name}}}")

    def number(self, name):
        return float(self.text(name))

    def items(self, name):
        return self.tcl.splitlist(self.text(name))

    def box(self, name):
        return tuple(float(v) for v in self.items(name))

    def macros(self):
        rows = []
        for entry in self.items("macro_plan"):
            inst, master, orient, facing, x, y, w, h = self.tcl.splitlist(entry)
            rows.append(dict(inst=inst, master=master, orient=orient, facing=facing,
                             x=float(x), y=float(y), w=float(w), h=float(h)))
        return rows

    def regions(self):
        rows = []
        for entry in self.items("region_plan"):
            name, units, boxes = self.tcl.splitlist(entry)
            rows.append(dict(name=name, units=list(self.tcl.splitlist(units)),
                             boxes=[tuple(float(v) for v in self.tcl.splitlist(b))
                                    for b in self.tcl.splitlist(boxes)]))
        return rows

    def pins(self):
        rows = []
        for entry in self.items("pin_plan"):
            port, group, edge, layer, x0, y0, x1, y1 = self.tcl.splitlist(entry)
            rows.append(dict(port=port, group=group, edge=edge, layer=layer,
                             box=(float(x0), float(y0), float(x1), float(y1))))
        return rows

    def pairs(self, name):
        values = self.items(name)
        return dict(zip(values[0::2], values[1::2]))


def region_of(instance, regions):
    """Name of the first region whose unit prefix the instance carries."""
    for region in regions:
        for unit in region["units"]:
            if instance.startswith(unit + ".") or instance.startswith(unit + "/"):
                return region["name"]
    return None


# LEF

class LefMacro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}          # name -> dict(direction, use, rects)

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.cls.startswith("BLOCK")

    @property
    def is_core(self):
        return self.cls == "CORE"


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = pin_name = layer = None
        in_port = in_obs = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = macros.setdefault(words[1], LefMacro(words[1]))
                elif macro is None:
                    continue
                elif key == "END":
                    if len(words) == 1:
                        in_port = in_obs = False
                    elif words[1] == pin_name:
                        pin = pin_name = None
                    elif words[1] == macro.name:
                        macro = pin = pin_name = None
                elif key == "CLASS" and pin is None and not in_obs:
                    macro.cls = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin_name = words[1]
                    pin = macro.pins.setdefault(pin_name, dict(direction="", use="SIGNAL", rects=[]))
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif key == "PORT":
                    in_port = True
                elif key == "OBS":
                    in_obs = True
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and in_port and pin is not None:
                    x0, y0, x1, y1 = (float(w) for w in words[1:5])
                    pin["rects"].append((layer, x0, y0, x1, y1))
    return macros


def kit_lefs():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    paths = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef",
             kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"]
    paths += sorted((kit / "sg13g2_sram" / "lef").glob("RM_IHPSG13_1P_*.lef"))
    missing = [str(p) for p in paths if not p.exists()]
    if missing:
        raise FileNotFoundError("missing LEF: " + ", ".join(missing))
    return paths


# GATE NETLIST

def read_netlist_pins(path):
    """Instances of a flat gate netlist with their pin connections, as
    name -> (master, {pin: net})."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    pattern = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            net = net.strip()
            if net and "'" not in net:
                pins[pin] = plain_name(net)
        cells[plain_name(name)] = (master, pins)
    return cells


def assign_regions(cells, regions, lef, sequential):
    """Region of every cell. Registers and kept instances go by the prefix of
    their names; logic goes to the region of all the registers that its output
    reaches, or, where it reaches none (it drives ports only), of all the
    registers that reach it. Logic shared between regions belongs to none."""
    def direction(master, pin):
        macro = lef.get(master)
        return macro.pins.get(pin, {}).get("direction") if macro else None

    driver, readers = {}, defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if direction(master, pin) == "OUTPUT":
                driver[net] = name
            elif direction(master, pin) == "INPUT":
                readers[net].append(name)
    stops = {name for name, (master, _) in cells.items()
             if master in sequential or (master in lef and lef[master].is_block)}
    skipped = ("CLK", "RESET_B", "SCE", "SCD")

    def spread(start_nets, region, step, seen):
        stack = list(start_nets)
        while stack:
            for cell in step(stack.pop()):
                if cell in stops or region in seen.setdefault(cell, set()):
                    continue
                seen[cell].add(region)
                master, pins = cells[cell]
                wanted = "INPUT" if step is backward else "OUTPUT"
                stack += [net for pin, net in pins.items() if direction(master, pin) == wanted]

    def backward(net):
        return [driver[net]] if net in driver else []

    def forward(net):
        return readers.get(net, [])

    fed = {}
    for sink in stops:
        master, pins = cells[sink]
        inputs = [net for pin, net in pins.items() if pin not in skipped and direction(master, pin) == "INPUT"]
        spread(inputs, region_of(sink, regions), backward, fed)
    feeding = {}
    for source in stops:
        master, pins = cells[source]
        outputs = [net for pin, net in pins.items() if direction(master, pin) == "OUTPUT"]
        spread(outputs, region_of(source, regions), forward, feeding)

    result = {}
    for name in cells:
        found = fed.get(name) or feeding.get(name) if name not in stops else None
        if name in stops or not found:
            result[name] = region_of(name, regions)
        else:
            result[name] = next(iter(found)) if len(found) == 1 else None
    return result


# DEF

class Def:
    def __init__(self, path):
        self.path = Path(path)
        text = self.path.read_text()
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+(.*?);", text, re.S).group(1)
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        self.die = tuple(v / self.units for v in (min(xs), min(ys), max(xs), max(ys)))
        self.rows = self._rows(text)
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES"))
        self.special_layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", self._section(text, "SPECIALNETS")))
        self.net_text = self._section(text, "NETS", special=False)
        self._nets = None

    @staticmethod
    def _section(text, name, special=True):
        pattern = rf"(?m)^{name}\s+\d+\s*;(.*?)^END {name}"
        match = re.search(pattern, text, re.S)
        return match.group(1) if match else ""

    def _rows(self, text):
        rows = []
        for m in re.finditer(r"(?m)^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text):
            x, y = int(m.group(3)) / self.units, int(m.group(4)) / self.units
            count = int(m.group(6))
            step = int(m.group(8)) / self.units
            rows.append((x, y, x + count * step, m.group(2)))
        return rows

    def _components(self, section):
        comps = {}
        for statement in section.split(";"):
            m = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not m:
                continue
            name, master, rest = plain_name(m.group(1)), m.group(2), m.group(3)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
            comps[name] = dict(
                master=master,
                status=place.group(1) if place else "UNPLACED",
                x=int(place.group(2)) / self.units if place else None,
                y=int(place.group(3)) / self.units if place else None,
                orient=place.group(4) if place else None,
                halo=tuple(int(v) / self.units for v in halo.groups()) if halo else None,
                region=(re.search(r"\+\s+REGION\s+(\S+)", rest) or [None, None])[1])
        return comps

    def _pins(self, section):
        pins = {}
        for statement in section.split(";"):
            m = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
            if not m:
                continue
            name, rest = plain_name(m.group(1)), m.group(3)
            direction = (re.search(r"\+\s+DIRECTION\s+(\S+)", rest) or [None, None])[1]
            use = (re.search(r"\+\s+USE\s+(\S+)", rest) or [None, "SIGNAL"])[1]
            shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            pin = dict(net=plain_name(m.group(2)), direction=direction, use=use, layer=None, box=None)
            if shape and place:
                x, y = int(place.group(2)), int(place.group(3))
                rx0, ry0, rx1, ry1 = (int(v) for v in shape.groups()[1:])
                corners = [_orient_point(px, py, place.group(4)) for px, py in ((rx0, ry0), (rx1, ry1))]
                xs = [c[0] + x for c in corners]
                ys = [c[1] + y for c in corners]
                pin["layer"] = shape.group(1)
                pin["box"] = tuple(v / self.units for v in (min(xs), min(ys), max(xs), max(ys)))
            pins[name] = pin
        return pins

    def _blockages(self, section):
        result = []
        for statement in section.split(";"):
            m = re.match(r"\s*-\s+(PLACEMENT|LAYER\s+\S+)(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
            if not m:
                continue
            kind = "placement" if m.group(1) == "PLACEMENT" else m.group(1).split()[1]
            soft = "SOFT" in m.group(2) or "PARTIAL" in m.group(2)
            box = tuple(int(v) / self.units for v in m.groups()[2:])
            result.append(dict(kind=kind, soft=soft, box=box))
        return result

    def nets(self):
        """Net name -> list of (instance or 'PIN', pin) connections."""
        if self._nets is None:
            self._nets = {}
            for statement in self.net_text.split(";"):
                m = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
                if not m:
                    continue
                body = m.group(2).split("\n+", 1)[0]
                body = re.split(r"\s\+\s", body, 1)[0]
                conns = [(plain_name(a), plain_name(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
                self._nets[plain_name(m.group(1))] = conns
        return self._nets

    def placed_box(self, name, lef):
        comp = self.components[name]
        macro = lef[comp["master"]]
        w, h = macro.width, macro.height
        if comp["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (comp["x"], comp["y"], comp["x"] + w, comp["y"] + h)


def _orient_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def facing(macro, orient):
    """Edge that a macro's signal pins face once it is placed in this orientation."""
    rects = [r for pin in macro.pins.values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
    if not rects:
        return None
    cx = sum((r[1] + r[3]) / 2 for r in rects) / len(rects) - macro.width / 2
    cy = sum((r[2] + r[4]) / 2 for r in rects) / len(rects) - macro.height / 2
    x, y = _orient_point(cx, cy, ORIENT_ALIASES.get(orient, orient))
    if abs(x) > abs(y):
        return "east" if x > 0 else "west"
    return "north" if y > 0 else "south"


def overlap(a, b):
    w = min(a[2], b[2]) - max(a[0], b[0])
    h = min(a[3], b[3]) - max(a[1], b[1])
    return w * h if w > 0 and h > 0 else 0.0


def contains(outer, inner, tolerance=1e-3):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)
