#!/bin/bash
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# a 400 um square block with two TopMetal1 straps of each net
cat > "$work/block.def" <<'EOF'
VERSION 5.8 ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 1000 )
        + PLACED ( 10080 399000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -3000 -195000 ) ( 3000 195000 )
        + LAYER TopMetal1 ( -99000 -195000 ) ( -93000 195000 )
        + FIXED ( 124800 200000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -3000 -195000 ) ( 3000 195000 )
        + LAYER TopMetal1 ( -99000 -195000 ) ( -93000 195000 )
        + FIXED ( 172800 200000 ) N ;
END PINS
END DESIGN
EOF

passed=0
failed=0
expect() {
    local want=$1 name=$2 line=$3
    shift 3
    if python3 scripts/feed_points.py --out "$work/$name.toml" "$@" > "$work/$name.log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ] && grep -q "$line" "$work/$name.log"; then
        passed=$((passed + 1))
        echo "ok   $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name gave $got, expected $want with '$line'"
        sed 's/^/     /' "$work/$name.log"
    fi
}

expect pass clean "VDD: 2 TopMetal1 straps, 2 TopMetal2 straps, 4 feed points" --def "$work/block.def"
if ! grep -q '\["TopMetal1", 124.800, 250.000\]' "$work/clean.toml"; then
    failed=$((failed + 1))
    echo "FAIL clean lacks the VDD point at (124.8, 250)"
fi

sed 's/TopMetal1/Metal5/' "$work/block.def" > "$work/no_straps.def"
expect fail no_straps "no TopMetal1 straps of VDD" --def "$work/no_straps.def"

sed '/- VSS/,/FIXED/d' "$work/block.def" > "$work/no_ground.def"
expect fail no_ground "no TopMetal1 straps of VSS" --def "$work/no_ground.def"

expect fail missing "cannot read" --def "$work/none.def"

sed 's/( -3000 -195000 ) ( 3000 195000 )/( -150000 -3000 ) ( 150000 3000 )/' "$work/block.def" > "$work/across.def"
expect fail across "is not a vertical strap" --def "$work/across.def"

sed 's/( 124800 200000 ) N/( 124800 200000 ) FS/' "$work/block.def" > "$work/flipped.def"
expect fail flipped "orientation FS" --def "$work/flipped.def"

# a short strap between two TopMetal2 straps of its net
sed 's/( -3000 -195000 ) ( 3000 195000 )/( -3000 -120000 ) ( 3000 -100000 )/' "$work/block.def" > "$work/short.def"
expect fail short "meets no TopMetal2 strap" --def "$work/short.def"

# VDD and VSS straps 30 um wide at 60 um centres stand 30 um apart, but at 32 um centres only 2 um
expect pass spaced "FEED PASS" --def "$work/block.def" --net VDD:50 --net VSS:110
expect fail crowded "under the 5.0 um rule" --def "$work/block.def" --net VDD:50 --net VSS:82

echo "feed_points_fails: $passed passed, $failed failed"
[ $failed -eq 0 ]
