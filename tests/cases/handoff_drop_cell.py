# Layout with a block removed

import pya

# Remove the block and every cell that only it uses
layout = pya.Layout()
layout.read(source)
layout.prune_cell(layout.cell(cell).cell_index(), -1)
layout.write(target)
print(f"handoff_drop_cell: wrote {target} without {cell}")
