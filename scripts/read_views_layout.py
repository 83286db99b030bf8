# run in openroad -python by read_views.py, which passes the files in VIEWS_* variables
import collections
import json
import os
import sys

import odb
from openroad import Design, Tech

design = os.environ["VIEWS_DESIGN"]


def stop(message):
    print(f"views: FAIL {message}", flush=True)
    sys.exit(1)


# routed database
routed = odb.dbDatabase.create()
odb.read_db(routed, os.environ["VIEWS_ODB"])
block = routed.getChip().getBlock() if routed.getChip() else None
if block is None or block.getName() != design:
    stop(f"{os.environ['VIEWS_ODB']} holds no block {design}")
dbu = routed.getDbuPerMicron()
die = block.getDieArea()
die_um = [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu]
pins = {bterm.getName(): bterm.getSigType() for bterm in block.getBTerms()}
placed = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())
if "fakeram_256x128" in placed:
    stop("the database places the withdrawn fakeram_256x128")
print(f"views: database {design}, {sum(placed.values())} instances of {len(placed)} masters, {len(pins)} pins, "
      f"die {die_um[2] - die_um[0]:.3f} by {die_um[3] - die_um[1]:.3f} um", flush=True)

# abstract on the kit's technology
abstract = odb.dbDatabase.create()
odb.read_lef(abstract, os.environ["VIEWS_TECH_LEF"])
odb.read_lef(abstract, os.environ["VIEWS_LEF"])
master = abstract.findMaster(design)
if master is None:
    stop(f"{os.environ['VIEWS_LEF']} has no macro {design}")
if master.getType() != "BLOCK":
    stop(f"macro {design} is of class {master.getType()}, not BLOCK")
size = [master.getWidth() / abstract.getDbuPerMicron(), master.getHeight() / abstract.getDbuPerMicron()]
if abs(size[0] - (die_um[2] - die_um[0])) > 0.001 or abs(size[1] - (die_um[3] - die_um[1])) > 0.001:
    stop(f"macro {design} is {size[0]} by {size[1]} um and its die {die_um}")
terms = {mterm.getName(): mterm for mterm in master.getMTerms()}
if set(terms) != set(pins):
    stop(f"pins of the abstract and the database differ: {sorted(set(terms) ^ set(pins))[:8]}")
bare = [name for name, mterm in terms.items() if not any(pin.getGeometry() for pin in mterm.getMPins())]
if bare:
    stop(f"pins without a shape: {bare[:8]}")
layers = sorted({box.getTechLayer().getName() for mterm in terms.values() for pin in mterm.getMPins()
                 for box in pin.getGeometry()})
blocked = sorted({box.getTechLayer().getName() for box in master.getObstructions()})
print(f"views: abstract {design} {size[0]:.3f} by {size[1]:.3f} um, {len(terms)} pins on {' '.join(layers)}, "
      f"obstructions on {' '.join(blocked)}", flush=True)

# physical netlist against the kit's LEF
tech = Tech()
for lef in os.environ["VIEWS_LEFS"].split():
    tech.readLef(lef)
netlist = Design(tech)
netlist.readVerilog(os.environ["VIEWS_PHYSICAL"])
netlist.link(design)
linked = netlist.getBlock()
if linked is None:
    stop(f"{os.environ['VIEWS_PHYSICAL']} did not link")
listed = collections.Counter(inst.getMaster().getName() for inst in linked.getInsts())
if listed != placed:
    differing = sorted(name for name in set(listed) | set(placed) if listed[name] != placed[name])
    stop(f"physical netlist and database differ in {differing[:8]}")
physical = sum(count for name, count in listed.items() if name.startswith(("FILLER", "TAPCELL", "DECAP")))
print(f"views: physical netlist linked, {sum(listed.values())} instances as placed, {physical} of them fill, tap "
      f"and decap", flush=True)

with open(os.environ["VIEWS_FACTS"], "w") as handle:
    supplies = sorted(name for name, kind in pins.items() if kind in ("POWER", "GROUND"))
    json.dump({"die_um": die_um, "masters": sorted(placed), "supplies": supplies}, handle)
print("views: PASS", flush=True)
