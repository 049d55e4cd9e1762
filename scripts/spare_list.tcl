# spares of the layout against the list of those that a metal-only change uses

proc spare_plain {name} {
    string map {\\ {}} $name
}

proc spare_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Every spare but the tie cells, by name. An input is tied while a TIELO
# cell drives its net. cut holds the inputs that are not, pins every signal
# pin off the ties with its net, and reason the first pin that shows use.
proc layout_spares {block} {
    global spare_pattern
    set spares {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $spare_pattern $name]} continue
        set group ""
        set kind ""
        regexp {_([0-9]+)_([a-z0-9]+)$} $name -> group kind
        if {$kind eq "tie"} continue

        set cut {}
        set pins {}
        set input_reason ""
        set output_reason ""
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "" : [spare_plain [$net getName]]}]
            if {[$iterm isOutputSignal]} {
                if {$net eq "NULL"} continue
                dict set pins $pin $net_name
                if {$output_reason eq "" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    set output_reason "$pin drives $net_name"
                }
                continue
            }
            if {$net ne "NULL"} {
                set driver [spare_driver $net]
                if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
            }
            lappend cut $pin
            dict set pins $pin [expr {$net eq "NULL" ? "open" : $net_name}]
            if {$input_reason eq ""} {
                set input_reason [expr {$net eq "NULL" ? "$pin open" : "$pin on $net_name"}]
            }
        }
        set reason [expr {$input_reason ne "" ? $input_reason : $output_reason}]
        dict set spares $name [dict create group $group kind $kind cell [[$inst getMaster] getName] \
            cut [lsort $cut] pins $pins used [expr {$reason ne ""}] reason $reason]
    }
    return $spares
}

# The list has a header line, then one line a spare with six fields
# separated by tabs. Pins are PIN=NET pairs separated by spaces.
set spare_list_header [join {spare cell role function tie_cut pins} \t]

proc read_spare_list {path} {
    global spare_list_header
    set entries {}
    set faults {}
    if {![file readable $path]} {
        return [list {} [list "spare list $path is missing"]]
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    set lines [split [string trimright $text \n] \n]
    if {[lindex $lines 0] ne $spare_list_header} {
        return [list {} [list "spare list $path starts with '[lindex $lines 0]', not its header"]]
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            lappend faults "spare list line $number is not six fields separated by tabs: '$line'"
            continue
        }
        lassign $fields name cell role function cut pin_text
        set at "spare list line $number ($name)"
        if {$role ni {flop gate hold reserve}} {
            lappend faults "$at: role '$role' is none of flop, gate, hold, reserve"
            continue
        }
        if {[dict exists $entries $name]} {
            lappend faults "$at: $name is listed a second time"
            continue
        }
        if {$role eq "reserve"} {
            if {$cut ne "-" || $pin_text ne "-"} {
                lappend faults "$at: a spare in reserve has '-' for tie_cut and pins"
                continue
            }
            set cut {}
            set pins {}
        } else {
            set cut [lsort [split $cut ,]]
            set pins {}
            foreach pair [split $pin_text " "] {
                if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $pair -> pin net]} {
                    lappend faults "$at: '$pair' is not PIN=NET"
                    continue
                }
                dict set pins $pin [spare_plain $net]
            }
            if {![llength $cut] || ![dict size $pins]} {
                lappend faults "$at: a used spare needs its cut pins and their nets"
                continue
            }
        }
        dict set entries $name [dict create line $number cell $cell role $role function $function cut $cut pins $pins]
    }
    list $entries $faults
}

proc pin_text {pins} {
    join [lmap {pin net} [lsort -stride 2 $pins] { string cat $pin = $net }] " "
}

# The layout's spares and the list in SPARES_USED, with every disagreement
# between them. An empty SPARES_USED gives no list, so every spare must
# still be tied.
proc spare_use {block} {
    set spares [layout_spares $block]
    set path [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
    if {$path eq ""} {
        set entries {}
        set faults {}
    } else {
        lassign [read_spare_list $path] entries faults
    }

    dict for {name entry} $entries {
        set at "spare list line [dict get $entry line] ($name)"
        set role [dict get $entry role]
        if {![dict exists $spares $name]} {
            lappend faults "$at: the layout has no spare $name"
            continue
        }
        set spare [dict get $spares $name]
        if {[dict get $spare cell] ne [dict get $entry cell]} {
            lappend faults "$at: $name is [dict get $spare cell] in the layout, not [dict get $entry cell]"
        }
        set kind [dict get $spare kind]
        if {($role eq "flop") != ($kind eq "flop") && $role ne "reserve"} {
            lappend faults "$at: role $role on a spare of kind $kind"
        }
        if {$role eq "hold" && ![string match BUF* [dict get $spare cell]]} {
            lappend faults "$at: role hold on [dict get $spare cell], which is not a buffer"
        }
        if {$role eq "reserve"} {
            if {[dict get $spare used]} {
                lappend faults "$at: held in reserve but no longer tied: [dict get $spare reason]"
            }
            continue
        }
        if {![dict get $spare used]} {
            lappend faults "$at: used as $role but still tied"
            continue
        }
        if {[dict get $spare cut] ne [dict get $entry cut]} {
            lappend faults "$at: tie cut at [join [dict get $spare cut] ,] in the layout, the list gives [join [dict get $entry cut] ,]"
        }
        if {[pin_text [dict get $spare pins]] ne [pin_text [dict get $entry pins]]} {
            lappend faults "$at: pins [pin_text [dict get $spare pins]] in the layout, the list gives [pin_text [dict get $entry pins]]"
        }
    }

    dict for {name spare} $spares {
        if {![dict get $spare used] || [dict exists $entries $name]} continue
        if {$path eq ""} {
            lappend faults "$name has its tie cut ([dict get $spare reason]) and no spare list is given"
        } else {
            lappend faults "$name has its tie cut ([dict get $spare reason]) and is not in the spare list"
        }
    }
    dict create spares $spares entries $entries faults $faults
}

# role of a spare in use, or free
proc spare_role {use name} {
    set entries [dict get $use entries]
    if {![dict exists $entries $name]} {
        return free
    }
    dict get $entries $name role
}
