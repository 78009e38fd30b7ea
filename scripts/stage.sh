#!/bin/sh
set -eu

target=$1
log=$2
shift 2
inputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
if [ $# -eq 0 ]; then
  echo "usage: stage.sh TARGET LOG INPUT... -- COMMAND..." >&2
  exit 2
fi
shift

for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "stage.sh: $target needs $input, which is missing" >&2
    exit 1
  fi
done

# A stage is redone when the bytes of its inputs or its command line change,
# never for file dates, because a fresh checkout beside an old build folder
# gives every file a new date.
sum=$(
  for input in $inputs; do
    printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -c1-64)"
  done | { cat; printf '%s\n' "$*"; } | sha256sum | cut -c1-64
)

if [ -f "$target" ] && [ -f "$target.sum" ] && [ "$(cat "$target.sum")" = "$sum" ]; then
  echo "stage.sh: $target is up to date"
  exit 0
fi

rm -f "$target.sum"
mkdir -p "$(dirname "$target")" "$(dirname "$log")"
echo "stage.sh: building $target (log $log)"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 40 "$log" >&2
  echo "stage.sh: $target failed after $(( $(date +%s) - start )) s, see $log" >&2
  exit 1
fi
if [ ! -f "$target" ]; then
  tail -n 40 "$log" >&2
  echo "stage.sh: the command did not write $target" >&2
  exit 1
fi
echo "$sum" > "$target.sum"
echo "stage.sh: $target built in $(( $(date +%s) - start )) s"
