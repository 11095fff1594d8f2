#!/bin/sh
# Checksums of the project's sources, under the given folder, for make: a stage depends on the checksum files of
# its sources, so it is redone when a source's content changes and not when only its date does. make runs this
# once as it reads the makefiles, before any rule, so a dry run (make -n) tells the truth and two makes at once
# cannot catch a checksum file half written. A checksum file is replaced only when the content differs.
# Prints "ok" when every checksum is current.
set -e
dir=$1
[ -n "$dir" ] || { echo "usage: update_sums.sh FOLDER"; exit 1; }
find flow constraints designs rtl scripts tests -type f | while read -r file; do
  sum="$dir/$file.sum"
  if ! sha1sum "$file" | cmp -s - "$sum" 2>/dev/null; then
    mkdir -p "$(dirname "$sum")"
    sha1sum "$file" > "$sum.$$"
    mv "$sum.$$" "$sum"
  fi
done

# synthesis reads only a design description's top, files and include folders, so the bench's part of it has a
# checksum of its own
for file in designs/*.json; do
  sum="$dir/$file.synth.sum"
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(json.dumps([d["top"], d["files"], d.get("inc", [])]))' "$file" \
    > "$sum.$$"
  if cmp -s "$sum.$$" "$sum" 2>/dev/null; then
    rm "$sum.$$"
  else
    mv "$sum.$$" "$sum"
  fi
done
echo ok
