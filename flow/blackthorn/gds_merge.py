# GDS of the blackthorn top: the final DEF, the kit's cells and the tile's
# own GDS. Run as: klayout -zz -r gds_merge.py -rd tech_file=... -rd in_def=...
#   -rd design_name=... -rd cell_files="A.gds B.gds" -rd block_files="T.gds" -rd out_file=...
import sys

import pya


def layer_index(layout, source, index):
    return layout.layer(source.get_info(index))


def merge():
    tech = pya.Technology()
    tech.load(tech_file)
    layout = pya.Layout()
    layout.read(in_def, tech.load_layout_options)
    top = layout.cell(design_name)
    if top is None:
        print(f"[ERROR] the DEF has no cell {design_name}")
        return 1

    # LEF views of cells and blocks give way to their layouts. The DEF's own
    # vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in cell_files.split():
        layout.read(name)
    kit_cells = {cell.name for cell in layout.each_cell() if not cell.is_empty() and not cell.name.startswith("VIA_")}

    # A block's GDS repeats the kit's cells, which are taken from the kit
    # once, and vias whose names may meet the top's, which it keeps under
    # names of its own.
    errors = 0
    for name in block_files.split():
        block = pya.Layout()
        block.read(name)
        block_top = block.top_cell()
        target = layout.cell(block_top.name)
        if target is None:
            print(f"[ERROR] the DEF places no {block_top.name}")
            errors += 1
            continue
        if abs(block.dbu - layout.dbu) > 1e-12:
            print(f"[ERROR] {name} has a database unit of {block.dbu} um, the top {layout.dbu} um")
            errors += 1
            continue
        mapping = {block_top.cell_index(): target.cell_index()}
        order = [block_top.cell_index()]
        order.extend(block_top.called_cells())
        for index in order:
            if index in mapping:
                continue
            source = block.cell(index)
            if source.name in kit_cells:
                mapping[index] = layout.cell(source.name).cell_index()
                continue
            new_name = source.name if layout.cell(source.name) is None else f"{block_top.name}_{source.name}"
            mapping[index] = layout.add_cell(new_name)
        for index in order:
            source = block.cell(index)
            if source.name in kit_cells and index != block_top.cell_index():
                continue
            destination = layout.cell(mapping[index])
            for layer in block.layer_indexes():
                shapes = source.shapes(layer)
                if not shapes.is_empty():
                    destination.shapes(layer_index(layout, block, layer)).insert(shapes)
            for instance in source.each_inst():
                array = instance.cell_inst.dup()
                array.cell_index = mapping[array.cell_index]
                destination.insert(array)
        own = [index for index in order if block.cell(index).name not in kit_cells]
        print(f"[INFO] {block_top.name} from {name}: {len(order)} cells, {len(own)} of its own")

    # the top and what it calls, alone
    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(design_name).copy_tree(top)
    for cell in result.each_cell():
        if cell.is_empty():
            print(f"[ERROR] cell {cell.name} has no layout")
            errors += 1
    for cell in result.top_cells():
        if cell.name != design_name:
            print(f"[ERROR] orphan cell {cell.name}")
            errors += 1
    result.write(out_file)
    print(f"[INFO] {out_file}: {sum(1 for _ in result.each_cell())} cells, {errors} errors")
    return errors


sys.exit(1 if merge() else 0)
