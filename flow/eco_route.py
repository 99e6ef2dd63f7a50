"""Routes the nets that the ECO touched and no other.

The detailed router routes every regular net that has a guide, and a freshly
read database gives every net a guide, so an incremental route on it
reroutes them all (run r06). Here every other signal net is first made
special for the session, with a copy of its wiring as special wires, which
the routers take as fixed shapes; its own wiring is detached, never written.
Global routing then gives guides to the touched nets alone.

The router does not hold a new wire to the corner spacing of a fixed special
shape (run r17), so the nets whose wiring lies near the touched nets' guides
are made regular again before detailed routing, with a copy of their wiring
and without guides. The router checks new wires against them like any routed
net, and a net without guides is never ripped up; but it writes back every
routed net that it read, reordered and with patches of its own (run r18), so
after routing each of these nets gets its own wiring back. Every other held
net stays special until then. Only the touched nets keep the router's wiring.
"""
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wiring import wire_shapes  # noqa: E402

build_dir = os.environ["BUILD_DIR"]
eco = os.environ["ECO_NAME"]
threads = int(os.environ.get("THREADS", "4"))
top_layer = os.environ.get("ECO_TOP_LAYER", "M6")
# Nets with wiring this close to a touched net's guides are routed as they
# are, in um. A guide covers whole routing cells, so the margin only has to
# reach past a cell edge by more than the largest spacing rule.
neighbour_margin = float(os.environ.get("ECO_NEIGHBOUR_MARGIN", "2"))
# Search and repair passes after the first three, which leave routed nets alone.
end_iteration = int(os.environ.get("ECO_END_ITERATION", "10"))

tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/11_{eco}_patch.odb")
block = design.getBlock()
touched = set(open(f"{build_dir}/reports/{eco}_touched_nets.txt").read().split())


def tcl(command):
    """Runs a Tcl command, which reports an error only through its result."""
    result = design.evalTclString(f"set ::eco_failed [catch {{{command}}} ::eco_result]; set ::eco_result")
    if design.evalTclString("set ::eco_failed") != "0":
        sys.exit(f"eco_route: {command}: {result}")
    return result


# HOLD EVERY OTHER NET
def copy_wiring(net, swire):
    """Copies the shapes of a net's wire into special boxes.

    Returns their count and the box around them. A special box of shape type
    NONE is read by the router as a path extended by half its width at both
    ends; any other type is read as drawn, so the copies are exact.
    """
    count = 0
    x0 = y0 = x1 = y1 = None
    for shape in wire_shapes(net.getWire()):
        if shape.isVia():
            x, y = shape.getViaXY()
            via = shape.getTechVia()
            if via is not None:
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getVia(), x, y, "NONE")
        else:
            box = shape.getBox()
            odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                              box.xMax(), box.yMax(), "IOWIRE")
        box = shape.getBox()
        x0 = box.xMin() if x0 is None else min(x0, box.xMin())
        y0 = box.yMin() if y0 is None else min(y0, box.yMin())
        x1 = box.xMax() if x1 is None else max(x1, box.xMax())
        y1 = box.yMax() if y1 is None else max(y1, box.yMax())
        count += 1
    return count, (x0, y0, x1, y1)


def hold_all_but(routed):
    """Makes every signal net outside routed special, with a copy of its wiring."""
    held = []
    shapes = 0
    for net in block.getNets():
        if net.getName() in routed or net.isSpecial():
            continue
        net.setSpecial()
        # The start's guides would send the router to these nets too.
        net.clearGuides()
        swire = None
        bbox = None
        wire = net.getWire()
        if wire is not None:
            swire = odb.dbSWire_create(net, "ROUTED")
            count, bbox = copy_wiring(net, swire)
            shapes += count
            # The router deletes the wire of a special net, so the wire is
            # kept detached from its net until routing is done.
            wire.detach()
        held.append((net, swire, wire, bbox))
    print(f"eco_route: {len(held)} nets held, {shapes} shapes copied, {len(routed)} nets to route")
    return held


def release(held):
    """Deletes the copies and gives each held net its own wiring back."""
    for net, swire, wire, _ in held:
        if swire is not None:
            odb.dbSWire_destroy(swire)
        if net.getSWires() or net.getWire() is not None:
            sys.exit(f"eco_route: the router wired the held net {net.getName()}")
        net.clearSpecial()
        if wire is not None:
            wire.attach(net)


def route_as_they_are(near):
    """Makes the nets near the touched nets regular, each with a copy of its wiring.

    The router rewrites the wiring of every routed net that it reads, in its
    own order and with patches of its own, so it gets a copy; the net's own
    wiring stays detached and is given back after routing.
    """
    for net, swire, wire, _ in near:
        if swire is not None:
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        if wire is not None:
            odb.dbWire_create(net).append(wire)


def give_back(near):
    """Replaces the router's version of each near net's wiring with the net's own."""
    for net, swire, wire, _ in near:
        if net.getSWires():
            sys.exit(f"eco_route: the router gave special wiring to {net.getName()}")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        if wire is not None:
            wire.attach(net)


def split_neighbours(held):
    """Splits the held nets into those with wiring near a touched net's guides and the rest."""
    grow = int(neighbour_margin * block.getDbUnitsPerMicron())
    windows = []
    for name in sorted(touched):
        guides = block.findNet(name).getGuides()
        if not guides:
            sys.exit(f"eco_route: global routing gave no guide to {name}")
        for guide in guides:
            box = guide.getBox()
            windows.append((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow))
    near, far = [], []
    for item in held:
        bbox = item[3]
        if bbox is not None and any(bbox[0] <= w[2] and bbox[2] >= w[0] and bbox[1] <= w[3] and bbox[3] >= w[1]
                                    for w in windows):
            near.append(item)
        else:
            far.append(item)
    return near, far


def clear_pin_access():
    """Clears the catalog of pin access, which the router computes afresh.

    The start's instances carry the release route's pin access and the new
    cells none, and with such a mixed catalog the router crashes when it
    writes its access points back. No shape changes.
    """
    masters = {}
    slots = 0
    for inst in block.getInsts():
        slots = max(slots, inst.getPinAccessIdx() + 1)
        masters[inst.getMaster().getName()] = inst.getMaster()
        inst.setPinAccessIdx(-1)
    for master in masters.values():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for slot in range(slots):
                    mpin.clearPinAccess(slot)
    for access_point in block.getAccessPoints():
        odb.dbAccessPoint_destroy(access_point)


missing = sorted(name for name in touched if block.findNet(name) is None)
if missing:
    sys.exit(f"eco_route: touched nets not in the database: {missing}")

tcl(f"set_thread_count {threads}")
tcl(f"set_routing_layers -signal M2-{top_layer}")

# ROUTE THE TOUCHED NETS
# Their old wiring goes, so that each is routed whole from its pins.
for name in sorted(touched):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
held = hold_all_but(touched)
clear_pin_access()
tcl("global_route -verbose")
neighbours, held = split_neighbours(held)
route_as_they_are(neighbours)
print(f"eco_route: {len(neighbours)} nets near the touched nets' guides routed as they are, {len(held)} held")
# The first three passes leave every routed net alone; the later ones repair
# markers, and can rip up only nets with guides, which are the touched nets.
# Markers between release wires that the router reads back from the database
# (clock nets' spacing rule against the supply rails) cannot be repaired and
# would keep it searching, hence the pass limit. flow/eco_check.py judges
# the touched nets afterwards.
tcl(f"detailed_route -output_drc {build_dir}/reports/{eco}_route_drc.rpt -verbose 1 -droute_end_iter {end_iteration}")
give_back(neighbours)
release(held)

unrouted = sorted(name for name in touched if block.findNet(name).getWire() is None)
if unrouted:
    sys.exit(f"eco_route: unrouted nets {unrouted}")

tcl(f"check_antennas -report_file {build_dir}/reports/{eco}_antennas.rpt")
design.writeDb(f"{build_dir}/11_fill.odb")
