#!/bin/sh
# Content stamp for a flow stage
# Usage: hashed.sh STAMP SETTINGS FILE... -- COMMAND...

# Run COMMAND unless STAMP holds the hash of the content of every FILE and of SETTINGS. The stamp is
# removed before the command runs and written only after it succeeds, so a failed stage runs again.

set -e
stamp=$1
settings=$2
shift 2

# Collect the inputs
files=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "hashed: input $1 is missing" >&2
        exit 1
    fi
    files="$files $1"
    shift
done
shift

# Compare with the stored hash
hash=$( { sha256sum $files; printf '%s\n' "$settings"; } | sha256sum | cut -d ' ' -f 1 )
name="$(basename "$(dirname "$stamp")")-$(basename "$stamp" .sha256)"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$name: inputs unchanged"
    exit 0
fi

# Run the stage
echo "$name: running"
rm -f "$stamp"
"$@"
echo "$hash" > "$stamp"
echo "$name: done"
