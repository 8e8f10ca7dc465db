#!/usr/bin/env bash
# Rewrites a revision's patches from an edited copy of rtl/, model/ and tb/.
# Usage: eco/refresh.sh [EDITED_COPY [BASE [PATCHES]]], by default build/eco/edit (made by make eco-edit) against
# the repository's own folders, into eco/.
set -eu
cd "$(dirname "$0")/.."
edited=${1:-build/eco/edit}
base_root=${2:-.}
patches=${3:-eco}
[ -d "$base_root" ] || { echo "no base folder at $base_root"; exit 1; }
[ -d "$edited" ] || { echo "no edited copy at $edited"; exit 1; }

# One patch per source folder, file by file with fixed labels, so that a rerun on the same copy gives the same
# bytes and patch -p1 applies it from the repository root.
for folder in rtl model tb; do
    patch_file=$patches/$folder.patch
    : > "$patch_file.new"
    files=$( { (cd "$base_root/$folder" && find . -type f); (cd "$edited/$folder" && find . -type f); } | sed 's|^\./||' | sort -u)
    for file in $files; do
        base=$base_root/$folder/$file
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
ls -l "$patches"/*.patch
