#!/bin/sh
set -e
stamp=$1
shift
new=$stamp.new
: > "$new"
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sha256sum "$1" >> "$new"
    shift
done
[ $# -gt 0 ] && shift
for setting in "$@"; do
    echo "$setting" >> "$new"
done
if cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
    echo "stamp: $stamp changed"
fi
