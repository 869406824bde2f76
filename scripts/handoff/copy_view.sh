#!/usr/bin/env bash
# ============================================================================
# copy_view.sh : view copy with a header naming its source
# ============================================================================

# Run from the project root:
#   scripts/handoff/copy_view.sh SOURCE TARGET LINE ...
# Each LINE goes into the header as a comment of TARGET's format, and the
# copy fails on a missing or empty SOURCE.

set -euo pipefail

source_file=$1
target_file=$2
shift 2

if [ ! -s "$source_file" ]; then
  echo "handoff: FAIL, no $(basename "$target_file"): $source_file is missing or empty"
  exit 1
fi

case $target_file in
  *.lib)       open="/* "; close=" */" ;;
  *.lef|*.sdc) open="# ";  close="" ;;
  *.v|*.spef)  open="// "; close="" ;;
  *.rst)       open=".. "; close="" ;;
  *)           echo "handoff: FAIL, no comment format for $target_file"; exit 1 ;;
esac

mkdir -p "$(dirname "$target_file")"
{
  for line in "$@"; do
    echo "$open$line$close"
  done
  # A blank line ends the last RST comment.
  if [ "$open" = ".. " ]; then
    echo
  fi
  cat "$source_file"
} > "$target_file.part"
mv "$target_file.part" "$target_file"
