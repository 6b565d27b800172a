#!/usr/bin/env python3
"""Fault for the scan shift simulation: ties the scan input of one flop in the middle of chain 3 to 0."""

import re
import sys

netlist_path, chains_path = sys.argv[1:3]

chain = []
current = None
with open(chains_path) as chains:
    for line in chains:
        if line.startswith("chain "):
            current = int(line.split()[1])
        elif current == 3 and line.strip():
            chain.append(line.strip().replace("\\", ""))
if len(chain) < 100:
    sys.exit("chain 3 has %d flops in %s" % (len(chain), chains_path))
victim = chain[len(chain) // 2]

with open(netlist_path) as netlist:
    text = netlist.read()
instance = re.compile(r"(\\%s\s*\((?:[^;]*?)\.SI\()([^)]*)(\))" % re.escape(victim))
text, count = instance.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit("no scan input of %s in %s" % (victim, netlist_path))
with open(netlist_path, "w") as netlist:
    netlist.write(text)
print("scan input of %s tied to 0" % victim)
