#!/bin/sh
# deliberate test bug: one spare that the ECO uses, resized in place
# (an a21o_1 to an a21o_2 at the same origin), must fail [frozen].
set -e
def=build/metal_eco/bayard_bf.def
cell=$(tr -s ' \t' '\n\n' < eco/settings.tcl | grep -m1 '^spare_[0-9]*_and_or_0$')
grep -q "^    - $cell sg13g2_a21o_1 " $def
sed -i "s/^    - $cell sg13g2_a21o_1 /    - $cell sg13g2_a21o_2 /" $def
grep -q "^    - $cell sg13g2_a21o_2 " $def
