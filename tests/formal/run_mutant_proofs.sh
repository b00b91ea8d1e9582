#!/bin/sh
# Miters of sign-off's surviving mutants against the RTL, or with "fails" the same
# miters on mutants that the testbench catches, each of which must fail with a trace.
# "covers" shows a survivor's change that the proof's first failure hides.
# Usage: run_mutant_proofs.sh [work folder] [proofs|fails|covers]
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/mutant-proofs}
set_name=${2:-proofs}
mkdir -p "$work"
work=$(cd "$work" && pwd)

case $set_name in
  proofs)
    expected=PASS
    runs="decoder_flight_remaining:flight_remaining_unreset
          formatter_read_inflight:read_inflight_unreset
          ingest_write_reset:write_reset_stage1_unreset
          ingest_gate_open:ingest_gate_test_inverted
          ingest_gate_open_decoder_view:ingest_gate_test_inverted" ;;
  fails)
    expected=FAIL
    runs="decoder_flight_clear:flight_clear_stuck
          formatter_read_enable:read_enable_stuck
          ingest_load_available:load_available_inverted
          ingest_load_available_decoder_view:load_available_inverted" ;;
  covers)
    expected=PASS
    runs="formatter_read_inflight_cover:read_inflight_unreset" ;;
  *)
    echo "usage: run_mutant_proofs.sh [work folder] [proofs|fails|covers]"
    exit 2 ;;
esac

cd "$here"
python3 decoder_miter.py "$work/decoder_miter.sv" || exit 1

# The decoder miter is flattened here, and its mutant copy then reads the original's
# registers except flight_remaining (see share_state.py).
decoder_netlist() {
  yosys -q -l "$work/$1.yosys.log" -p "plugin -i slang; read_slang --allow-use-before-declare \
      --top decoder_miter $root/rtl/trd_pkg.sv $root/rtl/trd_decoder.sv $work/$2.sv \
      $work/decoder_miter.sv; prep -top decoder_miter; flatten; opt_clean; write_json $work/$1.json" \
      > /dev/null &&
  python3 share_state.py "$work/$1.json" "$work/$1.shared.json" flight_remaining
}

status=0
for run in $runs; do
  task=${run%%:*}
  mutant=${run#*:}
  python3 mutate.py "$mutant" "$work/$mutant.sv" || { status=1; continue; }
  case $task in
    decoder_*) decoder_netlist "$task" "$mutant" || { status=1; continue; } ;;
  esac
  MUTANT_FILE="$work/$mutant.sv" MITER_FILE="$work/$task.shared.json" \
      sby -f mutant_proofs.sby "$task" --prefix "$work/proof" > "$work/$task.log" 2>&1
  result=$(cut -d' ' -f1 "$work/proof_$task/status" 2>/dev/null)
  seconds=$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' "$work/$task.log" | tail -1)
  line="$task ($mutant): ${result:-no result} in ${seconds:-?} s"
  trace=$(ls "$work/proof_$task"/engine_*/trace.vcd 2>/dev/null | head -1)
  if [ "$result" = FAIL ]; then
    line="$line, $(grep -o 'failed assertion.*' "$work/$task.log" | head -1), trace $trace"
  elif [ "$set_name" = covers ] && [ "$result" = PASS ]; then
    line="$line, cover $(grep -o 'reached cover statement.*' "$work/$task.log" | head -1), trace $(ls "$work/proof_$task"/engine_*/trace0.vcd 2>/dev/null)"
  fi
  if [ "$result" = "$expected" ] && { [ "$expected" = PASS ] || [ -n "$trace" ]; }; then
    echo "$line"
  else
    echo "$line, expected $expected"
    status=1
  fi
done
exit $status
