#!/usr/bin/env bash
# Usage: content_stamp.sh STAMP [-s TEXT]... FILE...
# Writes the checksums of FILE... (and each TEXT, such as a make variable's
# value) to STAMP, and leaves STAMP untouched when they have not changed, so
# rules that depend on STAMP rerun only when the content of their inputs does.
set -euo pipefail

if [ $# -lt 1 ]; then
    echo "usage: $0 STAMP [-s TEXT]... FILE..." >&2
    exit 2
fi

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
next=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$next"' EXIT

while [ $# -gt 0 ]; do
    case $1 in
        -s)
            [ $# -ge 2 ] || { echo "$0: -s needs a value" >&2; exit 2; }
            printf 'text %s\n' "$2" >>"$next"
            shift 2
            ;;
        *)
            if [ ! -f "$1" ]; then
                echo "$0: missing input $1" >&2
                exit 1
            fi
            sha256sum "$1" >>"$next"
            shift
            ;;
    esac
done

if [ -f "$stamp" ] && cmp -s "$next" "$stamp"; then
    exit 0
fi
chmod 644 "$next"
mv "$next" "$stamp"
trap - EXIT
