#!/bin/sh
# The stamp (first argument) gets the hash of the other files' content, and keeps its date when
# the hash is unchanged, so that make redoes a stage only when an input's content changed.
stamp=$1
shift
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$new" > "$stamp"
fi
