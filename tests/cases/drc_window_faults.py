import json
import shutil
import sys
from pathlib import Path

import klayout.db as kdb

main_folder, out = Path(sys.argv[1]).resolve(), Path(sys.argv[2])
shutil.rmtree(out, ignore_errors=True)


def linked_copy(name):
    folder = out / name / "drc"
    folder.mkdir(parents=True)
    shutil.copy(main_folder.parent / "report.json", folder.parent)
    for path in main_folder.iterdir():
        (folder / path.name).symlink_to(path)
    return folder


# NO WINDOW FILE
(out / "empty" / "drc").mkdir(parents=True)
shutil.copy(main_folder.parent / "report.json", out / "empty")

# A WINDOW LOG CUT SHORT
folder = linked_copy("unfinished")
(folder / "window0.log").unlink()
(folder / "window0.log").write_text("")

# A WINDOW ABOVE THE DIE
# One wire inside the die and one 6 um above its top edge.
folder = linked_copy("outside")
layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("iport")
metal = layout.layer(20, 0)
top.shapes(metal).insert(kdb.DBox(10.0, 170.0, 12.0, 170.1))
top.shapes(metal).insert(kdb.DBox(10.0, 190.0, 12.0, 190.1))
(folder / "window1.gds").unlink()
layout.write(str(folder / "window1.gds"))

# A WINDOW SPREAD OVER THE DIE
# Two short wires 90 um apart, which no single window and its margin reach.
folder = linked_copy("spread")
layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("iport")
metal = layout.layer(20, 0)
top.shapes(metal).insert(kdb.DBox(10.0, 10.0, 12.0, 10.1))
top.shapes(metal).insert(kdb.DBox(60.0, 100.0, 62.0, 100.1))
(folder / "window0.gds").unlink()
layout.write(str(folder / "window0.gds"))

# A DRC THAT COULD NOT RUN
folder = linked_copy("error")
report = json.loads((folder.parent / "report.json").read_text())
report["checks"]["drc"]["status"] = "fail"
report["checks"]["drc"]["items"].append({"name": "deck", "status": "error", "text": "deck.drc stopped early"})
(folder.parent / "report.json").write_text(json.dumps(report))

# A MARKER IN A JUDGED RULE
# One M2 width marker inside window0, which the report counts as judged.
folder = linked_copy("marker")
(folder / "violations.txt").unlink()
(folder / "violations.txt").write_text((main_folder / "violations.txt").read_text() + "M2.W.1 30.0 120.0 30.1 120.018\n")
report = json.loads((folder.parent / "report.json").read_text())
drc = report["checks"]["drc"]
drc["status"] = "fail"
drc["items"].append({"name": "rule/M2.W.1", "status": "fail", "text": "1 marker; stock blocks have none"})
drc["figures"]["drc_violations"]["value"] = 1
(folder.parent / "report.json").write_text(json.dumps(report))
