# Status clear ECO patch
# Usage: bash eco/status_clear/make_patch.sh PATCHED_DIR
# PATCHED_DIR holds the ECO's rtl, model, tb and tests, and the patch is its
# difference from the repository's own.
set -euo pipefail
cd "$(dirname "$0")/../.."

patched=$(realpath "${1:?usage: make_patch.sh PATCHED_DIR}")
out=eco/status_clear/status_clear.patch
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Lay both trees side by side as a and b
mkdir -p "$work/a" "$work/b"
cp -r rtl model tb tests "$work/a/"
for dir in rtl model tb tests; do
  cp -r "$patched/$dir" "$work/b/"
done
find "$work" \( -name __pycache__ -o -name .pytest_cache \) -prune -exec rm -rf {} +

# Diff without time stamps, so that the patch changes only with the sources
(cd "$work" && diff -ruN a b || [[ $? -eq 1 ]]) | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*$/\1 \2/' > "$out"
echo "make_patch: $(grep -c '^diff ' "$out") files in $out"
