#!/usr/bin/env bash
# Input file dates by content

set -eu
cd "$(dirname "$0")/.."
record=build/input_stamps.txt

# make redoes a flow stage when an input is newer than its result, and a fresh
# checkout dates every file now. So 'record' notes the content of every
# committed file once a build has finished, and 'restore' dates back each file
# whose content is still the one noted: only stages behind a change run again.
case "${1:-}" in
record)
    mkdir -p build
    git ls-files -z | xargs -0 git hash-object > "$record.hashes"
    git ls-files | paste -d ' ' "$record.hashes" - > "$record.new"
    rm "$record.hashes"
    mv "$record.new" "$record"
    echo "input_stamps: recorded $(wc -l < "$record") files"
    ;;
restore)
    if [ ! -f "$record" ]; then
        echo "input_stamps: no record in build/, dates left as they are"
        exit 0
    fi
    dated=0
    kept=0
    while read -r blob path; do
        if [ -f "$path" ] && [ "$(git hash-object "$path")" = "$blob" ]; then
            touch -d @1000000000 "$path"
            dated=$((dated + 1))
        else
            kept=$((kept + 1))
        fi
    done < "$record"
    echo "input_stamps: dated back $dated unchanged files, left $kept changed or missing files"
    ;;
*)
    echo "usage: $0 record|restore" >&2
    exit 2
    ;;
esac
