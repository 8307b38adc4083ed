#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

unit=rtl/sram2048/rxdsp_capture.sv
copies=build/sim-sram2048-read/mutants
mkdir -p "$copies"

# COPIES
# The read-data register's gate takes the first read stage, so the register loads one edge early.
sed 's/assign read_load = read_valid2;/assign read_load = read_valid1;/' "$unit" > "$copies/load_early.sv"

# The SRAM enable stays up for one more cycle, so the macro is accessed in the cycle after a read.
sed 's/assign sram_enable = stage2_valid | read_start;/assign sram_enable = stage2_valid | read_start | read_valid1;/' \
  "$unit" > "$copies/access_after_read.sv"

# Sign-off's mutant draw left this one alive in the register block: BUSY no longer keeps a refused
# read's request from clk_dsp, so the first read after BUSY falls can complete on that request's
# acknowledge. Only the poll by reads sees it.
regs=rtl/rxdsp_regs.sv
sed 's/& ~dsp_reset_p & ~capture_busy & ~read_request$/\& ~dsp_reset_p \& ~read_request/' "$regs" > "$copies/busy_request.sv"

declare -A original variable
for copy in load_early access_after_read; do
  original[$copy]=$unit
  variable[$copy]=SRAM2048_CAPTURE
done
original[busy_request]=$regs
variable[busy_request]=SRAM2048_REGS

# Each copy must fail on the assertion that its fault breaks. The log must name that assertion in
# the capture unit and carry its message, since another check can print the same words.
declare -A assertion message
assertion[load_early]=a_load_two_edges_after_read
message[load_early]="capture: the read-data register does not load two edges after the SRAM read"
assertion[access_after_read]=a_no_access_after_read
message[access_after_read]="capture: the SRAM is accessed in the cycle after a read"
assertion[busy_request]=""
message[busy_request]="sram2048 read: reads as the poll, round"

# RUNS
# Until the Makefile includes the simulation's targets, make reads them from here.
makefiles=""
grep -q '^include tests/sram2048/sram2048.mk' Makefile || makefiles="-f Makefile -f tests/sram2048/sram2048.mk"

run() {
  make --no-print-directory $makefiles LEVEL=rxdsp_sram2048 CHECK_DIR="$copies" \
    ${3:-SRAM2048_CAPTURE}="$2" SRAM2048_READ="$1" sram2048-read-sim > "$copies/$1.make.log" 2>&1
}

# Each report once with its count, and the assertion's name where an assertion made it.
messages() {
  grep '^ERROR: ' "$copies/$1.log" | sed -E 's/ \(clk_dsp edge [0-9]+\)$//' | sort | uniq -c |
    while read -r count _ where text; do
      file=${where%%:*}
      line=${where#*:}
      name=$(head -n "${line%:}" "$file" | grep -o -E '^ *a_[a-z0-9_]+:' | tail -n 1 | tr -d ' :')
      echo "  $count x ${name:-bench} ($where) $text"
    done
  grep -h '^sram2048 read: FAIL' "$copies/$1.log" | sed 's/^/  /'
}

status=0
for copy in load_early access_after_read busy_request; do
  if cmp -s "${original[$copy]}" "$copies/$copy.sv"; then
    echo "mutant $copy: FAIL, the edit no longer matches ${original[$copy]}"
    status=1
  elif run "$copy" "$copies/$copy.sv" "${variable[$copy]}"; then
    echo "mutant $copy: FAIL, the read simulation passed on it"
    status=1
  elif ! grep -q -F "${message[$copy]}" "$copies/$copy.log"; then
    echo "mutant $copy: FAIL, it failed without \"${message[$copy]}\" ($copies/$copy.log)"
    messages "$copy"
    status=1
  elif [ -z "${assertion[$copy]}" ]; then
    if grep -F "${message[$copy]}" "$copies/$copy.log" | grep -q -E '^ERROR: tests/sram2048/read_tb\.sv:[0-9]+: '; then
      echo "mutant $copy: caught by the testbench ($copies/$copy.log)"
      messages "$copy"
    else
      echo "mutant $copy: FAIL, its message does not come from the testbench ($copies/$copy.log)"
      status=1
    fi
  elif ! grep -A1 -F "${message[$copy]}" "$copies/$copy.log" | grep -q -E "\.u_capture\.${assertion[$copy]}\$"; then
    echo "mutant $copy: FAIL, its message does not come from ${assertion[$copy]} ($copies/$copy.log)"
    messages "$copy"
    status=1
  else
    echo "mutant $copy: caught by ${assertion[$copy]} ($copies/$copy.log)"
    messages "$copy"
  fi
done

if run unmodified "$unit"; then
  echo "unmodified $unit: passed"
else
  echo "unmodified $unit: FAIL ($copies/unmodified.log)"
  status=1
fi
exit $status
