#!/bin/sh
# Context update, decision-to-first-bin and Gray count checks on the RTL, beside the top-level bench
# RTL_DIR and OUT replace rtl/ and build/probe, for a run on a damaged copy.
set -e
rtl=${RTL_DIR:-rtl}
out=${OUT:-build/probe}
mkdir -p $out
files=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl/', 1) for f in json.load(open('design.json'))['files']))")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j 4 --Mdir $out/obj \
  $files tb/models/*.sv tb/batken_rdo_tb.sv tests/probe/rdo_probe.sv -o probe > $out/build.txt 2>&1
status=0

# Cycle targets on back-to-back groups, and the Gray count in the runs whose core resets come after two or more results
probe_run() {
  test=$1
  checks=$2
  shift 2
  $out/obj/probe +test=$test +probe=$checks +period_ns=0.909 "$@" > $out/$test.txt 2>&1 || status=1
  grep "^PROBE" $out/$test.txt || status=1
  grep -q "^BENCH PASS" $out/$test.txt || { echo "PROBE FAIL bench did not pass in $test"; status=1; }
  grep -q "^PROBE PASS" $out/$test.txt || status=1
  ! grep -q "^PROBE FAIL" $out/$test.txt || status=1
}

probe_run workload targets "$@"
probe_run contexts targets "$@"
probe_run core_reset gray "$@"
probe_run snapshot_init gray "$@"
exit $status
