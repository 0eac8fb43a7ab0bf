#!/bin/bash
# Runs the proofs of this folder in a build folder: run.sh [--source DIR] OUT FILE.sby [TASK...]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
source=()
if [ "$1" = --source ]; then
  source=(--source "$(cd "$2" && pwd)")
  shift 2
fi
out=$(mkdir -p "$1" && cd "$1" && pwd)
job=$2
shift 2

python3 "$here/formal_copy.py" "${source[@]}" "$out/rtl"
cp "$here"/*.sv "$here/$job" "$out/"
cd "$out"
sby -f "$job" "$@"
