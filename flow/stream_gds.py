import glob
import os
import re
import sys

import pya

platform = globals()["platform"]
design = globals()["design"]
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]


# klayout exits with 0 on sys.exit with a message
def fail(message):
    print("ERROR: " + message, file=sys.stderr)
    sys.exit(1)


# the SRAM views have no layout, so they stay as black boxes
allow_empty = re.compile(r"fake(ram|regfile)_.*")

# the platform's layer map; LEF paths are given in full, because the technology file's
# count from the DEF's folder and the vias would be lost without a warning
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
platform = os.path.abspath(platform)
lef_files = glob.glob(os.path.join(platform, "lef", "asap7_tech_*.lef"))
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
lef_files += [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeregfile_128x64.lef")]
missing = [name for name in lef_files if not os.path.isfile(name)]
if missing or len(lef_files) < 5:
    fail("missing LEF files: %s" % " ".join(missing))
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail("%s has no cell %s" % (def_file, design))

# a via of the technology LEF that the DEF uses but the reader did not define comes out empty
with open(lef_files[0]) as lef:
    lef_vias = re.findall(r"^VIA (\S+)", lef.read(), re.M)
with open(def_file) as text:
    used = set(re.findall(r"\b(VIA\w+)\b", text.read()))
lost = [via for via in lef_vias if via in used and layout.cell("VIA_" + via) is None]
if lost:
    fail("vias not read from %s: %s" % (lef_files[0], " ".join(lost)))

# cells come from the kit's GDS; vias stay as the DEF drew them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*.gds")))
if not cell_gds:
    fail("no cell GDS in %s" % platform)
for name in cell_gds:
    layout.read(name)

# only the design's tree goes out, with every cell kept as an instance
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print("black box %s" % cell.name)
        else:
            print("ERROR: cell %s has no layout" % cell.name)
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1
if errors:
    fail("%d errors, %s not written" % (errors, gds_file))

result.write(gds_file)
print("wrote %s: %d cells" % (gds_file, result.cells()))
