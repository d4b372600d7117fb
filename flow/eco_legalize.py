# Logic ECO: new cells into free sites nearest to where repair left them
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_sites  # noqa: E402

input_db, cells_path, output_db = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(input_db)
block = design.getBlock()

names = [line.strip() for line in open(cells_path) if line.strip()]
cells = [block.findInst(name) for name in names]
missing = [name for name, inst in zip(names, cells) if inst is None]
if missing:
    raise SystemExit(f"error: {len(missing)} listed cells are not in the database, first {missing[0]}")

sites = eco_sites.SiteMap(block, movable=set(names))
print(f"{sites.free_count()} free sites")
sites.legalize(cells)
odb.write_db(block.getDataBase(), output_db)
