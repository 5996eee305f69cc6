#!/bin/bash
# GRANULITE-TCR hand-off manifest

handoff_dir=$1
shift
manifest=$handoff_dir/manifest.txt

# name the commit
commit=$(git rev-parse HEAD) || { echo "handoff: FAIL, no git commit to name"; exit 1; }
if [ -n "$(git status --porcelain)" ]; then
    commit="$commit with uncommitted changes"
fi

# check every view before the manifest is written
missing=0
for view in "$@"; do
    if [ ! -s "$handoff_dir/$view" ]; then
        echo "handoff: FAIL, $view is missing or empty"
        missing=$((missing + 1))
    fi
done
if [ $missing -gt 0 ]; then
    rm -f "$manifest"
    echo "handoff: FAIL, $missing of $# views missing or empty, no manifest written"
    exit 1
fi

# list the views
{
    echo "GRANULITE-TCR hand-off views"
    echo "commit $commit"
    echo "built $(date -u '+%Y-%m-%d %H:%M UTC')"
    echo
    printf '%-48s %12s  %s\n' "file" "bytes" "sha256"
    for view in "$@"; do
        size=$(stat -c %s "$handoff_dir/$view")
        sum=$(sha256sum "$handoff_dir/$view" | cut -d ' ' -f 1)
        printf '%-48s %12s  %s\n' "$view" "$size" "$sum"
    done
} > "$manifest"
echo "handoff: wrote $manifest, $# views from commit $commit"
