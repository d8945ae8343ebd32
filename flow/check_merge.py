#!/usr/bin/env python3
import sys

import klayout.db as db


def main(top_path, block_path):
    block = db.Layout()
    block.read(block_path)
    if len(block.top_cells()) != 1:
        print(f"FAIL {block_path} has {len(block.top_cells())} top cells")
        return 1
    block_cell = block.top_cell()
    name = block_cell.name

    top = db.Layout()
    top.read(top_path)
    merged = top.cell(name)
    if merged is None:
        print(f"FAIL no cell {name} in {top_path}")
        return 1
    if merged.is_empty() or merged.child_instances() == 0:
        print(f"FAIL cell {name} in {top_path} is empty, so the block was not merged")
        return 1
    placed = sum(1 for parent in merged.each_parent_inst())
    if placed == 0:
        print(f"FAIL cell {name} is not placed in {top_path}")
        return 1

    # The merge reads the kit's cells a second time with the block, so only the block's
    # own shapes, labels and instances are compared, not the cells below it.
    problems = []
    for index in block.layer_indexes():
        info = block.get_info(index)
        other = top.find_layer(info.layer, info.datatype)
        shapes = db.Region(block_cell.shapes(index))
        merged_shapes = db.Region() if other is None else db.Region(merged.shapes(other))
        if not (shapes ^ merged_shapes).is_empty():
            problems.append(f"shapes on {info.layer}/{info.datatype}")
        texts = sorted((s.text_string, str(s.text_pos)) for s in block_cell.shapes(index).each() if s.is_text())
        merged_texts = [] if other is None else sorted(
            (s.text_string, str(s.text_pos)) for s in merged.shapes(other).each() if s.is_text())
        if texts != merged_texts:
            problems.append(f"labels on {info.layer}/{info.datatype}")
    instances = sorted((block.cell(i.cell_index).name, str(i.cplx_trans), i.size())
                       for i in block_cell.each_inst())
    merged_instances = sorted((top.cell(i.cell_index).name, str(i.cplx_trans), i.size())
                              for i in merged.each_inst())
    if instances != merged_instances:
        problems.append(f"instances: {len(instances)} in the block, {len(merged_instances)} in the top")
    if problems:
        print(f"FAIL cell {name} in {top_path} differs from {block_path}: {', '.join(problems)}")
        return 1
    print(f"merge PASS {name} in {top_path}, {placed} instances, equal to {block_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_merge.py TOP_GDS BLOCK_GDS")
    sys.exit(main(*sys.argv[1:]))
