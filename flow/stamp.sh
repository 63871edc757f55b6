#!/bin/sh
# Stage stamp: hash of the inputs' content and the settings, rewritten only when it changes
set -eu
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done
new=$( { printf '%s\n' "${STAMP_SETTINGS:-}"; for file in "$@"; do printf '%s ' "$file"; sha256sum < "$file"; done; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    echo "$new" > "$stamp"
    echo "stamp: $(basename "$stamp" .hash) inputs changed"
fi
