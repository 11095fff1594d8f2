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
echo ok
