#!/usr/bin/env python3
# Deliberate test bug: deletes the first cell that a sign-off configuration excepts from its frozen layout.
import re
import sys
config = sys.argv[1]
text = open(config).read()
cut, count = re.subn(r'(except = \[\n)  "[^"]+",\n', r"\1", text, count=1)
if count != 1:
    print(f"{config}: no excepted cell found")
    sys.exit(1)
with open(config, "w") as stream:
    stream.write(cut)
print(f"{config}: the first excepted cell is gone")
