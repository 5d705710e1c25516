#!/usr/bin/env bash
# Writes OUT/rtl: the frozen RTL of rtl/ with the given patches applied in
# order. A patch that does not apply cleanly fails. Files whose content is
# unchanged keep their dates.
# Usage: scripts/eco_rtl.sh OUT PATCH...
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
shift
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r rtl "$work/rtl"
for patch in "$@"; do
  patch --quiet --forward --no-backup-if-mismatch -p1 -d "$work" < "$patch" \
    || { echo "eco_rtl: $patch does not apply to the frozen RTL"; exit 1; }
done
if find "$work" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "eco_rtl: a patch left rejects"; exit 1
fi
mkdir -p "$out/rtl"
for file in "$work"/rtl/*.sv; do
  cmp -s "$file" "$out/rtl/$(basename "$file")" || cp "$file" "$out/rtl/"
done
for file in "$out"/rtl/*.sv; do
  test -e "$work/rtl/$(basename "$file")" || rm "$file"
done
echo "eco_rtl: $out/rtl from $(ls "$work/rtl" | wc -l) files and $# patches"
