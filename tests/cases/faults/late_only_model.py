"""Deliberate test fault for the view check: the early model of a corner replaced by its late model, renamed, so that every clock-to-output arc holds the late figure alone as in release 1.0."""

import re
import sys

views, corner = sys.argv[1:]
late = open(f"{views}/roia_{corner}_late.lib").read()
early, count = re.subn(rf"\blibrary \(roia_{corner}_late\)", f"library (roia_{corner}_early)", late)
if count != 1:
    sys.exit(f"no library roia_{corner}_late in {views}/roia_{corner}_late.lib")
open(f"{views}/roia_{corner}_early.lib", "w").write(early)
print(f"roia_{corner}_early.lib now holds the late figures")
