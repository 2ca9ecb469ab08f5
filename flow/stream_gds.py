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

# The router ends some wires in a stub of a few nanometres with no
# extension. The DEF reader joins such a stub into its path, which then ends
# at the stub, and drops the half-width extension that the database gives
# the wire before it (run signoff_4). Each stub lies inside that extension,
# so it is left out of the DEF that is read, and the wire keeps its own end.
STUB_DBU = 8


def point_of(token, last):
    values = token.strip("()").split()
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return x, y, len(values) == 3 and values[2] == "0"


def without_stubs(segment):
    tokens = re.findall(r"\([^)]*\)|\S+", segment)
    if not tokens or not re.fullmatch(r"M\d", tokens[0]) or "RECT" in tokens or "VIRTUAL" in tokens:
        return segment.strip(), 0
    layer = tokens[0]
    last = (0, 0, False)
    resolved = {}
    removed = 0
    for index, token in enumerate(tokens):
        via = re.fullmatch(r"VIA(\d)(\d)", token)
        if via:
            lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
            layer = upper if layer == lower else lower
            continue
        if not token.startswith("("):
            continue
        last = point_of(token, last)
        resolved[index] = last
        if index - 1 not in resolved:
            continue
        x0, y0, begins = resolved[index - 1]
        x1, y1, ends = last
        if abs(x1 - x0) + abs(y1 - y0) > STUB_DBU:
            continue

        # Stub at the start of the path
        if begins and not ends and index - 1 == 1:
            tokens[index - 1] = ""
            tokens[index] = f"( {x1} {y1} )"
            removed += 1

        # Stub at the end of the path, or before a via
        elif ends and not begins and index == len(tokens) - 1:
            tokens[index] = ""
            removed += 1
        elif ends and not begins:
            tokens[index] = f"NEW {layer} ( {x1} {y1} )"
            removed += 1

        # Stub after a via, whose wire goes on from its far end
        elif begins and not ends:
            tokens[index] = f"{token} NEW {layer} ( {x1} {y1} )"
            removed += 1
    return " ".join(token for token in tokens if token), removed


def_text = open(inputs["def_file"]).read()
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
    segments = []
    for segment in re.split(r"\s+NEW\s+", routing.strip()):
        segment, removed = without_stubs(segment)
        segments.append(segment)
        stubs += removed
    statements[number] = head + "+ ROUTED " + "\n      NEW ".join(segments) + " "
stub_def = inputs["gds_file"] + ".def"
with open(stub_def, "w") as handle:
    handle.write(def_text[:nets_start] + ";".join(statements) + def_text[nets_end:])
print(f"stream_gds: {stubs} wire end stubs of at most {STUB_DBU} database units left out")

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
