# ==============================================================================
# stream_gds.py
# Final GDS from the DEF and the kit's cell layouts
# ==============================================================================

import os
import re
import sys

import pya


# klayout -r exits with status 0 on sys.exit with a message, so failures
# print and exit with a status of their own.
def fail(message):
    print(message)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# All arrive by klayout -rd: def_file, gds_file, top, tech_file, lefs,
# cell_gds and macros.
inputs = {
    "def_file": def_file,  # noqa: F821
    "gds_file": gds_file,  # noqa: F821
    "top": top,  # noqa: F821
    "tech_file": tech_file,  # noqa: F821
    "lefs": lefs,  # noqa: F821
    "cell_gds": cell_gds,  # noqa: F821
    "macros": macros,  # noqa: F821
}
lef_files = [os.path.abspath(path) for path in inputs["lefs"].split()]
cell_files = [os.path.abspath(path) for path in inputs["cell_gds"].split()]
macro_names = set(inputs["macros"].split())
for path in [inputs["def_file"], inputs["tech_file"]] + lef_files + cell_files:
    if not os.path.isfile(path):
        fail(f"stream_gds: {path} is missing")
if not lef_files or not cell_files or not macro_names:
    fail("stream_gds: no LEF, cell GDS or macro names given")

# ------------------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------------------
# The LEF paths in the platform's technology file count from the DEF's own
# folder, and vias read without them vanish with only a warning. Every LEF
# is therefore given here by its absolute path.
technology = pya.Technology()
technology.load(inputs["tech_file"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

# The router ends some wires in a stub of a few nanometres, one end of it
# without extension. The DEF reader of the stream joins such a stub into the
# wire beside it, and the joined path loses metal at one end: a 6 nm wire end
# in run signoff_4, and a 3 nm piece where the stub itself carried the only
# metal in run eco_6. Each stub is therefore drawn as a rectangle of exactly
# the metal that the database gives it, and a path that went on through the
# stub ends or starts at the stub without extension, so that no metal is
# added or lost.
STUB_DBU = 8

def_text = open(inputs["def_file"]).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M).group(1))
layer_width = {}
for path in lef_files:
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", open(path).read(), re.M | re.S):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if re.search(r"^\s*TYPE ROUTING ;", body, re.M) and width:
            layer_width[name] = round(float(width.group(1)) * units)
rule_width = {}
rules = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", def_text, re.M | re.S)
for rule in re.split(r"^\s*- ", rules.group(1), flags=re.M)[1:] if rules else []:
    name = rule.split()[0]
    for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule):
        rule_width[(name, layer)] = int(width)
if not layer_width:
    fail("stream_gds: no routing layer width in the LEFs")


def parse_segment(segment):
    """Layer, taper keywords and the items of one path: points and vias."""
    tokens = re.findall(r"\([^)]*\)|\S+", segment)
    layer = tokens[0]
    position = 1
    while position < len(tokens) and not tokens[position].startswith("(") and not tokens[position].startswith("VIA"):
        position += 1
    taper = tokens[1:position]
    items = []
    last = (0, 0)
    for token in tokens[position:]:
        if token.startswith("("):
            values = token.strip("()").split()
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            items.append(["point", x, y, extension])
            last = (x, y)
        else:
            items.append(["via", token])
    return layer, taper, items


def path_text(layer, taper, items):
    words = [layer] + taper
    for item in items:
        if item[0] == "via":
            words.append(item[1])
        elif item[3] is None:
            words.append(f"( {item[1]} {item[2]} )")
        else:
            words.append(f"( {item[1]} {item[2]} {item[3]} )")
    return " ".join(words)


def layer_after(layer, via):
    match = re.fullmatch(r"VIA(\d)(\d)\S*", via)
    if not match:
        fail(f"stream_gds: via {via} of unknown layers")
    lower, upper = f"M{match.group(1)}", f"M{match.group(2)}"
    return upper if layer == lower else lower


def in_line(first, second, third):
    return first[1] == second[1] == third[1] or first[2] == second[2] == third[2]


def with_stub_rectangles(segment, rule):
    """The segment as paths and rectangles, each stub drawn as a rectangle."""
    if "RECT" in segment or "VIRTUAL" in segment or not re.match(r"M\d\s", segment):
        return [segment.strip()], 0
    layer, taper, items = parse_segment(segment)
    pieces = []
    stubs = 0
    start = 0
    current = layer
    start_layer = layer
    for index, item in enumerate(items):
        if item[0] == "via":
            current = layer_after(current, item[1])
            continue
        if index == 0 or items[index - 1][0] != "point":
            continue
        before = items[index - 1]
        if abs(item[1] - before[1]) + abs(item[2] - before[2]) > STUB_DBU:
            continue
        if before[3] is None and item[3] is None:
            continue
        if item[1] != before[1] and item[2] != before[2]:
            fail(f"stream_gds: diagonal stub in {segment.strip()}")
        width = layer_width.get(current)
        if rule and not taper:
            width = rule_width.get((rule, current), width)
        if width is None:
            fail(f"stream_gds: no width for {current} in {segment.strip()}")
        half = width // 2

        # Extension at each end: its own value at an end of the path, half
        # the width at a joint or a via.
        first = before[3] if before[3] is not None else half
        second = item[3] if item[3] is not None else half
        if before[1] == item[1]:
            low, high = sorted([(before[2], first), (item[2], second)])
            box = (-half, low[0] - low[1] - before[2], half, high[0] + high[1] - before[2])
        else:
            low, high = sorted([(before[1], first), (item[1], second)])
            box = (low[0] - low[1] - before[1], -half, high[0] + high[1] - before[1], half)
        pieces.append(f"{current} ( {before[1]} {before[2]} ) RECT ( {box[0]} {box[1]} {box[2]} {box[3]} )")
        stubs += 1

        # The path before the stub ends at it, the path after starts at it.
        # Where such a path goes on in the stub's line, its end there has no
        # extension, which the rectangle gives; at a corner it keeps its own.
        head = [list(entry) for entry in items[start:index]]
        points = [entry for entry in head if entry[0] == "point"]
        if len(points) > 1 and in_line(points[-2], before, item):
            head[-1][3] = 0
        if len(head) > 1:
            pieces.append(path_text(start_layer, taper, head))
        following = items[index + 1] if index + 1 < len(items) else None
        if following and following[0] == "point" and in_line(before, item, following):
            items[index][3] = 0
        start = index
        start_layer = current
    tail = items[start:]
    if start == 0:
        return [segment.strip()], 0
    if len(tail) > 1:
        pieces.append(path_text(start_layer, taper, tail))
    return pieces, stubs


nets_start = def_text.index("\nNETS ")
nets_end = def_text.index("\nEND NETS", nets_start)
statements = def_text[nets_start:nets_end].split(";")
stubs = 0
for number, statement in enumerate(statements):
    if statement.count("+ ROUTED") != 1:
        continue
    head, routing = statement.split("+ ROUTED", 1)
    if "+" in routing:
        continue
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    segments = []
    for segment in re.split(r"\s+NEW\s+", routing.strip()):
        pieces, drawn = with_stub_rectangles(segment, rule.group(1) if rule else None)
        segments.extend(pieces)
        stubs += drawn
    statements[number] = head + "+ ROUTED " + "\n      NEW ".join(segments) + " "
stub_def = inputs["gds_file"] + ".def"
with open(stub_def, "w") as handle:
    handle.write(def_text[:nets_start] + ";".join(statements) + def_text[nets_end:])
print(f"stream_gds: {stubs} wire end stubs of at most {STUB_DBU} database units drawn as rectangles")

layout = pya.Layout()
layout.read(stub_def, options)
top_cell = layout.cell(inputs["top"])
if top_cell is None:
    fail(f"stream_gds: no cell {inputs['top']} in {inputs['def_file']}")
top_index = top_cell.cell_index()

via_count = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
if via_count == 0:
    fail("stream_gds: the DEF gave no via cells, so the LEFs were not read")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
# The DEF reader draws each cell from its LEF. Those drawings are emptied and
# the kit's layouts read in under the same names. Macros have no layout in
# the kit and stay empty, which sign-off takes as black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_files:
    layout.read(path)

# Only the top and what it places
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(inputs["top"])
result_top.copy_tree(top_cell)

errors = []
for cell in result.each_cell():
    if cell.cell_index() == result_top.cell_index():
        continue
    if cell.is_empty() and cell.name not in macro_names:
        errors.append(f"{cell.name} has no layout in the kit")
    if cell.parent_cells() == 0:
        errors.append(f"{cell.name} is placed by no cell")
for message in errors:
    print(f"stream_gds: {message}")
if errors:
    fail(f"stream_gds: {len(errors)} errors, no GDS written")

result.write(inputs["gds_file"])
print(f"stream_gds: {inputs['gds_file']} with {result.cells() - 1} cells under {inputs['top']}")
