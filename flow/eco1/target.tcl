source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
source flow/libraries.tcl
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design $top

# SCAN FLOPS
# The resynthesized netlist gets the release's scan flops and chains, so that the netlist change
# holds only the function. New flops keep SCD on their own Q until they are stitched by location.
set scan_block [ord::get_db_block]
source flow/scan_swap.tcl

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco target: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# RELEASE CHAINS
set chains [dict create]
set stream [open $::env(ECO_RELEASE_CHAINS)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] chain position name clock
  dict lappend chains $chain $name
}
close $stream

dict for {chain members} $chains {
  set previous [port_net $scan_block "scan_in\[$chain\]"]
  foreach name $members {
    set inst [$scan_block findInst $name]
    if {$inst eq "NULL"} {
      error "eco target: chain $chain names $name, which the new netlist lacks"
    }
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The tie cell that held scan_out low goes with its net.
  set port [$scan_block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    if {[$tie_net getBTermCount] == 0 && [$tie_net getITermCount] == 1} {
      set driver [$tie_net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $port connect $previous
  puts "eco target: chain $chain, [llength $members] release flops"
}

write_verilog $::env(ECO_TARGET)
