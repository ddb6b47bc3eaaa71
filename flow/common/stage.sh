#!/bin/sh
# stage.sh STAMP PREVIOUS SECTION CONFIGS -- FILES -- MAKE ARGUMENTS
# Runs the make arguments unless the stamp already holds the hash of the
# previous stamp, the named section of each config and the files. Paths count
# from the checkout, so a stamp holds in a fresh checkout at another place.
set -e
stamp=$1
previous=$2
section=$3
shift 3
configs=
while [ "$1" != "--" ]; do configs="$configs $1"; shift; done
shift
files=
while [ "$1" != "--" ]; do files="$files $1"; shift; done
shift

hash=$( {
  [ -z "$previous" ] || cat "$previous"
  for config in $configs; do
    awk -v section="# $section" '/^# [A-Z ]+$/ { keep = ($0 == section) } keep' "$config"
  done
  for file in $files; do
    echo "$file"
    cat "$file"
  done
  echo "$@"
} | sed "s|$PWD/||g" | sha256sum | cut -d' ' -f1 )

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$(basename "$stamp" .stamp): up to date"
  exit 0
fi
rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
