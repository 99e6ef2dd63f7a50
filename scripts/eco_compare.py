"""Compares the wiring and placement of an ECO database with its start.

usage: openroad -python -exit scripts/eco_compare.py START.odb ECO.odb TOUCHED_NETS [REPORT]

Lists every net whose wiring (its shapes, and the statements of the DEF that
the database writes, patches included) or special wiring differs, and every instance
that was added, removed or moved. Exits with 1 when a net outside
TOUCHED_NETS was rerouted, a start cell other than fill was removed or
moved, or a touched net was left unrouted.
"""
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from eco_wiring import wire_shapes  # noqa: E402


def wiring(net):
    """The net's wire and special wire shapes as a sorted tuple."""
    shapes = []
    wire = net.getWire()
    if wire is not None:
        for shape in wire_shapes(wire):
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName()
            else:
                name = shape.getTechLayer().getName()
            shapes.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for swire in net.getSWires():
        for sbox in swire.getWires():
            layer = sbox.getTechLayer()
            name = layer.getName() if layer is not None else "via"
            shapes.append((name, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    return tuple(sorted(shapes))


def def_wiring(design, path):
    """Each net's routing statements in the DEF that the database writes, as a sorted tuple.

    The path walk of wiring() leaves out the patches (RECT statements) of a
    wire; the DEF holds them. The order of the statements is left out, since
    the router writes the same wiring back in an order of its own.
    """
    odb.write_def(design.getBlock(), path)
    text = open(path).read()
    os.remove(path)
    nets = {}
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for block in body.split("\n    - ")[1:]:
        name = block.split()[0]
        statements = []
        for line in block.split("\n")[1:]:
            line = line.strip().rstrip(";").strip()
            for prefix in ("+ ROUTED ", "+ FIXED ", "NEW "):
                if line.startswith(prefix):
                    statements.append(line[len(prefix):])
        nets[name] = tuple(sorted(statements))
    return nets


def main():
    if len(sys.argv) not in (4, 5):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    start_path, eco_path, touched_path = sys.argv[1:4]
    touched = set(open(touched_path).read().split())

    tech = Tech()
    start_design = Design(tech)
    start_design.readDb(start_path)
    start = start_design.getBlock()
    eco_tech = Tech()
    eco_design = Design(eco_tech)
    eco_design.readDb(eco_path)
    eco = eco_design.getBlock()

    lines = []
    failures = 0

    # NETS
    start_nets = {net.getName(): net for net in start.getNets()}
    eco_nets = {net.getName(): net for net in eco.getNets()}
    work = os.path.dirname(os.path.abspath(sys.argv[4] if len(sys.argv) == 5 else eco_path))
    start_def = def_wiring(start_design, os.path.join(work, "eco_compare_start.def"))
    eco_def = def_wiring(eco_design, os.path.join(work, "eco_compare_eco.def"))
    rerouted = []
    for name, net in eco_nets.items():
        before = wiring(start_nets[name]) if name in start_nets else ()
        if wiring(net) != before or eco_def.get(name, ()) != start_def.get(name, ()):
            rerouted.append(name)
    removed_nets = sorted(set(start_nets) - set(eco_nets))
    outside = sorted(set(rerouted) - touched)
    unrouted = sorted(name for name in touched if name in eco_nets and eco_nets[name].getWire() is None)
    lines.append(f"nets touched {len(touched)}, rerouted {len(rerouted)}, rerouted outside the touched set {len(outside)}")
    lines += [f"  rerouted outside the touched set: {name}" for name in outside]
    lines += [f"  touched net without wiring: {name}" for name in unrouted]
    lines += [f"  net removed: {name}" for name in removed_nets]
    failures += len(outside) + len(unrouted) + len(removed_nets)

    # INSTANCES
    start_insts = {inst.getName(): inst for inst in start.getInsts()}
    eco_insts = {inst.getName(): inst for inst in eco.getInsts()}
    added = sorted(set(eco_insts) - set(start_insts))
    removed = sorted(set(start_insts) - set(eco_insts))
    moved = sorted(name for name in set(start_insts) & set(eco_insts)
                   if start_insts[name].getLocation() != eco_insts[name].getLocation()
                   or start_insts[name].getOrient() != eco_insts[name].getOrient())
    resized = sorted(name for name in set(start_insts) & set(eco_insts)
                     if start_insts[name].getMaster().getName() != eco_insts[name].getMaster().getName())
    is_fill = lambda insts, name: insts[name].getMaster().getName().startswith("FILLER")
    added_logic = [name for name in added if not is_fill(eco_insts, name)]
    removed_logic = [name for name in removed if not is_fill(start_insts, name)]
    lines.append(f"cells added {len(added)} ({len(added_logic)} logic, {len(added) - len(added_logic)} fill), "
                 f"removed {len(removed)} ({len(removed_logic)} logic), moved {len(moved)}, resized {len(resized)}")
    lines += [f"  added: {name} {eco_insts[name].getMaster().getName()}" for name in added_logic]
    lines += [f"  removed start cell: {name}" for name in removed_logic]
    lines += [f"  moved start cell: {name}" for name in moved]
    lines += [f"  resized: {name} {start_insts[name].getMaster().getName()} to "
              f"{eco_insts[name].getMaster().getName()}" for name in resized]
    failures += len(removed_logic) + len(moved)

    lines.append("ECO COMPARE " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    text = "\n".join(lines)
    print(text)
    if len(sys.argv) == 5:
        with open(sys.argv[4], "w") as report:
            report.write(text + "\n")
    return 0 if failures == 0 else 1


sys.exit(main())
