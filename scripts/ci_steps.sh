#!/bin/bash
# Steps of make ci, each run and counted in a status file
set -u

usage() {
    echo "usage: ci_steps.sh begin|end STATUS, or ci_steps.sh run STATUS NAME COMMAND..." >&2
    exit 2
}

[ $# -ge 2 ] || usage
action=$1
status=$2
shift 2

case $action in
begin)
    mkdir -p "$(dirname "$status")" && : > "$status" || exit 2
    ;;

run)
    [ $# -ge 2 ] || usage
    name=$1
    shift
    # A step records its start first, so that one which never reports back (killed,
    # or its shell gone) is counted as failed at the end.
    echo "start $name" >> "$status" || exit 2
    echo "ci: $name: $*"
    started=$SECONDS
    "$@"
    code=$?
    seconds=$((SECONDS - started))
    if [ $code -eq 0 ]; then
        echo "pass $name" >> "$status" || exit 2
        echo "ci: $name passed (${seconds} s)"
    else
        echo "fail $name" >> "$status" || exit 2
        echo "ci: $name FAILED with exit $code (${seconds} s)"
    fi
    ;;

end)
    [ -f "$status" ] || { echo "ci: no step record $status"; exit 1; }
    awk '
        $1 == "start" { started[$2]++; order[++count] = $2 }
        $1 == "pass" { passed++; finished[$2]++ }
        $1 == "fail" { failed++; finished[$2]++; failures = failures " " $2 }
        END {
            for (i = 1; i <= count; i++) {
                name = order[i]
                if (finished[name] < started[name]) {
                    finished[name]++
                    failed++
                    failures = failures " " name "(no result)"
                }
            }
            if (count == 0) {
                print "ci: no step ran"
                exit 1
            }
            if (failed > 0)
                print "ci: failed:" failures
            printf "ci: %d passed, %d failed\n", passed, failed
            exit (failed > 0)
        }' "$status"
    ;;

*)
    usage
    ;;
esac
