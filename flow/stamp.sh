#!/bin/sh
# Stamps of a stage's inputs, so that a stage runs again only when their
# content changes.
#   stamp.sh check STAMP [INPUT ...] [-s SETTING ...]   exit 0 if unchanged
#   stamp.sh write STAMP [INPUT ...] [-s SETTING ...]
# The digest covers the inputs' names and contents and the settings.
set -eu

mode=$1
stamp=$2
shift 2
listing=$(mktemp)
trap 'rm -f "$listing"' EXIT

while [ $# -gt 0 ]; do
  if [ "$1" = "-s" ]; then
    printf 'setting %s\n' "$2" >>"$listing"
    shift 2
    continue
  fi
  if [ -f "$1" ]; then
    printf '%s %s\n' "$1" "$(sha256sum <"$1" | cut -d' ' -f1)" >>"$listing"
  else
    printf '%s missing\n' "$1" >>"$listing"
  fi
  shift
done
digest=$(sha256sum <"$listing" | cut -d' ' -f1)

case $mode in
  check) [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] ;;
  write) mkdir -p "$(dirname "$stamp")" && echo "$digest" >"$stamp" ;;
  *) echo "stamp.sh: unknown mode $mode" >&2; exit 2 ;;
esac
