# GDS merge of the final layout
import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def lef_def_options(platform, lefs):
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # Name every LEF by its full path, because the technology's own paths count from the DEF's folder.
    config.lef_files = lefs
    config.read_lef_with_def = False
    return options


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--sram", default="fakeram_256x128", help="the SRAM macro of the layout")
    arguments = parser.parse_args()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

    # Name the technology, cell and SRAM views
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    lefs.append(os.path.join(platform, "lef", f"{arguments.sram}.lef"))
    gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("L", "R", "SL")]

    # Read the routed DEF
    print(f"merge: reading {arguments.def_file}", flush=True)
    layout = db.Layout()
    layout.read(arguments.def_file, lef_def_options(platform, lefs))
    top = layout.top_cell()
    print(f"merge: top cell {top.name}, {layout.cells()} cells", flush=True)

    # Find the cells that the kit's GDS draws
    drawn = set()
    for gds in gds_files:
        library = db.Layout()
        library.read(gds)
        drawn.update(cell.name for cell in library.each_cell())

    # Empty the LEF views of the kit's cells and of the SRAM, keeping the vias that the DEF made
    # The SRAM has no layout in the kit, so it stays an empty cell that sign-off takes as a black box.
    emptied = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in drawn or cell.name == arguments.sram:
            cell.clear()
            emptied += 1
    print(f"merge: emptied {emptied} abstract cells", flush=True)

    # Read the cells' layouts into the emptied cells
    for gds in gds_files:
        layout.read(gds)

    # Fail on a placed cell that no layout drew, the SRAM aside
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name != arguments.sram and not cell.name.startswith("VIA"):
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

    # Copy the top cell's pin shapes to the drawn metal
    # The DEF reader puts block pins on the pin datatype alone, which the DRC deck does not read as metal.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn_layer = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            top.shapes(drawn_layer).insert(shape)
            copied += 1
    print(f"merge: copied {copied} pin shapes to the drawn layers", flush=True)

    # Write the top cell and all below it
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(top.name)
    output_top.copy_tree(top)
    output.write(arguments.output)
    print(f"merge: wrote {arguments.output} with {output.cells()} cells", flush=True)


if __name__ == "__main__":
    main()
