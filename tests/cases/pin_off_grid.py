# A Metal1 pin shape off the 5 nm grid stands in the top cell, at 1.001 um.
top_cell.shapes(index).insert(pya.Box(1001, 1001, 2001, 2001))
print("fault: Metal1 pin shape added at (1.001, 1.001)")
