#!/usr/bin/env python3
# Deliberate test bug: adds a comment line to the rebuilt release top's final DEF, which changes no shape.

DEF = "build/bicske_dds/final/final.def"

with open(DEF, "a") as stream:
    stream.write("# deliberate test bug\n")
print(f"{DEF}: one comment line added")
