# PARTITION OUTPUT BUFFERS
# A bank's outputs are weak: its view gives alc_miss_valid 370 ps from the clock at 1.4 fF and
# 2.5 ps more for each further fF. Repair buffered such nets along their Steiner trees, and where a
# tree runs over another bank, as those of banks 6 and 7 run over banks 4 and 5 on M7, its
# buffers were moved off that bank to the spine: in top run 19 bank 6's region miss drove
# 218 um of wire alone (39.7 fF, 459 ps at the pin, a 430 ps edge at the first buffer), and its
# 10-cell path into the allocator missed setup by 43 ps after the tree.
#
# After global placement, each bank output whose net reaches a load more than reach um from its
# pin gets a buffer of the given master just outside the bank edge nearest the pin, placed but
# not legalized. The pin's new net, from the pin to the buffer, is made dont-touch, so that no
# repair removes the buffer; repair may still size it. Returns the number of buffers made.
# outside_point is partition_clocks.tcl's: two microns outside the nearest edge.
source [file join [file dirname [info script]] partition_clocks.tcl]

proc buffer_partition_outputs { block master_name reach } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "partition buffers: no master $master_name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { $reach * $dbu }]
  set made 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set count 0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        continue
      }
      set far 0
      foreach load [$net getITerms] {
        if { $load eq $iterm || ![$load isInputSignal] } {
          continue
        }
        lassign [$load getAvgXY] placed lx ly
        if { !$placed } {
          lassign [[$load getInst] getLocation] lx ly
        }
        set far [expr { max($far, abs($lx - $x) + abs($ly - $y)) }]
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set far [expr { max($far, abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) }]
      }
      if { $far <= $limit } {
        continue
      }
      set label [string map {\\ "" [ _ ] _ / _} "[$inst getName]_[[$iterm getMTerm] getName]"]
      set buffer [odb::dbInst_create $block $master "${label}_out"]
      set pin_net [odb::dbNet_create $block "${label}_pin"]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm Y] connect $net
      lassign [outside_point $inst $x $y $dbu] bx by
      $buffer setLocation [expr { int($bx) }] [expr { int($by) - [$master getHeight] / 2 }]
      $buffer setPlacementStatus PLACED
      $pin_net setDoNotTouch 1
      incr count
    }
    utl::info FLW 717 "[$inst getName]: $count outputs buffered at the pin ($master_name)"
    incr made $count
  }
  return $made
}
