# ==============================================================================
# layer_rc.tcl: wire resistance and capacitance for estimates
# ==============================================================================

# Made by scripts/derive_layer_rc.py from the sign-off extraction of a routed
# layout, so that estimates track sign-off. Each layer's values are a least
# squares fit of every net's extracted capacitance and resistor sum to its
# routed length on each layer, after the cut resistances below are taken off,
# scaled so that the sums over all nets are met. Layers without routed wires
# take the LEF's values, with the capacitance scaled like that of the fitted
# layers. The signal and clock values are the totals over those nets divided
# by their length, vias included.
#
# Layout bayard_bf.def slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef
# Nets 135035, clock nets 5326
# Resistance: spread 0.050, sum before scaling 0.9908
# Slow capacitance: C unit 1.12, spread 0.332, sum before scaling 0.9765
# Typ capacitance: C unit 1, spread 0.332, sum before scaling 0.9765
# Fast capacitance: C unit 0.88, spread 0.332, sum before scaling 0.9765
# From the LEF: TopMetal1

# ------------------------------------------------------------------------------
# Values
# ------------------------------------------------------------------------------

# Resistance in kohm per um, capacitance in pF per um at the slow, typical and
# fast corners, which differ by the spread that sign-off applies.
set layer_values {
    Metal1      6.90650E-04  9.44540E-05  8.43339E-05  7.42139E-05
    Metal2      4.56971E-04  1.63601E-04  1.46072E-04  1.28544E-04
    Metal3      4.55836E-04  2.03433E-04  1.81636E-04  1.59840E-04
    Metal4      4.37406E-04  1.55332E-04  1.38690E-04  1.22047E-04
    Metal5      4.46235E-04  1.59670E-04  1.42562E-04  1.25455E-04
    TopMetal1   1.28049E-05  1.94959E-04  1.74071E-04  1.53182E-04
}

set wire_values {
    signal      3.36459E-03  1.77268E-04  1.58275E-04  1.39282E-04
    clock       4.19662E-03  1.45243E-04  1.29681E-04  1.14120E-04
}

# Cut resistance in kohm
set cut_values {
    Cont        2.20000E-02
    Via1        2.00000E-02
    Via2        2.00000E-02
    Via3        2.00000E-02
    Via4        2.00000E-02
    TopVia1     4.00000E-03
    TopVia2     2.20000E-03
}

# ------------------------------------------------------------------------------
# Estimates
# ------------------------------------------------------------------------------

# A session with one corner times at the slow one.
set rc_corners [lmap rc_corner [sta::corners] {$rc_corner name}]
set rc_targets {}
if {[llength $rc_corners] == 1 && [lindex $rc_corners 0] ni {slow typ fast}} {
    set rc_targets [list {} slow]
} else {
    # A test mode's scene, such as shift_fast, takes its corner's values.
    foreach rc_corner $rc_corners {
        if {![regexp {(?:^|_)(slow|typ|fast)$} $rc_corner -> column]} {
            error "layer_rc: no values for corner $rc_corner"
        }
        lappend rc_targets [list -corner $rc_corner] $column
    }
}

foreach {option column} $rc_targets {
    foreach {layer resistance slow typ fast} $layer_values {
        set_layer_rc {*}$option -layer $layer -resistance $resistance -capacitance [set $column]
    }
    foreach {kind resistance slow typ fast} $wire_values {
        set_wire_rc {*}$option -$kind -resistance $resistance -capacitance [set $column]
    }
}

# Extraction takes the cut resistances from the technology layers, which
# set_layer_rc -via sets too.
foreach {cut resistance} $cut_values {
    set_layer_rc -via $cut -resistance $resistance
}
