#!/bin/sh
# Rewrite a stage's stamp only when the content of its inputs has changed.
set -e
stamp=$1
shift
next=$stamp.next.$$
{
    for file in "$@"; do
        sha256sum "$file"
    done
    echo "THREADS=$THREADS"
} > "$next"
if cmp -s "$next" "$stamp"; then
    rm -f "$next"
else
    mv "$next" "$stamp"
fi
