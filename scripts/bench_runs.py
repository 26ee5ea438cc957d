#!/usr/bin/env python3
"""Print the RTL and bench files, the bench top, its include folders or the runs of a level's design JSON."""
import json
import sys

design = json.load(open(f"designs/{sys.argv[1]}.json"))
bench = design["bench"]
if sys.argv[2] == "files":
    print(" ".join(design["files"] + bench["files"]))
elif sys.argv[2] == "top":
    print(bench["top"])
elif sys.argv[2] == "inc":
    print(" ".join(f"-I {folder}" for folder in bench["inc"]))
else:
    for run in bench["plusargs"]:
        print(" ".join(word for word in run.split() if not word.startswith("+verilator")))
