"""Rule check of the ECO's routed nets against all wiring, in a session of its own.

The router of the ECO route stage sees most untouched wiring as fixed shapes,
and it does not hold a new wire to the corner spacing of such a shape (run
r17). This check reads the routed database afresh, where every net is an
ordinary routed net, runs the router's rule checker over a box around each
touched net and fails on any marker that names a touched net.

Markers that name only untouched nets are counted and not judged here: the
checker reads the release wiring from the database and reports a few
same-net and clock-rule markers on it that the release sign-off does not.

Usage: openroad -python -exit flow/eco_check.py DB TOUCHED_NETS REPORT
"""
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wiring import wire_shapes  # noqa: E402

db_path, touched_path, report_path = sys.argv[1:4]
threads = int(os.environ.get("THREADS", "4"))

tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
touched = open(touched_path).read().split()
dbu = block.getDbUnitsPerMicron()
MARKER = re.compile(r"violation type: (.*)\n\tsrcs: (.*)\n\tbbox = (.*) on Layer (\S+)")


def tcl(command):
    """Runs a Tcl command, which reports an error only through its result."""
    result = design.evalTclString(f"set ::eco_failed [catch {{{command}}} ::eco_result]; set ::eco_result")
    if design.evalTclString("set ::eco_failed") != "0":
        sys.exit(f"eco_check: {command}: {result}")
    return result


def net_box(net):
    """The box of a net's pins and wiring, grown by 1 um."""
    xs, ys = [], []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
    if net.getWire() is None:
        sys.exit(f"eco_check: touched net {net.getName()} has no wiring")
    for shape in wire_shapes(net.getWire()):
        box = shape.getBox()
        xs += [box.xMin(), box.xMax()]
        ys += [box.yMin(), box.yMax()]
    return min(xs) - dbu, min(ys) - dbu, max(xs) + dbu, max(ys) + dbu


# The checker reads only guided nets when guides are present.
for net in block.getNets():
    net.clearGuides()

tcl(f"set_thread_count {threads}")
on_touched = set()
others = set()
for index, name in enumerate(touched):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco_check: touched net {name} is not in the database")
    x0, y0, x1, y1 = net_box(net)
    rpt = f"{report_path}.{index}.rpt"
    tcl(f"drt::check_drc -box {{{x0} {y0} {x1} {y1}}} -output_file {rpt} -marker_name eco_check_{index}")
    text = open(rpt).read()
    markers = MARKER.findall(text)
    if len(markers) != text.count("violation type:"):
        sys.exit(f"eco_check: unparsed lines in {rpt}")
    for kind, sources, box, layer in markers:
        nets = [source.split(":", 1)[1] for source in sources.split()]
        if set(nets) & set(touched):
            on_touched.add(f"{kind} on {layer} at {box}: {' '.join(nets)}")
        else:
            others.add(f"{kind} on {layer} at {box}: {' '.join(nets)}")
    os.remove(rpt)

with open(report_path, "w") as out:
    out.write(f"touched nets checked: {len(touched)}\n")
    out.write(f"markers naming a touched net: {len(on_touched)}\n")
    out.write(f"markers naming only untouched nets (not judged): {len(others)}\n")
    out.write("".join(f"  {line}\n" for line in sorted(on_touched)))
    out.write("ECO CHECK " + ("PASS" if not on_touched else "FAIL") + "\n")
print(open(report_path).read(), end="")
sys.exit(1 if on_touched else 0)
