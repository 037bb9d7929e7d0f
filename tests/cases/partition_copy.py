# The third placement from the west takes a copy of the partition with one
# Metal2 shape less, pin rd_data0[0] of the top's abstract moves 0.48 um
# east, and the top's abstract gains a Metal3 obstruction in the edge band
# that the partition's fill leaves free.
original = top_layout.cell(args.partition)
spare = top_layout.create_cell(args.partition + "_spare")
spare.copy_instances(original)
spare.copy_shapes(original)
metal2 = top_layout.find_layer(8, 0)
removed = next(iter(spare.shapes(metal2).each()))
print("fault: %s without %s on 8/0" % (spare.name, removed))
spare.shapes(metal2).erase(removed)
placed = sorted((instance for instance in top_layout.cell("tdec").each_inst()
                 if instance.cell_index == original.cell_index()), key=lambda instance: instance.trans.disp.x)
placed[2].cell_index = spare.cell_index()

pin_at = top_lef.index("  PIN rd_data0[0]\n")
rect_at = re.compile(r"^\s*RECT ", re.M).search(top_lef, pin_at).end()
line_end = top_lef.index(";", rect_at)
x0, y0, x1, y1 = map(float, top_lef[rect_at:line_end].split())
print("fault: rd_data0[0] moved from x %.3f to %.3f" % (x0, x0 + 0.48))
top_lef = top_lef[:rect_at] + " %.3f %.3f %.3f %.3f " % (x0 + 0.48, y0, x1 + 0.48, y1) + top_lef[line_end:]

obstructions_at = top_lef.index("  OBS\n")
top_lef = top_lef[:obstructions_at + 7] + "    LAYER Metal3 ;\n      RECT 2.000 2.000 6.000 6.000 ;\n" + top_lef[obstructions_at + 7:]
print("fault: Metal3 obstruction added at 2.000 2.000 6.000 6.000")
