# Deliberate test fault for the top supply check: the abstract's VSS pins moved from M9 to M8.
# There they lie under the block's M8 obstruction, out of reach of the top's Pad straps.

import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r"  PIN VSS\n.*?  END VSS\n", text, re.S)
if pin is None or "LAYER M9 ;" not in pin.group(0):
    sys.exit("no VSS pin on M9 in " + source)
moved = pin.group(0).replace("LAYER M9 ;", "LAYER M8 ;")
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
with open(target, "w") as out:
    out.write("# Test fault written by tests/cases/faults/vss_pins_on_m8.py from " + source + "\n")
    out.write(text[:pin.start()] + moved + text[pin.end():])
print("VSS pins moved to M8 in " + target)
