#!/bin/sh
# ============================================================================
# prove.sh   One mutant proof and its verdict
# ============================================================================

work=$1
name=$(basename "$work")
expect=$(cat "$work/expect") || exit 1
cd "$work" || exit 1
rm -rf "${name}_prove" "${name}_bmc" verdict

# The same proof runs for caught mutants, which must give a counterexample
task=prove
start=$(date +%s)
sby -f "$name.sby" "$task" > "$task.out" 2>&1
status=$(cut -d' ' -f1 "${name}_$task/status" 2>/dev/null)
seconds=$(( $(date +%s) - start ))
verdict="$name $task ${status:-ERROR} ${seconds}s"

# An open proof still gets a bounded check, which is reported but never passes
if [ "$status" != PASS ] && [ "$status" != FAIL ]; then
    start=$(date +%s)
    sby -f "$name.sby" bmc > bmc.out 2>&1
    bounded=$(cut -d' ' -f1 "${name}_bmc/status" 2>/dev/null)
    depth=$(sed -n 's/^depth //p' "${name}_bmc/config.sby")
    reached=$(grep -o 'Checking assertions in step [0-9]*' "${name}_bmc/logfile.txt" | tail -n 1 | grep -o '[0-9]*$')
    verdict="$verdict, bmc to depth $depth ${bounded:-ERROR} $(( $(date +%s) - start ))s (last step checked ${reached:-none})"
    if [ "$bounded" = FAIL ]; then
        status=FAIL
    fi
fi

echo "$verdict" | tee verdict
case "$expect:$status" in
    pass:PASS | fail:FAIL) exit 0 ;;
    *) echo "$name: expected $expect" >&2; exit 1 ;;
esac
