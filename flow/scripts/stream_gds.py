import sys

import klayout.db as db


def main(def_file, gds_file, tech_file, lef_files, cell_gds_files):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options

    # LEF paths in the platform's technology file count from the DEF's folder, so they are
    # given here in full to keep the vias.
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # cell views from the DEF are emptied and filled from the platform's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds_files:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(top)

    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    orphans = sorted(cell.name for cell in merged.each_cell()
                     if cell.name != top.name and cell.parent_cells() == 0)
    if empty or orphans:
        sys.exit(f"cells without layout: {' '.join(empty)}; orphan cells: {' '.join(orphans)}")

    merged.write(gds_file)
    print(f"wrote {gds_file}: {merged.cells()} cells, top {top.name}")


if __name__ == "__main__":
    def_file, gds_file, tech_file = sys.argv[1:4]
    rest = sys.argv[4:]
    split = rest.index("--gds")
    main(def_file, gds_file, tech_file, rest[:split], rest[split + 1:])
