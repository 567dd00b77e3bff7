#!/bin/sh
# Every listed file must exist and hold something: check_files.sh LABEL FILE...
label=$1
shift
status=0
for file in "$@"; do
    if [ ! -s "$file" ]; then
        echo "FAIL $label: $file is missing or empty"
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "$label: $# files, none empty"
fi
exit $status
