# Every scan flop takes SI and every row clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] tester.sdc]
