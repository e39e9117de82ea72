#!/bin/sh
# ------------------------------------------------------------------
# content_stamp.sh    rewrite a stamp only when its inputs change
# ------------------------------------------------------------------
# usage: content_stamp.sh STAMP FILE...
# The stamp holds the sha256 of every input. It is rewritten only when
# that digest differs, so make rebuilds on content and not on dates.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
