#!/usr/bin/env bash
# ==============================================================================
# commit_times.sh
# File times from the last commit of each file
# ==============================================================================
# A new checkout gives every file the time of the checkout, so make would
# take every stage of a build folder kept from an earlier checkout as out of
# date. Each tracked file without local changes gets the time of the last
# commit that changed it, so a stage is redone only where its inputs' content
# changed since the stage ran.
set -eu

cd "$(dirname "$0")/.."
if ! git rev-parse --is-inside-work-tree > /dev/null 2>&1; then
    echo "commit_times: not a git checkout" >&2
    exit 1
fi

changed=$(git status --porcelain --untracked-files=no | cut -c4-)
count=0
while IFS= read -r -d '' file; do
    if printf '%s\n' "$changed" | grep -qxF -- "$file"; then
        continue
    fi
    time=$(git log -1 --format=%ct -- "$file")
    if [ -z "$time" ]; then
        echo "commit_times: no commit time for $file" >&2
        exit 1
    fi
    touch -m -d "@$time" -- "$file"
    count=$((count + 1))
done < <(git ls-files -z)
echo "commit_times: $count files set to their last commit's time"
