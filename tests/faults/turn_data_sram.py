import re
import sys
from pathlib import Path

# Deliberate test bug: the second data SRAM from the west is turned to R0, so its
# address and control pins face north and away from the tag compare.
path = Path(sys.argv[1])
text = path.read_text()
placements = list(re.finditer(r"^(\s*- \S+ fakeram_256x128 \+ \w+ \( (-?\d+) -?\d+ \) )(\S+)", text, re.M))
second = sorted(placements, key=lambda match: int(match[2]))[1]
path.write_text(text[:second.start(3)] + "N" + text[second.end(3):])
print(f"turned {second[1].split()[1]} from {second[3]} to N")
