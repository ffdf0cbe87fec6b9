#!/usr/bin/env bash
set -euo pipefail
commit=$1
folder=$2

rm -rf "$folder"
mkdir -p "$folder"

# RTL AND PROOFS OF THE COMMIT
git rev-parse --verify --quiet "$commit^{commit}" > /dev/null \
    || { echo "formal-mutants: commit $commit is not in this repository"; exit 1; }
git archive "$commit" rtl formal | tar -x -C "$folder"
test -d "$folder/rtl" && test -d "$folder/formal" || { echo "formal-mutants: no rtl or formal in commit $commit"; exit 1; }
