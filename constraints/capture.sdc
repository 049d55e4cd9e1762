# Scan flops load D and the row clock gates follow their enables, so the paths between the functional domains are timed on scan_clk.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] tester.sdc]
