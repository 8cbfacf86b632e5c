#!/bin/bash
# usage: keyed.sh STAGE OUTPUT -- INPUT... -- COMMAND...
set -euo pipefail

stage=$1
output=$2
shift 2
[ "$1" = "--" ] || { echo "keyed.sh: expected -- after OUTPUT" >&2; exit 2; }
shift

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
[ $# -gt 0 ] || { echo "keyed.sh: expected -- before COMMAND" >&2; exit 2; }
shift
[ $# -gt 0 ] || { echo "keyed.sh: no command for $stage" >&2; exit 2; }

for file in "${inputs[@]}"; do
    [ -f "$file" ] || { echo "keyed.sh: $stage: missing input $file" >&2; exit 1; }
done

# key from the command and the inputs' content
mkdir -p build/keys
key=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
keyfile=build/keys/$stage.key

if [ -e "$output" ] && [ -f "$keyfile" ] && [ "$(cat "$keyfile")" = "$key" ]; then
    echo "$stage: up to date"
    exit 0
fi

rm -f "$keyfile"
echo "$stage: running $*"
"$@"
[ -e "$output" ] || { echo "keyed.sh: $stage did not write $output" >&2; exit 1; }
echo "$key" > "$keyfile"
