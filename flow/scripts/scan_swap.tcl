set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SWAP
# Every DFFHQN becomes the SDFH of the same drive, with SE on scan_en and
# SI left open for the stitching after global placement. Both have QN, so
# the functional polarity stays.
set swapped 0
set kept_off {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin_name ""
  foreach {flop twin} $scan_twins {
    if {[string match ${flop}_* $master_name]} {
      set twin_name [string map [list $flop $twin] $master_name]
      break
    }
  }
  if {$twin_name eq ""} {
    continue
  }
  set inst_name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $inst_name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept_off $inst_name
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set other_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match ASYNC* $master_name]} {
    incr other_flops
  }
}

set scan_report [open $report_dir/scan_swap.txt w]
puts $scan_report "swapped $swapped"
puts $scan_report "kept_off [llength $kept_off]"
foreach name $kept_off {
  puts $scan_report "  $name"
}
puts $scan_report "sequential_not_scan $other_flops"
close $scan_report
puts "scan swap: $swapped flops, [llength $kept_off] kept off the chains, $other_flops other sequential cells"
