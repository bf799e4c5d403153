#!/usr/bin/env bash
# Input file dates by content

set -eu
cd "$(dirname "$0")/.."
record=build/input_stamps.txt

# make redoes a flow stage when an input is newer than its result, and a fresh
# checkout dates every file now. So 'record' notes, at the start of a build,
# the content of every committed file with a date: the date noted before for
# the same content, or else the file's own date. 'restore' gives each file
# whose content is still the one noted that date back. A stage built from
# that content is then newer than its inputs and is kept; a stage behind a
# changed file, or one that a stop cut short, is built again.
case "${1:-}" in
record)
    mkdir -p build
    git ls-files -z | xargs -0 git hash-object > "$record.$$.hashes"
    git ls-files | paste -d ' ' "$record.$$.hashes" - | while read -r blob path; do
        first=$(stat -c %Y "$path")
        if [ -f "$record" ]; then
            noted=$(awk -v blob="$blob" -v path="$path" '$1 == blob && $3 == path { print $2; exit }' "$record")
            [ -n "$noted" ] && first=$noted
        fi
        echo "$blob $first $path"
    done > "$record.$$.new"
    rm "$record.$$.hashes"
    mv "$record.$$.new" "$record"
    echo "input_stamps: recorded $(wc -l < "$record") files"
    ;;
restore)
    if [ ! -f "$record" ]; then
        echo "input_stamps: no record in build/, dates left as they are"
        exit 0
    fi
    dated=0
    kept=0
    while read -r blob first path; do
        if [ -f "$path" ] && [ "$(git hash-object "$path")" = "$blob" ]; then
            touch -d "@$first" "$path"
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
