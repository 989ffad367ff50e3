# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(TOP_SCAN_CHAINS)

# Collect the top's scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}

# Find the banks, west to east by name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ulmac_bank"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set first_bank [lindex $banks 0]

# Order a band of flops from east to west
# The band is cut into columns of 4.32 um, walked from the east edge, where
# the chain enters, to the west end, where it leaves for u_bank0. Each
# column is walked down and the next one up.
proc serpentine {entries} {
  set columns {}
  foreach entry $entries {
    lassign $entry name x y
    dict lappend columns [expr {int(floor($x / 4.32))}] $entry
  }
  set order {}
  set down 1
  foreach key [lsort -integer -decreasing [dict keys $columns]] {
    set column [lsort -real -index 2 [dict get $columns $key]]
    if {$down} {
      set column [lreverse $column]
    }
    foreach entry $column {
      lappend order [lindex $entry 0]
    }
    set down [expr {!$down}]
  }
  return $order
}

# Keep each reset synchronizer's two stages next to each other
# A chain link from the first stage to anything but its second stage would
# give the asynchronous pin a second path out of the synchronizer. The second
# stage may lie in another chain's band, so it leaves that chain and follows
# its first stage.
proc join_stages {orders flops} {
  dict for {k order} $orders {
    foreach name $order {
      if {![regexp {^(.*reset_sync/stage_q\\?\[)0(\\?\].*)$} $name -> head tail]} {
        continue
      }
      set second "${head}1${tail}"
      if {![dict exists $flops $second]} {
        utl::error FLW 941 "Scan stitch: no second stage for $name"
      }
      dict for {j other} $orders {
        dict set orders $j [lsearch -all -inline -not -exact $other $second]
      }
      set joined [dict get $orders $k]
      dict set orders $k [linsert $joined [expr {[lsearch -exact $joined $name] + 1}] $second]
    }
  }
  return $orders
}

# Order the flops by location, in the base revision only
# Each chain takes an equal share of the flops, in bands from north to south.
if {[info exists ::env(TOP_SCAN_ORDER_WRITE)] && $::env(TOP_SCAN_ORDER_WRITE)} {
  set entries {}
  dict for {name inst} $flops {
    set box [$inst getBBox]
    lappend entries [list $name \
      [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
      [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  }
  set entries [lsort -real -decreasing -index 2 $entries]
  set total [llength $entries]
  set orders [dict create]
  for {set k 0} {$k < $chains} {incr k} {
    set share [lrange $entries [expr {$k * $total / $chains}] [expr {($k + 1) * $total / $chains - 1}]]
    dict set orders $k [serpentine $share]
  }
  set orders [join_stages $orders $flops]
  set order_file [open $::env(TOP_SCAN_ORDER) w]
  dict for {k order} $orders {
    foreach name $order {
      puts $order_file "$k $name"
    }
  }
  close $order_file
  puts "Scan stitch: wrote the order of $total flops to $::env(TOP_SCAN_ORDER)"
}

# Read the chain order
set segments {}
set order_file [open $::env(TOP_SCAN_ORDER) r]
while {[gets $order_file line] >= 0} {
  set k [lindex [split $line " "] 0]
  set name [string range $line [expr {[string length $k] + 1}] end]
  if {![dict exists $flops $name]} {
    utl::error FLW 942 "Scan stitch: $name in the order file is no scan flop of this netlist"
  }
  dict lappend segments $k [dict get $flops $name]
}
close $order_file
set ordered [llength [concat {*}[dict values $segments]]]
if {$ordered != [dict size $flops]} {
  utl::error FLW 943 "Scan stitch: the order holds $ordered flops, the netlist [dict size $flops]"
}

# Net on an output pin, created when the pin drives nothing yet
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Whether a net comes from a port, straight or through the port's buffer
proc from_port {net port_name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port_name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach bterm [[$input getNet] getBTerms] {
            if {[$bterm getName] eq $port_name} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# Splice the top's flops between scan_in and the first bank
# The RTL joins each scan_in port, through its port buffer, to u_bank0, and
# the banks pass the chain on from west to east up to the scan_out ports. The SDFH flops have QN
# only, so every link inverts.
for {set k 0} {$k < $chains} {incr k} {
  set bank_input [$first_bank findITerm "scan_in\[$k\]"]
  set previous [$bank_input getNet]
  if {![from_port $previous "scan_in\[$k\]"]} {
    utl::error FLW 944 "Scan stitch: scan_in\[$k\] does not reach [$first_bank getName]"
  }
  $bank_input disconnect
  set segment [dict get $segments $k]
  foreach inst $segment {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  $bank_input connect $previous
  puts "Scan stitch: chain $k runs through [llength $segment] top flops into [$first_bank getName]"
}
