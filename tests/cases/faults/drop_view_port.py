"""Fault for the view check: the crop_valid pin group taken out of a Liberty view."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
found = re.search(r'pin ?\("crop_valid"\)', text)
start = found.start() if found else -1
if start < 0:
    sys.exit("no crop_valid pin in " + path)
depth = 0
end = text.index("{", start)
while True:
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
    end += 1
open(path, "w").write(text[:start] + text[end + 1:])
print("crop_valid removed from " + path)
