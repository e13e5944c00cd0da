set checkpoint 5_2_route
set ::clock_tree_built 1
source flow/openroad/load.tcl
source flow/openroad/timing.tcl
source flow/openroad/limits.tcl

# NETS NEAR THEIR LIMITS
# Placement and global-route estimates ran below the extracted wires, so a long net came out over its driver's
# capacitance limit at sign-off. Every net within 5% of a capacitance or slew limit on the extracted wires is listed
# for a buffer beside its driver.
read_extracted $build_dir/5_3_eco_nets.spef
set nets {}
foreach kind {max_capacitance max_slew} {
  lassign [near_limit $kind 0.05] worst pins
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set net [[ord::get_db_block] findNet $name]
    } else {
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    if {$net ne "NULL" && [lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
    }
  }
}

set out [open $build_dir/5_3_eco_nets.txt w]
puts $out [join $nets "\n"]
close $out
puts "ECO [llength $nets] nets to buffer"
