#!/usr/bin/env bash
# Mutants of STATUS.REJECTED and the ID
#
# Usage: tests/mutants/rejected.sh [mutant ...]   (no names: the unmutated RTL and every mutant)
# Each mutant is an export of the committed rtl/ with one edit of lkp_apb_regs.sv, built and run with tb/bench.mk.
# BENCH_RTL is given on one line, since make reads a newline in a command-line variable as part of a file name. The
# results go to build/mutants/rejected/summary.txt.

set -u

REPO=$(git rev-parse --show-toplevel)
MUT_DIR=$REPO/build/mutants/rejected
CPUS=${CPUS:-11-14}
JOBS=${JOBS:-4}
RUNS="workload stalls-1 stalls-2 errors build_edge merge_disjoint merge_level long_passes apb reset_core reset_apb test_mode xcheck"

ALL="baseline set_removed clear_removed clear_on_any_ctrl_write set_on_writes_only core_reset_clears wrong_bit old_id
  set_priority_inverted stuck_one_after_reset"

# Export the committed RTL once
EXPORT="$MUT_DIR/export"
rm -rf "$EXPORT"
mkdir -p "$EXPORT"
git -C "$REPO" archive HEAD rtl | tar -x -C "$EXPORT"

# Apply one edit, failing unless the old text occurs exactly once
mutate() {
  python3 - "$1" "$2" <<'EOF'
import pathlib
import sys

name, path = sys.argv[1], pathlib.Path(sys.argv[2])
edits = {
    "baseline": None,
    "set_removed": (
        "rejected_q <= (access && error) || (rejected_q && !start_accept);",
        "rejected_q <= rejected_q && !start_accept;"),
    "clear_removed": (
        "rejected_q <= (access && error) || (rejected_q && !start_accept);",
        "rejected_q <= (access && error) || rejected_q;"),
    "clear_on_any_ctrl_write": (
        "rejected_q <= (access && error) || (rejected_q && !start_accept);",
        "rejected_q <= (access && error) || (rejected_q && !(accept && (addr_q == OFFSET_CTRL)));"),
    "set_on_writes_only": (
        "rejected_q <= (access && error) || (rejected_q && !start_accept);",
        "rejected_q <= (access && write_q && error) || (rejected_q && !start_accept);"),
    "core_reset_clears": (
        "rejected_q <= (access && error) || (rejected_q && !start_accept);",
        "rejected_q <= (access && error) || (rejected_q && !start_accept && !core_in_reset);"),
    "wrong_bit": (
        "{22'd0, rejected_q, core_in_reset, 2'd0,",
        "{21'd0, rejected_q, 1'b0, core_in_reset, 2'd0,"),
    "old_id": (
        "ID_VALUE = 32'h4C4B_5002;",
        "ID_VALUE = 32'h4C4B_5001;"),
    "set_priority_inverted": (
        "rejected_q <= (access && error) || (rejected_q && !start_accept);",
        "rejected_q <= !start_accept && ((access && error) || rejected_q);"),
    "stuck_one_after_reset": (
        "    if (rst) begin\n      rejected_q <= 1'b0;",
        "    if (rst) begin\n      rejected_q <= 1'b1;"),
}
if name not in edits:
    sys.exit(f"unknown mutant {name}")
if edits[name] is None:
    sys.exit(0)
old, new = edits[name]
text = path.read_text()
count = text.count(old)
if count != 1:
    sys.exit(f"{name}: the text to replace occurs {count} times")
path.write_text(text.replace(old, new))
EOF
}

# Name the first failing check of a run, or the verdict if there is none
first_failure() {
  local log=$1
  if [ ! -s "$log" ]; then
    echo "no log"
    return
  fi
  grep -m 1 -E '^(ERROR|BENCH FAIL)|%Error|Assertion' "$log" || tail -n 1 "$log"
}

SUMMARY="$MUT_DIR/summary.txt"
[ $# -eq 0 ] && : > "$SUMMARY"

for name in ${@:-$ALL}; do
  work="$MUT_DIR/$name"
  echo "=== mutant $name"

  # Copy the export and apply the edit
  rm -rf "$work"
  mkdir -p "$work/bench"
  cp -r "$EXPORT/rtl" "$work/rtl"
  if ! mutate "$name" "$work/rtl/lkp_apb_regs.sv"; then
    echo "$name: edit failed" | tee -a "$SUMMARY"
    continue
  fi
  diff -u "$EXPORT/rtl" "$work/rtl" > "$work/mutation.diff"
  changed=$(grep -c '^[-+][^-+]' "$work/mutation.diff")
  echo "$name: $changed changed lines"
  cat "$work/mutation.diff"

  # Build and run the bench on the mutant
  (
    cd "$REPO" && taskset -c "$CPUS" make -f tb/bench.mk -k -j"$JOBS" BENCH_JOBS="$JOBS" BENCH_DIR="$work/bench" \
      BENCH_RTL="$(echo "$work"/rtl/*.sv)" bench
  ) > "$work/make.log" 2>&1
  echo "$name: make exit $?"

  # Stop here if the bench did not build
  if [ ! -x "$work/bench/doha_lkp_tb/Vdoha_lkp_tb" ] || [ ! -x "$work/bench/doha_lkp_xcheck_tb/Vdoha_lkp_xcheck_tb" ]; then
    echo "$name: bench build failed, see $work/make.log" | tee -a "$SUMMARY"
    continue
  fi

  # Apply the bench verdict to every run
  for run in $RUNS; do
    log="$work/bench/$run.log"
    if [ -s "$log" ] && grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 | grep -qx 'BENCH PASS' \
        && ! grep -q 'BENCH FAIL' "$log"; then
      echo "  $run: pass"
    else
      echo "  $run: FAIL  $(first_failure "$log")"
    fi
  done | tee "$work/runs.txt"
  failed=$(awk '$2 == "FAIL" { sub(":", "", $1); printf " %s", $1 }' "$work/runs.txt")
  if [ -z "$failed" ]; then
    echo "$name: passes every run" | tee -a "$SUMMARY"
  else
    echo "$name: caught by$failed" | tee -a "$SUMMARY"
    grep -m 1 ': FAIL' "$work/runs.txt" | sed 's/^ */  first: /' | tee -a "$SUMMARY"
  fi
done
