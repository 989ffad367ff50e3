# Scan links between banks

# Buffer each link that runs from one bank's scan output to another's input
# The chains run through the banks in turn, so each bank's scan output
# drives the next bank's scan input with no cell between. The link from
# u_bank2 to u_bank3 crosses the shared region, and on the tree of b2bd59e
# its wire alone took 886 ps at the slow corner. The resizer left it as it
# was, since both ends are block pins. The banks' views time the scan inputs
# at the core clock in the functional mode too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link_step 60.0
set link_count 0
set link_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$driver getAvgXY] found from_x from_y
    lassign [$iterm getAvgXY] found to_x to_y
    set length [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
    set stages [expr {int($length / $link_step)}]
    if {$stages < 1} {
      continue
    }
    set load [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    for {set i 1} {$i <= $stages} {incr i} {
      set x [expr {($from_x + ($to_x - $from_x) * $i / ($stages + 1.0)) / $dbu}]
      set y [expr {($from_y + ($to_y - $from_y) * $i / ($stages + 1.0)) / $dbu}]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $load -location [list $x $y] \
        -buffer_name scan_link_[incr link_buffers] -net_name scan_link_$link_buffers
    }
    incr link_count
  }
}
puts "Scan links: $link_buffers buffers on $link_count links between banks"
