#!/bin/sh
# deliberate test bug: one spare that the ECO uses, resized in place
# (sg13g2_a21o_1 to sg13g2_a21o_2 at the same origin), must fail [frozen].
set -e
def=build/metal_eco/bayard_bf.def
grep -q '^    - spare_50_and_or_0 sg13g2_a21o_1 ' $def
sed -i 's/^    - spare_50_and_or_0 sg13g2_a21o_1 /    - spare_50_and_or_0 sg13g2_a21o_2 /' $def
grep -q '^    - spare_50_and_or_0 sg13g2_a21o_2 ' $def
