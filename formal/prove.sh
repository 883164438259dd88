#!/bin/sh
# ============================================================================
# prove.sh   One mutant proof and its verdict
# ============================================================================

work=$1
name=$(basename "$work")
expect=$(cat "$work/expect") || exit 1
cd "$work" || exit 1
rm -rf "${name}_prove" "${name}_bmc" verdict

# Survivors are proved, caught mutants only need a counterexample
if [ "$expect" = pass ]; then
    task=prove
else
    task=bmc
fi

start=$(date +%s)
sby -f "$name.sby" "$task" > "$task.out" 2>&1
status=$(cut -d' ' -f1 "${name}_$task/status" 2>/dev/null)
seconds=$(( $(date +%s) - start ))
verdict="$name $task ${status:-ERROR} ${seconds}s"

# An open proof still gets a bounded check, which is reported but never passes
if [ "$task" = prove ] && [ "$status" != PASS ] && [ "$status" != FAIL ]; then
    start=$(date +%s)
    sby -f "$name.sby" bmc > bmc.out 2>&1
    bounded=$(cut -d' ' -f1 "${name}_bmc/status" 2>/dev/null)
    depth=$(sed -n 's/^depth //p' "${name}_bmc/config.sby")
    verdict="$verdict, bmc to depth $depth ${bounded:-ERROR} $(( $(date +%s) - start ))s"
fi

echo "$verdict" | tee verdict
case "$expect:$status" in
    pass:PASS | fail:FAIL) exit 0 ;;
    *) echo "$name: expected $expect" >&2; exit 1 ;;
esac
