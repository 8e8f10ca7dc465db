#!/usr/bin/env bash
# Rewrites the truncation revision's patches from an edited copy of rtl/, model/ and tb/.
# Usage: eco/refresh.sh [EDITED_COPY], by default build/eco/edit (made by make eco-edit).
set -eu
cd "$(dirname "$0")/.."
edited=${1:-build/eco/edit}
[ -d "$edited" ] || { echo "no edited copy at $edited"; exit 1; }

# One patch per source folder, file by file with fixed labels, so that a rerun on the same copy gives the same
# bytes and patch -p1 applies it from the repository root.
for folder in rtl model tb; do
    patch_file=eco/$folder.patch
    : > "$patch_file.new"
    files=$( { (cd "$folder" && find . -type f); (cd "$edited/$folder" && find . -type f); } | sed 's|^\./||' | sort -u)
    for file in $files; do
        base=$folder/$file
        changed=$edited/$folder/$file
        [ -e "$base" ] || base=/dev/null
        [ -e "$changed" ] || changed=/dev/null
        status=0
        diff -u --label "a/$folder/$file" --label "b/$folder/$file" "$base" "$changed" >> "$patch_file.new" || status=$?
        [ "$status" -le 1 ] || { echo "diff failed on $folder/$file"; exit 1; }
    done
    if [ -s "$patch_file.new" ]; then
        mv "$patch_file.new" "$patch_file"
    else
        rm -f "$patch_file.new" "$patch_file"
    fi
done
ls -l eco/*.patch
