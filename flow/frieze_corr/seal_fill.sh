#!/bin/bash
# seal ring and fill in the top cell: seal_fill.sh DEF MERGED_GDS OUT_GDS
set -euo pipefail
def=$1
merged=$2
out=$3
work=$(dirname "$out")/seal_fill
mkdir -p "$work"
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
scripts=$KLAYOUT_PATH/tech/scripts

# top cell and die from the DEF
top=$(awk '$1 == "DESIGN" { print $2; exit }' "$def")
read -r left bottom width height < <(awk '$1 == "UNITS" { units = $4 }
  $1 == "DIEAREA" { print $3 / units, $4 / units, ($7 - $3) / units, ($8 - $4) / units; exit }' "$def")

# seal ring at the die edge; the kit's script takes its width along y
klayout -n sg13g2 -zz -r "$scripts/sealring.py" -rd input="$merged" -rd output="$work/sealed.gds" \
  -rd width="$height" -rd height="$width" -rd offset_x="$left" -rd offset_y="$bottom" > "$work/sealring.log" 2>&1 \
  || { tail "$work/sealring.log"; exit 1; }

# activ and poly fill outside the cells, metal fill everywhere
klayout -zz -r "$(dirname "$0")/fill.py" -rd input="$work/sealed.gds" -rd output="$work/filled.gds" -rd top="$top" \
  | tee "$work/fill.log"

# top metal fill; fill.py does the rest, since the kit's activ and poly step runs for hours on this die
# and its metal squares leave the array's windows under their density
klayout -n sg13g2 -zz -r "$scripts/filler.py" -rd output_file="$out" -rd no_activ -rd no_metal "$work/filled.gds" \
  > "$work/filler.log" 2>&1 || { tail "$work/filler.log"; exit 1; }
rm "$work/sealed.gds" "$work/filled.gds"
