#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# release_manifest.sh : size and SHA-256 table of a views folder
# -----------------------------------------------------------------------------
# Usage: scripts/release_manifest.sh VIEWS_DIR > table.rst

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: release_manifest.sh VIEWS_DIR" >&2
  exit 2
fi
views=$1

if [ ! -d "$views" ]; then
  echo "release_manifest: $views is not a folder" >&2
  exit 1
fi
for tool in sha256sum stat; do
  if ! command -v "$tool" > /dev/null; then
    echo "release_manifest: $tool is not installed" >&2
    exit 1
  fi
done

# ------------------------------------------------------------------ files
# The tool logs and make's content stamps sit in the same folder and are no view.
mapfile -t files < <(cd "$views" && LC_ALL=C find . -maxdepth 1 -type f ! -name '*.log' ! -name '*.stamp' -printf '%f\n' | LC_ALL=C sort)
if [ ${#files[@]} -eq 0 ]; then
  echo "release_manifest: no views in $views" >&2
  exit 1
fi

names=()
sizes=()
sums=()
for name in "${files[@]}"; do
  path=$views/$name
  if [ ! -r "$path" ] || [ ! -s "$path" ]; then
    echo "release_manifest: $path is empty or unreadable" >&2
    exit 1
  fi
  size=$(stat -c %s "$path")
  sum=$(sha256sum "$path" | cut -d ' ' -f 1)
  if [[ ! $sum =~ ^[0-9a-f]{64}$ ]]; then
    echo "release_manifest: no checksum for $path" >&2
    exit 1
  fi
  names+=("$name")
  sizes+=("$size")
  sums+=("$sum")
done

# ------------------------------------------------------------------ table
name_width=4
size_width=5
for index in "${!names[@]}"; do
  if (( ${#names[index]} > name_width )); then
    name_width=${#names[index]}
  fi
  if (( ${#sizes[index]} > size_width )); then
    size_width=${#sizes[index]}
  fi
done

rule=$(printf '%s  %s  %s' "$(printf '%*s' "$name_width" '' | tr ' ' '=')" \
  "$(printf '%*s' "$size_width" '' | tr ' ' '=')" "$(printf '%64s' '' | tr ' ' '=')")

echo "$rule"
printf '%-*s  %*s  %s\n' "$name_width" "File" "$size_width" "Bytes" "SHA-256"
echo "$rule"
for index in "${!names[@]}"; do
  printf '%-*s  %*s  %s\n' "$name_width" "${names[index]}" "$size_width" "${sizes[index]}" "${sums[index]}"
done
echo "$rule"
