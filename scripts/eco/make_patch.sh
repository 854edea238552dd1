#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# make_patch.sh
# Rebuild an ECO patch from an edited copy
# ----------------------------------------------------------------------------
# Usage: make_patch.sh EDITED_COPY PATCH
# The copy holds rtl/, tb/, tests/ and design.json as the ECO wants them.
set -euo pipefail
copy=$1
patch=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/a" "$work/b"
cp -r rtl tb tests design.json "$work/a/"
cp -r "$copy"/rtl "$copy"/tb "$copy"/tests "$copy"/design.json "$work/b/"
find "$work" -name __pycache__ -prune -exec rm -rf {} +
(cd "$work" && diff -ruN a b || true) | sed -E 's/^(---|\+\+\+) ([ab]\/[^\t]*)\t.*$/\1 \2/' > "$patch"
grep -c '^+++ ' "$patch" | sed 's/^/files changed: /'
