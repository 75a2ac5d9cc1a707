import re
import sys

# Three faults in a copy of the abstract: link_vc[2] renamed link_vc_2, the
# shape of xbar_data[17] moved 5 um south, and an M8 obstruction over the block.
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

renamed = text.replace("PIN link_vc[2]\n", "PIN link_vc_2\n").replace("END link_vc[2]\n", "END link_vc_2\n")
if renamed == text:
    sys.exit("abstract_faults: no pin link_vc[2]")


def move_south(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{x1:g} {y1 - 5:g} {x2:g} {y2 - 5:g} ;"


pin = re.search(r"PIN xbar_data\[17\]\n.*?END xbar_data\[17\]\n", renamed, re.S)
if not pin:
    sys.exit("abstract_faults: no pin xbar_data[17]")
moved = re.sub(r"(RECT\s+)([-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+) ;", move_south, pin.group(0))
faulty = renamed[:pin.start()] + moved + renamed[pin.end():]

obstruction = faulty.rfind("  END\nEND iport")
if obstruction < 0:
    sys.exit("abstract_faults: no obstruction block")
faulty = faulty[:obstruction] + "    LAYER M8 ;\n     RECT  0 0 10 10 ;\n" + faulty[obstruction:]

with open(target, "w") as handle:
    handle.write(faulty)
