# ==============================================================================
# spare_groups_removed.tcl: DEF copy without the western spare groups
# ==============================================================================

source flow/settings.tcl
source flow/spares.tcl

foreach name {DEF COPY BELOW_X} {
    if {![info exists env($name)]} {
        puts stderr "spare_groups_removed: $name is not set"
        exit 2
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lefs {
    read_lef $view
}
read_def $env(DEF)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Groups west of BELOW_X
# ------------------------------------------------------------------------------

set removed {}
dict for {group centre} [spare_groups] {
    if {[lindex $centre 0] < $env(BELOW_X)} { lappend removed $group }
}
if {![llength $removed]} {
    puts stderr "spare_groups_removed: no group centre below x = $env(BELOW_X) um"
    exit 2
}

set cells 0
set nets {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}_(\\d+)_" [$inst getName] -> group] || $group ni $removed} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr cells
}
foreach net [dict values $nets] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
puts "spare_groups_removed: [llength $removed] groups, $cells cells removed west of x = $env(BELOW_X) um"

file mkdir [file dirname $env(COPY)]
write_def $env(COPY)
exit 0
