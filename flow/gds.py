import argparse
import re
import sys
from xml.etree import ElementTree

import klayout.db as db


def layer_map(tech):
    """The LEF/DEF layer map of the platform's KLayout technology."""
    text = ElementTree.parse(tech).getroot().findtext("reader-options/lefdef/layer-map")
    return db.LayerMap.from_string("\n".join(re.findall(r"'([^']*)'", text)))


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cells' layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the standard cells")
    parser.add_argument("--black-box", default="fakeram_.*", help="masters that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = db.Layout()
    for path in args.gds:
        cells.read(path)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = cells.dbu
    config.layer_map = layer_map(args.tech)
    config.create_other_layers = False
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_routing = True
    config.routing_datatype = 0
    config.produce_special_routing = True
    config.special_routing_datatype = 0
    config.produce_via_geometry = True
    config.via_geometry_datatype = 0
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_cell_outlines = False
    # Masters take their drawn layout from the cells' GDS, never the LEF abstract.
    config.macro_resolution_mode = 2
    config.macro_layouts = [cells]

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELLS
    empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                    if layout.cell(instance.cell_index).bbox().empty()})
    missing = [name for name in empty if not re.fullmatch(args.black_box, re.sub(r"\$\d+$", "", name))]
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} masters, such as {missing[:5]}")

    # PINS
    # The port shapes are copied from the pin datatype to the drawn metal, so that the wires reach them.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        top.shapes(layout.layer(info.layer, 0)).insert(shapes)
        copied += shapes.size()

    layout.write(args.out)
    print(f"gds: {top.name}, {sum(1 for _ in top.each_inst())} instances, {copied} pin shapes copied, "
          f"black boxes {', '.join(name for name in empty if name not in missing) or 'none'}")


if __name__ == "__main__":
    main()
