# Synthesis of a level whose design file gives defines: they are noted ahead of the common script.
foreach define $::env(SYNTH_DEFINES) {
    read_rtl -define $define
}
source [file join [file dirname [info script]] synth.tcl]
