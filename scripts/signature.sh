#!/bin/sh
# usage: signature.sh STAMP FILE...
# rewrites STAMP only when the content of the files changes, so that make
# reruns a stage on a content change and not on a fresh checkout's dates
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "signature.sh: missing input $file" >&2
        exit 1
    fi
done
mkdir -p "$(dirname "$stamp")"
new=$(cat "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    echo "$new" > "$stamp"
fi
