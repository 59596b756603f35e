#!/usr/bin/env python3
# ==============================================================================
# lef_moved_pin.py  Reference abstract with one signal pin a track off
# ==============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
from decimal import Decimal

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

parser = argparse.ArgumentParser(description="check_lef must fail on a pin moved by one track and pass on a copy")
parser.add_argument("--reference", default=os.path.join(root, "tests/fixtures/release_1_1/nyasa_aoc.lef"))
parser.add_argument("--pin", default="cen_index[0]", help="signal pin to move")
parser.add_argument("--work", help="folder for the two copies (default a temporary folder)")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# The pin and the track pitch of its layer
# ------------------------------------------------------------------------------
with open(os.path.join(root, "flow/tracks.tcl")) as stream:
    tracks = stream.read()

with open(args.reference) as stream:
    text = stream.read()

block = re.search(rf"^  PIN {re.escape(args.pin)}\n(.*?)^  END {re.escape(args.pin)}\n", text, re.M | re.S)
if not block or "USE SIGNAL" not in block.group(1):
    sys.exit(f"lef_moved_pin: no signal pin {args.pin} in {args.reference}")
layer = re.search(r"LAYER (\S+) ;", block.group(1)).group(1)
rect = re.search(r"RECT +(\S+) (\S+) (\S+) (\S+) ;", block.group(1))
pitches = re.search(rf"make_tracks {layer} .*-x_pitch (\S+) .*-y_pitch (\S+)", tracks)
for loop in re.finditer(r"foreach layer \{([^}]*)\} \{\s*make_tracks \$layer .*-x_pitch (\S+) .*-y_pitch (\S+)", tracks):
    if layer in loop.group(1).split():
        pitches = re.match(r".*-x_pitch (\S+) .*-y_pitch (\S+)", loop.group(0).splitlines()[-1])
if not pitches:
    sys.exit(f"lef_moved_pin: flow/tracks.tcl sets no tracks on {layer}")
x_pitch, y_pitch = (Decimal(value) for value in pitches.groups())

# A pin on the west or east edge moves along y, one on the south or north edge along x
left, bottom, right, top = (Decimal(value) for value in rect.groups())
width = Decimal(re.search(r"SIZE (\S+) BY", text).group(1))
if left == 0 or right == width:
    moved = (left, bottom + y_pitch, right, top + y_pitch)
else:
    moved = (left + x_pitch, bottom, right + x_pitch, top)
moved_rect = rect.group(0).replace(" ".join(rect.groups()), " ".join(str(value) for value in moved))
moved_block = block.group(0).replace(rect.group(0), moved_rect)

# ------------------------------------------------------------------------------
# The two copies and their checks
# ------------------------------------------------------------------------------
work = args.work or tempfile.mkdtemp(prefix="lef_moved_pin.")
os.makedirs(work, exist_ok=True)
moved_lef = os.path.join(work, "nyasa_aoc_moved_pin.lef")
copy_lef = os.path.join(work, "nyasa_aoc_copy.lef")
with open(moved_lef, "w") as stream:
    stream.write(text.replace(block.group(0), moved_block))
shutil.copy(args.reference, copy_lef)
print(f"lef_moved_pin: {args.pin} on {layer} moved from {' '.join(rect.groups())} to "
      f"{' '.join(str(value) for value in moved)}")


def check(new):
    result = subprocess.run([sys.executable, os.path.join(root, "flow/check_lef.py"), args.reference, new],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    return result


passed = 0
failed = 0

result = check(moved_lef)
if result.returncode == 1 and f"FAIL pin {args.pin}:" in result.stdout:
    print(f"ok   check_lef fails on {args.pin} moved by one track")
    passed += 1
else:
    print(f"FAIL check_lef gave exit {result.returncode} on {args.pin} moved by one track, without naming it")
    failed += 1

result = check(copy_lef)
if result.returncode == 0 and result.stdout.startswith("PASS"):
    print("ok   check_lef passes on an exact copy")
    passed += 1
else:
    print(f"FAIL check_lef gave exit {result.returncode} on an exact copy")
    failed += 1

if not args.work:
    shutil.rmtree(work)
print(f"lef_moved_pin: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
