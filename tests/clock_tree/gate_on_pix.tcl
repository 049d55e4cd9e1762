# Deliberate fault for make check_macro_gate_fault: the first register-file
# clock gate that the clock tree stage recorded on link_clk moves to the
# nearest pix_clk leaf net. The gate check must then stop on that gate alone,
# and pass on the layout itself.
source [file join [file dirname [info script]] .. .. flow load.tcl]
source [file join [file dirname [info script]] .. .. flow macro_gate_check.tcl]

set_thread_count 4
read_libraries
read_db $::env(FAULT_SOURCE)/7_cts.odb
set roots_file $::env(FAULT_SOURCE)/macro_gate_roots.txt
set block [ord::get_db_block]

check_macro_gates $roots_file

foreach {mux port} $clock_roots {
    set root_of($port) $mux
}
set channel [open $roots_file]
foreach line [split [read $channel] \n] {
    lassign [split $line] name pin root
    if {$root eq $root_of(link_clk)} break
}
close $channel
if {$root ne $root_of(link_clk)} {
    puts "no macro clock gate on $root_of(link_clk) in $roots_file"
    exit 1
}
set gate [$block findInst $name]
lassign [$gate getLocation] gate_x gate_y

# pix_clk leaves: tree buffers that drive registers
set nearest ""
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach load [$net getITerms] {
        if {[string match *DFF* [[[$load getInst] getMaster] getName]] || [string match SDF* [[[$load getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {!$registers || [clock_root $net {^BUF}] ne $root_of(pix_clk)} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $net $distance]
    }
}
if {$nearest eq ""} {
    puts "no pix_clk leaf in [$block getName]"
    exit 1
}
set clock [$gate findITerm CLK]
set tree [$clock getNet]
set leaf_net [lindex $nearest 0]
$clock disconnect
$clock connect $leaf_net
puts "moved $name ($pin) from [$tree getName] to the pix_clk leaf net [$leaf_net getName]"

set expected "macro clock gate $name ($pin) would hang on another tree: expected $root_of(link_clk), found $root_of(pix_clk)"
if {![catch {check_macro_gates $roots_file} message]} {
    puts "check_macro_gates passed on the fault"
    exit 1
}
puts $message
if {$message ne $expected} {
    puts "check_macro_gates did not stop on $name alone"
    exit 1
}
puts "check_macro_gates stopped on $name alone"
