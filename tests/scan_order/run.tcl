# The scan order along the clock tree (flow/openroad/scan_order.tcl), on the partition's database after global
# placement and scan stitching: a tree is built, the chains are stitched again, and the test asks that every chain
# keeps its clock, its ports and its share of the flops (counts within one), that every scan flop stays on exactly one
# chain, that every flop keeps its functional loads (with a buffer at chain 0's end that serves both a functional
# load and the way to scan_out), and that at least 75% of hops stay on one clock leaf. The same leaf measure is read
# on the chains as stitched by location before the tree, and must fail there, which shows that it can.
#   LEVEL=trig_channel BUILD_DIR=build/flow/trig_channel LIB_DIR=build/flow/lib THREADS=4 \
#     openroad -no_init -no_splash -exit tests/scan_order/run.tcl
set checkpoint 3_1_stitch
source flow/openroad/load.tcl
source flow/openroad/levels.tcl
source flow/openroad/scan_order.tcl
set block [ord::get_db_block]
set failures 0
proc fail {what} {
  global failures
  puts "SCAN ORDER TEST: $what"
  incr failures
}

# The leaf (the net at the clock pin) of every hop, and the share of hops that stay on one leaf
proc leaf_share {bits} {
  set hops 0
  set same 0
  foreach bit $bits {
    lassign [scan_chain_of $bit] first order
    set previous ""
    foreach inst $order {
      if {$previous ne ""} {
        incr hops
        if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
          incr same
        }
      }
      set previous $inst
    }
  }
  return [expr {$hops ? 100.0 * $same / $hops : 0.0}]
}

proc chains {} {
  global scan_chains
  set found {}
  dict for {clock bits} $scan_chains {
    foreach bit $bits {
      lassign [scan_chain_of $bit] first order
      dict set found $bit [list $clock [lmap inst $order {$inst getName}]]
    }
  }
  return $found
}

# TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -repair_clock_nets

set all_bits [concat {*}[dict values $scan_chains]]
set before [chains]
set share_before [leaf_share $all_bits]
puts [format "SCAN ORDER TEST: %.1f%% of hops on one leaf as stitched by location" $share_before]
if {$share_before >= 75.0} {
  fail "the chains stitched by location already keep $share_before% of hops on one leaf, so the measure shows nothing"
}

# A buffer that serves a functional load and the way to scan_out at once, as the repair before the tree can leave one
# at a chain's last flop: the new order must leave it, and every other functional load, on the flop it had.
set last0 [$block findInst [lindex [lindex [dict get $before 0] 1] end]]
set qn [[$last0 findITerm QN] getNet]
set functional ""
foreach iterm [$qn getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && \
      ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set functional "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    break
  }
}
if {$functional eq ""} {
  fail "chain 0's last flop [$last0 getName] has no functional load to share a buffer with"
} else {
  set way [scan_out_load 0 $last0]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [sta::find_pin $functional] \
    [sta::find_pin "[[$way getInst] getName]/[[$way getMTerm] getName]"]] -buffer_name shared_end -net_name shared_end_net
}
set loads_before [functional_loads]

set build_dir [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] scan_order_[pid]]
file mkdir $build_dir
reorder_scan_chains
if {[catch {require_same_loads $loads_before [functional_loads]} message]} {
  fail $message
}
set after [chains]
set share_after [leaf_share $all_bits]
puts [format "SCAN ORDER TEST: %.1f%% of hops on one leaf along the tree" $share_after]
if {$share_after < 75.0} {
  fail "only $share_after% of hops on one leaf along the tree"
}

# Same clocks, same flops, equal shares, every flop once; the ports are where scan_chain_of starts and ends
set flops_before {}
set flops_after {}
dict for {clock bits} $scan_chains {
  set counts {}
  foreach bit $bits {
    lassign [dict get $before $bit] c0 order0
    lassign [dict get $after $bit] c1 order1
    lappend counts [llength $order1]
    lappend flops_before {*}$order0
    lappend flops_after {*}$order1
    set last [$block findInst [lindex $order1 end]]
    if {[catch {scan_out_load $bit $last}]} {
      fail "chain $bit does not end at scan_out\[$bit\]"
    }
  }
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "chains on $clock unbalanced: $counts"
  }
}
if {[lsort $flops_before] ne [lsort $flops_after]} {
  fail "the chains hold other flops after the new order"
}
if {[llength [lsort -unique $flops_after]] != [llength $flops_after]} {
  fail "a flop stands on two chains"
}
# Each chain keeps its own clock's flops
dict for {clock bits} $scan_chains {
  set mine {}
  foreach bit $bits {
    lappend mine {*}[lindex [dict get $before $bit] 1]
  }
  set now {}
  foreach bit $bits {
    lappend now {*}[lindex [dict get $after $bit] 1]
  }
  if {[lsort $mine] ne [lsort $now]} {
    fail "the chains on $clock hold another clock's flops"
  }
}
file delete -force $build_dir

if {$failures} {
  puts "SCAN ORDER TEST FAIL"
  exit 1
}
puts "SCAN ORDER TEST PASS"
