# ------------------------------------------------------------------
# 6_gds.py
# GDS stream from the final DEF with the kit's cells
# ------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build_dir = os.environ["FLOW_BUILD"]
design_name = "dollarbird_vct"
macro_masters = ["fakeram7_256x256", "fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64"]

# The fake SRAMs ship no layout. Sign-off takes a macro without GDS as
# a black box, so their cells stay empty here.
allow_empty = re.compile(r"fake.*")

# ------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------

# LEF paths are given in full, since the technology file counts them
# from the DEF's folder and vias would be lost without a warning.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL")]
    + [os.path.join(platform_dir, "lef", f"{master}.lef") for master in macro_masters]
)

layout = db.Layout()
layout.read(os.path.join(build_dir, "6_final.def"), options)
top_index = layout.cell(design_name).cell_index()

# Cells drawn from LEF are cleared and replaced by the kit's layouts.
# Vias made from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "SL"):
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# ------------------------------------------------------------------
# Top cell only
# ------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"[WARNING] {cell.name} has no layout and stays a black box")
        else:
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

result.write(os.path.join(build_dir, "6_final.gds"))
print(f"[INFO] {sum(1 for _ in result.each_cell())} cells written, {errors} errors")
sys.exit(1 if errors else 0)
