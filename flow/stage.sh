#!/usr/bin/env bash
# Hash-stamped flow stage
set -euo pipefail

# Split NAME OUTPUT INPUT... -- COMMAND...

name=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -eq 0 ]; then
  echo "stage.sh: $name has no command" >&2
  exit 2
fi
shift

stamp_dir=build/flow/stamps
mkdir -p "$stamp_dir"
stamp=$stamp_dir/$name.sha256

# Hash the inputs by content, in a fixed order
for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "stage.sh: $name input $input is missing" >&2
    exit 1
  fi
done
hash=$(sha256sum "${inputs[@]}" | sha256sum | cut -d' ' -f1)

# Skip the stage while its output exists and its inputs are unchanged
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "flow: $name is up to date"
  exit 0
fi

# Only show the command under make -n, which still runs this script
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [ -n "$flags" ] && [ "${flags#-}" = "$flags" ] && [ "${flags#*n}" != "$flags" ]; then
  echo "flow: $name would run: $*"
  exit 0
fi

echo "flow: running $name"
rm -f "$stamp"
start=$(date +%s)
"$@"
if [ ! -f "$output" ]; then
  echo "stage.sh: $name did not write $output" >&2
  exit 1
fi
echo "$hash" > "$stamp"
echo "flow: $name done in $(( $(date +%s) - start )) s"
