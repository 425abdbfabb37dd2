#!/usr/bin/env bash
# ==============================================================
# own_checks.sh   Runs the project's own checks against pending
# ==============================================================
# Usage: own_checks.sh KEY:TARGET ...
# Each TARGET is a make target of one check. A check that fails is
# a listed miss when tb/pending, the project's one list of open
# items, has a row whose key is KEY;
# any other failure fails the whole run.
set -uo pipefail

pending=tb/pending
unlisted=0
for entry in "$@"; do
    key=${entry%%:*}
    target=${entry#*:}
    if make --no-print-directory "$target"; then
        echo "own check $key: pass"
    elif [ -f "$pending" ] && grep -Eq "^$key([[:space:]]|$)" "$pending"; then
        echo "own check $key: FAIL, listed in $pending"
    else
        echo "own check $key: FAIL, not listed"
        unlisted=$((unlisted + 1))
    fi
done
[ "$unlisted" -eq 0 ]
