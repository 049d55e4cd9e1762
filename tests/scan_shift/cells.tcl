#!/usr/bin/env tclsh
# usage: tclsh cells.tcl NETLIST MODEL_DIR OUTPUT

if {$argc != 3} {
    puts stderr "usage: tclsh cells.tcl NETLIST MODEL_DIR OUTPUT"
    exit 2
}
lassign $argv netlist model_dir output

# cells of the netlist
set file [open $netlist r]
set text [read $file]
close $file
set cells {}
foreach {match cell} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(?:L|SL))\s} $text] {
    lappend cells $cell
}
set cells [lsort -unique $cells]

# ports and directions of the rvt models
foreach model [glob -directory $model_dir *.v] {
    set file [open $model r]
    set module ""
    while {[gets $file line] >= 0} {
        if {[regexp {^module\s+(\w+)\s*\((.*)\);} $line -> module ports]} {
            set order($module) [regsub -all {\s} $ports ""]
            continue
        }
        if {$module eq ""} continue
        if {[regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names]} {
            lappend declarations($module) "  $direction [regsub -all {\s} $names ""];"
        } elseif {[regexp {^\s*(reg|wire|//|\w+\s*\()} $line] || [regexp {^endmodule} $line]} {
            set module ""
        }
    }
    close $file
}

# The platform's Verilog models cover the RVT cells only, so every LVT and
# SLVT cell gets a module of its own name that wraps the RVT model.
set file [open $output w]
puts $file "`timescale 1ns/10ps\n"
set missing 0
foreach cell $cells {
    set rvt [regsub {_(L|SL)$} $cell _R]
    if {![info exists order($rvt)]} {
        puts stderr "no model for $cell ($rvt)"
        incr missing
        continue
    }
    puts $file "module $cell ($order($rvt));"
    puts $file [join $declarations($rvt) \n]
    puts $file "  $rvt rvt (.*);"
    puts $file "endmodule\n"
}
close $file

if {$missing > 0} {
    file delete $output
    exit 1
}
