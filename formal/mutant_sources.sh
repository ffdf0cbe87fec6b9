#!/usr/bin/env bash
set -euo pipefail
folder=$1
file=${2:-}
copy=${3:-}
edit=${4:-}

rm -rf "$folder"
mkdir -p "$folder"

# RTL OF THE TREE
test -d rtl || { echo "formal-mutants: no rtl folder in $(pwd)"; exit 1; }
cp -r rtl "$folder/rtl"
test -n "$file" || exit 0

# EDIT
# A copy takes the module's name with _mutant added, so that the unit and
# its mutant can be read into one design. The edit must change the file.
test -f "$folder/$file" || { echo "formal-mutants: no $file"; exit 1; }
target="$folder/${copy:-$file}"
if [ -n "$copy" ]; then
    module=$(basename "$file" .sv)
    sed "s/^module $module\b/module ${module}_mutant/" "$folder/$file" > "$target"
    grep -q "^module ${module}_mutant\b" "$target" || { echo "formal-mutants: $module was not renamed"; exit 1; }
fi
cp "$target" "$target.before"
sed -i "$edit" "$target"
if cmp -s "$target.before" "$target"; then
    echo "formal-mutants: the edit of $file did not apply"
    exit 1
fi
rm "$target.before"
