# Bad floorplan input
import sys

import odb

# Turn the west leaf RAM from MY to R0 in a scratch copy
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
ram = block.findInst("u_leaf_ram_a/u_macro")
if ram is None:
    print("bad_floorplan: u_leaf_ram_a/u_macro is missing")
    sys.exit(2)
ram.setPlacementStatus("PLACED")
ram.setOrient("R0")
odb.write_db(database, sys.argv[2])
print(f"bad_floorplan: wrote {sys.argv[2]} with u_leaf_ram_a/u_macro at R0")
