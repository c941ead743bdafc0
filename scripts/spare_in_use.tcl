# ==============================================================================
# spare_in_use.tcl: layout copy with one spare joined to logic
# ==============================================================================

source flow/settings.tcl

foreach name {DESIGN COPY SPARE} {
    if {![info exists env($name)]} {
        puts stderr "spare_in_use: $name is not set"
        exit 2
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[file extension $env(DESIGN)] eq ".odb"} {
    read_db $env(DESIGN)
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach view $sram_lefs {
        read_lef $view
    }
    read_def $env(DESIGN)
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Live net
# ------------------------------------------------------------------------------

set spare [$block findInst $env(SPARE)]
if {$spare eq "NULL"} {
    puts stderr "spare_in_use: no cell $env(SPARE)"
    exit 2
}
set output ""
foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
}
if {$output eq ""} {
    puts stderr "spare_in_use: $env(SPARE) has no output"
    exit 2
}

# The first logic net with a driver and a load, away from the spares
set live ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [regexp $spare_pattern [$net getName]]} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$drivers == 1 && $loads > 0} {
        set live $net
        break
    }
}
if {$live eq ""} {
    puts stderr "spare_in_use: no live net found"
    exit 2
}

# ------------------------------------------------------------------------------
# Join and write
# ------------------------------------------------------------------------------

$spare setDoNotTouch 0
if {[$output getNet] ne "NULL"} { $output disconnect }
$output connect $live
puts "spare_in_use: $env(SPARE) [[$output getMTerm] getName] joined to [$live getName]"

file mkdir [file dirname $env(COPY)]
if {[file extension $env(COPY)] eq ".def"} {
    write_def $env(COPY)
} else {
    write_db $env(COPY)
}
exit 0
