# ----------------------------------------------------------------------------
# check_floorplan.py: placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
#   openroad -python scripts/check_floorplan.py [LEVEL PLACED_ODB]
# The floorplan database is read from the placed one's folder. Without
# arguments every level is checked on its latest database in build/, and a
# level without one fails. Under a plain Python the script restarts itself
# in OpenROAD's, which holds the database reader.

import fnmatch
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", *sys.argv])

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_PCT   = 54.0
UTILIZATION_SLACK = 2.0
CHANNEL_MAX_UM    = 12.0
SPINE_UM          = 20.0
TOP_LAYER         = {"bwt_pass": "M6", "bwt_frame": "M6", "bwt_top": "M7"}
SUPPLY_LAYER      = {"bwt_pass": "M6", "bwt_frame": "M6", "bwt_top": "M9"}
PARTITIONS        = ("bwt_pass", "bwt_frame")

# Supply vias by an SRAM's pin edge. The router's wires end on the M4 pins
# 12 nm inside the edge, and M4.S.2 asks 40 nm from a wire's end, so no M4
# pad of a supply via may reach nearer the edge than 52 nm on either side.
PIN_EDGE_VIA_UM   = 0.052

# Pin sides: (port pattern, edge, low, high). The range is along the edge,
# as a fraction of the outline's width or height.
PIN_SIDES = {
    "bwt_pass": [
        ("core_clk", "north", 0.49, 0.51),
        ("up_*", "north", 0.0, 0.5),
        ("dn_*", "north", 0.5, 1.0),
        ("*", "north", 0.0, 1.0),
    ],
    "bwt_frame": [
        ("core_clk", "south", 0.49, 0.51),
        ("dn_*", "south", 0.0, 0.5),
        ("up_*", "south", 0.5, 1.0),
        ("out_*", "east", 0.0, 0.25),
        ("in_*", "west", 0.0, 1.0),
        ("stat_*", "west", 0.0, 1.0),
        ("*", "south", 0.0, 1.0),
    ],
    "bwt_top": [
        ("core_clk", "south", 0.49, 0.51),
        ("m_axis_*", "notch", 0.5, 0.6),
        ("s_axis_*", "west", 0.5, 1.0),
        ("reg_*", "west", 0.5, 1.0),
        ("scan_*", "west", 0.5, 1.0),
        ("*", "west", 0.5, 1.0),
    ],
}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return db.getChip().getBlock()


def read_config(level):
    settings = {}
    with open(f"flow/{level}/config.mk") as config:
        for line in config:
            match = re.match(r"^([A-Z_]+)\s*=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


# Fill cells of a finished database are not counted.
def utilization(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE_SPACER":
            used += master.getWidth() * master.getHeight()
    return 100.0 * used / core.area()


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def pin_edge_faces_logic(block, inst):
    # Pins are on the master's west edge, so R0 and MX face west, MY and
    # R180 face east. The strip beyond that edge must be free core.
    orient = inst.getOrient()
    box = inst.getBBox()
    strip = block.getDbUnitsPerMicron() * 2
    if orient in ("R0", "MX"):
        x_low, x_high = box.xMin() - strip, box.xMin()
    elif orient in ("MY", "R180"):
        x_low, x_high = box.xMax(), box.xMax() + strip
    else:
        return f"is turned {orient}, so its pins are not on a vertical edge"
    core = block.getCoreArea()
    if x_low < core.xMin() or x_high > core.xMax():
        return f"faces its pins to the outline ({orient})"
    for other in macros(block):
        if other is inst:
            continue
        other_box = other.getBBox()
        if (x_low < other_box.xMax() and other_box.xMin() < x_high
                and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax()):
            return f"faces its pins to {other.getName()} ({orient})"
    return None


def pin_edge_x(inst):
    # The x of the edge that holds the master's pins, as pin_edge_faces_logic
    # reads the orientation.
    box = inst.getBBox()
    if inst.getOrient() in ("R0", "MX"):
        return box.xMin(), 1
    if inst.getOrient() in ("MY", "R180"):
        return box.xMax(), -1
    return None, 0


def check_supply_vias(level, block):
    if level not in PARTITIONS:
        return
    edges = []
    for inst in macros(block):
        x, inward = pin_edge_x(inst)
        if inward:
            box = inst.getBBox()
            edges.append((inst.getName(), x, inward, box.yMin(), box.yMax()))
    limit = PIN_EDGE_VIA_UM * block.getDbUnitsPerMicron()
    close = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    continue
                via = box.getTechVia() or box.getBlockVia()
                if via.getBottomLayer().getName() != "M4":
                    continue
                for name, x, inward, y_low, y_high in edges:
                    if box.yMax() <= y_low or box.yMin() >= y_high:
                        continue
                    depth = (box.xMin() - x) if inward > 0 else (x - box.xMax())
                    if -limit < depth < limit:
                        close[name] = close.get(name, 0) + 1
    for name, count in sorted(close.items()):
        fail(f"macro {name} has {count} supply vias within {PIN_EDGE_VIA_UM * 1000:.0f} nm of its "
             f"pin edge")


def pin_position(block, bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def edge_of(block, box, level):
    die = block.getBBox()
    tolerance = block.getDbUnitsPerMicron()
    x_centre = (box.xMin() + box.xMax()) / 2
    y_centre = (box.yMin() + box.yMax()) / 2
    width, height = die.getDX(), die.getDY()
    if level == "bwt_top" and abs(x_centre - width / 2) < tolerance and y_centre > height / 2:
        return "notch", (y_centre - 0) / height
    if abs(y_centre - die.yMax()) < tolerance:
        return "north", x_centre / width
    if abs(y_centre - die.yMin()) < tolerance:
        return "south", x_centre / width
    if abs(x_centre - die.xMin()) < tolerance:
        return "west", y_centre / height
    if abs(x_centre - die.xMax()) < tolerance:
        return "east", y_centre / height
    return "inside", 0.0


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_utilization(level, floorplan_path):
    block = read_block(floorplan_path)
    start = utilization(block)
    print(f"utilization at floorplan {start:.1f}%")
    if level in PARTITIONS and abs(start - UTILIZATION_PCT) > UTILIZATION_SLACK:
        fail(f"utilization at floorplan {start:.1f}% is not {UTILIZATION_PCT:.0f} +- "
             f"{UTILIZATION_SLACK:.0f}%")


def check_macros(level, block):
    for inst in macros(block):
        problem = pin_edge_faces_logic(block, inst)
        if problem and level in PARTITIONS:
            fail(f"macro {inst.getName()} {problem}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            fail(f"macro {inst.getName()} is not fixed")


def check_channels(level, block):
    if level != "bwt_top":
        return
    units = block.getDbUnitsPerMicron()
    die = block.getBBox()
    parts = macros(block)
    passes = sorted((inst for inst in parts if inst.getMaster().getName() == "bwt_pass"),
                    key=lambda inst: inst.getBBox().xMin())
    frames = [inst for inst in parts if inst.getMaster().getName() == "bwt_frame"]
    if len(passes) != 4 or len(frames) != 1:
        fail(f"top holds {len(passes)} passes and {len(frames)} frames")
        return
    names = [inst.getName() for inst in passes]
    if names != ["u_pass0", "u_pass1", "u_pass2", "u_pass3"]:
        fail(f"passes run {names} from west to east")
    gaps = []
    for west, east in zip(passes, passes[1:]):
        gaps.append((f"{west.getName()} to {east.getName()}",
                     east.getBBox().xMin() - west.getBBox().xMax()))
    frame = frames[0].getBBox()
    notch_x = die.xMin() + die.getDX() / 2
    half_height = die.yMin() + die.getDY() / 2
    gaps.append(("u_frame to the notch", notch_x - frame.xMax()))
    gaps.append(("u_frame to the spine", frame.yMin() - half_height))
    for name, gap in gaps:
        print(f"channel {name} {gap / units:.2f} um")
        if gap / units > CHANNEL_MAX_UM:
            fail(f"channel {name} is {gap / units:.2f} um")
    spine_bottom = half_height - SPINE_UM * units
    for inst in passes:
        if inst.getBBox().yMax() > spine_bottom:
            fail(f"{inst.getName()} reaches into the spine")
    blocked = odb.Rect(int(notch_x), int(half_height), die.xMax(), die.yMax())
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.isPlaced() and box.xMin() >= blocked.xMin() and box.yMin() >= blocked.yMin():
            fail(f"{inst.getName()} is placed in the entropy coder's quarter")
            break


def check_pins(level, block, settings):
    rules = PIN_SIDES[level]
    top_layer = int(settings["MAX_LAYER"].lstrip("M"))
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_position(block, bterm)
        if box is None:
            fail(f"pin {name} is not placed")
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer().getName()
                if int(layer.lstrip("M")) > top_layer:
                    fail(f"pin {name} is on {layer}, above {settings['MAX_LAYER']}")
        edge, position = edge_of(block, box, level)
        for pattern, want_edge, low, high in rules:
            if fnmatch.fnmatchcase(name, pattern):
                if edge != want_edge or not low <= position <= high:
                    fail(f"pin {name} is on the {edge} edge at {position:.2f}, "
                         f"not {want_edge} {low:.2f} to {high:.2f}")
                break


def check_layers(level, block, settings):
    if settings.get("MAX_LAYER") != TOP_LAYER[level]:
        fail(f"MAX_LAYER is {settings.get('MAX_LAYER')}, not {TOP_LAYER[level]}")
    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        if bterm is None:
            fail(f"no {net_name} pin")
            continue
        layers = {shape.getTechLayer().getName()
                  for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
        if layers != {SUPPLY_LAYER[level]}:
            fail(f"{net_name} pins are on {sorted(layers)}, not {SUPPLY_LAYER[level]}")


def driven_by_port(net, port, depth=0):
    # Repair buffers and hold delay cells may stand between the port and the
    # flops.
    if net is None or depth > 30:
        return False
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            master = iterm.getInst().getMaster().getName()
            if master.startswith(("BUF", "HB")):
                return driven_by_port(iterm.getInst().findITerm("A").getNet(), port, depth + 1)
    return False


def check_scan(block):
    scan = plain = 0
    checked = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("SDF"):
            scan += 1
            enable = inst.findITerm("SE").getNet()
            key = enable.getName() if enable else None
            if key not in checked:
                checked[key] = driven_by_port(enable, "scan_en")
            if not checked[key]:
                fail(f"scan flop {inst.getName()} takes its scan enable from elsewhere")
        elif name.startswith("DFF"):
            plain += 1
    print(f"scan flops {scan}, plain flops {plain}")
    if scan == 0:
        fail("no scan flops")
    if plain > 0:
        fail(f"{plain} plain flops")


def check_level(level, placed_path):
    settings = read_config(level)
    check_utilization(level, os.path.join(os.path.dirname(placed_path), "floorplan.odb"))
    block = read_block(placed_path)
    print(f"utilization placed {utilization(block):.1f}%")
    check_macros(level, block)
    check_supply_vias(level, block)
    check_channels(level, block)
    check_pins(level, block, settings)
    check_layers(level, block, settings)
    check_scan(block)


def placed_levels():
    levels = []
    for level in PIN_SIDES:
        for stage in ("final", "place", "global_place"):
            path = f"build/{level}/{stage}.odb"
            if os.path.exists(path):
                levels.append((level, path))
                break
        else:
            fail(f"{level} has no placed database")
    return levels


def main():
    if len(sys.argv) == 3 and sys.argv[1] in PIN_SIDES:
        levels = [(sys.argv[1], sys.argv[2])]
    elif len(sys.argv) == 1:
        levels = placed_levels()
    else:
        sys.exit("usage: openroad -python scripts/check_floorplan.py [LEVEL PLACED_ODB]")

    for level, placed_path in levels:
        print(f"check_floorplan: {level} {placed_path}")
        before = len(failures)
        check_level(level, placed_path)
        verdict = "PASS" if len(failures) == before else "FAIL"
        print(f"check_floorplan: {level} {verdict}")

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
