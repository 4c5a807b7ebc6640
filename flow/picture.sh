#!/usr/bin/env bash
# Placement picture of a database
#
# usage: picture.sh ODB PNG
#   Draws cells and macros without wires, then cuts the palette to eight
#   colours to keep the file small.
set -euo pipefail

database=$1
picture=$2
script=$(mktemp --suffix=.tcl)
trap 'rm -f "$script" "$picture.full.png"' EXIT
cat > "$script" <<TCL
read_db $database
save_image -width 700 -display_option {Layers/* false} -display_option {Nets/* false} $picture.full.png
TCL
echo "picture: drawing $database"
QT_QPA_PLATFORM=offscreen openroad -exit -no_init "$script"
magick "$picture.full.png" -colors 8 -depth 4 "$picture"
echo "picture: $picture ($(stat -c %s "$picture") bytes)"
