#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import traceback

try:
    import odb
    import openroad
except ImportError:
    # Run again inside the layout database's Python
    os.execvp("openroad", ["openroad", "-python", "-no_splash", os.path.abspath(__file__), *sys.argv[1:]])

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.6
ASPECT_TOLERANCE = 0.1
MACRO_COUNT = 22
MACRO_ORIENTATIONS = ("R0", "MY")
PIN_SIDES = (("host_*", "west"), ("eth*", "east"), ("ahb_*", "south"), ("scan_*", "south"))
TOP_SIGNAL_LAYER = "M7"
ABOVE_SIGNAL_LAYERS = ("M8", "M9", "Pad")
M7_SHARE = 1.0 / 3.0
M7_SHARE_TOLERANCE = 0.03
CHAIN_COUNT = 16
CHAIN_BALANCE = 0.10
CLOCK_PORTS = ("clk_core", "clk_host", "clk_mac", "clk_ahb")
SYNC_FIRST_STAGE = "*stage1_q*"
LOCKUP_REACH_UM = 10.0
SUPPLY_PIN_LAYER = "M9"

SETTINGS = ("core_utilization", "core_aspect", "macro_halo", "signal_layers", "m7_share",
            "m7_bands", "tech_lef", "cell_lefs", "macro_lefs")

results = {"pass": 0, "fail": 0}


def report(name, ok, detail=""):
    results["pass" if ok else "fail"] += 1
    print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""), flush=True)


def finish(code=None):
    print(f"check_floorplan: {results['pass']} passed, {results['fail']} failed", flush=True)
    sys.stdout.flush()
    os._exit(code if code is not None else (1 if results["fail"] else 0))


def stop(message):
    print(f"check_floorplan: ERROR {message}", flush=True)
    results["fail"] += 1
    finish(2)


def crash(kind_, value, trace):
    traceback.print_exception(kind_, value, trace)
    stop(f"the check crashed: {value}")


sys.excepthook = crash


def read_settings(path, platform):
    script = (f"set env(PLATFORM_DIR) {{{platform}}}\n"
              f"source {{{path}}}\n"
              f"foreach name {{{' '.join(SETTINGS)}}} {{\n"
              "  if {[info exists $name]} { puts \"$name\\t[join [set $name] \\t]\" } else { puts $name }\n"
              "}\n")
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        stop(f"cannot read {path}: {run.stderr.strip()}")
    settings = {}
    for line in run.stdout.splitlines():
        name, *values = line.split("\t")
        if not values:
            stop(f"{path} does not set {name}")
        settings[name] = values
    return settings


def plain(name):
    return name.replace("\\", "")


def kind(master_name):
    for prefix, label in (("SDFH", "scan"), ("SDFL", "scan"), ("DFF", "flop"), ("DLL", "lockup"),
                          ("DHL", "latch"), ("ICG", "gate"), ("BUF", "buffer"), ("HB", "buffer"),
                          ("INV", "inverter"), ("TAPCELL", "tap"), ("FILLER", "filler"), ("DECAP", "filler")):
        if master_name.startswith(prefix):
            return label
    return "logic"


class LefError(Exception):
    pass


# Macro abstract reader for the statements that the abstract writer uses
# Any other statement is an error, so that a changed writer cannot pass unread.


class Lef:
    def __init__(self, path, dbu):
        with open(path) as stream:
            self.tokens = [token for line in stream for token in line.split("#", 1)[0].split()]
        self.position = 0
        self.dbu = dbu
        self.macros = {}
        self.read()

    def peek(self, offset=0):
        if self.position + offset >= len(self.tokens):
            raise LefError("the file ends inside a statement")
        return self.tokens[self.position + offset]

    def take(self, *expected):
        token = self.peek()
        if expected and token not in expected:
            raise LefError(f"found {token} where {' or '.join(expected)} should stand")
        self.position += 1
        return token

    def statement(self):
        fields = []
        while self.peek() != ";":
            fields.append(self.take())
        self.take(";")
        return fields

    def length(self, text):
        try:
            return int(round(float(text) * self.dbu))
        except ValueError:
            raise LefError(f"{text} is not a number")

    def end(self, name):
        self.take("END")
        self.take(name)

    def read(self):
        while self.position < len(self.tokens):
            word = self.peek()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif word == "UNITS":
                self.take()
                while self.peek() != "END":
                    self.statement()
                self.end("UNITS")
            elif word == "MACRO":
                self.take()
                self.read_macro(self.take())
            elif word == "END" and self.peek(1) == "LIBRARY":
                self.position += 2
                if self.position != len(self.tokens):
                    raise LefError("text after END LIBRARY")
                break
            else:
                raise LefError(f"unknown statement {word}")
        if not self.macros:
            raise LefError("no macro")

    def read_macro(self, name):
        macro = {"size": None, "origin": (0, 0), "pins": {}, "obstructions": []}
        self.macros[name] = macro
        while not (self.peek() == "END" and self.peek(1) == name):
            word = self.peek()
            if word == "PIN":
                self.take()
                pin_name = self.take()
                macro["pins"][pin_name] = self.read_pin(pin_name)
            elif word == "OBS":
                self.take()
                macro["obstructions"] += self.read_shapes()
            elif word == "SIZE":
                fields = self.statement()
                if len(fields) != 4 or fields[2] != "BY":
                    raise LefError(f"SIZE {' '.join(fields[1:])}")
                macro["size"] = (self.length(fields[1]), self.length(fields[3]))
            elif word == "ORIGIN":
                fields = self.statement()
                if len(fields) != 3:
                    raise LefError(f"ORIGIN {' '.join(fields[1:])}")
                macro["origin"] = (self.length(fields[1]), self.length(fields[2]))
            elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                self.statement()
            else:
                raise LefError(f"unknown statement {word} in macro {name}")
        self.end(name)
        if macro["size"] is None:
            raise LefError(f"macro {name} has no SIZE")

    def read_pin(self, name):
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        while not (self.peek() == "END" and self.peek(1) == name):
            word = self.peek()
            if word == "PORT":
                self.take()
                pin["shapes"] += self.read_shapes()
            elif word in ("DIRECTION", "USE"):
                fields = self.statement()
                if len(fields) != 2:
                    raise LefError(f"pin {name}: {' '.join(fields)}")
                pin[word.lower()] = fields[1]
            elif word in ("SHAPE",) or word.startswith("ANTENNA"):
                self.statement()
            else:
                raise LefError(f"unknown statement {word} in pin {name}")
        self.end(name)
        return pin

    def read_shapes(self):
        shapes = []
        layer = None
        while self.peek() != "END":
            fields = self.statement()
            if not fields:
                raise LefError("an empty statement")
            if fields[0] == "LAYER" and len(fields) >= 2:
                layer = fields[1]
                continue
            if fields[0] not in ("RECT", "POLYGON") or layer is None:
                raise LefError(f"unknown shape statement {' '.join(fields[:3])}")
            numbers = [self.length(text) for text in fields[1:] if text != "MASK"]
            if "MASK" in fields:
                numbers = numbers[1:]
            if len(numbers) != 4 if fields[0] == "RECT" else len(numbers) < 6 or len(numbers) % 2:
                raise LefError(f"{fields[0]} with {len(numbers)} numbers")
            # A polygon counts as its bounding box, which can only add overlaps
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        self.take("END")
        return shapes


def uncovered(targets, covers):
    xs = sorted({edge for box in targets + covers for edge in (box[0], box[2])})
    ys = sorted({edge for box in targets + covers for edge in (box[1], box[3])})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            inside = any(box[0] < x < box[2] and box[1] < y < box[3] for box in targets)
            if inside and not any(box[0] < x < box[2] and box[1] < y < box[3] for box in covers):
                area += (x1 - x0) * (y1 - y0)
    return area


parser = argparse.ArgumentParser(description="Hold a placed design and the flow's settings to the floorplan and scan targets.")
parser.add_argument("layout", help="placed design, DEF (or an .odb written by OpenROAD)")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--chains", default="build/txp/place/scan_chains.txt", help="chain list written by the stitching")
parser.add_argument("--lef", help="abstract written by the hand-off views, checked against the layout")
parser.add_argument("--limits", help="locked limits of a derivative on another outline: the die area is held to their "
                    "die_area_um2 goal, and the starting utilization to the floor that --spec states, in place of "
                    "the release's 52%% target")
parser.add_argument("--spec", default="doc/plan.rst", help="specification, whose section Compact derivative states the "
                    "utilization floor as ':Utilization floor: N%%'")
parser.add_argument("--pin-order", help="pin-order table: every signal port, its edge and its place along it")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
args = parser.parse_args()

# Read the settings
print(f"check_floorplan: settings {args.settings}", flush=True)
if not os.path.isfile(args.settings):
    stop(f"no settings file {args.settings}")
settings = read_settings(args.settings, args.platform)

# A derivative's outline is the chip's allotment: its die area comes from the locked limits and its
# utilization floor from the specification, never from the flow's settings.
DIE_AREA_MAX = None
if args.limits:
    if not os.path.isfile(args.limits):
        stop(f"no limits file {args.limits}")
    goals = re.findall(r"^\[\[goal\]\]\s*\nfigure = \"die_area_um2\"\s*\nmax = ([0-9.]+)\s*$", open(args.limits).read(), re.M)
    if len(goals) != 1:
        stop(f"{args.limits} holds {len(goals)} die_area_um2 goals with a max, not one")
    DIE_AREA_MAX = float(goals[0])
    if not os.path.isfile(args.spec):
        stop(f"no specification {args.spec}")
    text = open(args.spec).read()
    start = re.search(r"^Compact derivative\n[~^=-]+\n", text, re.M)
    if start is None:
        stop(f"{args.spec} has no section Compact derivative")
    floors = re.findall(r"^:Utilization floor: ([0-9.]+)%$", text[start.end():], re.M)
    if not floors:
        stop(f"the section Compact derivative of {args.spec} states no ':Utilization floor: N%'")
    UTILIZATION = float(floors[0]) / 100
    print(f"check_floorplan: die area at most {DIE_AREA_MAX:g} um2 from {args.limits}, "
          f"utilization floor {100 * UTILIZATION:.1f}% from {args.spec}", flush=True)
else:
    utilization = float(settings["core_utilization"][0])
    utilization = utilization / 100 if utilization > 1 else utilization
    report("setting core_utilization", abs(utilization - UTILIZATION) < 1e-6, f"{utilization:.3f}, target {UTILIZATION}")
aspect = float(settings["core_aspect"][0])
report("setting core_aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"{aspect}, target {ASPECT}")
halo = float(settings["macro_halo"][0])
report("setting macro_halo", halo > 0, f"{halo} um")
top_layer = settings["signal_layers"][0].split("-")[-1]
report("setting signal_layers", top_layer == TOP_SIGNAL_LAYER, f"{settings['signal_layers'][0]}, top {TOP_SIGNAL_LAYER}")
share = float(settings["m7_share"][0])
report("setting m7_share", abs(share - M7_SHARE) <= M7_SHARE_TOLERANCE, f"{share:.3f}, target {M7_SHARE:.3f}")
band_count = int(settings["m7_bands"][0])

# Read the layout
tech = openroad.Tech()
lefs = settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"]
for lef in lefs:
    if not os.path.isfile(lef):
        stop(f"no LEF {lef}")
    tech.readLef(lef)
print(f"check_floorplan: layout {args.layout}", flush=True)
if not os.path.isfile(args.layout):
    stop(f"no layout {args.layout}")
design = openroad.Design(tech)
if args.layout.endswith(".odb"):
    design.readDb(args.layout)
else:
    design.readDef(args.layout)
block = design.getBlock()
if block is None:
    stop(f"{args.layout} holds no design")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
if core.dx() <= 0 or core.dy() <= 0:
    stop("no rows, so no core area")
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

# Core shape and utilization
core_area = core.dx() * core.dy()
ratio = core.dx() / core.dy()
report("core aspect", abs(ratio - ASPECT) <= ASPECT_TOLERANCE,
       f"{core.dx() / dbu:.2f} by {core.dy() / dbu:.2f} um, {ratio:.2f}:1 east to west, target {ASPECT} +- {ASPECT_TOLERANCE}")

if DIE_AREA_MAX is not None:
    die_area = die.dx() * die.dy() / dbu / dbu
    # rows are cut around the macros, so count the row heights that they stand at
    rows_count = len({row.getBBox().yMin() for row in block.getRows()})
    report("die area within the allotment", die_area <= DIE_AREA_MAX,
           f"{die.dx() / dbu:.3f} by {die.dy() / dbu:.3f} um, {die_area:.1f} um2, at most {DIE_AREA_MAX:g} um2 by the limits")
    report("rows", rows_count % 2 == 0 and rows_count * round(0.27 * dbu) == core.dy(),
           f"{rows_count} row heights of 0.27 um over a core {core.dy() / dbu:.3f} um tall, an even number")

# Buffers that timing repair added are left out, so that the figure is the
# starting utilization whatever step wrote the layout.
counted = [inst for inst in insts
           if inst.getSourceType() != "TIMING" and kind(inst.getMaster().getName()) != "filler"]
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in counted)
repair = len(insts) - len(counted)
report("starting utilization" + (" at the specification's floor" if DIE_AREA_MAX is not None else ""),
       abs(used / core_area - UTILIZATION) <= UTILIZATION_TOLERANCE,
       f"{100 * used / core_area:.1f}% of {core_area / dbu / dbu:.0f} um2 (cells, taps and macros; "
       f"{repair} repair cells left out), target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")

# Macros
report("macro count", len(macros) == MACRO_COUNT, f"{len(macros)}, target {MACRO_COUNT}")
rows = [row.getBBox() for row in block.getRows()]
halo_dbu = int(round(halo * dbu))
hard_blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


for macro in sorted(macros, key=lambda inst: inst.getName()):
    name = plain(macro.getName())
    box = macro.getBBox()
    problems = []
    if not macro.isPlaced():
        problems.append("not placed")
    if macro.getOrient() not in MACRO_ORIENTATIONS:
        problems.append(f"orientation {macro.getOrient()}")
    if not contains(core, box):
        problems.append("outside the core")
    report(f"macro {name}", not problems,
           ", ".join(problems) if problems else f"{macro.getOrient()} at ({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f})")

    # Keep-out: an instance halo, a hard blockage, or rows cut around the macro
    ring = odb.Rect(box.xMin() - halo_dbu, box.yMin() - halo_dbu, box.xMax() + halo_dbu, box.yMax() + halo_dbu)
    instance_halo = macro.getHalo()
    by_halo = instance_halo is not None and min(instance_halo.xMin(), instance_halo.yMin(),
                                                instance_halo.xMax(), instance_halo.yMax()) >= halo_dbu
    by_blockage = any(contains(blockage, ring) for blockage in hard_blockages)
    by_rows = not any(overlaps(row, ring) for row in rows)
    intruders = [plain(cell.getName()) for cell in cells
                 if cell.isPlaced() and overlaps(cell.getBBox(), ring)]
    detail = "halo" if by_halo else "blockage" if by_blockage else "rows cut" if by_rows else "none"
    report(f"keep-out {name}", (by_halo or by_blockage or by_rows) and not intruders,
           f"{halo} um by {detail}" + (f", {len(intruders)} cells inside, such as {intruders[0]}" if intruders else ""))

# Pin sides
tolerance = int(0.1 * dbu)
sides = {}
for bterm in block.getBTerms():
    name = plain(bterm.getName())
    boxes = [box for bpin in bterm.getBPins() if bpin.getPlacementStatus() != "NONE" for box in bpin.getBoxes()]
    if not boxes:
        sides[name] = "unplaced"
        continue
    box = boxes[0]
    if box.xMin() <= die.xMin() + tolerance:
        sides[name] = "west"
    elif box.xMax() >= die.xMax() - tolerance:
        sides[name] = "east"
    elif box.yMin() <= die.yMin() + tolerance:
        sides[name] = "south"
    elif box.yMax() >= die.yMax() - tolerance:
        sides[name] = "north"
    else:
        sides[name] = "inside"
unplaced = sorted(name for name, side in sides.items() if side == "unplaced")
report("pins placed", not unplaced, f"{len(sides)} pins" + (f", {len(unplaced)} unplaced, such as {unplaced[0]}" if unplaced else ""))
for pattern, side in PIN_SIDES:
    members = sorted(name for name in sides if fnmatch.fnmatchcase(name, pattern))
    wrong = [name for name in members if sides[name] != side]
    report(f"pins {pattern} on the {side} edge", members and not wrong,
           f"{len(members)} pins" + (f", {len(wrong)} elsewhere, such as {wrong[0]} ({sides[wrong[0]]})" if wrong else ""))

# Pin order: on every edge the layout's order is the table's
if args.pin_order:
    if not os.path.isfile(args.pin_order):
        stop(f"no pin-order table {args.pin_order}")
    table = {}
    for number, line in enumerate(open(args.pin_order), 1):
        if line.startswith("#") or line.startswith("port\t") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or not fields[2].isdigit():
            stop(f"{args.pin_order} line {number} is not 'port edge place layer'")
        table.setdefault(fields[1], []).append((int(fields[2]), fields[0]))
    where = {}
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if boxes:
            where[name] = (boxes[0].yMin() + boxes[0].yMax()) / 2 if sides.get(name) in ("west", "east") \
                else (boxes[0].xMin() + boxes[0].xMax()) / 2
    listed = {name for entries in table.values() for _, name in entries}
    report("pin-order table lists every signal port", listed == set(where),
           f"{len(listed)} listed, {len(where)} in the layout")
    for edge in ("west", "east", "south", "north"):
        entries = [name for _, name in sorted(table.get(edge, []))]
        placed = sorted((name for name in where if sides.get(name) == edge), key=lambda name: where[name])
        first = next((i for i, (a, b) in enumerate(zip(entries, placed)) if a != b), None)
        same = entries == placed
        report(f"pin order on the {edge} edge", same,
               f"{len(placed)} pins as in the table" if same else
               f"{len(placed)} pins against {len(entries)} listed" + (f", place {first + 1}: {placed[first]} where the table has {entries[first]}"
                                                                    if first is not None else ""))

# Routing layers
m7 = tech.getDB().getTech().findLayer(TOP_SIGNAL_LAYER)
grid = block.findTrackGrid(m7)
if grid is None:
    stop(f"no {TOP_SIGNAL_LAYER} tracks")
tracks = [x for x in grid.getGridX() if core.xMin() <= x <= core.xMax()]
bands = sorted((box.xMin(), box.xMax()) for box in (obstruction.getBBox() for obstruction in block.getObstructions())
               if box.getTechLayer() is not None and box.getTechLayer().getName() == TOP_SIGNAL_LAYER
               and box.yMin() <= core.yMin() and box.yMax() >= core.yMax())
merged = []
for low, high in bands:
    if merged and low <= merged[-1][1]:
        merged[-1][1] = max(merged[-1][1], high)
    else:
        merged.append([low, high])
kept = sum(1 for x in tracks if any(low <= x <= high for low, high in merged))
kept_share = kept / len(tracks) if tracks else 0.0
report(f"{TOP_SIGNAL_LAYER} bands", abs(kept_share - M7_SHARE) <= M7_SHARE_TOLERANCE and len(merged) == band_count,
       f"{len(merged)} full-height bands (setting {band_count}) over {kept} of {len(tracks)} tracks, "
       f"{100 * kept_share:.1f}%, target {100 * M7_SHARE:.1f} +- {100 * M7_SHARE_TOLERANCE:.0f}%")

# No supply via from M6 up to M8 inside a kept band: a band has no M7 strap, so any such via would
# stand there as part of a stack from M8 to M6
cut_levels = {}
for layer in tech.getDB().getTech().getLayers():
    if layer.getType() == "CUT" and layer.getUpperLayer() is not None and layer.getLowerLayer() is not None:
        cut_levels[layer.getName()] = (layer.getLowerLayer().getName(), layer.getUpperLayer().getName())
stack_cuts = {name for name, (low, high) in cut_levels.items() if (low, high) in (("M6", "M7"), ("M7", "M8"))}
in_band = []
counted_cuts = 0
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                continue
            layers = {b.getTechLayer().getName() for b in box.getGeometry() if b.getTechLayer() is not None} \
                if hasattr(box, "getGeometry") else set()
            via = box.getTechVia() or box.getBlockVia()
            names = {via.getBottomLayer().getName(), via.getTopLayer().getName()} if via is not None else layers
            if not ({"M6", "M7"} <= names or {"M7", "M8"} <= names):
                continue
            counted_cuts += 1
            if any(box.xMin() < high and low < box.xMax() for low, high in merged):
                in_band.append((plain(net.getName()), box.xMin() / dbu, box.yMin() / dbu))
report(f"no supply via from M6 to M8 inside a {TOP_SIGNAL_LAYER} band", counted_cuts > 0 and not in_band,
       f"{counted_cuts} vias between M6 and M8" + (f", {len(in_band)} inside a band, such as {in_band[0][0]} at "
                                                    f"({in_band[0][1]:.3f}, {in_band[0][2]:.3f})" if in_band else ""))

high_nets = set()
wired = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    wired += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in ABOVE_SIGNAL_LAYERS:
                high_nets.add(plain(net.getName()))
                break
report(f"signal wires up to {TOP_SIGNAL_LAYER}", not high_nets,
       f"{wired} routed nets" + (f", {len(high_nets)} above {TOP_SIGNAL_LAYER}, such as {sorted(high_nets)[0]}" if high_nets else ""))

# Clock domain of a clock pin, traced back through gates and buffers


def clock_root(net, cache={}):
    start = net
    if start.getName() in cache:
        return cache[start.getName()]
    root = None
    inverted = False
    for _ in range(64):
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ports[0] if ports[0] in CLOCK_PORTS and not inverted else None
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        label = kind(inst.getMaster().getName())
        if label == "gate":
            net = inst.findITerm("CLK").getNet()
        elif label in ("buffer", "inverter"):
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
            inverted ^= label == "inverter"
        else:
            break
        if net is None:
            break
    cache[start.getName()] = root
    return root


# Next chain element behind a net, through buffers and inverters


def chain_next(net):
    found = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [plain(bterm.getName()) for bterm in net.getBTerms()
                  if bterm.getIoType() == "OUTPUT" and fnmatch.fnmatchcase(plain(bterm.getName()), "scan_out[[]*")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            label = kind(inst.getMaster().getName())
            pin = iterm.getMTerm().getName()
            if label == "scan" and pin == "SI" or label == "lockup" and pin == "D":
                found.append(inst)
            elif label in ("buffer", "inverter"):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found, ports


# Scan chains
print("check_floorplan: tracing scan chains", flush=True)
scan_flops = {plain(inst.getName()): inst for inst in cells if kind(inst.getMaster().getName()) == "scan"}
plain_flops = sorted(plain(inst.getName()) for inst in cells if kind(inst.getMaster().getName()) in ("flop", "latch"))
report("no flop left without scan", not plain_flops,
       f"{len(scan_flops)} scan flops" + (f", {len(plain_flops)} plain, such as {plain_flops[0]}" if plain_flops else ""))

domain_of = {}
for name, inst in scan_flops.items():
    clock = inst.findITerm("CLK").getNet()
    domain_of[name] = clock_root(clock) if clock is not None else None
no_domain = sorted(name for name, domain in domain_of.items() if domain is None)
report("scan flop clock domains", not no_domain,
       ", ".join(f"{port} {sum(1 for d in domain_of.values() if d == port)}" for port in CLOCK_PORTS)
       + (f"; {len(no_domain)} on no clock port, such as {no_domain[0]}" if no_domain else ""))

chains = []
chained = set()
lockup_count = 0
lockup_problems = []
end_problems = []
for index in range(CHAIN_COUNT):
    start = block.findBTerm(f"scan_in[{index}]")
    end_port = f"scan_out[{index}]"
    if start is None or block.findBTerm(end_port) is None:
        report(f"chain {index}", False, "no scan_in or scan_out port")
        chains.append([])
        continue
    net = start.getNet()
    flops = []
    problem = None
    previous = None
    pending_lockup = None
    while problem is None:
        if net is None:
            problem = f"broken after {len(flops)} flops"
            break
        found, ports = chain_next(net)
        if len(found) == 0 and ports == [end_port]:
            break
        if len(found) != 1 or ports:
            problem = (f"after {len(flops)} flops the chain reaches {len(found)} scan inputs"
                       f" and ports {ports or 'none'}")
            break
        inst = found[0]
        name = plain(inst.getName())
        label = kind(inst.getMaster().getName())
        if label == "lockup":
            lockup_count += 1
            clock = inst.findITerm("CLK").getNet()
            latch_domain = clock_root(clock) if clock is not None else None
            pending_lockup = (name, inst, latch_domain)
            net = inst.findITerm("Q").getNet()
            continue
        if name in chained:
            problem = f"{name} is reached twice"
            break
        chained.add(name)
        domain = domain_of.get(name)
        if previous is not None:
            launch_name, launch_domain, launch_inst = previous
            if launch_domain != domain and pending_lockup is None:
                lockup_problems.append(f"chain {index}: hop {launch_domain} to {domain} after {launch_name} has no lockup latch")
            if pending_lockup is not None:
                latch_name, latch, latch_domain = pending_lockup
                if launch_domain == domain:
                    lockup_problems.append(f"chain {index}: {latch_name} sits inside {domain}, at no hop")
                if latch_domain != launch_domain:
                    lockup_problems.append(f"chain {index}: {latch_name} is clocked by {latch_domain}, the launching flop by {launch_domain}")
                lx, ly = latch.getLocation()
                reach = min(abs(lx - x) + abs(ly - y) for x, y in (launch_inst.getLocation(), inst.getLocation())) / dbu
                if reach > LOCKUP_REACH_UM:
                    lockup_problems.append(f"chain {index}: {latch_name} is {reach:.1f} um from its hop")
        elif pending_lockup is not None:
            lockup_problems.append(f"chain {index}: {pending_lockup[0]} stands ahead of the first flop")
        pending_lockup = None
        flops.append((name, domain))
        previous = (name, domain, inst)
        net = inst.findITerm("QN").getNet()
    if problem is None and pending_lockup is not None:
        lockup_problems.append(f"chain {index}: {pending_lockup[0]} stands behind the last flop")
    if problem is None and flops and fnmatch.fnmatchcase(flops[-1][0], SYNC_FIRST_STAGE):
        end_problems.append(f"chain {index} ends on {flops[-1][0]}")
    domains = []
    for _, domain in flops:
        if not domains or domains[-1] != domain:
            domains.append(domain)
    report(f"chain {index}", problem is None and len(flops) > 0,
           problem or f"{len(flops)} flops, scan_in[{index}] to {end_port}, {' '.join(str(d) for d in domains)}")
    chains.append(flops)

lengths = [len(flops) for flops in chains]
longest = max(lengths)
spread = (longest - min(lengths)) / longest if longest else 1.0
report("chain balance", longest > 0 and spread <= CHAIN_BALANCE,
       f"{min(lengths)} to {longest} flops, {100 * spread:.1f}% apart, limit {100 * CHAIN_BALANCE:.0f}%")
missing = sorted(set(scan_flops) - chained)
report("every scan flop in a chain", not missing,
       f"{len(chained)} of {len(scan_flops)}" + (f", such as {missing[0]}" if missing else ""))
report("lockup latches at domain hops", not lockup_problems,
       f"{lockup_count} lockup latches" + ("; " + "; ".join(lockup_problems[:5]) if lockup_problems else ""))
report("no chain ends on a synchronizer's first stage", not end_problems, "; ".join(end_problems[:5]))

# Chain list against the layout
print(f"check_floorplan: chain list {args.chains}", flush=True)
if not os.path.isfile(args.chains):
    stop(f"no chain list {args.chains}")
listed = [[] for _ in range(CHAIN_COUNT)]
with open(args.chains) as stream:
    for number, line in enumerate(stream, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or int(fields[0]) >= CHAIN_COUNT:
            stop(f"{args.chains} line {number} is not 'chain position instance domain'")
        chain, position = int(fields[0]), int(fields[1])
        if position != len(listed[chain]):
            stop(f"{args.chains} line {number}: position {position} out of order")
        listed[chain].append((fields[2], fields[3]))
differing = [index for index in range(CHAIN_COUNT) if listed[index] != chains[index]]
report("chain list matches the layout", not differing,
       f"{sum(len(chain) for chain in listed)} flops listed" + (f", chains {differing} differ" if differing else ""))

if args.lef is None:
    finish()

# Abstract against the layout
print(f"check_floorplan: abstract {args.lef}", flush=True)
if not os.path.isfile(args.lef):
    stop(f"no abstract {args.lef}")
try:
    lef = Lef(args.lef, dbu)
except (LefError, UnicodeDecodeError) as error:
    stop(f"cannot read {args.lef}: {error}")
if block.getName() not in lef.macros:
    stop(f"{args.lef} has no macro {block.getName()}, only {', '.join(lef.macros)}")
abstract = lef.macros[block.getName()]
report("abstract read", True, f"macro {block.getName()}, {len(abstract['pins'])} pins, {len(abstract['obstructions'])} obstructions")

width, height = abstract["size"]
report("abstract size", (width, height) == (die.dx(), die.dy()) and abstract["origin"] == (0, 0),
       f"{width / dbu:.3f} by {height / dbu:.3f} um, origin {abstract['origin'][0] / dbu:g} {abstract['origin'][1] / dbu:g}, "
       f"die {die.dx() / dbu:.3f} by {die.dy() / dbu:.3f} um")

# Abstract coordinates start at the die's lower left corner
outline = (0, 0, die.dx(), die.dy())
band_boxes = [(low - die.xMin(), 0, high - die.xMin(), die.dy()) for low, high in merged]
by_layer = {}
for layer, box in abstract["obstructions"]:
    by_layer.setdefault(layer, []).append(box)
m7_boxes = by_layer.get(TOP_SIGNAL_LAYER, [])
crossings = [(index, box) for index, band in enumerate(band_boxes) for box in m7_boxes
             if box[0] < band[2] and band[0] < box[2] and box[1] < band[3] and band[1] < box[3]]
report(f"abstract {TOP_SIGNAL_LAYER} bands open", merged and not crossings,
       f"{len(merged)} bands, {len(m7_boxes)} {TOP_SIGNAL_LAYER} obstructions"
       + "".join(f"; {' '.join(f'{edge / dbu:g}' for edge in box)} covers band {index}"
                 f" ({band_boxes[index][0] / dbu:.3f} to {band_boxes[index][2] / dbu:.3f} um)"
                 for index, box in crossings[:3]))

strips = []
x = 0
for band in sorted(band_boxes):
    if band[0] > x:
        strips.append((x, 0, band[0], die.dy()))
    x = max(x, band[2])
if x < die.dx():
    strips.append((x, 0, die.dx(), die.dy()))
open_area = uncovered(strips, m7_boxes)
report(f"abstract {TOP_SIGNAL_LAYER} blocked outside the bands", open_area == 0,
       f"{open_area / dbu / dbu:.1f} um2 of {sum((box[2] - box[0]) * box[3] for box in strips) / dbu / dbu:.1f} um2 open")

# Layers of the power grid and the signal routing, M7 apart, must be blocked over the die
db_tech = tech.getDB().getTech()
levels = [db_tech.findLayer(name).getRoutingLevel() for name in settings["signal_layers"][0].split("-")]
used = {layer.getName() for layer in db_tech.getLayers()
        if layer.getType() == "ROUTING" and levels[0] <= layer.getRoutingLevel() <= levels[-1]}
for net in block.getNets():
    for swire in net.getSWires() if net.isSpecial() else []:
        used.update(box.getTechLayer().getName() for box in swire.getWires() if not box.isVia())
used.discard(TOP_SIGNAL_LAYER)
open_layers = [f"{layer} {uncovered([outline], by_layer.get(layer, [])) / dbu / dbu:.1f} um2"
               for layer in sorted(used, key=lambda name: db_tech.findLayer(name).getRoutingLevel())
               if uncovered([outline], by_layer.get(layer, []))]
report("abstract other layers blocked over the die", not open_layers,
       f"{' '.join(sorted(used))}" + (f"; open: {', '.join(open_layers)}" if open_layers else ""))

# Pins of the abstract: the same signal pins as the layout, on the same sides
lef_sides = {}
for name, pin in abstract["pins"].items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    found = set()
    for _, box in pin["shapes"]:
        if box[0] <= tolerance:
            found.add("west")
        elif box[2] >= die.dx() - tolerance:
            found.add("east")
        elif box[1] <= tolerance:
            found.add("south")
        elif box[3] >= die.dy() - tolerance:
            found.add("north")
        else:
            found.add("inside")
    lef_sides[name] = found.pop() if len(found) == 1 else "unplaced" if not found else "split"
for pattern, side in PIN_SIDES:
    members = sorted(name for name in lef_sides if fnmatch.fnmatchcase(name, pattern))
    wrong = [name for name in members if lef_sides[name] != side]
    report(f"abstract pins {pattern} on the {side} edge", members and not wrong,
           f"{len(members)} pins" + (f", {len(wrong)} elsewhere, such as {wrong[0]} ({lef_sides[wrong[0]]})" if wrong else ""))
supplies = {plain(bterm.getName()): bterm.getSigType() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")}
layout_sides = {name: side for name, side in sides.items() if name not in supplies}
differing = sorted(name for name in set(layout_sides) | set(lef_sides) if layout_sides.get(name) != lef_sides.get(name))
report("abstract signal pins match the layout", not differing,
       f"{len(lef_sides)} in the abstract, {len(layout_sides)} in the layout"
       + (f", {len(differing)} differ, such as {differing[0]} ({lef_sides.get(differing[0], 'missing')} against "
          f"{layout_sides.get(differing[0], 'missing')})" if differing else ""))

# Supplies as pins on the top of the grid
problems = []
for name, use in sorted(supplies.items()):
    pin = abstract["pins"].get(name)
    layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
    if pin is None:
        problems.append(f"{name} missing")
    elif pin["use"] != use or layers != [SUPPLY_PIN_LAYER]:
        problems.append(f"{name} USE {pin['use']} on {' '.join(layers) or 'no layer'}")
extra = sorted(name for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND") and name not in supplies)
problems += [f"{name} not a supply of the layout" for name in extra]
report(f"abstract supplies on {SUPPLY_PIN_LAYER}", supplies and not problems,
       ", ".join(f"{name} {len(abstract['pins'][name]['shapes'])} shapes" for name in sorted(supplies) if name in abstract["pins"])
       + (f"; {', '.join(problems)}" if problems else ""))

finish()
