#!/bin/sh
# Make compares the file's date, so it is written only when the settings change.
set -f
file=$1
if [ $# -ne 1 ] || [ -z "${STAGE_SETTINGS+set}" ]; then
  echo "usage: STAGE_SETTINGS='NAME=VALUE ...' stage_settings.sh FILE" >&2
  exit 2
fi

[ -d "${file%/*}" ] || mkdir -p "${file%/*}" || exit 1
printf '%s\n' $STAGE_SETTINGS > "$file.part" || exit 1
if cmp -s "$file.part" "$file"; then
  rm -f "$file.part"
  exit 0
fi

if [ -f "$file" ]; then
  change=$(diff "$file" "$file.part" | sed -n 's/^< /-/p; s/^> /+/p' | tr '\n' ' ')
  echo "settings: $file changed: ${change% }"
fi
mv -f "$file.part" "$file"
