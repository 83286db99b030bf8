#!/usr/bin/env bash
# Builds the run-time ASAP7 platform without the withdrawn node-table macro.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
target=${1:-$root/build/platform/asap7}
withdrawn=fakeram_256x128

mkdir -p "$target"
rsync -a --delete --exclude "*${withdrawn}*" "$source_dir/" "$target/"

# drop the macro from any list or configuration that still names it
{ grep -rlZ --binary-files=without-match "$withdrawn" "$target" || true; } \
  | xargs -0r sed -i "/${withdrawn}/d"

# gds and compressed liberty are binary, so search them byte by byte
left=$( { grep -rla "$withdrawn" "$target" || true; \
          find "$target" -name '*.gz' -exec zgrep -l "$withdrawn" {} + || true; } )
if [ -n "$left" ]; then
  echo "setup_platform: $withdrawn still named in:" >&2
  echo "$left" >&2
  exit 1
fi

echo "setup_platform: $target ready without $withdrawn"
