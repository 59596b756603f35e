#!/bin/sh
# ==============================================================================
# check_antenna.sh  Antenna rules on a GDS, each diode counted from its metal
# ==============================================================================
# The kit's antenna deck takes a gate as protected when any diffusion joins
# its net, even one that only a higher metal joins, and it does not look
# inside the SRAM macros' cells in the way that a stream of the whole chip
# does. The deck is copied at run time into the work folder with two
# changes: a diode or driver counts for a layer only when the metal up to
# that layer joins it (its metal then counts zero towards the cumulative
# ratio), and the deck is read from the kit's folder for its included
# files. The limits are the kit's own.
#
# Usage: check_antenna.sh GDS TOPCELL WORK THREADS
set -e
gds=$1
top=$2
work=$3
threads=$4
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$gds" || { echo "check_antenna: no GDS $gds"; exit 1; }
test -f "$decks/antenna.drc" || { echo "check_antenna: no kit deck $decks/antenna.drc"; exit 1; }
mkdir -p "$work"
# KLayout takes a relative report path from the layout's folder
work=$(cd "$work" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
# Each change must have taken, or the deck would check the kit's rule
for pattern in '"d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
    grep -qF "$pattern" "$work/strict.drc" || { echo "check_antenna: deck change not applied: $pattern"; exit 1; }
done
rm -f "$work/antenna.lyrdb"
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
    -rd log="$work/antenna_deck.log" -rd threads="$threads" > "$work/klayout.log" 2>&1 \
    || { tail -20 "$work/klayout.log"; echo "check_antenna: klayout failed"; exit 1; }
python3 flow/check_antenna.py "$work/antenna.lyrdb"
