# GDS of the routed block: the final DEF with the standard cells' layouts merged in

import os
import re
import sys

import pya


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*set\s+(\w+)\s+(?:\{([^}]*)\}|(\S+))\s*$", line)
            if found:
                settings[found.group(1)] = (found.group(2) if found.group(2) is not None else found.group(3)).split()
    return settings


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as source:
            names.update(re.findall(r"^MACRO\s+(\S+)", source.read(), re.MULTILINE))
    return names


settings = read_settings(globals().get("settings", "flow/layout.cfg"))
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
flavors = settings["vt_flavors"]
sram_masters = settings["macro_masters"]

lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lef_files += [os.path.join(platform, "lef", f"{master}.lef") for master in sram_masters]
cell_gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors]

# DEF with the kit's layer map
# LEF paths are given in full, because the technology file counts its own from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell layouts
libraries = []
for path in cell_gds_files:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# The SRAM macros are abstracts with no layout in the kit, so their cells stay empty, as for any
# black box. Every other cell must find its layout.
masters = macro_names(lef_files)
missing = []
replaced = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    source = None
    for library in libraries:
        if library.has_cell(cell.name):
            source = library.cell(cell.name)
            break
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
        replaced += 1
    elif cell.name not in sram_masters:
        missing.append(cell.name)

if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(gds_file, save_options)
print(f"gds: {replaced} cell layouts merged into {top.name}, written to {gds_file}")
