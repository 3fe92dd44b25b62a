#!/bin/sh
# Writes the stamp of a stage's inputs, and touches it only when their content changed, so that
# make reruns a stage on content rather than on dates.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new" || exit 1
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
