#!/bin/sh
# fingerprint.sh STAMP CONFIG "SECTIONS" FILE...
# Writes the hash of the named sections of CONFIG (each opens with a comment after a blank line) and of the files to STAMP, and touches
# STAMP only when that hash changes, so that make redoes a stage on content, not dates.
stamp=$1
config=$2
sections=" $3 "
shift 3
mkdir -p "$(dirname "$stamp")"
{
  awk -v want="$sections" 'BEGIN { blank = 1 } /^# / && blank { s = $2; gsub(/[^a-z]/, "", s) } { blank = $0 == "" } s == "" || index(want, " " s " ")' "$config"
  for file in "$@"; do
    printf '%s\n' "$file"
    cat "$file"
  done
} | sha256sum > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
