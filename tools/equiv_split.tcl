# ==============================================================================
# equiv_split.tcl: Yosys proof of two RTL versions of a unit
# ==============================================================================

yosys -import

lassign $argv top gold_list gate_list
set libraries [lrange $argv 3 end]

# ------------------------------------------------------------------------------
# Read both versions
# ------------------------------------------------------------------------------

foreach library $libraries {
    read_liberty -lib $library
}

foreach {design list} [list gold $gold_list gate $gate_list] {
    read_slang -f $list
    yosys rename $top $design

    # scan_en is held low in both versions, the level of function.
    set ports [tee -q -s result.string select -count $design/i:scan_en]
    if {[lindex $ports 0] > 0} {
        delete -port $design/w:scan_en
        yosys cd $design
        connect -set scan_en 1'b0
        yosys cd
    }
}

# ------------------------------------------------------------------------------
# Elaborate
# ------------------------------------------------------------------------------

yosys proc
memory

# Yosys's SAT model has no asynchronous load, so the clears are taken as
# synchronous, in both versions alike.
async2sync

# Kit cells, macros and units proved on their own are the same instances in
# both versions. Their inputs become compared outputs and their outputs
# shared inputs.
expose -evert =A:blackbox %C
opt_clean

# ------------------------------------------------------------------------------
# Prove
# ------------------------------------------------------------------------------

# Registers pair by name, and induction over one cycle proves every pair and
# output. equiv_struct is left out, since it merges cells on pairs not yet
# proved, and on geometry and beam_core that made the base case contradictory.
equiv_make gold gate equiv
hierarchy -top equiv
equiv_induct -seq 1
equiv_status -assert
