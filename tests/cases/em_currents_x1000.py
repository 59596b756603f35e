#!/usr/bin/env python3
# ==============================================================================
# em_currents_x1000.py  Sign-off ir results with every current scaled
# ==============================================================================

import argparse
import glob
import os
import re
import shutil

parser = argparse.ArgumentParser(description="Copy the ir folder of a sign-off run with its grid currents scaled")
parser.add_argument("run", help="sign-off run folder, holding ir/")
parser.add_argument("out", help="new run folder")
parser.add_argument("--factor", type=float, default=1000.0)
args = parser.parse_args()

source = os.path.join(args.run, "ir")
target = os.path.join(args.out, "ir")
os.makedirs(target)

# Solver scripts as they are, so the check reads the same database
scripts = glob.glob(os.path.join(source, "*.tcl"))
if not scripts:
    raise SystemExit(f"em_currents_x1000: {source} holds no solver script")
for script in scripts:
    shutil.copy(script, target)

# Segment currents
for path in glob.glob(os.path.join(source, "*.current.csv")):
    with open(path) as stream, open(os.path.join(target, os.path.basename(path)), "w") as out:
        out.write(stream.readline())
        for line in stream:
            words = line.rstrip("\n").split(",")
            words[6] = f"{float(words[6]) * args.factor:.3e}"
            out.write(",".join(words) + "\n")

# The load is scaled with the currents, so the sources still balance it and
# only the current limits can fail
for path in glob.glob(os.path.join(source, "*.log")):
    with open(path) as stream:
        text = stream.read()
    text, found = re.subn(r"^(Total power\s*:\s*)(\S+)( W)$",
                          lambda match: f"{match.group(1)}{float(match.group(2)) * args.factor:.2e}{match.group(3)}",
                          text, flags=re.M)
    if found != 1:
        raise SystemExit(f"em_currents_x1000: {path} has no total power")
    with open(os.path.join(target, os.path.basename(path)), "w") as out:
        out.write(text)

print(f"em_currents_x1000: {args.out} holds the currents of {args.run} times {args.factor:g}")
