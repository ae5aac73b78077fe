# Density fill

import os
import shutil
import subprocess
import sys
import time

try:
    import pya as db
except ImportError:
    import klayout.db as db


def argument(name, position=None, default=None):
    """Take a value from KLayout's -rd option, or else from the command line."""
    if name in globals():
        return globals()[name]
    words = [word for word in sys.argv[1:] if not word.startswith("-")]
    if position is not None and len(words) > position:
        return words[position]
    return default


def fail(message):
    print(f"fill: FAILED, {message}")
    sys.exit(1)


def say(message):
    print(f"fill: {message}", flush=True)


input_gds = argument("input", 0)
output_gds = argument("output", 1)
keepout_file = argument("keepout", 2, "")
jobs = argument("jobs", None, "1")
only_layer = argument("layer")
part_file = argument("part")
if not input_gds or not (output_gds or part_file) or not jobs.isdigit() or int(jobs) < 1:
    fail("usage: klayout -zz -r flow/fill.py -rd input=GDS -rd output=GDS [-rd keepout=FILE] [-rd jobs=N]")
if part_file and not only_layer:
    fail("a part file needs its layer")
if not os.path.isfile(input_gds):
    fail(f"no GDS {input_gds}")
jobs = int(jobs)
start = time.time()

layout = db.Layout()
layout.read(input_gds)
if len(layout.top_cells()) != 1:
    fail(f"{input_gds} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
um = layout.dbu
die = top.bbox()
if die.empty():
    fail(f"{input_gds} is empty")
say(f"{top.name}, {die.width() * um:.1f} x {die.height() * um:.1f} um")


def microns(value):
    return int(round(value / um))


# Sort the placed cells
# Kit SRAMs and hardened blocks are kept out of, since their own layout
# holds its density. A block is filled in its own GDS, so the keep-out
# covers it on every layer.
macros = db.Region()
blocks = db.Region()
cells = db.Region()
macro_cells = []
blocked_cells = []
for instance in top.each_inst():
    child = layout.cell(instance.cell_index)
    name = child.name
    box = db.Region(instance.bbox())
    if name.startswith("sg13g2_"):
        cells += box
    elif name.startswith("RM_IHPSG13_"):
        macros += box
        macro_cells.append(instance.cell_index)
    elif child.child_cells() > 0:
        blocks += box
        blocked_cells.append(instance.cell_index)
cells.merge()
macros.merge()
blocks.merge()
say(f"{cells.count()} cell areas, {macros.count()} macros, {blocks.count()} blocks kept out")


flattened = {}


def drawn(number, datatype=0, macros_too=False):
    """Flatten one layer of the top and its cells, blocks left out.

    Macros are left out too unless asked for, since their outlines are
    kept out of on the layers that they draw."""
    key = (number, datatype, macros_too)
    if key in flattened:
        return flattened[key]
    index = layout.find_layer(number, datatype)
    region = db.Region()
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        left_out = blocked_cells if macros_too else blocked_cells + macro_cells
        if left_out:
            iterator.unselect_cells(left_out)
        region = db.Region(iterator)
        region.merge()
    flattened[key] = region
    return region


def grid(inner, box_width, box_height, pitch_x, pitch_y, offset_x, offset_y):
    """Lay boxes on a grid over the inner box."""
    boxes = db.Region()
    boxes.merged_semantics = False
    width = microns(box_width)
    height = microns(box_height)
    step_x = microns(pitch_x)
    step_y = microns(pitch_y)
    y = inner.bottom + microns(offset_y)
    while y + height <= inner.top:
        x = inner.left + microns(offset_x)
        while x + width <= inner.right:
            boxes.insert(db.Box(x, y, x + width, y + height))
            x += step_x
        y += step_y
    return boxes


def broken(region, vertices, ratio):
    """Cut the rectilinear polygons of a region into short pieces.

    A slanted edge is left whole, since a cut through it would round."""
    pieces = region.rectilinear()
    pieces.merged_semantics = False
    pieces.break_(vertices, ratio)
    pieces += region.non_rectilinear()
    return pieces


def place(inner, blocked, patterns, spacing, carve, outlines=None):
    """Fill around the blocked shapes with each pattern in turn, largest first.

    Device layers carve their free area out of the inner box and keep the
    boxes inside it. Metal layers keep the boxes that touch no blocked
    shape, since their free area would be one polygon with very many holes."""
    fill = db.Region()
    if carve:
        # Cut the outlines first
        # The cell rows leave a device layer little room, so only the drawn
        # shapes that reach that room are subtracted. Subtracting all of
        # them from the inner box took the top's Activ 280 s, and the room
        # is cut into pieces so that few shapes meet each piece.
        allowed = db.Region(inner) - outlines
        allowed -= blocked.interacting(broken(allowed, 16, 2.0))
        for pattern in patterns:
            chosen = grid(inner, *pattern).inside(allowed)
            fill += chosen
            allowed -= chosen.sized(microns(spacing))
        return fill
    blocked = blocked.dup()
    blocked.merged_semantics = False
    for pattern in patterns:
        chosen = grid(inner, *pattern).not_interacting(blocked)
        fill += chosen
        blocked += chosen.sized(microns(spacing))
    return fill


def thin(fill, area):
    """Keep an even share of the boxes, so that the fill adds about the given area."""
    if area <= 0:
        return db.Region()
    if fill.area() <= area:
        return fill
    keep = area / fill.area()
    boxes = sorted((polygon.bbox() for polygon in fill.each()), key=lambda box: (box.bottom, box.left))
    kept = db.Region()
    for index, box in enumerate(boxes):
        if int((index + 1) * keep) > int(index * keep):
            kept.insert(box)
    return kept


# Read the areas that the level above draws over this one
# Each line gives a GDS layer number and a box in um, in this level's
# coordinates (for a partition, the top's TopMetal2 straps that cross it).
foreign = {}
if keepout_file:
    if not os.path.isfile(keepout_file):
        fail(f"no keep-out file {keepout_file}")
    with open(keepout_file) as file:
        for line_number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                number = int(words[0])
                x0, y0, x1, y1 = (microns(float(word)) for word in words[1:5])
            except (ValueError, IndexError):
                fail(f"{keepout_file}:{line_number} is not 'LAYER X0 Y0 X1 Y1'")
            foreign.setdefault(number, db.Region()).insert(db.Box(x0, y0, x1, y1))
    say(f"{sum(region.count() for region in foreign.values())} keep-out boxes from {keepout_file}")


# Fill definitions
# Each layer gives its GDS number, its margin to the die and block edges,
# what the fill keeps away from (layer, datatype, distance in um), its box
# patterns (width, height, pitch x, pitch y, offset x, offset y in um), the
# space between boxes of different patterns, and whether it is a device
# layer. The distances are the kit's rules AFil.c, AFil.c1, AFil.d, AFil.e,
# AFil.i, GFil.d, GFil.e, MFil.c, MFil.d, TM1Fil.c and TM2Fil.c, and no
# TopMetal box is wider than the 10 um of TM1Fil.a1 and TM2Fil.a1. Fill goes
# on datatype 22 of its layer.
transistor_keepout = [(26, 0, 1.0)]
metal_patterns = [
    (5.0, 2.0, 5.44, 2.44, 0.0, 0.0),
    (2.0, 2.0, 2.44, 2.44, 0.22, 0.22),
    (1.0, 1.0, 1.44, 1.44, 0.0, 0.0),
    (1.0, 1.0, 1.44, 1.44, 0.72, 0.72),
]
# A metal layer still under its minimum tries the smallest box at four more
# offsets. The partition at 54% reached only 34.44% of Metal2 without them,
# under the kit's 35%, and trying them on every layer doubled the fill time.
spare_metal_patterns = [
    (1.0, 1.0, 1.44, 1.44, 0.36, 0.0),
    (1.0, 1.0, 1.44, 1.44, 0.0, 0.36),
    (1.0, 1.0, 1.44, 1.44, 1.08, 0.72),
    (1.0, 1.0, 1.44, 1.44, 0.72, 1.08),
]
top_metal_patterns = [
    (10.0, 10.0, 13.0, 13.0, 0.0, 0.0),
    (8.0, 8.0, 11.0, 11.0, 0.0, 0.0),
    (5.0, 5.0, 8.0, 8.0, 4.0, 4.0),
]
layers = [
    ("Activ", 1, 1.0, [(1, 0, 0.42), (5, 0, 1.1), (6, 0, 1.1), (31, 0, 1.0), (32, 0, 1.0), (46, 21, 1.5), (1, 23, 0.0)]
     + transistor_keepout, [(4.8, 4.8, 6.0, 6.0, 0.0, 0.0), (3.4, 3.4, 4.6, 4.6, 0.0, 0.0), (1.6, 1.6, 2.8, 2.8, 0.0, 0.0),
      (1.0, 1.0, 2.0, 2.0, 0.5, 0.5)], 1.2, True),
    ("GatPoly", 5, 1.1, [(1, 0, 1.1), (1, 22, 1.1), (5, 0, 1.1), (6, 0, 1.1), (14, 0, 1.1), (7, 21, 1.1), (28, 0, 1.1),
                         (31, 0, 1.1), (32, 0, 1.1), (5, 23, 0.0), (26, 0, 1.1)],
     [(5.0, 1.4, 10.0, 2.5, 0.0, 0.0)], 0.8, True),
    ("Metal1", 8, 1.0, [(8, 0, 0.42), (8, 2, 0.42), (8, 23, 0.0), (8, 24, 0.42), (160, 0, 0.0)] + transistor_keepout,
     metal_patterns, 0.44, False),
    ("Metal2", 10, 1.0, [(10, 0, 0.42), (10, 2, 0.42), (10, 23, 0.0), (10, 24, 0.42), (160, 0, 0.0)] + transistor_keepout,
     metal_patterns, 0.44, False),
    ("Metal3", 30, 1.0, [(30, 0, 0.42), (30, 2, 0.42), (30, 23, 0.0), (30, 24, 0.42), (160, 0, 0.0)] + transistor_keepout,
     metal_patterns, 0.44, False),
    ("Metal4", 50, 1.0, [(50, 0, 0.42), (50, 2, 0.42), (50, 23, 0.0), (50, 24, 0.42), (160, 0, 0.0)] + transistor_keepout,
     metal_patterns, 0.44, False),
    ("Metal5", 67, 1.0, [(67, 0, 0.42), (67, 2, 0.42), (67, 23, 0.0), (67, 24, 0.42), (160, 0, 0.0)] + transistor_keepout,
     metal_patterns, 0.44, False),
    ("TopMetal1", 126, 3.0, [(126, 0, 3.0), (126, 2, 3.0), (126, 23, 0.0), (126, 24, 3.0), (160, 0, 0.0)],
     top_metal_patterns, 3.0, False),
    ("TopMetal2", 134, 3.0, [(134, 0, 3.0), (134, 2, 3.0), (134, 23, 0.0), (134, 24, 3.0), (160, 0, 0.0)],
     top_metal_patterns, 3.0, False),
]

# Global density limits and the share that the fill aims at
# Fill is thinned evenly down to the aim, so that routing added later in a
# block or at the top cannot push a layer over its maximum.
limits = {
    "Activ": (0.35, 0.55, 0.45), "GatPoly": (0.15, 1.0, 0.18),
    "Metal1": (0.35, 0.60, 0.45), "Metal2": (0.35, 0.60, 0.45), "Metal3": (0.35, 0.60, 0.45),
    "Metal4": (0.35, 0.60, 0.45), "Metal5": (0.35, 0.60, 0.45),
    "TopMetal1": (0.25, 0.70, 0.40), "TopMetal2": (0.25, 0.70, 0.40),
}

# Macros block the layers that they draw
macro_layers = {"Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4"}

# Fill one layer
# Device layers stay off every cell, and every layer stays off the blocks.
# Densities are taken over the die less the blocks.
reference = die.area() - blocks.area()


def fill_layer(name, number, margin, keepouts, patterns, spacing, device):
    """Return the measured area, the fill or None where none is needed, and whether the spare offsets were tried."""
    low, high, aim = limits[name]
    measured = drawn(number, 0, macros_too=True)
    if measured.area() / reference >= aim:
        return measured.area(), None, False
    outlines = blocks.sized(microns(margin))
    outlines.merged_semantics = False
    if name in macro_layers:
        outlines += macros.sized(microns(margin))
    if device:
        outlines += cells.sized(microns(margin))
    if number in foreign:
        outlines += foreign[number].sized(microns(margin))
    blocked = db.Region()
    blocked.merged_semantics = False
    for keep_number, keep_datatype, distance in keepouts:
        region = drawn(keep_number, keep_datatype)
        if region.count():
            blocked += region.sized(microns(distance))
    inner = die.enlarged(-microns(margin), -microns(margin))
    if not device:
        # Break the long polygons
        # A sized rail runs the whole row, so the interaction test met it with
        # every box of the row and took the top's Metal1 30 minutes.
        blocked += outlines
        blocked = broken(blocked, 64, 8.0)
    fill = place(inner, blocked, patterns, spacing, device, outlines)
    spare = False
    if not device and (measured.area() + fill.area()) / reference < low:
        taken = blocked.dup()
        taken += fill.sized(microns(spacing))
        fill += place(inner, taken, spare_metal_patterns, spacing, device)
        spare = True
    fill = thin(fill, aim * reference - measured.area())
    return measured.area(), fill, spare


report = []


def add_fill(name, number, measured, polygons, fill_area, spare):
    """Insert one layer's fill polygons into the top and report its density.

    The polygons go in one by one in the given order, since a region of
    them would iterate in its own sorted order."""
    low, high, aim = limits[name]
    before = measured / reference
    if polygons is None:
        say(f"{name} {100 * before:.2f}% needs no fill")
        report.append((name, before))
        return
    if spare:
        say(f"{name} below {100 * low:.0f}% with the first patterns, four more offsets tried")
    if polygons:
        shapes = top.shapes(layout.layer(number, 22))
        for polygon in polygons:
            shapes.insert(polygon)
    after = (measured + fill_area) / reference
    report.append((name, after))
    say(f"{name} {100 * before:.2f}% to {100 * after:.2f}% with {len(polygons)} shapes, {time.time() - start:.0f} s")


def write_part(path, name, measured, fill, spare):
    """Write one layer's fill boxes in their order, so that the merge inserts them alike."""
    with open(path + ".new", "w") as file:
        if fill is None:
            file.write(f"{name} {measured} none\n")
        else:
            file.write(f"{name} {measured} {fill.area()} {int(spare)}\n")
            for polygon in fill.each():
                box = polygon.bbox()
                file.write(f"{box.left} {box.bottom} {box.right} {box.top}\n")
        file.write("end\n")
    os.replace(path + ".new", path)


def read_part(path, name):
    """Read one layer's part file back as its measured area, fill polygons, fill area and spare flag."""
    if not os.path.isfile(path):
        fail(f"{name} wrote no {path}")
    with open(path) as file:
        lines = file.read().split("\n")
    header = lines[0].split()
    if len(header) < 3 or header[0] != name or lines[-2:] != ["end", ""]:
        fail(f"{path} is not a whole part file of {name}")
    if header[2] == "none":
        return int(header[1]), None, 0, False
    polygons = [db.Polygon(db.Box(*(int(word) for word in line.split()))) for line in lines[1:-2]]
    return int(header[1]), polygons, int(header[2]), header[3] == "1"


# Fill the one layer of a part
if part_file:
    specs = [entry for entry in layers if entry[0] == only_layer]
    if not specs:
        fail(f"no layer {only_layer}")
    measured, fill, spare = fill_layer(*specs[0])
    write_part(part_file, only_layer, measured, fill, spare)
    say(f"wrote {part_file} in {time.time() - start:.0f} s")
    sys.exit(0)

# Fill each layer in this process
if jobs == 1:
    for spec in layers:
        measured, fill, spare = fill_layer(*spec)
        if fill is None:
            add_fill(spec[0], spec[1], measured, None, 0, spare)
        else:
            add_fill(spec[0], spec[1], measured, list(fill.each()), fill.area(), spare)

# Fill the layers in parallel
# Each layer runs in its own KLayout process, the slowest first. A process
# writes its boxes in the order that it found them, so that the output is
# the same as one process writes.
else:
    parts = output_gds + ".parts"
    os.makedirs(parts, exist_ok=True)
    klayout = shutil.which("klayout")
    if not klayout:
        fail("no klayout on the PATH for the layer processes")
    slowest = ["Metal1", "Activ", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "GatPoly"]
    waiting = sorted(layers, key=lambda spec: slowest.index(spec[0]))
    running = {}
    while waiting or running:
        while waiting and len(running) < jobs:
            name = waiting.pop(0)[0]
            command = [klayout, "-zz", "-r", os.path.abspath(__file__), "-rd", f"input={input_gds}",
                       "-rd", f"layer={name}", "-rd", f"part={parts}/{name}.txt"]
            if keepout_file:
                command += ["-rd", f"keepout={keepout_file}"]
            with open(f"{parts}/{name}.log", "w") as log:
                process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
            running[process.pid] = (name, process, time.time())
        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        name, process, began = running.pop(pid)
        process.returncode = os.waitstatus_to_exitcode(status)
        say(f"{name} process ended with {process.returncode} after {time.time() - began:.0f} s, "
            f"{usage.ru_maxrss / 1e6:.1f} GB at most")
        if process.returncode != 0 or not os.path.isfile(f"{parts}/{name}.txt"):
            # Stop the other layers
            for other in running.values():
                other[1].kill()
                other[1].wait()
            with open(f"{parts}/{name}.log") as log:
                print(log.read()[-3000:])
            fail(f"{name} failed or wrote no part file, log in {parts}/{name}.log")

    # Insert the parts in layer order
    for name, number, *_ in layers:
        measured, polygons, fill_area, spare = read_part(f"{parts}/{name}.txt", name)
        add_fill(name, number, measured, polygons, fill_area, spare)
    shutil.rmtree(parts)

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(output_gds, options)
say(f"wrote {output_gds} in {time.time() - start:.0f} s")

# Judge the global densities
outside = [f"{name} {100 * share:.2f}%" for name, share in report
           if not limits[name][0] <= share <= limits[name][1]]
if outside:
    fail("outside the global density limits: " + ", ".join(outside))
