# ============================================================================
# synth.tcl
# Yosys synthesis of one design unit for the ECP5
# ============================================================================

yosys -import

set top     $::env(TOP)
set output  $::env(OUTPUT)
set sources [split [string trim $::env(SOURCES)]]

# Primitive blackboxes
# The tool's ECP5 blackbox file is read by read_slang itself, because
# blackboxes loaded by read_verilog reach read_slang without their
# parameters and every parameterized primitive instance is then rejected.
set primitives [file join [exec yosys-config --datdir] lattice cells_bb_ecp5.v]

set overrides {}
if {[info exists ::env(PARAMETERS)]} {
    foreach setting [split [string trim $::env(PARAMETERS)]] {
        lappend overrides -G $setting
    }
}

# ---- Read and elaborate ----
read_slang --empty-blackboxes -v $primitives {*}$overrides --top $top {*}$sources
hierarchy -check -top $top

if {[info exists ::env(ELABORATE_ONLY)]} {
    return
}

# ---- Synthesize ----

# A register whose wire carries keep stays on its own. Identical copies,
# such as those of the datapath reset's last stage or the down flags that
# every lane registers from one front end, would otherwise be merged into
# one register that cannot sit near all its loads.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 c:* %i

synth_ecp5 -nowidelut -cmp2softlogic -top $top -json $output

tee -o [file rootname $output].stat stat
