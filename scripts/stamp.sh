#!/bin/sh
set -e
stamp=$1
shift

# The stamp keeps its date while every checksum stays the same.
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
    exit 0
fi
if [ -f "$stamp" ]; then
    changed=$(diff "$stamp" "$stamp.new" | sed -n 's/^> [0-9a-f]*  //p' | tr '\n' ' ')
    echo "$(basename "$stamp"): new content in $changed"
fi
mv "$stamp.new" "$stamp"
