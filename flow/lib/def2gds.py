# ============================================================================
# def2gds.py
# Stream the final DEF to GDS with the kit's cell layouts
# ============================================================================

import os
import sys

import klayout.db as db


def main():
    def_file, gds_file, top = sys.argv[1:4]
    lef_files = os.environ["GDS_LEF_FILES"].split()
    layout_files = os.environ["GDS_LAYOUT_FILES"].split()
    platform = os.environ["GDS_PLATFORM_DIR"]

    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    # the cells from LEF are emptied and filled again from the kit's layouts
    routed = db.Layout()
    routed.read(def_file, options)
    top_index = routed.cell(top).cell_index()
    for cell in routed.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
            cell.clear()
    # some SRAM layouts hold empty cells of their own, which stay empty
    empty_in_kit = set()
    for name in layout_files:
        routed.read(name)
        kit = db.Layout()
        kit.read(name)
        empty_in_kit.update(cell.name for cell in kit.each_cell() if cell.is_empty())

    result = db.Layout()
    result.dbu = routed.dbu
    result.create_cell(top).copy_tree(routed.cell(top))

    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and cell.name not in empty_in_kit:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != top and cell.parent_cells() == 0:
            print(f"ERROR: cell {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(1)

    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    result.write(gds_file, save_options)
    print(f"{gds_file}: {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
