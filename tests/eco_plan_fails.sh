#!/bin/bash
# the tap proof must reject every copy when its reference rounds with 511
# in place of 512, a function that differs only in the rounding windows
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 scripts/eco_plan.py find --netlist build/syn/xtc.v --lanes 1 --proof-rounding 511 --out "$work" > "$work/log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "no net is proved to carry" "$work/log"; then
    cat "$work/log"
    echo "ECO PLAN TEST FAIL: the proof passed a select against a wrong reference (exit $status)"
    exit 1
fi
echo "ECO PLAN TEST PASS: the proof rejects a select against a reference that rounds with 511"

# the wiring comparison must fail when a clock net's wires change
mkdir -p "$work/flow/reports"
cat > "$work/start.def" <<'DEF'
NETS 2 ;
    - clknet_leaf_1 ( reg_a CLK ) ( reg_b CLK ) + USE CLOCK
      + ROUTED Metal2 ( 100 100 ) ( 200 * ) ;
    - data_1 ( reg_a Q ) ( gate_a A )
      + ROUTED Metal2 ( 300 300 ) ( 400 * ) ;
END NETS
DEF
sed 's/( 200 \* )/( 250 * )/' "$work/start.def" > "$work/flow/5_eco.def"
echo "data_1" > "$work/flow/reports/5_eco_touched.txt"
python3 scripts/eco_plan.py compare --def "$work/start.def" --final-def "$work/flow/5_eco.def" --out "$work" > "$work/log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "moved 1 clock nets" "$work/log"; then
    cat "$work/log"
    echo "ECO PLAN TEST FAIL: the wiring comparison passed a moved clock net (exit $status)"
    exit 1
fi
echo "ECO PLAN TEST PASS: the wiring comparison fails on a moved clock net"
