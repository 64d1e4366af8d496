source flow/config/asap7.tcl

# CELL VIEWS AT SS
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $sram_lef] $::env(BLOCK_LEFS)] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] [list $sram_lib] $::env(BLOCK_LIBS)] {
  read_liberty $lib
}

# NETLIST
# Every message from here on counts against the netlist.
puts "netlist: reading $::env(NETLIST)"
if {[catch {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
} message]} {
  puts "netlist: link stopped: $message"
  exit 1
}
puts "netlist: linked"

# COUNTS
set block [ord::get_db_block]
set supply_connected 0
set supply_open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      incr supply_open
    } else {
      incr supply_connected
    }
  }
}
puts "result instances [llength [$block getInsts]]"
puts "result ports [llength [$block getBTerms]]"
puts "result supply_connected $supply_connected"
puts "result supply_open $supply_open"
