import fnmatch
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from outline_targets import outline_target, settings_misses  # noqa: E402

database_file, outline_file, platform_file = sys.argv[1:4]
legal = "legal" in sys.argv[4:]
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def tcl_setting(file_name, name):
    with open(file_name) as handle:
        for line in handle:
            match = re.match(rf"\s*set {name} (.+)$", line)
            if match:
                return match.group(1).strip()
    raise SystemExit(f"setting {name} not found in {file_name}")


def layer_number(name):
    return int(name.lstrip("M"))


# FLOW SETTINGS
with open(outline_file) as handle:
    outline = json.load(handle)
outline_name, target_outline = outline_target(outline_file)
for message in settings_misses(outline_file):
    check(False, message)
utilization = target_outline["utilization"]
aspect = target_outline["aspect"]
channel = outline["channel"]
halo = outline["halo"]
big_height = 84.0
signal_layers = tcl_setting(platform_file, "signal_layers")
clock_layers = tcl_setting(platform_file, "clock_layers")

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / scale


# UTILIZATION
# The core is sized from the synthesized cell area plus the macro footprints
# at the target utilization. Yosys counts a macro at its Liberty area, which
# is smaller than its footprint, so that is taken out again.
build_dir = os.path.dirname(database_file)
lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
synth_area = None
macro_counts = {}
with open(os.path.join(build_dir, "reports", "synth_stat.txt")) as handle:
    for line in handle:
        match = re.search(r"Chip area for module .*: ([0-9.]+)", line)
        if match:
            synth_area = float(match.group(1))
        match = re.match(r"\s+(\d+)\s+\S+\s+(fakeram\S+)$", line)
        if match:
            macro_counts[match.group(2)] = int(match.group(1))
check(synth_area is not None, "no synthesized area in reports/synth_stat.txt")
cell_area = synth_area or 0.0
for master, count in macro_counts.items():
    with open(os.path.join(lib_dir, master + ".lib")) as handle:
        lib_area = float(re.search(r"area\s*:\s*([0-9.]+)", handle.read()).group(1))
    footprint = next(inst.getMaster() for inst in block.getInsts() if inst.getMaster().getName() == master)
    cell_area += count * (um(footprint.getWidth()) * um(footprint.getHeight()) - lib_area)
core_width, core_height = um(core.dx()), um(core.dy())
core_area = core_width * core_height
if synth_area:
    target = cell_area / utilization
    check(abs(core_area - target) / target < 0.01,
          f"core area {core_area:.0f} um2 is not {target:.0f} um2 ({cell_area:.0f} um2 at {utilization})")
check(abs(core_width / core_height - aspect) < 0.01, f"core is {core_width:.2f} x {core_height:.2f} um, not {aspect}:1")

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
used = sum(um(inst.getBBox().getDX()) * um(inst.getBBox().getDY()) for inst in block.getInsts())
print(f"core {core_width:.2f} x {core_height:.2f} um, utilization {100 * used / core_area:.1f}%")

# MACROS
# Each macro stands in the row that the outline names, in the order that
# it gives from west to east: the north row flush with the north core edge
# and flipped, the south row flush with the south edge, and the weight pair
# below or above the south row's top edge, as the band row says.
names = {inst.getName().replace("\\", "").removesuffix(".u_bank.u_mem"): inst for inst in macros}
groups = {"g_search": 8, "g_template": 4, "g_plane": 5, "g_weight": 2}
for group, count in groups.items():
    found = sorted(name for name in names if name.startswith(group + "["))
    check(len(found) == count, f"{group}: {len(found)} macros, expected {count}")

band_low = core.yMin() + big_height * scale
band_high = core.yMax() - big_height * scale
tolerance = 0.2 * scale
rows = {}
spaces = {}
for row in outline["rows"]:
    order = []
    for slot in row["slots"]:
        if "pair" in slot:
            order += [(name, pins) for name, pins in zip(slot["pair"], ("east", "west"))]
        elif "single" in slot:
            order.append((slot["single"], slot["pins"]))
        elif "name" in slot:
            order.append((None, slot["name"]))
    rows[row["row"]] = (order, row.get("align"))
planned = {name: (row, pins) for row, (order, _) in rows.items() for name, pins in order if name}
check(sorted(planned) == sorted(names), f"the outline places {sorted(set(planned) ^ set(names))} differently from the database")

for row, (order, align) in rows.items():
    present = [name for name, _ in order if name in names]
    by_x = sorted(present, key=lambda name: names[name].getBBox().xMin())
    check(by_x == present, f"row {row} reads {by_x} from west to east, the outline gives {present}")
    for index, (name, space) in enumerate(order):
        if name is not None:
            continue
        west = next((names[n].getBBox().xMax() for n, _ in reversed(order[:index]) if n in names), core.xMin())
        east = next((names[n].getBBox().xMin() for n, _ in order[index + 1:] if n in names), core.xMax())
        check(east - west >= (channel - 0.5) * scale, f"space {space} in row {row} is {um(east - west):.2f} um wide")
        spaces[space] = (west, east)

facing = {}
for name, inst in names.items():
    box = inst.getBBox()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    row, pins = planned.get(name, (None, None))
    check(status in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed ({status})")
    check(box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and
          box.yMin() >= core.yMin() and box.yMax() <= core.yMax(), f"{name} lies outside the core")
    if row == "north":
        check(abs(box.yMax() - core.yMax()) <= tolerance, f"{name} is not flush with the north core edge")
        check(orient == {"east": "R180", "west": "MX"}[pins], f"{name} in the north row has orientation {orient}")
    elif row in ("south", "band"):
        if row == "south":
            check(abs(box.yMin() - core.yMin()) <= tolerance, f"{name} is not flush with the south core edge")
        elif rows["band"][1] == "below":
            check(abs(box.yMax() - band_low) <= tolerance, f"{name} is not below the band")
        else:
            check(abs(box.yMin() - band_low - halo * scale) <= tolerance, f"{name} is not a halo above the south row")
        check(orient == {"east": "MY", "west": "R0"}[pins], f"{name} in the {row} row has orientation {orient}")
    facing[name] = ("west", box.xMin()) if orient in ("R0", "MX") else ("east", box.xMax())
    for other_name, other in names.items():
        if other_name != name:
            obox = other.getBBox()
            check(not (box.xMin() < obox.xMax() and obox.xMin() < box.xMax() and
                       box.yMin() < obox.yMax() and obox.yMin() < box.yMax()),
                  f"{name} overlaps {other_name}")
# A pair above the south row stands exactly over a pair of it, so that it
# covers no channel opening or pin space.
pairs = {row["row"]: [slot["pair"] for slot in row["slots"] if "pair" in slot] for row in outline["rows"]}
if rows.get("band", (None, None))[1] == "above":
    for pair in pairs["band"]:
        if not all(name in names for name in pair):
            continue
        check(any(all(name in names and abs(names[name].getBBox().xMin() - names[over].getBBox().xMin()) <= tolerance
                      for name, over in zip(below, pair)) for below in pairs["south"]),
              f"{' and '.join(pair)} do not stand over a pair of the south row")
check(set(spaces) == {"clock", "pins"}, f"the outline names the spaces {sorted(spaces)}, not clock and pins")

# Each pin edge faces a partner's pin edge across one channel, or open space
# at least a channel wide.
for name, (side, edge) in facing.items():
    box = names[name].getBBox()
    nearest = None
    for other_name, other in names.items():
        obox = other.getBBox()
        if other_name == name or obox.yMax() <= box.yMin() or obox.yMin() >= box.yMax():
            continue
        gap = obox.xMin() - edge if side == "east" else edge - obox.xMax()
        if gap >= 0 and (nearest is None or gap < nearest[0]):
            nearest = (gap, other_name)
    if nearest is None:
        continue
    gap, other_name = nearest
    check(gap >= (channel - 0.5) * scale, f"{name} pins face {other_name} across {um(gap):.2f} um")
    if facing[other_name][0] != side:
        check(abs(gap - channel * scale) <= 0.5 * scale,
              f"{name} and {other_name} face each other across {um(gap):.2f} um, not {channel}")

# KEEP-OUTS
# No row within the halo of a macro, and once legalized no standard cell.
halo_dbu = int(halo * scale) - 1
for inst in macros:
    box = inst.getBBox()
    keepout = (box.xMin() - halo_dbu, box.yMin() - halo_dbu, box.xMax() + halo_dbu, box.yMax() + halo_dbu)
    for row in block.getRows():
        rbox = row.getBBox()
        if rbox.xMin() < keepout[2] and keepout[0] < rbox.xMax() and rbox.yMin() < keepout[3] and keepout[1] < rbox.yMax():
            check(False, f"row {row.getName()} enters the keep-out of {inst.getName()}")
            break
for inst in cells if legal else []:
    if inst.getPlacementStatus() == "NONE":
        continue
    cbox = inst.getBBox()
    for macro in macros:
        box = macro.getBBox()
        if (cbox.xMin() < box.xMax() + halo_dbu and box.xMin() - halo_dbu < cbox.xMax() and
                cbox.yMin() < box.yMax() + halo_dbu and box.yMin() - halo_dbu < cbox.yMax()):
            check(False, f"cell {inst.getName()} enters the keep-out of {macro.getName()}")

# PIN SIDES
sides = [
    (["s_axis_*"], "left"),
    (["m_axis_*"], "right"),
    (["apb_*", "scan_*", "test_mode", "rst_n"], "bottom"),
    (["clk"], "top"),
]
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    wanted = next((side for patterns, side in sides if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
    check(wanted is not None, f"port {name} has no planned side")
    pins = bterm.getBPins()
    check(len(pins) > 0, f"port {name} is not placed")
    for pin in pins:
        box = pin.getBBox()
        at = {"left": box.xMin() == die.xMin(), "right": box.xMax() == die.xMax(),
              "bottom": box.yMin() == die.yMin(), "top": box.yMax() == die.yMax()}
        check(at.get(wanted, False), f"port {name} is not on the {wanted} edge")
        centre_x, centre_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        if wanted in ("left", "right"):
            check(band_low < centre_y < band_high, f"port {name} lies outside the band")
        elif wanted == "top":
            check(abs(centre_x - (die.xMin() + die.xMax()) / 2) <= 1.0 * scale, f"clk is not at the middle of the north edge")
            west, east = spaces.get("clock", (0, 0))
            check(west < centre_x < east, f"clk is not over the clock space")
        else:
            west, east = spaces.get("pins", (0, 0))
            check(west < centre_x < east, f"port {name} is not in the south pin space")
        for box_layer in pin.getBoxes():
            layer = box_layer.getTechLayer().getName()
            check(layer_number(layer) <= 7, f"port {name} has a pin on {layer}")

# ROUTING LAYERS
# Signals and clocks stay on M7 and below, M8 and M9 carry power only.
for setting, value in (("signal_layers", signal_layers), ("clock_layers", clock_layers)):
    low, high = value.split("-")
    check(layer_number(high) <= 7, f"{setting} reaches {high}")
for layer in ("M8", "M9"):
    straps = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == layer:
                    straps += 1
                    check(net.getSigType() in ("POWER", "GROUND"), f"net {net.getName()} has a special wire on {layer}")
    check(straps > 0, f"no supply straps on {layer}")
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer_number(layer.getName()) > 7:
            check(False, f"net {net.getName()} is routed on {layer.getName()}")
            break

# SCAN CHAINS
# Checked once stitched: eight chains, balanced within one flop, core flops
# ahead of APB flops, no chain ending on a synchronizer's first stage, and
# every scan flop on exactly one chain.
def clock_port(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("BUF", "INV", "HB"))


# Scan inputs, buffers and hold cells may sit between a flop and the next
# scan input, so the chain is followed through single-input cells.
def scan_loads(net):
    found, ports, pending, visited = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        ports.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if term.getMTerm().getName() == "SI":
                found.append(inst)
            elif is_repeater(inst) or (inst.getName().startswith("scan_out_gate_") and term.getMTerm().getName() == "A"):
                # the stitch puts an AND with test_mode ahead of each scan_out
                pending.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
    return found, ports


scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
stitched = any(inst.findITerm("SI").getNet() is not None and inst.findITerm("D").getNet() is not None and
               inst.findITerm("SI").getNet().getName() != inst.findITerm("D").getNet().getName()
               for inst in scan_flops)
if stitched:
    seen = set()
    lengths = []
    for chain in range(8):
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        flops = []
        ports = []
        while True:
            loads, ports = scan_loads(net)
            if not loads:
                break
            check(len(loads) == 1, f"chain {chain} forks at net {net.getName()}")
            inst = loads[0]
            if inst.getName() in seen:
                check(False, f"chain {chain} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        check(f"scan_out[{chain}]" in ports, f"scan_out[{chain}] is not driven by the end of its chain")
        domains = [clock_port(inst.findITerm("CLK")) for inst in flops]
        check(all(d in ("clk", "apb_pclk") for d in domains), f"chain {chain} has a flop on another clock")
        if "apb_pclk" in domains:
            first_apb = domains.index("apb_pclk")
            check(all(d == "apb_pclk" for d in domains[first_apb:]), f"chain {chain} returns to clk after apb_pclk")
        check(bool(flops) and domains[-1] == "apb_pclk", f"chain {chain} does not end on an APB flop")
        check(bool(flops) and not re.search(r"\.stage\\?\[0\\?\]", flops[-1].getName()),
              f"chain {chain} ends on a synchronizer's first stage")
        for inst in flops:
            check(inst.findITerm("SE").getNet() is not None, f"{inst.getName()} SE is open")
        lengths.append(len(flops))
    check(max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} differ by more than one")
    check(len(seen) == len(scan_flops), f"{len(scan_flops) - len(seen)} scan flops are on no chain")
    print(f"scan chains {lengths}")
else:
    print("scan chains not stitched yet")

if failures:
    for message in failures[:50]:
        print("FAIL", message)
    print(f"{len(failures)} floorplan check failures")
    sys.exit(1)
print("floorplan check passed")
