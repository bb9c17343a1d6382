#!/bin/sh
# Four-state reset check in Icarus; argument: RTL folder (default rtl)
set -e
rtl=${1:-rtl}
out=build/xprop
mkdir -p $out
iverilog -g2012 -o $out/xprop.vvp -s xprop_tb $rtl/rdo_cabac_pkg.sv $(ls $rtl/*.sv | grep -v rdo_cabac_pkg) tb/models/*.sv tests/xprop/xprop_tb.sv
vvp -n $out/xprop.vvp | tee $out/xprop.txt
grep -q "^XPROP PASS" $out/xprop.txt && ! grep -q "^XPROP FAIL" $out/xprop.txt
