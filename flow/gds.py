import os
import re
import sys

import pya

# klayout -zz -r flow/gds.py -rd def_file=... -rd gds_file=... -rd top=...
platform = os.environ["PLATFORM_DIR"]
settings = {
    "tech": f"{platform}/KLayout/asap7.lyt",
    "lefs": [
        f"{platform}/lef/asap7_tech_1x_201209.lef",
        f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
        f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
        f"{platform}/lef/fakeregfile_32x46.lef",
    ],
    "cell_gds": [
        f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
        f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds",
        f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
    ],
    "allow_empty": re.compile(r"fake.*"),
}


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def main():
    for path in [settings["tech"], *settings["lefs"], *settings["cell_gds"], def_file]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # The technology's LEF paths count from the DEF's folder, and a missing
    # LEF only warns and drops the signal vias. Absolute paths replace them.
    tech = pya.Technology()
    tech.load(settings["tech"])
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in settings["lefs"]]
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # cell views from the standard-cell GDS, kept as instances
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in settings["cell_gds"]:
        layout.read(path)

    final = pya.Layout()
    final.dbu = layout.dbu
    final.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    for cell in final.each_cell():
        if cell.is_empty():
            if settings["allow_empty"].match(cell.name):
                print(f"abstract cell {cell.name} left empty")
            else:
                print(f"ERROR: {cell.name} has no layout")
                errors += 1
        elif cell.name != top and cell.parent_cells() == 0:
            print(f"ERROR: orphan cell {cell.name}")
            errors += 1

    # signal vias
    # The router's vias are the technology LEF's (VIA12 to VIA67). Without
    # that LEF the DEF reader drops them and keeps only the grid's own vias.
    # Each of them that the DEF's routing uses must be in the layout.
    with open(def_file) as stream:
        text = stream.read()
    routing = text[text.find("\nNETS "):text.find("\nEND NETS")]
    used = set(re.findall(r"\b(VIA\d\d)\b", routing))
    vias = {}
    for cell in final.each_cell():
        found = re.fullmatch(r"(?:VIA_)?(VIA\d\d)", cell.name)
        if found and not cell.is_empty():
            vias[found.group(1)] = sum(1 for _ in cell.each_parent_inst())
    for name in ("VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"):
        count = vias.get(name, 0)
        print(f"{name}: {count} placements")
        if count == 0 and name in used:
            print(f"ERROR: the routing uses {name}, but it is not in the layout")
            errors += 1
    if not used:
        print("ERROR: the DEF's routing uses none of VIA12 to VIA67")
        errors += 1

    if errors:
        fail(f"{errors} errors, no GDS written")
    final.write(gds_file)
    print(f"wrote {gds_file}")


main()
