#!/usr/bin/env bash
# usage: scripts/stamp.sh STAMP [FILE | NAME=VALUE]...
# the stamp is rewritten only when the digest of the contents changes, so make reruns a step on new
# content and not on new dates
set -euo pipefail

stamp=$1
shift
digest=$(mktemp)
trap 'rm -f "$digest"' EXIT

for item in "$@"; do
    case $item in
        *=*)
            printf 'value %s\n' "$item" >>"$digest"
            ;;
        *)
            if [[ ! -f $item ]]; then
                echo "stamp: $item is missing" >&2
                exit 1
            fi
            printf 'file %s %s\n' "$item" "$(sha256sum <"$item" | cut -d ' ' -f 1)" >>"$digest"
            ;;
    esac
done

mkdir -p "$(dirname "$stamp")"
if ! cmp -s "$digest" "$stamp"; then
    cp "$digest" "$stamp"
    echo "stamp: $stamp changed"
fi
