#!/bin/sh
# =============================================================================
# stamp.sh : content stamp of a stage's inputs
# =============================================================================
# Usage: stamp.sh STAMP ITEM...  where ITEM is a file or set:NAME=VALUE.
# The stamp is rewritten only when a sum changes, so make redoes a stage
# after a change of content and never after a bare change of date.

stamp=$1
shift
mkdir -p "$(dirname "$stamp")" || exit 1
next="$stamp.next"

for item in "$@"; do
  case "$item" in
    set:*)
      echo "$item"
      ;;
    *)
      if [ ! -f "$item" ]; then
        echo "stamp.sh: missing input $item" >&2
        exit 1
      fi
      sha256sum "$item" || exit 1
      ;;
  esac
done > "$next" || { rm -f "$next"; exit 1; }

if cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
fi
