#!/bin/sh
# Writes the stamp of a stage's inputs, and touches it only when their content changed, so that
# make reruns a stage on content rather than on dates. The temporary file carries the process
# number, because two make calls of make signoff can stamp the same stage at once.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new.$$" || { rm -f "$stamp.new.$$"; exit 1; }
if cmp -s "$stamp.new.$$" "$stamp"; then
  rm "$stamp.new.$$"
else
  mv "$stamp.new.$$" "$stamp"
fi
