#!/bin/sh
# Crosses the scan inputs of the 100th flops of chains 1 and 3 in a level's final netlist, in place
set -e
chains=build/$1/scan/chains.txt
netlist=build/$1/final/bruchsal_met.v

flop() {
  awk -v chain="$1" '$1 == "flop" && $2 == chain && $3 == 100 { print $4 }' $chains
}

pin=$(awk '$1 == "flop" { print $6; exit }' $chains)
tclsh tests/cases/bad_netlist.tcl swap $netlist $netlist $pin "$(flop 1)" "$(flop 3)"
