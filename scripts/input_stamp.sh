#!/bin/sh
# input_stamp.sh OUT FILE...
# Writes to OUT a digest of the content of the named files and of the
# string in STAMP_EXTRA (the make variables that a stage reads), and
# rewrites OUT only when that digest changes. A target that depends on OUT
# is then made again when the content of its inputs changes, and not when
# only their dates do, as they all do in a fresh checkout.
set -eu
out=$1
shift
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "input_stamp.sh: no input file $file" >&2
    exit 1
  fi
done
# A file is named relative to the current folder, so that a checkout in
# another folder, whose make passes some inputs by absolute path, reads the
# same digest.
here=$(pwd -P)
digest=$({
  for file in "$@"; do
    name=${file#"$here"/}
    name=${name#"$PWD"/}
    printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$name"
  done
  printf '%s\n' "${STAMP_EXTRA:-}"
} | sha256sum | cut -d' ' -f1)
if [ -f "$out" ] && [ "$(cat "$out")" = "$digest" ]; then
  exit 0
fi
mkdir -p "$(dirname "$out")"
printf '%s\n' "$digest" > "$out"
echo "input_stamp.sh: inputs of $(basename "$out") changed"
