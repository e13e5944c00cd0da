read_liberty $::env(REFERENCE_LIB)
read_verilog tests/view_reference/pair.v
link_design pair
read_sdc $::env(REFERENCE_SDC)
report_checks -path_delay max -digits 1
puts "REFERENCE SESSION DONE"
