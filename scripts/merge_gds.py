# ============================================================================
# merge_gds.py : stream the final DEF with the cell layouts
# ============================================================================
# Run as: klayout -zz -r scripts/merge_gds.py -rd def_file=FINAL.def -rd gds_file=OUT.gds

import os
import sys

import pya

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
MACROS = ["fakeram7_128x64", "fakeregfile_128x64", "fakeram_256x64"]
CELL_GDS = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]

technology = pya.Technology()
technology.load(os.path.join(PLATFORM_DIR, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(PLATFORM_DIR, "lef")
# LEF paths are given in full: the technology file counts them from the DEF's folder.
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in
                                   ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"] + [macro + ".lef" for macro in MACROS]]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The cells of the DEF carry LEF abstracts; each takes its layout from the kit's GDS.
replaced = set()
for name in CELL_GDS:
    library = pya.Layout()
    library.read(os.path.join(PLATFORM_DIR, "gds", name))
    for source in library.each_cell():
        if source.name in replaced or not layout.has_cell(source.name):
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

# The fake SRAMs have no layout and stay as their LEF abstracts.
children = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(name for name in children if "_ASAP7_75t_" in name and name not in replaced)
if missing:
    print("merge_gds: no layout for " + ", ".join(missing[:20]))
    sys.exit(1)

layout.write(gds_file)
print(f"merge_gds: {gds_file} with {len(replaced)} cell layouts")
