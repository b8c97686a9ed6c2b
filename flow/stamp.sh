#!/bin/sh
# Two makes may check one stage side by side, so each writes its own draft and replaces the stamp in one
# step.
set -e
stamp=$1
shift
new=$stamp.new.$$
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
