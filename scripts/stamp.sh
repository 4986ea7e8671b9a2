#!/bin/sh
# Content stamp: rewrite STAMP only when the checksums of the inputs change, so that make redoes a
# stage after a content change and not after a fresh checkout that only renews the dates.
# usage: scripts/stamp.sh STAMP FILE...
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
