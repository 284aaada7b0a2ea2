# ============================================================================
# layout.py : DEF and LEF readers for the layout checks
# ============================================================================
import glob
import os
import re

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
STAGES = ("final", "route", "global_route", "cts", "place", "scan", "pdn", "floorplan")
LEVELS = ("conv_cluster", "conv_tail", "conv_top")
PARTITIONS = {
    "u_cluster0": "conv_cluster",
    "u_cluster1": "conv_cluster",
    "u_cluster2": "conv_cluster",
    "u_cluster3": "conv_cluster",
    "u_tail":     "conv_tail",
}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class LayoutError(Exception):
    pass


def stage_def(build, level, stage):
    """The DEF of a stage, or of the latest stage written when stage is 'latest'."""
    names = STAGES if stage == "latest" else (stage,)
    for name in names:
        path = os.path.join(build, level, f"{name}.def")
        if os.path.isfile(path):
            return name, path
    raise LayoutError(f"{level}: no {stage} DEF in {os.path.join(build, level)}")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}       # pin -> list of (layer, x0, y0, x1, y1)
        self.directions = {}


def read_lef(paths, masters=None):
    masters = {} if masters is None else masters
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"LEF {path} is missing")
        master = None
        pin = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master.kind = " ".join(word for word in words[1:] if word != ";")
                elif key == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = []
                elif key == "DIRECTION" and pin:
                    master.directions[pin] = words[1]
                elif key == "LAYER" and pin:
                    layer = words[1]
                elif key == "RECT" and pin and layer:
                    numbers = [float(word) for word in words[1:5]]
                    master.pins[pin].append((layer, *numbers))
                elif key == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


def platform_lefs():
    lef_dir = os.path.join(PLATFORM, "lef")
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    names += ["fakeram_256x128.lef", "fakeregfile_128x64.lef"]
    return [os.path.join(lef_dir, name) for name in names]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.components = {}   # name -> (master, x, y, orientation, status)
        self.pins = {}         # name -> (layer, x, y, direction)
        self.nets = {}         # name -> list of (instance or PIN, pin)
        self.net_layers = set()
        self.special_layers = set()
        self.blockages = []    # (kind, x0, y0, x1, y1)
        self.halos = {}        # instance -> (left, bottom, right, top)


def statements(handle):
    words = []
    for line in handle:
        if line.startswith("END "):
            if words:
                yield words
                words = []
            yield line.split()
            continue
        for word in line.split():
            if word == ";":
                yield words
                words = []
            elif word.endswith(";") and word != ";" and not word.startswith("("):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def read_def(path, want_nets=False):
    if not os.path.isfile(path):
        raise LayoutError(f"DEF {path} is missing")
    design = Design(path)
    section = None
    with open(path) as handle:
        for words in statements(handle):
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and section == words[1]:
                section = None
                continue
            if section is None:
                key = words[0]
                if key == "UNITS":
                    design.units = float(words[3])
                elif key == "DIEAREA":
                    numbers = [float(word) / design.units for word in words if re.match(r"-?\d+$", word)]
                    design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = key
                continue
            if section == "COMPONENTS" and words[0] == "-":
                read_component(design, words)
            elif section == "PINS" and words[0] == "-":
                read_pin(design, words)
            elif section == "NETS" and words[0] == "-":
                read_net(design, words, want_nets, design.net_layers)
            elif section == "SPECIALNETS" and words[0] == "-":
                read_net(design, words, False, design.special_layers)
            elif section == "BLOCKAGES" and words[0] == "-":
                read_blockage(design, words)
    return design


def read_component(design, words):
    name, master = words[1], words[2]
    x = y = None
    orientation = status = ""
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
            status = word
            x = float(words[index + 2]) / design.units
            y = float(words[index + 3]) / design.units
            orientation = words[index + 5]
        elif word == "HALO":
            numbers = [float(value) / design.units for value in words[index + 1:index + 5]]
            design.halos[name] = tuple(numbers)
    design.components[name] = (master, x, y, orientation, status)


def read_pin(design, words):
    name = words[1]
    layer = None
    x = y = None
    direction = ""
    for index, word in enumerate(words):
        if word == "LAYER":
            layer = words[index + 1]
        elif word == "DIRECTION":
            direction = words[index + 1]
        elif word in ("PLACED", "FIXED", "COVER"):
            x = float(words[index + 2]) / design.units
            y = float(words[index + 3]) / design.units
    design.pins[name] = (layer, x, y, direction)


def read_net(design, words, want_connections, layers):
    routed = False
    connections = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "(" and not routed and index + 3 < len(words) and words[index + 3] == ")":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
            continue
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            routed = True
            if word == "SHIELD":
                index += 1
            if index + 1 < len(words):
                layers.add(words[index + 1])
        index += 1
    if want_connections:
        design.nets[words[1]] = connections


def read_blockage(design, words):
    kind = words[1]
    numbers = []
    for index, word in enumerate(words):
        if word == "RECT":
            numbers = [float(value) / design.units for value in words[index + 1:index + 9] if re.match(r"-?\d+$", value)]
            break
    if len(numbers) == 4:
        design.blockages.append((kind, *numbers))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def placed_box(master, x, y, orientation):
    if orientation in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
        return (x, y, x + master.height, y + master.width)
    return (x, y, x + master.width, y + master.height)


def core_box(design, margin):
    x0, y0, x1, y1 = design.die
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def setting(level, name, flow_dir="flow"):
    """A scalar 'set NAME VALUE' of the level's layout settings."""
    path = os.path.join(flow_dir, f"{level}.cfg.tcl")
    if not os.path.isfile(path):
        raise LayoutError(f"settings {path} are missing")
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*set\s+{re.escape(name)}\s+(\S+)\s*$", line)
            if match:
                return match.group(1)
    raise LayoutError(f"{path} does not set {name}")


def cell_area(design, masters):
    """Standard cell and macro area of a level, fill and decap left out."""
    cells = macros = 0.0
    for name, (master_name, *_ ) in design.components.items():
        master = masters.get(master_name)
        if master is None:
            raise LayoutError(f"{design.path}: no LEF for {master_name}")
        if PHYSICAL_ONLY.match(master_name) and not master_name.startswith("TAPCELL"):
            continue
        if master.kind.startswith("BLOCK"):
            macros += master.width * master.height
        else:
            cells += master.width * master.height
    return cells, macros


def setting_block(level, name, flow_dir="flow"):
    """The braced value of 'set NAME {...}' in the level's layout settings."""
    path = os.path.join(flow_dir, f"{level}.cfg.tcl")
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*set\s+{re.escape(name)}\s+\{{", text, flags=re.M)
    if not match:
        raise LayoutError(f"{path} does not set {name}")
    depth = 1
    index = match.end()
    while depth and index < len(text):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[match.end():index - 1]


def block_lef(build, level):
    """The partition's hand-off LEF, as the top reads it."""
    return os.path.join(build, level, "views", f"{level}.lef")


def level_lefs(build, levels):
    """Kit LEFs, the levels' run-time memory LEFs and, for the top, the partitions' views."""
    paths = platform_lefs()
    for level in levels:
        paths += sorted(glob.glob(os.path.join(build, level, "macros", "*.lef")))
    if "conv_top" in levels:
        paths += [block_lef(build, level) for level in ("conv_cluster", "conv_tail")]
    return paths
